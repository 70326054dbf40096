#!/usr/bin/env bash
# Trial of r26 (runs/r26_main_signoff.rst): does a detailed route on an
# already routed database keep the nets on a non-default rule connected?
# On the platform's gcd, built by the stock flow to the clock tree stage:
#   route:  40 nets of the largest pin spread get a rule of double width
#           and double spacing on every routing layer (as CLK_TOP in
#           flow/clock_top.tcl); global and detailed route from scratch.
#   keep:   on that database, incremental global route with no edits and a
#           detailed route, as flow/eco_close.tcl did before r26.
#   reroute: the same, with the ruled nets' wires removed before detailed
#           route, as flow/eco_close.tcl does from r26 on.
# Each result is extracted with the platform's OpenRCX rules, and the nets
# whose extracted resistors do not join all their pins are counted. This
# count is a diagnosis of the router on gcd; it is no check of this design.
# Usage: runs/r26_ndr_reroute_trial.sh FOLDER   (4 threads, about 20 min)
set -euo pipefail
out=$(realpath -m "${1:?folder}")
threads=4
mkdir -p "$out"
cd "$out"
make --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$FLOW_HOME/designs/ihp-sg13g2/gcd/config.mk" \
  WORK_HOME="$out/gcd" NUM_CORES=$threads cts >gcd.log 2>&1
cts=$out/gcd/results/ihp-sg13g2/gcd/base/4_cts.odb

cat >common.tcl <<EOF
set plat \$::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty \$plat/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set_thread_count $threads
EOF

cat >route.tcl <<EOF
source common.tcl
read_db $cts
set block [ord::get_db_block]
set rule [odb::dbTechNonDefaultRule_create \$block NDRT]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[\$layer getType] ne "ROUTING"} continue
  set lr [odb::dbTechLayerRule_create \$rule \$layer]
  \$lr setWidth [expr {2 * [\$layer getWidth]}]
  \$lr setSpacing [expr {2 * [\$layer getSpacing]}]
}
set spread {}
foreach net [\$block getNets] {
  if {[\$net isSpecial]} continue
  set xs {}; set ys {}
  foreach it [\$net getITerms] {
    lassign [\$it getAvgXY] ok x y
    if {\$ok} { lappend xs \$x; lappend ys \$y }
  }
  if {[llength \$xs] < 2} continue
  set xs [lsort -integer \$xs]; set ys [lsort -integer \$ys]
  lappend spread [list [expr {[lindex \$xs end] - [lindex \$xs 0] + [lindex \$ys end] - [lindex \$ys 0]}] [\$net getName]]
}
foreach entry [lrange [lsort -integer -decreasing -index 0 \$spread] 0 39] {
  [\$block findNet [lindex \$entry 1]] setNonDefaultRule \$rule
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route
detailed_route -droute_end_iter 64 -verbose 0
write_db route.odb
write_def route.def
EOF

for variant in keep reroute; do
  cat >$variant.tcl <<EOF
source common.tcl
read_db route.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental
global_route -end_incremental -allow_congestion
if {"$variant" eq "reroute"} {
  foreach net [[ord::get_db_block] getNets] {
    if {[\$net getNonDefaultRule] ne "NULL" && [\$net getWire] ne "NULL"} {
      odb::dbWire_destroy [\$net getWire]
    }
  }
}
detailed_route -droute_end_iter 64 -verbose 0
write_def $variant.def
EOF
done

cat >extract.tcl <<'EOF'
set plat $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $plat/lef/sg13g2_tech.lef
read_lef $plat/lef/sg13g2_stdcell.lef
read_def $::env(TRIAL_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $plat/rcx_patterns.rules
write_spef $::env(TRIAL_SPEF)
EOF

cat >open_count.py <<'EOF'
"""Counts the D_NETs of a SPEF whose *RES network does not join all the
pins listed under *CONN, and prints them. Fails on a file with no D_NET."""
import sys

def root(parent, node):
    while parent.get(node, node) != node:
        node = parent[node]
    return node

nets, opened, name, names, in_map = 0, [], None, {}, False
for line in open(sys.argv[1]):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "*NAME_MAP":
        in_map = True
    elif in_map and fields[0].startswith("*") and fields[0][1:].isdigit():
        names[fields[0]] = fields[1]
    elif fields[0].startswith("*") and not fields[0][1:].isdigit():
        in_map = False
    if fields[0] == "*D_NET":
        name, pins, parent, section = fields[1], [], {}, None
        nets += 1
    elif name is None:
        continue
    elif fields[0] in ("*CONN", "*CAP", "*RES"):
        section = fields[0]
    elif fields[0] == "*END":
        if len({root(parent, pin) for pin in pins}) > 1:
            opened.append(names.get(name, name))
        name = None
    elif section == "*CONN" and fields[0] in ("*I", "*P"):
        pins.append(fields[1])
    elif section == "*RES" and len(fields) >= 4:
        a, b = root(parent, fields[1]), root(parent, fields[2])
        if a != b:
            parent[a] = b
if nets == 0:
    sys.exit(f"{sys.argv[1]}: no D_NET")
print(f"{sys.argv[1]}: {len(opened)} of {nets} nets open {' '.join(opened)}")
EOF

for step in route keep reroute; do
  openroad -no_init -no_splash -exit $step.tcl >$step.log 2>&1
  TRIAL_DEF=$step.def TRIAL_SPEF=$step.spef openroad -no_init -no_splash -exit extract.tcl >extract_$step.log 2>&1
  python3 open_count.py $step.spef
done
