# PORTS THE LOCKED LIMITS LEAVE OPEN
# Scan ports in function mode are timed against clk_core with 250 ps outside
# in every grade, so the scan_en tree stays short.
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

# CROSSINGS
# The scan outputs come first, so that they take the chain ends before the data entries do.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["*"]
to = ["scan_out"]
reason = "scan_out carries the last flop of a chain; it is read only in shift mode, where every flop runs on scan_clk"
[[crossing]]
scheme = "synchroniser"
from = ["tmon_hot"]
reason = "the thermal monitor's hot flag is an asynchronous level"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.read_gray", "u_ingest.write_gray", "u_mismatch.read_gray", "u_mismatch.write_gray"]
reason = "Gray pointers of the ingest and mismatch FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fab.g_side[*].own_echo", "u_link_fab.g_side[*].own_phase", "u_link_p.g_side[*].own_echo", "u_link_p.g_side[*].own_phase"]
reason = "request phases and echoes of the four-phase reset links"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.command_request", "u_regs.pattern_request", "u_regs.snapshot_ack", "u_regs.u_core.command_ack", "u_regs.u_core.pattern_ack", "u_regs.u_core.snapshot_request"]
reason = "toggles of the command, pattern-word and snapshot handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.control"]
reason = "CONTROL bits (hot, follow_monitor, and hot_rate from release 1.1 on) are static levels taken into clk_core bit by bit"

[[crossing]]
scheme = "synchroniser"
from = ["core_low_at_p[47]"]
reason = "last stage of the pclk chain that times the core reset for the CKE clear, a level that stays high while the reset lasts"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n", "presetn"]
reason = "each reset enters every domain that it affects through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_value", "u_regs.g_limit[*].value"]
reason = "staged limits, held stable while an apply is in flight and taken when the apply toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.pattern_channel", "u_regs.pattern_index", "u_regs.pattern_hi", "u_regs.sent_lo"]
reason = "pattern word and its address, held until the pattern toggle is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.snapshot_data"]
reason = "status snapshot slice, held by the core until the pclk side acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.first_flags"]
reason = "packet-start flags beside the FIFO words, read only behind the synchronized write pointer"
