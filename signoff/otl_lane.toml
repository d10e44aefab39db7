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
