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
