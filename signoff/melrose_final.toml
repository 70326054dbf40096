include = ["signoff/melrose_final.limits.toml", "signoff/melrose.setup.toml"]
design = "designs/melrose_final_eco2.json"
patience = 4

# Release 1.2.1: ECO 2 on release 1.2's closing database of this revision.
# The flow variant eco2 is the ECO stage, and eco2_drc its DRC marker round,
# which sign-off reads. -D variant=eco1_drc reads release 1.2's database,
# eco_drc release 1.1's.
[vars]
build = "build"
variant = "eco2_drc"

[files]
synth = "$build/melrose_final_eco2/results/ihp-sg13g2/melrose_final/base/1_2_yosys.v"   # patched copy, before scan insertion
odb = "$build/melrose_final/results/ihp-sg13g2/melrose_final/$variant/6_final.odb"
gds = "$build/melrose_final/results/ihp-sg13g2/melrose_final/$variant/6_final.gds"

# FROZEN DESIGN
[frozen]
start = "$build/melrose_final/results/ihp-sg13g2/melrose_final/eco1_drc/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_ctrl.copy_recent[0]$_DFFE_PN0P_", "u_ctrl.copy_recent[1]$_DFFE_PN0P_", "u_ctrl.core_reset_last$_DFF_PN1_", "_49906_"]
reason = "ECO 2 adds gates in free sites and moves no cell of release 1.2. The start request mend replaces the pclk register core_reset_last by the two registers of copy_recent, which join the pclk tree at its leaf, and the new csr_busy gates replace the one cell that drove it (_49906_)."

# ECO TARGETS
# The bounds on cells and nets are the changed registers' fan-in cones in
# release 1.2's synthesis and the patched one (scripts/eco_cone.py, in the
# run record). The mends that reach the issue loop change the next state of
# the decode stage and window registers, so the cones are wide.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 5232

[[goal]]
figure = "cells_removed"
max = 4960

[[goal]]
figure = "nets_rerouted"
max = 12293

[[goal]]
figure = "power_mw"                # release 1.2 (r20) plus the new cells, 0.02 mW rounded up
max = 64.90
