# r27: the last-violation round's own view around its setup repair.
# Repeats flow/eco_fix.tcl up to its setup repair on a repaired database and
# its sign-off extraction, and reports the worst setup path at slow before
# and after the repair, the cells that the repair changed, and the path
# again with the extraction read once more over the changed nets (where a
# pin moved, that reading is incomplete and is not a timing figure).
# Diagnosis only; it writes fix_view_repaired.odb in its variant's results.
# Run from the project's root, as runs/r27_wire_model_check.tcl, with
# RUN_SCRIPT=$PWD/runs/r27_last_violation_view.tcl, ECO_DB the variant eco's
# 6_final.odb and ECO_SPEF_SLOW and ECO_SPEF_FAST from
# build/signoff_pre_fix/REV/parasitics.
source [file join [file dirname [info script]] .. flow clock_skew.tcl]
source [file join [file dirname [info script]] .. flow eco_open.tcl]
proc path_report {tag ep} {
  puts "=== PATH $tag"
  report_checks -path_delay max -to $ep -corner slow -format full_clock_expanded \
    -fields {cap slew input_pins fanout} -digits 4
}
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set ep [get_property $path endpoint]
puts "worst endpoint [get_full_name $ep]"
path_report before $ep
foreach net $clock_nets { $net setDoNotTouch 0 }
set offset [sram_offset [sram_pin_arrivals]]
puts [format "SRAM clock offset on the repaired extraction %.3f ns" $offset]
foreach net $clock_nets { $net setDoNotTouch 1 }
repair_timing -setup -setup_margin 0.05 -repair_tns 100 \
  -max_passes $::env(MELROSE_ECO_SETUP_PASSES) -skip_last_gasp -skip_buffer_removal
report_corners setup_repaired
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { puts "CHANGE added $name [[$inst getMaster] getName]"; continue }
  lassign [dict get $before $name] m l n
  if {$m ne [[$inst getMaster] getName]} { puts "CHANGE resized $name $m -> [[$inst getMaster] getName] nets $n" }
  if {$l ne [$inst getLocation]} { puts "CHANGE moved $name" }
  if {$n ne [lindex [cell_state $inst] 2]} { puts "CHANGE nets $name $n -> [lindex [cell_state $inst] 2]" }
}
path_report repaired $ep
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts "worst endpoint after repair [get_full_name [get_property $path endpoint]] [get_property $path slack]"
# the changed cells keep their wires: read the extraction again over the estimate
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}
report_corners spef_again
path_report spef_again $ep
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts "worst endpoint spef_again [get_full_name [get_property $path endpoint]] [get_property $path slack]"
write_db $::env(RESULTS_DIR)/fix_view_repaired.odb
