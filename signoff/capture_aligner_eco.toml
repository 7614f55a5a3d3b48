include = ["signoff/capture_aligner.limits.toml", "signoff/capture_aligner.common.toml"]
design = "build/eco/src/design.json"

# the functional ECO of release 1.1 on the routed layout of release 1.0 (back-end run 19)
[files]
synth = "build/eco/synth/capture_aligner.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[[rebuilt]]
committed = "handoff/*.lef"
built = "build/eco/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/eco/handoff/*.lib"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the 24 registers of the old bank select: each parser's frame parity and bank register, and
  # the store's held bank of each camera, which the new rule leaves unread
  "*.u_lane.u_frame_parser.parity$_SDFFE_PP0P_",
  "*.u_lane.u_frame_parser.st_bank$_DFFE_PP_",
  "u_embedded_store.held_bank*",
  # the 43 gates and repair buffers of their inputs and of the old bank select, which only
  # they read (removed cells in the plan report of the ECO stage, build/eco/layout/plan.txt)
  "_063198_", "_063199_", "_068401_", "_068801_", "_087799_", "_087800_", "_088303_",
  "_089585_", "_089764_", "_089774_", "_089775_", "_090008_", "_091882_", "_093375_",
  "_093400_", "_093599_", "_093702_", "_093703_", "_094137_", "_095091_", "_095154_",
  "_095217_", "_095451_", "_095453_", "_095610_", "_095774_", "_095883_", "_095896_",
  "_095944_", "_095945_", "_095987_", "_096417_", "_099627_", "_099822_", "_100008_",
  "_100121_", "_101836_", "_102145_", "_102146_", "_102148_", "_102149_", "_103234_",
  "rebuffer6555"
]
reason = "the store bank rule of release 1.1 takes each camera's bank from STORE_STATUS, which leaves the frame parity, the parser's bank register and the store's held bank unread; the ECO removes them, with the logic and repair buffers that only they read, and closes each scan chain over its removed flops"

# goals from the plan of the change: 11 cells of the new bank select and a few hold cells,
# 24 registers and 43 gates removed, about 150 nets with changed pins and the router's
# repairs beside them
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
