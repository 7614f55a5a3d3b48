include = ["signoff/capture_aligner.limits.toml", "signoff/capture_aligner.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# the hand-off views, which make handoff writes from the final layout and make
# handoff-commit copies
[[rebuilt]]
committed = "handoff/*.lef"
built = "build/flow/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/flow/handoff/*.lib"


# release 1.2's goals, set from the plan of the change (specification, Power and area recovery)
# before its first layout: release 1.1 gave 46.46 mW and 9,661 um2, and the plan estimates
# about 38.5 mW and 8,950 um2
[[goal]]
figure = "power_mw"
max = 42.0

[[goal]]
figure = "cell_area_um2"
max = 9100
