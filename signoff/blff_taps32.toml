# Release 3.1, release 3.0's layout with the kit's fill, in release 1.4's die with release 1.4's
# pins, grid and supply feed points. The settings are those of blff_compact.toml, which cannot be
# included here because its files are release 2.0's. Release 3.0 is signed off on the unfilled GDS
# with -D gds=build/taps32/final/blff.gds.
include = ["signoff/blff.limits.toml", "signoff/blff.power.toml", "signoff/blff_taps32.common.toml"]
# a variant of blff, so that the locked limits and the open items of blff cover it
name = "blff-taps32"

[vars]
gds = "build/taps32/fill/blff.gds"

[files]
gds = "$gds"

# Release 2.0's goal of 34.0 mW, with a third more for the filter groups, filter sum, interpolator
# and tap memories (11.8, 1.3, 0.9 and 0.2 mW on the workload at release 1.2) and 0.5 mW of clock
# tree for the added flops, is about 39.2 mW.
[[goal]]
figure = "power_mw"
max = 40.0
