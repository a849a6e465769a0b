# Times in ps, capacitance in fF.

# CLOCKS
# clk_core runs at 1250 ps in the 3200 grade. A speed grade gives its own
# period in CORE_PERIOD_PS, and the setup uncertainty stays 3% of it.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1250}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup [expr {$core_period * 3 / 100.0}] [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
# Functional mode keeps every clock mux on its functional clock.
set_case_analysis 0 [get_ports scan_mode]

# The tester holds scan_en low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10%.
set macro_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64 */fakeregfile_32x46}]
if {[llength $macro_cells]} {
    # typical view only
    set_timing_derate -early 0.90 -cell_delay $macro_cells
    set_timing_derate -late 1.10 -cell_delay $macro_cells
}

# PORT DRIVERS AND LOADS
# Every port is driven by a BUFx4 and loads 3 fF, a neighbour's buffer input
# (about 1 fF) behind up to 15 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl

# DFI, clk_core
set dfi_inputs [get_ports {dfi*_rddata_w* dfi*_rddata_valid_w* dfi*_init_complete}]
set dfi_outputs [get_ports {dfi*_address_p* dfi*_cs_p* dfi*_cke_p* dfi*_wrdata_en_p* dfi*_wrdata_p* dfi*_wrdata_mask_p* dfi*_rddata_en_p*}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 450 $dfi_inputs
set_input_delay {*}$core_outside -min 0 $dfi_inputs
set_output_delay {*}$core_outside -max 450 $dfi_outputs
set_output_delay {*}$core_outside -min 0 $dfi_outputs

# AXI4-STREAM, clk_fab
set fab_outside [at_mean_arrival clk_fab]
set axis_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set axis_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$fab_outside -max 1000 $axis_inputs
set_input_delay {*}$fab_outside -min 0 $axis_inputs
set_output_delay {*}$fab_outside -max 1000 $axis_outputs
set_output_delay {*}$fab_outside -min 0 $axis_outputs

# APB, pclk
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN PORTS, clk_core
# In functional mode the scan ports are timed against clk_core, the fastest
# clock, with 250 ps outside in every grade. scan_en is static in this mode, and the
# bound keeps its buffer tree to the flops short. Chains in the other
# domains show as crossings, which the bounds below cover. scan_clk is held
# still, and the muxes pass none of it; its delay only keeps the port timed.
set scan_inputs [get_ports {scan_en scan_in* scan_clk}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$core_outside -max 250 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 250 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# ASYNCHRONOUS INPUTS
# Each reset and tmon_hot enters through two-flop synchronizers in every
# domain that it reaches. The input delay only gives its paths a start. They
# are bounded by one clk_core period, so that those synchronizers see it
# within a cycle of each other, and hold has no meaning for an asynchronous
# level.
set_input_delay {*}$core_outside 0 [get_ports {core_rst_n fab_rst_n presetn tmon_hot}]
# core_rst_n, one clk_core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous
set_false_path -hold -from [get_ports core_rst_n]
# fab_rst_n, bounded as core_rst_n
set_max_delay $core_period -ignore_clock_latency -from [get_ports fab_rst_n]
# fab_rst_n is asynchronous
set_false_path -hold -from [get_ports fab_rst_n]
# presetn, bounded as core_rst_n
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
# presetn is asynchronous
set_false_path -hold -from [get_ports presetn]
# tmon_hot, bounded as core_rst_n
set_max_delay $core_period -ignore_clock_latency -from [get_ports tmon_hot]
# tmon_hot is an asynchronous level from the monitor
set_false_path -hold -from [get_ports tmon_hot]

# CROSSINGS
# Gray pointers and held handshake words between the three asynchronous
# clocks must settle within one period of the faster clock of each pair, so
# that a synchronizer never samples bits from two different source cycles.
# Hold compares unrelated edges on these paths and is cut.
# ingest and mismatch FIFO pointers, clk_core to clk_fab
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# clk_core to clk_fab, unrelated edges
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# ingest and mismatch FIFO pointers, clk_fab to clk_core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# clk_fab to clk_core, unrelated edges
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
# status snapshots and acknowledges, clk_core to pclk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# clk_core to pclk, unrelated edges
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
# limit, start and pattern words with their toggles, pclk to clk_core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# pclk to clk_core, unrelated edges
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
