source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set failures {}

# constraints of one mode, as sign-off reads them, on the globally placed design
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set sdc [file dirname $::env(SDC_FILE)]/are_slice.$::env(CHECK_MODE).sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts $messages
if {[regexp {not found} $messages]} {
  lappend failures "$sdc names objects that do not exist"
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# OpenSTA passes no clock through an ICG whose SE is held at 1, which leaves every gated
# register untimed in shift. This check holds scan_en at the flops' SE pins instead, and
# times the gates' SE from a port arrival at the clock edge.
if {$::env(CHECK_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
  set_input_delay -clock clk 0 [get_ports scan_en]
}
sta::redirect_string_begin
check_setup -verbose
set messages [sta::redirect_string_end]
puts $messages
if {[string trim $messages] ne ""} {
  lappend failures "check_setup in $::env(CHECK_MODE) is not clean"
}
sta::redirect_string_begin
report_checks -unconstrained -path_delay max -group_path_count 5 -format end
set unconstrained [sta::redirect_string_end]
if {[regexp {unconstrained} $unconstrained]} {
  puts $unconstrained
  lappend failures "unconstrained paths in $::env(CHECK_MODE)"
}

# macros: inside the core, on the grid, apart, fixed
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "[$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    set far [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
}

# supply pins, each on its net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins on no net"
}

# Before legalization only the macros, taps and endcaps are legal and on the rails, so
# check_placement and the grid check run on them alone, in this session's copy. The spare
# cells and their tie nets are dont_touch, which is lifted here to remove them.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {^TAPCELL} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
sta::redirect_string_begin
set illegal [catch {check_placement -verbose} result]
set messages [sta::redirect_string_end]
puts $messages
if {$illegal} {
  lappend failures "check_placement: $result"
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} result]} {
    lappend failures "check_power_grid $supply: $result"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "flow checks in $::env(CHECK_MODE): passed"
