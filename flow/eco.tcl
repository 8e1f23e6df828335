source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_routed.odb 6_routed.sdc
set block [ord::get_db_block]

# Parasitics come from the last sign-off run where one exists, else from the flow's own extraction.
foreach corner {slow fast} {
  set spef $::env(RESULTS_DIR)/6_routed.spef
  if {[info exists ::env(ECO_SPEF_DIR)] && [file exists $::env(ECO_SPEF_DIR)/$corner.spef]} {
    set spef $::env(ECO_SPEF_DIR)/$corner.spef
  }
  puts "eco: $corner parasitics from $spef"
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

proc eco_slacks {label} {
  foreach corner {slow fast} {
    puts "eco: $label, $corner corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
}
eco_slacks "before"

# cells before the round, with their masters
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set setup [expr {[sta::worst_slack_cmd max] < 0}]
set hold [expr {[sta::worst_slack_cmd min] < 0}]
if {$setup || $hold} {
  remove_fillers
  global_route -start_incremental
  if {$setup} {
    repair_timing -setup -setup_margin 0 -verbose
  }
  if {$hold} {
    repair_timing -hold -hold_margin 5 -verbose
  }

  # Only new and resized cells move; the rest stay where they were routed.
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    } else {
      lappend moved $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # Wires of every net on a new or resized cell are routed again.
  set nets {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $moved] cells new or resized, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# final database, netlist, parasitics
write_db $::env(RESULTS_DIR)/6_final.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
eco_slacks "after"
