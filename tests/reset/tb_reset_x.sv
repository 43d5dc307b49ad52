// Four-state reset testbench
`timescale 1ns/1ps

module tb_reset_x;

  localparam real CORE_PERIOD_NS = 0.834;
  localparam real REG_PERIOD_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int REG_RESET_CYCLES = 16;
  localparam bit [31:0] WRITE_ADDRESS = 32'h0C12_3456;

  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n;
  logic reg_rst_n;
  logic wr_valid = 0;
  logic wr_ready;
  logic [31:0] wr_addr = 0;
  logic [511:0] wr_data = 0;
  logic lkp_valid = 0;
  logic lkp_ready;
  logic [31:0] lkp_addr = 0;
  logic lkp_hit_valid;
  logic lkp_hit;
  logic lkp_data_valid;
  logic [511:0] lkp_data;
  logic cmd_valid;
  logic [1:0] cmd_type;
  logic cmd_rank;
  logic [2:0] cmd_bg;
  logic [1:0] cmd_bank;
  logic [17:0] cmd_row;
  logic [5:0] cmd_col;
  logic dfi_wrdata_en_p0;
  logic dfi_wrdata_en_p1;
  logic [63:0] dfi_wrdata_p0;
  logic [63:0] dfi_wrdata_p1;
  logic [7:0] dfi_wrdata_mask_p0;
  logic [7:0] dfi_wrdata_mask_p1;
  logic [1:0] dfi_wrdata_cs_p0;
  logic [1:0] dfi_wrdata_cs_p1;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic [40:0] scan_out;

  wdb_top dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .lkp_valid          (lkp_valid),
    .lkp_ready          (lkp_ready),
    .lkp_addr           (lkp_addr),
    .lkp_hit_valid      (lkp_hit_valid),
    .lkp_hit            (lkp_hit),
    .lkp_data_valid     (lkp_data_valid),
    .lkp_data           (lkp_data),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (1'b0),
    .cmd_type           (cmd_type),
    .cmd_rank           (cmd_rank),
    .cmd_bg             (cmd_bg),
    .cmd_bank           (cmd_bank),
    .cmd_row            (cmd_row),
    .cmd_col            (cmd_col),
    .mon_valid          (1'b0),
    .mon_type           (3'd0),
    .mon_rank           (1'b0),
    .mon_bg             (3'd0),
    .mon_bank           (2'd0),
    .mon_row            (18'd0),
    .dfi_wrdata_en_p0   (dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1   (dfi_wrdata_en_p1),
    .dfi_wrdata_p0      (dfi_wrdata_p0),
    .dfi_wrdata_p1      (dfi_wrdata_p1),
    .dfi_wrdata_mask_p0 (dfi_wrdata_mask_p0),
    .dfi_wrdata_mask_p1 (dfi_wrdata_mask_p1),
    .dfi_wrdata_cs_p0   (dfi_wrdata_cs_p0),
    .dfi_wrdata_cs_p1   (dfi_wrdata_cs_p1),
    .csr_req            (1'b0),
    .csr_we             (1'b0),
    .csr_addr           (8'd0),
    .csr_wdata          (32'd0),
    .csr_ack            (csr_ack),
    .csr_rdata          (csr_rdata),
    .scan_en            (1'b0),
    .scan_in            (41'd0),
    .scan_out           (scan_out)
  );

  // Clocks, reg_clk a quarter period out of phase
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  initial begin
    #(REG_PERIOD_NS / 4.0);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  int core_edges = 0;
  int reg_edges = 0;
  int unknown = 0;
  int samples = 0;
  int failures = 0;
  bit core_released = 0;
  int cycle = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge reg_clk) reg_edges++;

  task automatic fail(string text);
    failures++;
    $display("reset: FAIL at %0.3f ns: %s", $realtime, text);
  endtask

  // Report one unknown control output, or a payload that its valid qualifies
  // Narrow outputs are zero-extended, so only their own bits can be unknown
  task automatic judge(string name, logic [511:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("reset: unknown %s at %0.3f ns (core edge %0d)", name, $realtime, core_edges);
      end
    end
  endtask

  // Control outputs of the core domain, from the third edge of the core reset on
  always @(negedge core_clk) begin
    if (core_edges >= 3) begin
      judge("wr_ready", wr_ready);
      judge("lkp_ready", lkp_ready);
      judge("lkp_hit_valid", lkp_hit_valid);
      judge("lkp_data_valid", lkp_data_valid);
      judge("cmd_valid", cmd_valid);
      judge("dfi_wrdata_en_p0", dfi_wrdata_en_p0);
      judge("dfi_wrdata_en_p1", dfi_wrdata_en_p1);
      judge("dfi_wrdata_cs_p0", dfi_wrdata_cs_p0);
      judge("dfi_wrdata_cs_p1", dfi_wrdata_cs_p1);
      judge("dfi_wrdata_mask_p0", dfi_wrdata_mask_p0);
      judge("dfi_wrdata_mask_p1", dfi_wrdata_mask_p1);
      if (lkp_hit_valid === 1'b1) begin
        judge("lkp_hit", lkp_hit);
      end
      if (lkp_data_valid === 1'b1) begin
        judge("lkp_data", lkp_data);
      end
      if (cmd_valid === 1'b1) begin
        judge("cmd_type", cmd_type);
        judge("cmd_rank", cmd_rank);
        judge("cmd_bg", cmd_bg);
        judge("cmd_bank", cmd_bank);
        judge("cmd_row", cmd_row);
        judge("cmd_col", cmd_col);
      end
      if (dfi_wrdata_en_p0 === 1'b1) begin
        judge("dfi_wrdata_p0", dfi_wrdata_p0);
      end
      if (dfi_wrdata_en_p1 === 1'b1) begin
        judge("dfi_wrdata_p1", dfi_wrdata_p1);
      end
    end

    // Outputs that the core reset holds low
    if (core_edges >= 3 && !core_released) begin
      if (wr_ready !== 1'b0 || lkp_ready !== 1'b0 || cmd_valid !== 1'b0 || lkp_hit_valid !== 1'b0 ||
          lkp_data_valid !== 1'b0 || dfi_wrdata_en_p0 !== 1'b0 || dfi_wrdata_en_p1 !== 1'b0) begin
        if (failures < 10) begin
          fail("an output that the core reset holds low is not low");
        end
      end
    end
  end

  // The acknowledge, from the third edge of the register reset on
  always @(negedge reg_clk) begin
    if (reg_edges >= 3) begin
      judge("csr_ack", csr_ack);
      if (csr_ack === 1'b1) begin
        judge("csr_rdata", csr_rdata);
      end
    end
  end

  // Watchdog
  initial begin
    #(5000.0);
    $display("RESET FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    logic [511:0] line;
    int taken;
    int hit_cycle;
    int ready_cycles;

    for (int i = 0; i < 16; i++) begin
      line[32 * i +: 32] = 32'h5A00_0000 + 32'h0101 * i;
    end

    // Assert both resets from the start, each for its minimum length
    #0;
    core_rst_n = 0;
    reg_rst_n = 0;
    $display("reset: both resets asserted, every flop and memory unknown");
    fork
      begin
        #(CORE_RESET_CYCLES * CORE_PERIOD_NS);
        core_released = 1;
        core_rst_n = 1;
        $display("reset: core_rst_n released at %0.3f ns after %0d core_clk cycles", $realtime, CORE_RESET_CYCLES);

        // The ready outputs rise at most 8 cycles after the release
        ready_cycles = 0;
        while (ready_cycles < 8 && !(wr_ready === 1'b1 && lkp_ready === 1'b1)) begin
          @(negedge core_clk);
          ready_cycles++;
        end
        if (wr_ready !== 1'b1 || lkp_ready !== 1'b1) begin
          fail("wr_ready and lkp_ready are not both high 8 cycles after the core reset");
        end else begin
          $display("reset: wr_ready and lkp_ready high %0d cycles after the core reset", ready_cycles);
        end
      end
      begin
        #(REG_RESET_CYCLES * REG_PERIOD_NS);
        reg_rst_n = 1;
        $display("reset: reg_rst_n released at %0.3f ns after %0d reg_clk cycles", $realtime, REG_RESET_CYCLES);
      end
    join

    // Idle
    repeat (5) @(negedge core_clk);
    $display("reset: idle cycles done");

    // Write one line
    wr_valid = 1;
    wr_addr = WRITE_ADDRESS;
    wr_data = line;
    taken = 0;
    for (int wait_cycles = 0; wait_cycles < 20 && !taken; wait_cycles++) begin
      taken = (wr_ready === 1'b1);
      @(negedge core_clk);
    end
    wr_valid = 0;
    if (!taken) begin
      fail("the write was not taken within 20 cycles");
    end else begin
      $display("reset: write to %h taken", WRITE_ADDRESS);
    end
    repeat (4) @(negedge core_clk);

    // Look the line up and wait for its answer
    lkp_valid = 1;
    lkp_addr = WRITE_ADDRESS;
    if (lkp_ready !== 1'b1) begin
      fail("lkp_ready is low in the lookup's cycle");
    end
    @(negedge core_clk);
    lkp_valid = 0;
    hit_cycle = -1;
    for (int after = 1; after <= 12; after++) begin
      if (lkp_hit_valid === 1'b1) begin
        hit_cycle = after;
        if (lkp_hit !== 1'b1) begin
          fail($sformatf("lookup answered miss (lkp_hit %b)", lkp_hit));
        end
      end
      if (lkp_data_valid === 1'b1) begin
        if (lkp_data !== line) begin
          fail("forwarded data differs from the written line");
        end else begin
          $display("reset: lookup hit, %0d cycles to the answer, data %0d cycles after the lookup", hit_cycle, after);
        end
      end
      @(negedge core_clk);
    end
    if (hit_cycle < 0) begin
      fail("the lookup got no answer within 12 cycles");
    end
    repeat (8) @(negedge core_clk);

    // Verdict
    $display("reset: %0d output samples judged, %0d unknown", samples, unknown);
    if (unknown != 0 || failures != 0) begin
      $display("RESET FAIL: %0d unknown samples, %0d failures", unknown, failures);
      $error("reset check failed");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
