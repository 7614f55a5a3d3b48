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


# release 1.4's goals (specification, Goals): release 1.3's 35.10 mW and 9,075 um2, set from the
# plan of its spares before its first sign-off, with the cost of the repair's 185 registers at
# their clocks' register power in the power census of back-end run 44 (178.8 uW), its row gate
# (12.7 uW), the 35 tree cells of the new sinks (66 uW) and its synthesized cells (83 um2 before
# the FIFO's side resets, 131.6 um2 after, times release 1.3's layout growth of 1.29), set after
# run 44
[[goal]]
figure = "power_mw"
max = 35.36

[[goal]]
figure = "cell_area_um2"
max = 9180
