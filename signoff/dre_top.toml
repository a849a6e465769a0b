include = "signoff/dre_top.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/flow/synth/dre_top.v"
def = "build/flow/final/dre_top.def"
gds = "build/flow/final/dre_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dre_top_shift.sdc"]

# PORTS THE LOCKED LIMITS LEAVE OPEN
# Scan ports in function mode are timed against clk_core with a quarter period
# outside, so the scan_en tree stays short.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# The tester drives every port on scan_clk with a fifth of the period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement; the scan shift simulation tests them"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["dfi0_cs_p1", "dfi1_cs_p1", "dfi0_wrdata_mask_p0", "dfi0_wrdata_mask_p1", "dfi1_wrdata_mask_p0", "dfi1_wrdata_mask_p1", "m_axis_tlast", "m_axis_tdata[46]", "m_axis_tdata[47]", "m_axis_tdata[48]", "m_axis_tdata[49]", "m_axis_tdata[50]", "m_axis_tdata[51]", "m_axis_tdata[52]", "m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "fixed by the interface: CS rises only in the first CK of a command, no masked writes, one event per packet, event bits above 45 are zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word aligned; the interface ignores bits 1:0"
