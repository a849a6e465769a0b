// Shift harness: every chain shifts random bits on scan_clk with the test controls held at 1.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic scan_clk = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  int cycles = 0;

  dre_top dut (
    .clk_core   (1'b0),
    .clk_fab    (1'b0),
    .pclk       (1'b0),
    .scan_clk   (scan_clk),
    .core_rst_n (1'b1),
    .fab_rst_n  (1'b1),
    .presetn    (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // One line a cycle: the bits shifted in ahead of the edge, and scan_out after it.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("ERROR +cycles=N is missing");
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = 16'($urandom);
      #4;
      scan_clk = 1;
      #5;
      scan_clk = 0;
      #1;
      $display("SHIFT %0d %04h %04h", cycle, scan_in, scan_out);
    end
    $display("SHIFT done");
    $finish;
  end

endmodule
