// Reset-only bench that fails when a control output of dre_top is unknown after the resets.
module dre_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_NS = 1000;       // a hundred pclk cycles, more than the 50 that clear the CKE state
  localparam int CHECKED_CYCLES = 400;  // clk_core cycles after the release

  // CLOCKS
  logic clk_core = 0;
  logic clk_fab = 0;
  logic pclk = 0;
  logic scan_clk = 0;

  always #0.625 clk_core = ~clk_core;
  always #1.0 clk_fab = ~clk_fab;
  always #5.0 pclk = ~pclk;

  // DUT PORTS
  // Every input is held at a known idle value.
  logic core_rst_n = 0;
  logic fab_rst_n = 0;
  logic presetn = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic tmon_hot = 0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 0;
  wire s_axis_tready;
  logic s_axis_tlast = 0;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1;
  wire m_axis_tlast;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [5:0] dfi0_address_p0, dfi0_address_p1, dfi1_address_p0, dfi1_address_p1;
  wire [1:0] dfi0_cs_p0, dfi0_cs_p1, dfi1_cs_p0, dfi1_cs_p1;
  wire [1:0] dfi0_cke_p0, dfi0_cke_p1, dfi1_cke_p0, dfi1_cke_p1;
  wire dfi0_wrdata_en_p0, dfi0_wrdata_en_p1, dfi1_wrdata_en_p0, dfi1_wrdata_en_p1;
  wire [31:0] dfi0_wrdata_p0, dfi0_wrdata_p1, dfi1_wrdata_p0, dfi1_wrdata_p1;
  wire [3:0] dfi0_wrdata_mask_p0, dfi0_wrdata_mask_p1, dfi1_wrdata_mask_p0, dfi1_wrdata_mask_p1;
  wire dfi0_rddata_en_p0, dfi0_rddata_en_p1, dfi1_rddata_en_p0, dfi1_rddata_en_p1;
  logic [31:0] dfi0_rddata_w0 = '0, dfi0_rddata_w1 = '0, dfi1_rddata_w0 = '0, dfi1_rddata_w1 = '0;
  logic dfi0_rddata_valid_w0 = 0, dfi0_rddata_valid_w1 = 0, dfi1_rddata_valid_w0 = 0, dfi1_rddata_valid_w1 = 0;
  logic dfi0_init_complete = 0, dfi1_init_complete = 0;

  dre_top dut (.*);

  // CONTROL OUTPUTS
  // Data buses (write data and mask, read data, stream data, scan_out) may
  // stay unknown until written.
  function automatic string unknown_controls();
    string names = "";
    if ($isunknown({dfi0_address_p0, dfi0_address_p1})) names = {names, " dfi0_address"};
    if ($isunknown({dfi1_address_p0, dfi1_address_p1})) names = {names, " dfi1_address"};
    if ($isunknown({dfi0_cs_p0, dfi0_cs_p1})) names = {names, " dfi0_cs"};
    if ($isunknown({dfi1_cs_p0, dfi1_cs_p1})) names = {names, " dfi1_cs"};
    if ($isunknown({dfi0_cke_p0, dfi0_cke_p1})) names = {names, " dfi0_cke"};
    if ($isunknown({dfi1_cke_p0, dfi1_cke_p1})) names = {names, " dfi1_cke"};
    if ($isunknown({dfi0_wrdata_en_p0, dfi0_wrdata_en_p1})) names = {names, " dfi0_wrdata_en"};
    if ($isunknown({dfi1_wrdata_en_p0, dfi1_wrdata_en_p1})) names = {names, " dfi1_wrdata_en"};
    if ($isunknown({dfi0_rddata_en_p0, dfi0_rddata_en_p1})) names = {names, " dfi0_rddata_en"};
    if ($isunknown({dfi1_rddata_en_p0, dfi1_rddata_en_p1})) names = {names, " dfi1_rddata_en"};
    if ($isunknown(s_axis_tready)) names = {names, " s_axis_tready"};
    if ($isunknown(m_axis_tvalid)) names = {names, " m_axis_tvalid"};
    if ($isunknown(m_axis_tlast)) names = {names, " m_axis_tlast"};
    if ($isunknown(apb_pready)) names = {names, " apb_pready"};
    if ($isunknown(apb_pslverr)) names = {names, " apb_pslverr"};
    return names;
  endfunction

  // RESET AND CHECK
  // The three resets are asserted together from power-up, as the reset
  // links need, and released together.
  int unknown_samples = 0;
  initial begin
    string names;
    #(RESET_NS);
    @(negedge pclk);
    core_rst_n = 1;
    fab_rst_n = 1;
    presetn = 1;
    dfi0_init_complete = 1;
    dfi1_init_complete = 1;
    repeat (CHECKED_CYCLES) begin
      @(negedge clk_core);
      names = unknown_controls();
      if (names != "") begin
        unknown_samples++;
        if (unknown_samples <= 10) $display("UNKNOWN at %0t:%s", $time, names);
      end
    end
    $display("FIGURE fourstate_unknown_samples %0d", unknown_samples);
    if (unknown_samples != 0) $error("control outputs unknown after reset in %0d samples", unknown_samples);
    else $display("PASS");
    $finish;
  end

endmodule
