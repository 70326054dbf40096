include = ["signoff/melrose_final.limits.toml", "signoff/melrose.setup.toml"]
design = "designs/melrose_final.json"
patience = 4

# A run from another build folder: -D build=build/r04. The flow ends
# with the post-route repair (variant eco), the last-violation rounds on
# it (variant eco_fix) and the closing database (variant eco_drc);
# -D variant=eco_fix, eco or base reads a database before it.
[vars]
build = "build"
variant = "eco_drc"

[files]
synth = "$build/melrose_final/results/ihp-sg13g2/melrose_final/base/1_2_yosys.v"   # before scan insertion
odb = "$build/melrose_final/results/ihp-sg13g2/melrose_final/$variant/6_final.odb"
gds = "$build/melrose_final/results/ihp-sg13g2/melrose_final/$variant/6_final.gds"
