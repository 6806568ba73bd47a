# The supply grid's segment currents of a release at the fast corner, where the cells draw the
# most current. Run with --only ir. Its power figure is not a goal, since the goal holds at the
# typical corner and the release's own run judges it there.
include = ["signoff/blff.limits.toml", "$sources"]
name = "blff-$release-em"
design = "$design"

[vars]
release = "taps32"
sources = "signoff/blff.power.toml"
design = "design_taps32.json"
results = "build/taps32"
sdc = "constraints/blff_func.sdc"

[files]
synth = "$results/synth/blff.v"
def = "$results/final/blff.def"

[power]
corner = "fast_1p32V_m40C"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["$sdc"]
