include = "signoff/pftau.limits.toml"
design = "design.json"

[files]
synth = "build/pftau/synth.v"
def = "build/pftau/6_final.def"
gds = "build/pftau/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pftau_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pftau_shift.sdc"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Ports that the specification gives no budget in a mode still have the neighbours' drivers and loads
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "trk_*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clu_*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tau_*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
