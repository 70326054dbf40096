read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]

# Cells with their names, and the ECO's cells highlighted.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
select -type Inst -name $::env(IMAGE_PREFIX)_* -highlight 0

# One picture around each group of ECO cells (IMAGE_GROUPS, a name and
# its patterns each), at most 1600 pixels wide or high.
foreach {group pattern} $::env(IMAGE_GROUPS) {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    foreach glob $pattern {
      if {[string match $glob [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
  }
  set margin [expr {20 * [$block getDbUnitsPerMicron]}]
  set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  set area [lmap value $area {expr {double($value) / [$block getDbUnitsPerMicron]}}]
  lassign $area x0 y0 x1 y1
  set resolution [expr {max(0.05, max($x1 - $x0, $y1 - $y0) / 1600.0)}]
  save_image -area $area -resolution $resolution [string map [list GROUP $group] $::env(IMAGE_FILE)]
}
