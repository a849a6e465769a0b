# CLOCKS
set ::env(CORE_PERIOD_PS) 937.5

# FLOORPLAN
# The grade keeps release 1.1's outline (die 120.96 x 181.44 um), ports and pins.
set outline_steps 224

# CLOCK TREE
# In run 014 the tree stage's report put the north and south taps 30 and
# 35 ps later than its balance loop had estimated them, the DFI tap 7 ps,
# so the DFI registers came out 33 ps before the mean of all clk_core
# registers, against a bar of 46.9 ps for their spread.
set tap_route_allowance {dfi 0 north 25 south 25}

# SPARE CELLS
# Groups of spare cells go in once the trees are built, with every placed
# cell locked, as the base for metal-only changes. Release 1.0 and 1.1 have
# none. The kit, count and places are derived in the grade's notes.
set spare_prefix spare_
set tree_stage 7_spares
set spare_kit {
    flop  SDFHx1_ASAP7_75t_R  2
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R  2
    inv   INVx1_ASAP7_75t_R   2
    invx2 INVx2_ASAP7_75t_R   1
    aoi21 AOI21x1_ASAP7_75t_R 1
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    oai22 OAI22x1_ASAP7_75t_R 1
    mux   AO22x1_ASAP7_75t_R  2
    xor2  XOR2x1_ASAP7_75t_R  1
    buf   BUFx2_ASAP7_75t_R   1
    bufx4 BUFx4_ASAP7_75t_R   1
    delay HB1xp67_ASAP7_75t_R 2
}
set spare_ties {
    tielo TIELOx1_ASAP7_75t_R 3
    tiehi TIEHIx1_ASAP7_75t_R 1
}
# Logic groups are spread by weighted k-means over the placed cells, control
# logic counting three times, so that groups lie closer together there.
set spare_logic_groups 31
set spare_control_weight 3
set spare_control_logic {u_regs* u_ch*.u_sched* u_ch*.u_banks* u_ch*.u_ranks* u_ch*.u_refresh* u_rst* u_link*}
set spare_port_groups {
    apb    {apb_*}
    s_axis {s_axis_*}
    m_axis {m_axis_*}
    dfi0   {dfi0_*}
    dfi1   {dfi1_*}
    north  {scan_* core_rst_n}
}
set spare_port_inset 6.0        ;# um from the core edge to a port group's spares
set spare_port_span 40.0        ;# um of edge for one port group's spares
set spare_reach 30.0
