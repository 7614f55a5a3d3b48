include = ["signoff/capture_aligner.limits.toml", "signoff/capture_aligner.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# release 1.0's hand-off views, which make handoff writes from its final layout and make
# handoff-commit copies
[[rebuilt]]
committed = "handoff/release_1_0/*.lef"
built = "build/flow/handoff/*.lef"

[[rebuilt]]
committed = "handoff/release_1_0/*.lib"
built = "build/flow/handoff/*.lib"

