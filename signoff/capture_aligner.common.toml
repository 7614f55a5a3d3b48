[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# scan ports in the functional modes
# scan_en holds every flop on its functional input, so scan_in is never captured and scan_out only
# follows the last flop of its chain. the ports keep the 40% share of the period that they have in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func_a", "func_b"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so scan_in and scan_out are free in the RTL and the synthesized netlist"

# structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan stitch places a lockup latch wherever a chain passes from one clock tree to another. It holds the previous bit for the second half of its clock's cycle and drives only the next flop's scan input"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "the register slave answers OKAY to every read and write, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are word-aligned and the byte offset in address bits 1:0 is ignored, as the interface specifies"

# clock switch

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_clock_reset.u_sync_a.*", "u_clock_reset.u_sync_b.*"]
modes = ["func_a", "func_b"]
reason = "each side of the clock switch takes the reset's assertion through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.mode_target", "u_clock_reset.enable_a", "u_clock_reset.enable_b", "u_clock_reset.stopped_b"]
to = ["u_clock_reset.u_sync_a.*", "u_clock_reset.u_sync_b.*", "u_clock_reset.u_state_sync.*"]
reason = "mode bit into both pll domains, each gate enable into the other pll domain and both into the axi domain"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.core_hold"]
modes = ["func_a", "func_b"]
reason = "the core and axi reset from the switch changes only while both gates are off, so core_clk and axi_clk are stopped whenever it moves"

# receive and time base resets

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "ts_rst_n"]
to = ["u_clock_reset.u_rx_reset_sync.stages", "u_clock_reset.u_ts_reset_sync.stages"]
modes = ["func_a", "func_b"]
reason = "each reset port clears only the stages of its own domain's reset synchronizer, which asserts that domain's reset at once and releases it two cycles of the domain's clock later"

# receive clock to core clock

[[crossing]]
scheme = "synchroniser"
from = ["g_cam[*].u_lane.u_ingress_fifo.write_gray", "g_cam[*].u_lane.u_ingress_fifo.read_gray", "g_cam[*].u_lane.u_ingress_fifo.u_read_reset.stages", "g_cam[*].u_lane.u_ingress_fifo.u_read_far_sync.stages"]
reason = "ingress FIFO pointers in Gray code, and the read side's reset seen by the write side"

[[crossing]]
scheme = "qualified"
from = ["g_cam[*].u_lane.u_ingress_fifo.g_entry[*].word"]
to = ["g_cam[*].u_lane.u_ingress_fifo.out_data", "g_cam[*].u_lane.u_ingress_fifo.out_user", "g_cam[*].u_lane.u_ingress_fifo.out_last"]
reason = "ingress FIFO words, read only after the synchronized write pointer shows them written"

# handshakes between the core, axi and time base clocks

[[crossing]]
scheme = "synchroniser"
from = ["u_ts_bridge.stamp_req", "u_ts_bridge.stamp_ack", "u_ts_bridge.setting_req", "u_ts_bridge.setting_ack", "u_ts_bridge.status_req", "u_ts_bridge.status_ack"]
reason = "request and acknowledge toggles of the timestamp, settings and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ts_bridge.stamp_hold_value", "u_ts_bridge.stamp_hold_camera", "u_ts_bridge.setting_hold_index", "u_ts_bridge.setting_hold_data", "u_ts_bridge.status_hold"]
reason = "handshake data, held from before the request toggles until it is acknowledged"

# cross resets

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_core_reset_sync.stages", "u_clock_reset.u_axi_reset_sync.stages", "u_clock_reset.u_rx_reset_sync.stages", "u_clock_reset.u_ts_reset_sync.stages"]
to = ["u_ts_bridge.u_core_far_catch.stages", "u_ts_bridge.u_axi_far_catch.stages", "u_ts_bridge.u_ts_far_catch.stages", "u_ts_bridge.u_ts_running_sync.stages", "g_cam[*].u_lane.u_ingress_fifo.u_write_far_catch.stages", "g_cam[*].u_lane.u_ingress_fifo.u_read_far_catch.stages"]
modes = ["func_a", "func_b"]
reason = "a far domain's reset reaches only synchronizer flops: the clears of the catch stages at each end of the time base link and at each side of every ingress FIFO, which two more stages take onto that end's or side's clock for both edges, and the input of the register file's time base state synchronizer"

# the workload's own activity, up to its end, ahead of the directed test that follows it
[power]
workload = "test=workload_a"
to_ns = "workload_end_ns"
