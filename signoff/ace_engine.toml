include = "signoff/ace_engine.limits.toml"
design = "designs/ace_engine.json"

[files]
synth = "build/ace_engine/synth.v"
odb = "build/ace_engine/final.odb"
gds = "build/ace_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ace_engine.sdc"]
vars = { ACE_CLOCK_DRIVER = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/ace_engine.sdc"]
vars = { ACE_CLOCK_DRIVER = "1" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# Engine port budgets, derived from the top's flops and wires in the constraints
[[timing.port]]
name = ["*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 1.7]
driver = "sg13g2_buf_4"
load_ff = 10.0
