set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# banks by master, numbered from the instance name
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    utl::error FLW 901 "accumulator macro [$inst getName] has no bank index"
  }
  dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 902 "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}

# Each edge holds two back-to-back pairs with their pins facing outward, so that every
# pin edge looks onto its own lane. Macro k holds lane k alone. The channel between the
# pairs takes the lanes of the two inner macros. Macros 0 to 3 go south and 4 to 7 north,
# in lane order from west to east.
set master [[dict get $banks 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set channel $::env(MACRO_CHANNEL_UM)
set centre [expr {($core_left + $core_right) / 2.0}]
set site 0.054
set pair_west [expr {round(($centre - $channel / 2.0 - 2 * $width - $core_left) / $site) * $site + $core_left}]
set pair_east [expr {$pair_west + 2 * $width + $channel}]
set columns [list \
  [list $pair_west R0] \
  [list [expr {$pair_west + $width}] MY] \
  [list $pair_east R0] \
  [list [expr {$pair_east + $width}] MY]]

# Both core edges sit on a multiple of the M4 pitch, so flush macros put their pins on track.
dict for {bank inst} $banks {
  lassign [lindex $columns [expr {$bank % 4}]] x orientation
  if {$bank < 4} {
    set y $core_bottom
  } else {
    set y [expr {$core_top - $height}]
  }
  $inst setPlacementStatus NONE
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "bank %d  %-40s  %7.3f %7.3f  %s" $bank [$inst getName] $x $y $orientation]
}

# keep-out around each macro, for global placement as well as for the rows
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
dict for {bank inst} $banks {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {max([$box yMin] - round($halo_y * $dbu), [$core yMin])}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {min([$box yMax] + round($halo_y * $dbu), [$core yMax])}]
}
