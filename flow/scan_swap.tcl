set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters [dict create \
  H [$db findMaster SDFHx1_ASAP7_75t_L] \
  L [$db findMaster SDFLx1_ASAP7_75t_L]]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "no net scan_en to drive the scan enables"
}

# Each plain flip-flop becomes a scan flip-flop of the same name, clock edge and
# connections. SE goes to scan_en, and SI takes the flop's own QN until the chains are
# stitched after global placement. The reset synchronizers (DFFASRHQN) have no scan
# twin and stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx\d+_ASAP7_75t_} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set parent [$inst getModule]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [dict get $scan_masters $edge] $name]
  if {$parent ne "NULL" && $parent ne [$block getTopModule]} {
    $parent addInst $scan
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan swap: $swapped flip-flops replaced by SDFHx1 or SDFLx1"
if {$swapped == 0} {
  utl::error FLW 922 "no flip-flop was found to replace"
}
