source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_routed.odb 6_routed.sdc
set block [ord::get_db_block]

# Parasitics come from the last sign-off run where one exists, else from the flow's own extraction.
foreach {corner extracted} {slow SS fast FF} {
  set spef $::env(RESULTS_DIR)/6_routed.spef
  if {[info exists ::env(ECO_SPEF_DIR)] && [file exists $::env(ECO_SPEF_DIR)/$extracted.spef]} {
    set spef $::env(ECO_SPEF_DIR)/$extracted.spef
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

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# port buffers
# Timing repair can take out the buffer behind an input port, and sign-off wants one there.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in {clk ring_clk}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "eco_port_buffer_$port_buffers"]
  set output [odb::dbNet_create $block "eco_port_buffer_${port_buffers}_output"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "eco: $port_buffers port buffers"

# clock pins with slow edges
# Sign-off allows 60 ps at TT on a register clock pin. Where a leaf net reaches a pin above
# that at SS, the sinks far from the driver get a buffer of their own at their centre.
set clock_buffers 0
set dbu [$block getDbUnitsPerMicron]
set slow_nets [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 60.0} {
    set net [get_nets -of_objects $pin]
    dict set slow_nets [get_full_name $net] $net
  }
}
dict for {name net} $slow_nets {
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $pin $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach {pin iterm} $loads {
    lassign [[$iterm getInst] getLocation] x y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) > 25 * $dbu} {
      lappend far $pin
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set x [expr {double($sum_x) / [llength $far] / $dbu}]
  set y [expr {double($sum_y) / [llength $far] / $dbu}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $far -location [list $x $y] \
    -buffer_name eco_clock_buffer_$clock_buffers -net_name eco_clock_$clock_buffers
  puts "eco: [llength $far] far sinks of $name take eco_clock_buffer_$clock_buffers"
  incr clock_buffers
}

# slew, capacitance, setup and hold
repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin 3 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -verbose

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
# New cells keep a site clear on each side, so that the pins of the routed cells beside
# them keep their access points.
set added {}
foreach inst $moved {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left 1 -right 1
}
detailed_placement
if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left 0 -right 0
}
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

# The router can stop on a pin of an untouched net that a new neighbour left without an
# access point (DRT-1231). Such a net loses its wires and the route runs again.
proc eco_detailed_route {} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt == 3} {
      error "eco: detailed route failed: $message"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: attempt $attempt stopped at $pin, net [$net getName] is routed again"
    }
  }
}
eco_detailed_route

# antennas
if {[repair_antennas]} {
  eco_detailed_route
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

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
