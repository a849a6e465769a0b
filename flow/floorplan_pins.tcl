# PINS OF THE RELEASE LAYOUT
# Sourced by flow/floorplan.tcl after the keep-out, with port_order and
# spread_pins at hand.
# East: channel 0 DFI over channel 1, clk_core between them, all clear of the keep-out.
set dfi0 [port_order {dfi0_*}]
set dfi1 [port_order {dfi1_*}]
set east_low [expr {$keepout_y1 + $pin_clearance}]
set east_high [expr {$die_height - $core_margin}]
set east_pitch [expr {($east_high - $east_low) / ([llength $dfi0] + [llength $dfi1] + 1)}]
set split [expr {$east_low + [llength $dfi1] * $east_pitch}]
spread_pins [lreverse $dfi1] east $east_low $split
spread_pins {clk_core} east $split [expr {$split + $east_pitch}]
spread_pins [lreverse $dfi0] east [expr {$split + $east_pitch}] $east_high

# West, from the top down: trace stream with its clock and reset, APB with
# its clock and reset, mismatch stream.
set west [concat [port_order {s_axis_*}] clk_fab fab_rst_n pclk presetn [port_order {apb_*}] [port_order {m_axis_*}]]
spread_pins [lreverse $west] west $core_margin [expr {$die_height - $core_margin}]

# North: scan and the core reset. South: tmon_hot just west of the keep-out.
set north [concat [port_order {scan_in*}] scan_clk scan_mode scan_en core_rst_n [port_order {scan_out*}]]
spread_pins $north north [expr {$core_margin + 10}] [expr {$die_width - $core_margin - 10}]
spread_pins {tmon_hot} south [expr {$keepout_x0 - 3}] [expr {$keepout_x0 - 1}]
