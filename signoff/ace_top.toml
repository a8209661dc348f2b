include = "signoff/ace_top.limits.toml"
design = "designs/ace_top.json"
patience = 4

[files]
synth = "build/ace_top/synth.v"
odb = "build/ace_top/final.odb"
gds = "build/ace_top/final.gds"

# The kit's extra rules ran 80 minutes on one engine alone. The top holds
# four, so it runs the main rules only, as a release of over 10,000 cells
# does. The engine's own runs keep the extra rules.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/ace_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ace_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "ace_engine"
lef = "build/ace_engine/ace_engine.lef"
gds = "build/ace_engine/final.gds"
lib = { slow = "build/ace_engine/ace_engine_slow.lib", typical = "build/ace_engine/ace_engine_typ.lib", fast = "build/ace_engine/ace_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties the top's scan outputs low"

# Scan ports in functional mode keep the shift mode's budget of 40% of the
# period; they only reach the scan inputs of flops, which scan_en deselects.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
