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

