# Derives a database with one planted fault in the spare cells: the first NAND2 spare by name
# loses its dont_touch and its first input leaves the tie net, so the spare list must fail.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_nand2_\d+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  puts "no spare NAND2 to plant a fault in"
  exit 1
}
set inst [$block findInst [lindex [lsort -dictionary $names] 0]]
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  if {[$iterm isInputSignal]} {
    set net [$iterm getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
    puts "planted [$inst getName] [[$iterm getMTerm] getName]"
    break
  }
}
write_db $::env(CASE_DB)
