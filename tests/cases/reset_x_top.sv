// Top whose lookup answer flop has no reset

module wdb_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [31:0]  wr_addr,
  input  logic [511:0] wr_data,
  input  logic         lkp_valid,
  output logic         lkp_ready,
  input  logic [31:0]  lkp_addr,
  output logic         lkp_hit_valid,
  output logic         lkp_hit,
  output logic         lkp_data_valid,
  output logic [511:0] lkp_data,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [1:0]   cmd_type,
  output logic         cmd_rank,
  output logic [2:0]   cmd_bg,
  output logic [1:0]   cmd_bank,
  output logic [17:0]  cmd_row,
  output logic [5:0]   cmd_col,
  input  logic         mon_valid,
  input  logic [2:0]   mon_type,
  input  logic         mon_rank,
  input  logic [2:0]   mon_bg,
  input  logic [1:0]   mon_bank,
  input  logic [17:0]  mon_row,
  output logic         dfi_wrdata_en_p0,
  output logic         dfi_wrdata_en_p1,
  output logic [63:0]  dfi_wrdata_p0,
  output logic [63:0]  dfi_wrdata_p1,
  output logic [7:0]   dfi_wrdata_mask_p0,
  output logic [7:0]   dfi_wrdata_mask_p1,
  output logic [1:0]   dfi_wrdata_cs_p0,
  output logic [1:0]   dfi_wrdata_cs_p1,
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  input  logic         scan_en,
  input  logic [40:0]  scan_in,
  output logic [40:0]  scan_out
);

  // Ready flops with a reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wr_ready <= 1'b0;
      lkp_ready <= 1'b0;
    end else begin
      wr_ready <= 1'b1;
      lkp_ready <= 1'b1;
    end
  end

  // Answer flop that only ever holds its start value
  always_ff @(posedge core_clk) begin
    lkp_hit_valid <= lkp_hit_valid;
  end

  assign lkp_hit = 1'b0;
  assign lkp_data_valid = 1'b0;
  assign lkp_data = '0;
  assign cmd_valid = 1'b0;
  assign cmd_type = '0;
  assign cmd_rank = 1'b0;
  assign cmd_bg = '0;
  assign cmd_bank = '0;
  assign cmd_row = '0;
  assign cmd_col = '0;
  assign dfi_wrdata_en_p0 = 1'b0;
  assign dfi_wrdata_en_p1 = 1'b0;
  assign dfi_wrdata_p0 = '0;
  assign dfi_wrdata_p1 = '0;
  assign dfi_wrdata_mask_p0 = '0;
  assign dfi_wrdata_mask_p1 = '0;
  assign dfi_wrdata_cs_p0 = '0;
  assign dfi_wrdata_cs_p1 = '0;
  assign csr_ack = 1'b0;
  assign csr_rdata = '0;
  assign scan_out = '0;

endmodule
