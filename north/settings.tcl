# THE NORTH-EDGE DERIVATIVE OF THE 4266 GRADE, RELEASE 1.6
# Read after grade/settings_4266.tcl, whose settings it keeps unless it
# gives its own here. Its floorplan is derived in doc/floorplan_north.rst.

# FLOORPLAN
# The outline turned: long north and south edges, 181.44 x 120.96 um at
# n = 224, the grade's die area.
set outline_step_x 0.81
set outline_step_y 0.54
set outline_steps 224
set keepout_corner northeast
set floorplan_macros north/floorplan_macros.tcl
set floorplan_pins north/floorplan_pins.tcl
# The two channel columns meet at the middle of the die.
set column_split 90.72
# dfi0_* spread west of clk_core over this span, dfi1_* from clk_core to
# pin_clearance west of the keep-out.
set dfi0_span 89.4
# Signal pins on M5 keep this far, centre to strap edge, from the core
# grid's M5 straps, so that each leaves the edge on its own track.
set pin_strap_clearance 0.06
# The M7 pairs are centred on the macro with the worst static drop in the
# release, the mismatch FIFO.
set m7_lattice_macros u_mismatch.*
# The stream ports are on the south edge, under the macro band.
set port_strip_edge south
# The mismatch FIFO faces east, and the rows behind it, kept for the west
# edge's scan ports, drew its write data logic away from its pins.
set back_strip_macros u_mismatch.u_rf.u_macro
# Each macro's pins face its logic: the side they face, by instance.
set macro_faces {
    u_mismatch.u_rf.u_macro        east
    u_ch0.u_queue.u_rf.u_macro     west
    u_ingest.u_rf_lo.u_macro       east
    u_ingest.u_rf_hi.u_macro       west
    u_ch1.u_queue.u_rf.u_macro     east
    u_ch0.u_pattern.u_sram.u_macro west
    u_ch1.u_pattern.u_sram.u_macro east
}
# Each edge's ports in order, west to east on the north and south edges,
# south to north on the west and east edges, and their layer.
set pin_plan {
    north M5 {dfi0_* clk_core dfi1_*}
    south M5 {m_axis_* s_axis_* clk_fab fab_rst_n pclk presetn apb_*}
    west  M4 {scan_in* scan_clk scan_mode scan_en core_rst_n scan_out*}
    east  M4 {tmon_hot}
}

# SCAN
set scan_port_edge west

# CLOCK TREE
# clk_core enters at the split on the north edge; its taps serve the DFI
# registers and the two channel columns, west and east of the split.
set clock_band_axis x
set clock_bands {west east}
set clock_band_split $column_split
# The DFI registers spread along the whole north edge and down to the
# pattern SRAMs, so their tree has long wires, which the tree stage's
# estimate under-reads more than the band trees'. From the balance loop's
# last estimate to the routed extraction at SS (run 028) the DFI tree grew
# 19.3 ps and the west and east trees 12.1 and 11.6 ps; with the grade's
# 25 ps on the band taps the DFI registers came 26 ps after the mean of all
# clk_core registers, and the latest 48.8 ps after it.
set tap_route_allowance {dfi 8 west 0 east 0}

# SPARE CELLS
# The port groups of the grade, on this derivative's edges.
set spare_port_groups {
    apb    {apb_*}
    s_axis {s_axis_*}
    m_axis {m_axis_*}
    dfi0   {dfi0_*}
    dfi1   {dfi1_*}
    west   {scan_* core_rst_n}
}
