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


# release 1.3's goals, set from the plan of its spares (specification, Spare cells and metal-only
# changes) before its first sign-off: release 1.2 gave 35.10 mW and 9,027.0 um2, the spares add
# 134.4 um2 and 0.13 uW, and the hold repair to the margins is planned to take out 87 um2
[[goal]]
figure = "power_mw"
max = 35.10

[[goal]]
figure = "cell_area_um2"
max = 9075
