include = "signoff/otl_lane.limits.toml"
design = "designs/otl_lane.json"
patience = 3

[files]
synth = "build/otl_lane/1_synth.v"
odb = "build/otl_lane/6_final.odb"
gds = "build/otl_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/otl_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/otl_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_los"]
input_ns = [0.0, 0.55]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["rd_en", "rd_addr*", "rd_pos*"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["gate_en"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["slice_data*", "in_frame*", "lane_id*", "avail*", "overrun*", "fas_error*", "llm_mismatch*", "fifo_overflow"]
output_ns = [-0.03, 0.66]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["scan_in[10]", "scan_in[11]"]
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [-0.06, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[crossing]]
scheme = "synchroniser"
from = ["gate_en"]
to = ["u_rx_gate_sync.sync_stage1"]
reason = "the core's enable for the rx_clk gate, taken into rx_clk by two stages"

[[crossing]]
scheme = "synchroniser"
from = ["rx_los_q", "u_fifo.hold", "u_fifo.hold_ack", "u_fifo.overflow_toggle", "u_fifo.rd_gray", "u_fifo.rd_bin[3]", "u_fifo.u_ready_sync.async_in", "u_fifo.u_wr_gray_sync.async_in"]
reason = "loss of signal, the FIFO's Gray pointers (rd_bin[3] is the read pointer's top bit, which synthesis shares with its Gray code) and its hold, ready and overflow handshakes"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.sync_stage1"]
reason = "a two-flop synchronizer of a reset that every flop takes synchronously"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
to = ["g_stream[*].chunk"]
reason = "FIFO words, read in clk only behind the synchronised write pointer"
