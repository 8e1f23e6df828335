# Derives a final database with one planted fault: the tap cell of the lowest row that comes
# first by name is moved right by one site, so that the fingerprint compare must fail.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend taps [list $y [$inst getName] $inst]
  }
}
lassign [lindex [lsort -integer -index 0 [lsort -index 1 $taps]] 0] y name inst
set row [lindex [$block getRows] 0]
set site [[$row getSite] getWidth]
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $site}] $y
$inst setPlacementStatus $status
puts [format "planted %s row %.3f moved from %.3f to %.3f" $name [expr {$y / 1000.0}] [expr {$x / 1000.0}] [expr {($x + $site) / 1000.0}]]
write_db $::env(CASE_DB)
