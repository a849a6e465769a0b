// A netlist far under the planned size: three cells.
module dre_top (clk_core, core_rst_n, scan_out);
  input clk_core;
  input core_rst_n;
  output scan_out;
  wire held;
  wire held_n;

  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk_core), .D(core_rst_n), .QN(held_n));
  INVx1_ASAP7_75t_R u_invert (.A(held_n), .Y(held));
  BUFx2_ASAP7_75t_R u_drive (.A(held), .Y(scan_out));
endmodule
