# Times in ps, capacitance in fF.

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# TEST CONTROLS
# Shift mode: every clock mux selects scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes SI. The case is set on the SE pins that
# scan_en reaches on the scan flops, and not on scan_en, which also drives
# the SE pin of each pclk clock gate. OpenSTA passes no rising edge through
# a gate whose SE is held at 1, and would leave the registers behind it
# unclocked. Spare flops, whose SE is tied low, are not reached. Before the
# scan swap there are no such pins and nothing is held.
set scan_enable_pins {}
foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only] {
    if {[get_property $pin lib_pin_name] eq "SE" && [string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend scan_enable_pins $pin
    }
}
if {[llength $scan_enable_pins]} {
    # scan flops' SE, held by scan_en in shift
    set_case_analysis 1 $scan_enable_pins
}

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
# As in functional mode: a BUFx4 drives each port, and each output loads 3 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN PORTS
# The tester drives scan_en and the chains, and samples the chains, at a
# fifth of the scan_clk period. scan_en is timed to the clock gates' SE pins.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The functional ports are held by the tester during shift. They keep the
# same share of the scan_clk period, so that the macros, which still capture
# in shift, are timed from them. The functional clocks are held still, and
# the muxes pass none of them; their delay only keeps the ports timed.
set functional_inputs [get_ports {clk_core clk_fab pclk dfi*_rddata_w* dfi*_rddata_valid_w* dfi*_init_complete s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set functional_outputs [get_ports {dfi*_address_p* dfi*_cs_p* dfi*_cke_p* dfi*_wrdata_en_p* dfi*_wrdata_p* dfi*_wrdata_mask_p* dfi*_rddata_en_p* s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$scan_outside -max 2000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 2000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

# ASYNCHRONOUS INPUTS
# The resets and tmon_hot still reach their synchronizers in shift mode. The
# input delay only gives their paths a start. They are bounded by a tenth of
# the scan_clk period, so that a reset settles before the next shift edge,
# and hold has no meaning for an asynchronous level.
set_input_delay {*}$scan_outside 0 [get_ports {core_rst_n fab_rst_n presetn tmon_hot}]
# core_rst_n, a tenth of the scan_clk period
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous
set_false_path -hold -from [get_ports core_rst_n]
# fab_rst_n, bounded as core_rst_n
set_max_delay 1000 -ignore_clock_latency -from [get_ports fab_rst_n]
# fab_rst_n is asynchronous
set_false_path -hold -from [get_ports fab_rst_n]
# presetn, bounded as core_rst_n
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn]
# presetn is asynchronous
set_false_path -hold -from [get_ports presetn]
# tmon_hot, bounded as core_rst_n
set_max_delay 1000 -ignore_clock_latency -from [get_ports tmon_hot]
# tmon_hot is an asynchronous level from the monitor
set_false_path -hold -from [get_ports tmon_hot]
