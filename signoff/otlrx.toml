include = ["signoff/otlrx.limits.toml", "signoff/otlrx_$views.toml"]
design = "design.json"
patience = 4

# The partitions as hardened views, or as their RTL before they are placed.
[vars]
views = "partitions"

[files]
synth = "build/otlrx/1_synth.v"
odb = "build/otlrx/6_final.odb"
gds = "build/otlrx/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/otlrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/otlrx_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["mgmt_*"]
modes = ["shift"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]

# Scan inputs are static in func mode, and the SDC takes them out of timing.
# At the top they reach the partitions' scan pins, whose views keep a check.
# The SDC's zero counts from the register nearest the mean arrival, which
# the check reads a few picoseconds off the mean.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.01]

[[coverage.exclude]]
module = "otl_idle"
text = ["default: begin"]
reason = "the sequencer state has five codes in three bits, and no input leads to the other three"

[[crossing]]
scheme = "synchroniser"
from = ["rx_los*"]
to = ["u_los_sync.sync_stage1"]
reason = "each SerDes loss of signal, taken into clk by two stages"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.sync_stage1"]
reason = "a two-flop synchronizer of a reset that every flop takes synchronously"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_lane*.rx_rst_n"]
reason = "each SerDes reset goes straight to its lane, whose own run checks the reset synchroniser behind the pin"

[[crossing]]
scheme = "other"
from = ["gate_en"]
to = ["u_lane*.gate_en"]
reason = "the lane's clock enable serves its core gate in clk and is synchronised into rx_clk inside the lane, which the lane's own run checks"

