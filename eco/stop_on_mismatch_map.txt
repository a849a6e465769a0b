# Spare cells taken by the stop-on-mismatch change, with every pin that the change connects.
# Pins not listed stay on their group's tie nets. A net named eco2_* is new.
# cell                          pin  net                                        function
spare_g16_flop_0               D    eco2_control3_next_n                       CONTROL.stop_on_mismatch register, pclk
spare_g16_flop_0               CLK  clknet_leaf_21__0798_                      CONTROL.stop_on_mismatch register, pclk
spare_g16_flop_0               QN   eco2_control3                              CONTROL.stop_on_mismatch register, pclk
spare_g16_aoi22_0              A1   u_regs._1468_                              CONTROL bit 3 write and reset
spare_g16_aoi22_0              A2   u_regs._0855_                              CONTROL bit 3 write and reset
spare_g16_aoi22_0              B1   u_regs._1470_                              CONTROL bit 3 write and reset
spare_g16_aoi22_0              B2   eco2_control3                              CONTROL bit 3 write and reset
spare_g16_aoi22_0              Y    eco2_control3_next_n                       CONTROL bit 3 write and reset
spare_g16_nand2_0              A    u_regs._1467_                              read data bit 3, CONTROL selected and bit 3 set
spare_g16_nand2_0              B    eco2_control3                              read data bit 3, CONTROL selected and bit 3 set
spare_g16_nand2_0              Y    eco2_read_control3_n                       read data bit 3, CONTROL selected and bit 3 set
spare_g16_oai21_0              A1   eco2_read_control3_n                       read data bit 3, qualified by the read turn
spare_g16_oai21_0              A2   u_regs._1029_                              read data bit 3, qualified by the read turn
spare_g16_oai21_0              B    u_regs._1109_                              read data bit 3, qualified by the read turn
spare_g16_oai21_0              Y    eco2_read_data3_n                          read data bit 3, qualified by the read turn
spare_g16_inv_0                A    eco2_read_data3_n                          read data bit 3
spare_g16_inv_0                Y    eco2_read_data3                            read data bit 3
spare_g30_oai21_0              A1   u_regs._1054_                              read data bit 4, ID version 3
spare_g30_oai21_0              A2   u_regs._1029_                              read data bit 4, ID version 3
spare_g30_oai21_0              B    u_regs._1131_                              read data bit 4, ID version 3
spare_g30_oai21_0              Y    eco2_read_data4                            read data bit 4, ID version 3
spare_g19_flop_0               D    eco2_control3                              stop_on_mismatch synchronizer stage 1
spare_g19_flop_0               CLK  clknet_leaf_9_clknet_0_clk_core_south5655  stop_on_mismatch synchronizer stage 1
spare_g19_flop_0               QN   eco2_stop_on_mismatch_stage_n              stop_on_mismatch synchronizer stage 1
spare_g19_flop_1               D    eco2_stop_on_mismatch_stage_n              stop_on_mismatch synchronizer stage 2
spare_g19_flop_1               CLK  clknet_leaf_9_clknet_0_clk_core_south5655  stop_on_mismatch synchronizer stage 2
spare_g19_flop_1               QN   eco2_stop_on_mismatch                      stop_on_mismatch synchronizer stage 2
spare_g19_nand2_0              A    u_regs.u_core._0431_                       event of either channel
spare_g19_nand2_0              B    u_regs.u_core._0432_                       event of either channel
spare_g19_nand2_0              Y    eco2_event_any                             event of either channel
spare_g19_inv_0                A    u_regs.u_core._0426_                       Stop command pulse
spare_g19_inv_0                Y    eco2_stop_command                          Stop command pulse
spare_g19_aoi21_0              A1   eco2_stop_on_mismatch                      stop pulse, Stop or mismatch
spare_g19_aoi21_0              A2   eco2_event_any                             stop pulse, Stop or mismatch
spare_g19_aoi21_0              B    eco2_stop_command                          stop pulse, Stop or mismatch
spare_g19_aoi21_0              Y    eco2_stop_next_n                           stop pulse, Stop or mismatch
# Design pins that move to a new net.
u_regs._1878_                  A    eco2_read_data3                            read data bit 3, old terms
u_regs.apb_prdata[4]$_DFF_P_   D    eco2_read_data4                            read data bit 4 register
u_regs.u_core._4880_           A    eco2_stop_next_n                           stop register input
