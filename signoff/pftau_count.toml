# Release 1.5: the charged count takes only tracks of at least 2 GeV, a metal-only ECO on release 1.4
include = "signoff/pftau.limits.toml"
design = "eco_count/design.json"

[files]
synth = "build/pftau_count/synth.v"
def = "build/pftau_count/6_final.def"
gds = "build/pftau_count/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["build/pftau_count/src/tb/fakeregfile_64x64.sv"]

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

# Structure
[[allow]]
what = "unread_input"
names = ["trk_data[34]", "trk_data[35]", "trk_data[36]", "trk_data[37]", "trk_data[38]", "trk_data[39]", "trk_data[40]", "trk_data[41]", "trk_data[42]", "trk_data[43]", "trk_data[44]", "trk_data[45]", "trk_data[46]", "trk_data[47]", "trk_data[48]", "trk_data[49]", "trk_data[50]", "trk_data[51]", "trk_data[52]", "trk_data[53]", "trk_data[54]", "trk_data[55]", "trk_data[56]", "trk_data[57]", "trk_data[58]", "trk_data[59]", "trk_data[60]", "trk_data[61]", "trk_data[62]", "clu_data[34]", "clu_data[35]", "clu_data[36]", "clu_data[37]", "clu_data[38]", "clu_data[39]", "clu_data[40]", "clu_data[41]", "clu_data[42]", "clu_data[43]", "clu_data[44]", "clu_data[45]", "clu_data[46]", "clu_data[47]", "clu_data[48]", "clu_data[49]", "clu_data[50]", "clu_data[51]", "clu_data[52]", "clu_data[53]", "clu_data[54]", "clu_data[55]", "clu_data[56]", "clu_data[57]", "clu_data[58]", "clu_data[59]", "clu_data[60]", "clu_data[61]", "clu_data[62]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "stream word bits 62 to 34 are ignored by the stream format, and no register is wider than 14 bits"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst_sync.stage"]
modes = ["func"]
reason = "core reset input into its three-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_rst_sync.stage"]
modes = ["func"]
reason = "register-port reset input into its three-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_port_rst_sync.stage"]
modes = ["func"]
reason = "register-port reset input into a three-stage synchronizer on clk, which holds off register accesses of the core while the port is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_level", "u_regs.done_level"]
reason = "request and done levels of the register-port handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.req_addr", "u_cfg_port.req_wdata", "u_cfg_port.req_write"]
reason = "request words held from before req_level rises until after done is seen, and used only once the synchronized request level is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.done_rdata"]
to = ["u_cfg_port.cfg_rdata"]
reason = "read word held from before done_level rises until the next read, and captured only once the synchronized done level is high"

# A metal-only change on release 1.4's routed layout: its cells, places and fill (the base layers),
# ports, pins, pin order, outline, clock tree and supply mesh stay. The logic changes, so equivalence
# with the resynthesized patched RTL and the RTL check prove the change instead.
[frozen]
start = "build/pftau_spares_gated/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9"]
reason = "release 1.5 takes spare cells of release 1.4 into the charged count's tag by new wires only"

# No cell may change in a metal-only release
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Bugs in the charged count's pT cut that the bench must catch
[[fault]]
patch = "eco_count/faults/count_cut_7.patch"
build = "make count-src"
fails = "bench"

[[fault]]
patch = "eco_count/faults/count_cut_9.patch"
build = "make count-src"
fails = "bench"

[[fault]]
patch = "eco_count/faults/count_cut_strict.patch"
build = "make count-src"
fails = "bench"
