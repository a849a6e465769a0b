# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64}
set macro_lefs [lmap name $macro_masters { string cat $platform_dir/lef/$name.lef }]
set macro_libs [lmap name $macro_masters { string cat $lib_dir/$name.lib }]

# Slow corner, RVT and LVT for synthesis and placement. SLVT is read too,
# for the clock tree and timing repair only.
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
        lappend slow_libs $lib_dir/asap7sc7p5t_[subst $group]
    }
}

set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set tie_cells {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L}

# Cells kept out of synthesis: the platform's congestion-prone cells,
# DFFHQx4, which has no scan twin, the scan flops until the swap and clock
# gates other than those the RTL places.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
# Placement frees the scan flops and still bars SLVT, which is kept for the
# clock tree and timing repair.
set dont_use_placement {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* *_ASAP7_75t_SL}
set placement_density 0.62
set max_fanout 24

# FLOORPLAN
set utilization 0.53
set aspect_ratio 1.5
set core_margin 1.08
set keepout_size 30.0
set macro_halo 2.0
set macro_edge_gap 16.2         ;# 14 um of rows beside the halo keeps their taps
set pin_clearance 5.0           ;# DFI pins stay this far above the keep-out
set tap_distance 25
# The die is outline_step_x n by outline_step_y n um, so that the ratio
# holds on the site and row grid: long east and west edges. n = 224 is the
# outline of releases 1.0 to 1.5 (120.96 x 181.44 um), which every grade
# keeps for its site.
set outline_step_x 0.54
set outline_step_y 0.81
set outline_steps 224
# The keep-out's corner, and the scripts that place the macros and the pins.
set keepout_corner southeast
set floorplan_macros flow/floorplan_macros.tcl
set floorplan_pins flow/floorplan_pins.tcl
# The strip of rows between the stream ports and the macros that global
# placement keeps for the port buffers (see global_place.tcl).
set port_strip_edge west
# Macros whose back, the edge away from their pins, has rows to the core
# edge; global placement keeps those rows for the port buffers too.
set back_strip_macros {}

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M5-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
set top_signal_layer M7
set supply_layers {M8 M9}

# SCAN
set scan_chain_count 16
# The edge that holds the scan ports: chains start and end near it.
set scan_port_edge north
set reset_inputs {core_rst_n fab_rst_n presetn}
set asynchronous_inputs [concat $reset_inputs tmon_hot]
# Scheduled clock-offset groups, by register name; a chain never mixes them.
set offset_groups {head {u_ch*.u_queue.head*}}

# CLOCK TREE
# The database that repair starts from, once the trees are built.
set tree_stage 7_cts
# SLVT buffers throughout, so that the insertion stays well under 350 ps.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_delay_buffer BUFx2_ASAP7_75t_SL
set clock_max_skew 40
# Leaf slew aim in ps. With the libraries' own aim of 37.5 ps the routed
# leaves reached 59 ps at TT, against sign-off's limit of 60 ps there.
set clock_leaf_slew 30
set clock_ndr_layers M5-M6
set clock_balance_tolerance 6.0  ;# ps, between the trunk taps and between the trees in shift mode
# Lateness in ps that routing adds to each tap's tree beyond the tree stage's
# estimate, counted into the tap balance.
set tap_route_allowance {dfi 0 north 0 south 0}
# The two halves of the core that each have a clk_core tap, named low side
# first, and the axis that divides them at clock_band_split um (empty: the
# middle of the core).
set clock_band_axis y
set clock_bands {south north}
set clock_band_split {}
# Scheduled offsets in ps against the mean of the channel's registers, by macro clock pin.
set offset_plan {
    q_read {u_ch0.u_queue.u_rf.u_macro/rclk u_ch1.u_queue.u_rf.u_macro/rclk} -100
}
# The tree is built on estimated wires. On the routed layout of run 008 both
# offsets came out later than the tree stage's estimate (by 4.3 and 6.8 ps),
# so the tree aims that much earlier than the plan. Moving the taps and
# adding delay buffers are coarse steps (a delay buffer adds 25 ps or more at
# SS), so the buffer next to each pin then takes the size that lands closest
# to its aim.
set offset_route_allowance 5.5
set offset_tolerance 12.0
set offset_trim_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# REPAIR
set slvt_share_limit 0.35
# Hold margin in ps. At 10 ps the sign-off's worst hold at FF came out at
# +9 ps. At 25 ps the repair ran out of buffers (5,941, 10% of the cells)
# with 8,457 endpoints to mend.
set hold_margin 20
set setup_margin 10
set hold_buffer_share_limit 0.08

# ROUTING AND FINISH
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set layer_map $platform_dir/KLayout/asap7.lyt
set cell_gds [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]

# BUILD
set build_dir [expr {[info exists ::env(FLOW_BUILD)] && $::env(FLOW_BUILD) ne "" ? $::env(FLOW_BUILD) : "build/flow"}]
file mkdir $build_dir

proc read_libraries {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    read_timing_libraries
}

proc read_timing_libraries {} {
    foreach lib [concat $::slow_libs $::macro_libs] { read_liberty $lib }
}

