`timescale 1ns/1ps

module beq_scan_flush_tb;

  localparam int  CHAINS        = 9;
  localparam real SHIFT_HALF_NS = 20.0;   // 25 MHz on both clock pins
  localparam int  LEAD_ZEROS    = 8;
  localparam int  REPORT_LIMIT  = 4;      // mismatch lines for each chain

  // PORTS
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic        dwl_start = 1'b0;
  logic [5:0]  dwl_beam = '0;
  logic        sym_valid;
  logic        sym_ready = 1'b0;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic        sym_dwell;
  logic [5:0]  sym_beam;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_we = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic [15:0] reg_rdata;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  beq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .dwl_start (dwl_start),
    .dwl_beam  (dwl_beam),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .sym_dwell (sym_dwell),
    .sym_beam  (sym_beam),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SETTINGS
  int lengths [CHAINS];
  int pattern_bits = 64;
  int longest = 0;
  int missing = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), lengths[c]) || lengths[c] < 1) begin
        $display("FLUSH problem chain %0d has no length", c);
        missing++;
      end
      if (lengths[c] > longest) longest = lengths[c];
    end
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
  end

  // STREAM
  // A few zeros, then 0011 0101 repeated, then zeros. The first 1 marks the start of the
  // pattern, so a chain that is longer or shorter than stated shows a shifted stream.
  function automatic logic stream_bit(input int index);
    logic [7:0] walk = 8'b0011_0101;
    if (index < LEAD_ZEROS || index >= LEAD_ZEROS + pattern_bits) return 1'b0;
    return walk[7 - (index - LEAD_ZEROS) % 8];
  endfunction

  // SHIFT
  // Both clocks run in phase. Inputs change and outputs are sampled at the falling edge, half
  // a period away from the shifting edge.
  int compared [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int cycles;
    logic expected;
    #1;
    cycles = longest + LEAD_ZEROS + pattern_bits + 8;
    for (int k = 0; k < cycles; k++) begin
      #(SHIFT_HALF_NS);
      clk = 1'b0;
      cfg_clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (missing == 0 && k >= lengths[c]) begin
          expected = stream_bit(k - lengths[c]);
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (mismatches[c] < REPORT_LIMIT) begin
              $display("FLUSH mismatch chain %0d shift %0d: expected %b, got %b", c, k, expected, scan_out[c]);
            end
            mismatches[c]++;
          end
        end
        scan_in[c] = stream_bit(k);
      end
      #(SHIFT_HALF_NS);
      clk = 1'b1;
      cfg_clk = 1'b1;
    end
    finish_run();
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("FLUSH problem watchdog expired");
    missing++;
    finish_run();
  end

  // VERDICT
  task automatic finish_run();
    int failed;
    failed = missing;
    for (int c = 0; c < CHAINS; c++) begin
      $display("FLUSH chain %0d length %0d: %0d bits compared, %0d mismatches", c, lengths[c], compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] < LEAD_ZEROS + pattern_bits) failed++;
    end
    if (failed == 0) begin
      $display("FLUSH PASS");
    end else begin
      $display("FLUSH FAIL");
      $error("scan flush failed");
    end
    $finish;
  endtask

endmodule
