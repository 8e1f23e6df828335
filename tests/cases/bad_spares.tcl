# Plants four spare-cell faults in a copy of a placed database: a gate of group 5 removed,
# an inverter of group 7 moved 10 um east, the or2 of group 9 no longer dont_touch, and the
# flip-flop of group 0, in the south-west corner, hung on ring_clk.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# dont_touch is lifted to remove the gate, and put back on its tie net
set low [$block findNet spare_g5_low]
$low setDoNotTouch 0
set inst [$block findInst spare_g5_nand2_1]
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
$low setDoNotTouch 1

set inst [$block findInst spare_g7_inv_0]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 10 * $dbu}] $y

[$block findInst spare_g9_or2] setDoNotTouch 0

set clock [[$block findInst spare_g0_flop] findITerm CLK]
if {[[$clock getNet] getName] ne "clk"} {
  error "spare_g0_flop is not on clk, so moving it to ring_clk plants nothing"
}
$clock disconnect
$clock connect [[$block findBTerm ring_clk] getNet]

write_db $::env(CASE_DB)
