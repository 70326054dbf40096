# MACRO ROWS
# Row A sits on the south core edge, mirrored so that its pins face up into
# the fetch channel, and row B faces it from above. Column k of both rows
# holds slot k. The data row hangs under the AHB band with its pins down into
# the load-store band, and the key RAMs stand on the outer macros of row B,
# pins up, so that no pin edge faces a pinless one. A key RAM placed on the
# first row above its neighbour left the two wells 1.44 um apart, under the
# kit's 1.8 um (NW.b1), so it starts a row higher.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set row_height 3.78
set site_width 0.48
set macro_channel 38.0                 ;# between macros of one row
set fetch_channel 100.0                ;# between the pin edges of rows A and B
set north_band 90.0                    ;# AHB logic above the data row
set nwell_gap 1.8                      ;# NW.b1, between the wells of stacked macros

source [file join [file dirname [info script]] macro_names.tcl]

proc find_macro {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value origin pitch mode} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$mode eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $pitch}]
}

proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
  $inst setPlacementStatus FIRM
}

set large RM_IHPSG13_1P_512x32_c2_bm_bist
set small RM_IHPSG13_1P_256x32_c2_bm_bist
set large_master [[ord::get_db] findMaster $large]
set small_master [[ord::get_db] findMaster $small]
set macro_width [expr {double([$large_master getWidth]) / $dbu}]
set large_height [expr {double([$large_master getHeight]) / $dbu}]

# COLUMNS
set row_width [expr {4 * $macro_width + 3 * $macro_channel}]
set first_column [snap [expr {$core_left + ($core_right - $core_left - $row_width) / 2}] $core_left $site_width down]
set column_pitch [snap [expr {$macro_width + $macro_channel}] 0 $site_width up]
for {set column 0} {$column < 4} {incr column} {
  set column_x($column) [expr {$first_column + $column * $column_pitch}]
}

# ROW HEIGHTS
set row_a_y $core_bottom
set row_b_y [snap [expr {$row_a_y + $large_height + $fetch_channel}] $core_bottom $row_height up]
set key_y [snap [expr {$row_b_y + $large_height + $nwell_gap}] $core_bottom $row_height up]
set data_y [snap [expr {$core_top - $north_band - $large_height}] $core_bottom $row_height down]

# PLACEMENT
for {set column 0} {$column < 4} {incr column} {
  place_at [find_macro $block $large [macro_pattern code_a $column]] $column_x($column) $row_a_y MX
  place_at [find_macro $block $large [macro_pattern code_b $column]] $column_x($column) $row_b_y R0
  place_at [find_macro $block $large [macro_pattern data $column]] $column_x($column) $data_y R0
}
place_at [find_macro $block $small [macro_pattern key 0]] $column_x(0) $key_y MX
place_at [find_macro $block $small [macro_pattern key 1]] $column_x(3) $key_y MX

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "%-56s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
