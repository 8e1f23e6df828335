# ECO on the routed database: one detailed route of 6_eco_placed.odb, run by flow/eco_apply.tcl.
# On a pin without access point (DRT-1231) it names the pins in eco_route.txt and fails. A
# route that ends clean gets its antennas checked and its filler cells back, and becomes
# 6_final.odb.
read_db $::env(RESULTS_DIR)/6_eco_placed.odb
source $::env(FASTROUTE_TCL)

proc eco_route {} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  set code [catch {tee -variable output [list detailed_route {*}$arguments]} message]
  set passes [lmap {line count} [regexp -all -inline {Number of violations = ([0-9]+)} $output] {set count}]
  set peak 0
  foreach {line megabytes} [regexp -all -inline {memory = ([0-9.]+) \(MB\)} $output] {
    set peak [expr {max($peak, $megabytes)}]
  }
  puts "eco_route: markers by pass: $passes, peak [format %.1f [expr {$peak / 1024}]] GB"
  if {$code} {
    set pins {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
    set file [open $::env(RESULTS_DIR)/eco_route.txt w]
    puts $file [join $pins "\n"]
    close $file
    error "eco_route: detailed route stopped: $message"
  }
  if {[drt::detailed_route_num_drvs] != 0} {
    error "eco_route: detailed route ended with [drt::detailed_route_num_drvs] markers"
  }
}

eco_route

# Rerouted nets can break the antenna rules again.
if {[check_antennas]} {
  repair_antennas
  eco_route
  if {[check_antennas]} {
    error "eco_route: antenna violations remain after one repair"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/6_final.odb
