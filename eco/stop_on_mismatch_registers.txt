# Spare flops that the stop-on-mismatch change made into registers, the register of the RTL each
# stands for, and whether it holds that register's complement.
spare_g16_flop_0 u_regs.control[3]$_DFFE_PP_ complement
spare_g19_flop_0 u_regs.u_core.u_sync_hot.stage[4]$_DFF_P_
spare_g19_flop_1 u_regs.u_core.u_sync_hot.q[4]$_DFF_P_ complement
