# r27: the post-route rounds' wire models against the sign-off extraction.
# Opens a routed database as the post-route rounds do (flow/eco_open.tcl,
# on the sign-off command's extraction), reports the worst setup path at
# slow on that extraction, then with every net estimated on its global route
# with the platform's setRC.tcl and with the flow's flow/wire_rc.tcl.
# Diagnosis only; no database is written. Run from the project's root:
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/melrose_base/config.mk \
#     WORK_HOME=build/melrose_base NUM_CORES=2 FLOW_VARIANT=wire_model_check run \
#     RUN_SCRIPT=$PWD/runs/r27_wire_model_check.tcl \
#     ECO_DB=build/melrose_base/results/ihp-sg13g2/melrose_base/base/6_final.odb \
#     ECO_SPEF_SLOW=build/signoff_pre_eco/melrose_base/parasitics/slow_1p08V_125C.spef \
#     ECO_SPEF_FAST=build/signoff_pre_eco/melrose_base/parasitics/fast_1p32V_m40C.spef
#
# In r27 it ran with eco_open.tcl of 54f0ffc, which sourced setRC.tcl;
# from 3835bcd on eco_open.tcl sources wire_rc.tcl, and the first two
# reports read the same as then.
source [file join [file dirname [info script]] .. flow eco_open.tcl]
proc path_report {tag ep} {
  puts "=== PATH $tag"
  report_checks -path_delay max -to $ep -corner slow -format full_clock_expanded \
    -fields {cap slew input_pins fanout} -digits 4
}
set ep [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] endpoint]
puts "endpoint [get_full_name $ep]"
path_report spef $ep
foreach {tag file} [list stock $::env(PLATFORM_DIR)/setRC.tcl calibrated $::env(LAYER_PARASITICS_FILE)] {
  source $file
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  report_corners ${tag}_grt
  path_report ${tag}_grt $ep
}
