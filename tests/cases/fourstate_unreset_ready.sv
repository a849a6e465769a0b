// Stand-in top whose APB ready comes from a register that no reset reaches, so it stays unknown.
module dre_top #(
  parameter int RANKS = 2
) (
  input  logic               clk_core,
  input  logic               clk_fab,
  input  logic               pclk,
  input  logic               scan_clk,
  input  logic               core_rst_n,
  input  logic               fab_rst_n,
  input  logic               presetn,
  input  logic               scan_mode,
  input  logic               scan_en,
  input  logic [15:0]        scan_in,
  output logic [15:0]        scan_out,
  input  logic               tmon_hot,
  input  logic [127:0]       s_axis_tdata,
  input  logic               s_axis_tvalid,
  output logic               s_axis_tready,
  input  logic               s_axis_tlast,
  output logic [63:0]        m_axis_tdata,
  output logic               m_axis_tvalid,
  input  logic               m_axis_tready,
  output logic               m_axis_tlast,
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,
  output logic [5:0]         dfi0_address_p0,
  output logic [5:0]         dfi0_address_p1,
  output logic [RANKS-1:0]   dfi0_cs_p0,
  output logic [RANKS-1:0]   dfi0_cs_p1,
  output logic [RANKS-1:0]   dfi0_cke_p0,
  output logic [RANKS-1:0]   dfi0_cke_p1,
  output logic               dfi0_wrdata_en_p0,
  output logic               dfi0_wrdata_en_p1,
  output logic [31:0]        dfi0_wrdata_p0,
  output logic [31:0]        dfi0_wrdata_p1,
  output logic [3:0]         dfi0_wrdata_mask_p0,
  output logic [3:0]         dfi0_wrdata_mask_p1,
  output logic               dfi0_rddata_en_p0,
  output logic               dfi0_rddata_en_p1,
  input  logic [31:0]        dfi0_rddata_w0,
  input  logic [31:0]        dfi0_rddata_w1,
  input  logic               dfi0_rddata_valid_w0,
  input  logic               dfi0_rddata_valid_w1,
  input  logic               dfi0_init_complete,
  output logic [5:0]         dfi1_address_p0,
  output logic [5:0]         dfi1_address_p1,
  output logic [RANKS-1:0]   dfi1_cs_p0,
  output logic [RANKS-1:0]   dfi1_cs_p1,
  output logic [RANKS-1:0]   dfi1_cke_p0,
  output logic [RANKS-1:0]   dfi1_cke_p1,
  output logic               dfi1_wrdata_en_p0,
  output logic               dfi1_wrdata_en_p1,
  output logic [31:0]        dfi1_wrdata_p0,
  output logic [31:0]        dfi1_wrdata_p1,
  output logic [3:0]         dfi1_wrdata_mask_p0,
  output logic [3:0]         dfi1_wrdata_mask_p1,
  output logic               dfi1_rddata_en_p0,
  output logic               dfi1_rddata_en_p1,
  input  logic [31:0]        dfi1_rddata_w0,
  input  logic [31:0]        dfi1_rddata_w1,
  input  logic               dfi1_rddata_valid_w0,
  input  logic               dfi1_rddata_valid_w1,
  input  logic               dfi1_init_complete
);

  // The ready register loads only on a selected access, and never on reset.
  always_ff @(posedge pclk) begin
    if (apb_psel) apb_pready <= apb_penable;
  end

  assign scan_out = '0;
  assign s_axis_tready = 1'b0;
  assign m_axis_tdata = '0;
  assign m_axis_tvalid = 1'b0;
  assign m_axis_tlast = 1'b0;
  assign apb_prdata = '0;
  assign apb_pslverr = 1'b0;
  assign dfi0_address_p0 = '0;
  assign dfi0_address_p1 = '0;
  assign dfi0_cs_p0 = '0;
  assign dfi0_cs_p1 = '0;
  assign dfi0_cke_p0 = '0;
  assign dfi0_cke_p1 = '0;
  assign dfi0_wrdata_en_p0 = 1'b0;
  assign dfi0_wrdata_en_p1 = 1'b0;
  assign dfi0_wrdata_p0 = '0;
  assign dfi0_wrdata_p1 = '0;
  assign dfi0_wrdata_mask_p0 = '0;
  assign dfi0_wrdata_mask_p1 = '0;
  assign dfi0_rddata_en_p0 = 1'b0;
  assign dfi0_rddata_en_p1 = 1'b0;
  assign dfi1_address_p0 = '0;
  assign dfi1_address_p1 = '0;
  assign dfi1_cs_p0 = '0;
  assign dfi1_cs_p1 = '0;
  assign dfi1_cke_p0 = '0;
  assign dfi1_cke_p1 = '0;
  assign dfi1_wrdata_en_p0 = 1'b0;
  assign dfi1_wrdata_en_p1 = 1'b0;
  assign dfi1_wrdata_p0 = '0;
  assign dfi1_wrdata_p1 = '0;
  assign dfi1_wrdata_mask_p0 = '0;
  assign dfi1_wrdata_mask_p1 = '0;
  assign dfi1_rddata_en_p0 = 1'b0;
  assign dfi1_rddata_en_p1 = 1'b0;

endmodule