# Both corners for the stages from the clock tree on: setup is repaired at
# SS and hold at FF. The macros have only one view, which serves both.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]

# An empty sdc reads no constraints: a stage that extracts reads them after
# the SPEF, since the port budgets count from clock arrivals that the
# parasitics move.
proc load_stage_corners {name {sdc constraints/dre_top_func.sdc} {tree_built 1}} {
    define_corners slow fast
    foreach lib [concat $::slow_libs $::macro_libs] { read_liberty -corner slow $lib }
    foreach lib [concat $::fast_libs $::macro_libs] { read_liberty -corner fast $lib }
    read_db $::build_dir/$name.odb
    set ::clock_tree_built $tree_built
    if {$sdc ne ""} { read_sdc $sdc }
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $::dont_use_placement
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc load_stage {name {sdc constraints/dre_top_func.sdc}} {
    read_timing_libraries
    read_db $::build_dir/$name.odb
    read_sdc $sdc
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_placement
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The functional constraints hold scan_en at 0, as signed off. The stages
# that place and repair release it, so that the scan paths (Q to SI) get
# their hold repair at the full margin on the functional trees too, ahead of
# the shift-mode pass at three quarters of it.
proc release_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
}

proc pass_through {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Driver of a net, looking back through buffers and inverters: {port NAME},
# {cell INSTANCE} or nothing.
proc source_of {net {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {$depth < 8 && [pass_through $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [source_of [$input getNet] [expr {$depth + 1}]] }
            }
        }
        return [list cell $inst]
    }
    return {}
}

# The clock that reaches a flop's CLK pin, or nothing.
proc clock_name {inst} {
    if {![info exists ::clock_cache($inst)]} {
        set pin [sta::find_pin "[$inst getName]/CLK"]
        set ::clock_cache($inst) [expr {$pin ne "NULL" && $pin ne "" ? [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]] : ""}]
    }
    return $::clock_cache($inst)
}

# A synchronizer's first stage takes D from another clock's flop or from an
# asynchronous input.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    lassign [source_of $net] kind source
    if {$kind eq "port"} { return [expr {$source in $::asynchronous_inputs}] }
    if {$kind ne "cell" || [$source findITerm CLK] eq "NULL"} { return 0 }
    set source_clock [clock_name $source]
    expr {$source_clock ne "" && $source_clock ne [clock_name $inst]}
}

# The two flops of each reset synchronizer: the first takes D from a reset
# port, the second from the first.
proc reset_synchronizer_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set d [$inst findITerm D]
        if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
        lassign [source_of [$d getNet]] kind source
        if {$kind eq "port" && $source in $::reset_inputs} { dict set found $inst 1 }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set d [$inst findITerm D]
        if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
        lassign [source_of [$d getNet]] kind source
        if {$kind eq "cell" && [dict exists $found $source]} { dict set found $inst 1 }
    }
    dict keys $found
}

# Worst and total slack of each path group (each capture clock, and the
# groups of set_max_delay, recovery and removal, and clock gating), setup
# and hold.
proc report_clock_slack {file} {
    set report [open $file w]
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} continue
        set name [string map {" " _} $group]
        foreach {check delay} {setup max hold min} {
            set worst 1e30
            set total 0.0
            set count 0
            foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1] {
                set slack [get_property $path slack]
                set worst [expr {min($worst, $slack)}]
                if {$slack < 0} { set total [expr {$total + $slack}] }
                incr count
            }
            if {!$count} continue
            set line [format "%-13s %-6s endpoints %6d  worst %9.1f ps  TNS %11.1f ps" $name $check $count $worst $total]
            puts "SLACK $line"
            puts $report $line
        }
    }
    close $report
}

# EXTRACTION
# The layout is extracted by OpenROAD's extractor in a session of its own,
# from the given DEF or from one of the design as it stands. The router's
# own extraction read 11% more wire capacitance than the sign-off's on the
# same layout and rules, and the worst setup path 7 ps slower. The kit has
# one set of rules, which serves every corner, so the SPEF is written once
# and copied for each corner's name. It reaches the timer only through
# read_spef.
proc load_extraction {dir {def ""}} {
    file mkdir $dir
    if {$def eq ""} {
        set def $dir/dre_top.def
        write_def $def
    }
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$dir/dre_top_SS.spef \
        openroad -threads 1 -no_splash -exit flow/extract.tcl > $dir/extract.log 2>@ stderr
    if {![file exists $dir/dre_top_SS.spef]} { error "no SPEF from the extraction, see $dir/extract.log" }
    file copy -force $dir/dre_top_SS.spef $dir/dre_top_TT.spef
    file copy -force $dir/dre_top_SS.spef $dir/dre_top_FF.spef
    read_spef -corner slow $dir/dre_top_SS.spef
    read_spef -corner fast $dir/dre_top_FF.spef
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog -remove_cells [list $::tap_master] $::build_dir/$name.v
}

# SPEED GRADE
# A speed grade's own settings follow the release's and may replace any of them.
# A derivative names its grade's file first and its own after it.
if {[info exists ::env(FLOW_GRADE)]} {
    foreach settings_file $::env(FLOW_GRADE) { source $settings_file }
}
