include = ["signoff/melrose_base_eco1.limits.toml", "signoff/melrose.setup.toml"]
design = "designs/melrose_base_eco1.json"
patience = 4

# ECO 1 on release 1.1's closing database of this revision. The flow variant
# eco1 is the ECO stage, and eco1_drc its DRC marker round, which sign-off
# reads.
[vars]
build = "build"
variant = "eco1_drc"

[files]
synth = "$build/melrose_base_eco1/results/ihp-sg13g2/melrose_base/base/1_2_yosys.v"   # patched copy, before scan insertion
odb = "$build/melrose_base/results/ihp-sg13g2/melrose_base/$variant/6_final.odb"
gds = "$build/melrose_base/results/ihp-sg13g2/melrose_base/$variant/6_final.gds"

# FROZEN DESIGN
# The change removes no cell, so placement is kept whole.
[frozen]
start = "$build/melrose_base/results/ihp-sg13g2/melrose_base/eco_drc/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 adds gates in free sites and leaves every cell of release 1.1, the clock tree and the pins where they are."

# ECO TARGETS
# The bounds on cells and nets are the changed registers' fan-in cones in
# the two syntheses (scripts/eco_cone.py, record in the run record).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 282

[[goal]]
figure = "cells_removed"
max = 272

[[goal]]
figure = "nets_rerouted"
max = 771

[[goal]]
figure = "power_mw"                # release 1.1 (r18) plus the new cells, 0.005 mW rounded up
max = 60.39
