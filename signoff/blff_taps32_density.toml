# The kit's density rules and its extra rules, among which stand every fill width and space rule,
# on release 3.1's filled GDS. A release run of over 10,000 cells leaves the extra rules out, so
# this run is made without the release bars. The power goal is judged by the release run.
include = ["signoff/blff.limits.toml", "signoff/blff.power.toml", "signoff/blff_taps32.common.toml"]
name = "blff-taps32-density"

[vars]
gds = "build/taps32/fill/blff.gds"

[files]
gds = "$gds"

[decks]
density = true
extra_rules = true
