include = "signoff/otl_xbar.limits.toml"
design = "designs/otl_xbar.json"
patience = 3

[files]
synth = "build/otl_xbar/1_synth.v"
odb = "build/otl_xbar/6_final.odb"
gds = "build/otl_xbar/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/otl_xbar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/otl_xbar_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

# The activity bench runs the whole port, whose lanes hold the SRAMs.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[timing.port]]
name = ["stream_data*"]
input_ns = [0.03, 0.62]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["row_start", "row_rot*", "row_sof", "lane_map*"]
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
name = ["out_*"]
output_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
