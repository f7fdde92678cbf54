`timescale 1ns/1ps

module beq_fourstate_tb;

  // TIMING
  localparam real CLK_HALF_NS  = 3.472;   // 6.944 ns
  localparam real CFG_HALF_NS  = 13.889;  // 27.778 ns
  localparam real RESET_NS     = 111.2;   // minimum length of both resets
  localparam int  IDLE_CYCLES  = 500;
  localparam int  DRAIN_CYCLES = 400;
  localparam int  WAIT_LIMIT   = 200;     // cycles for one handshake phase
  localparam int  REPORT_LIMIT = 3;      // lines for each signal

  // REGISTER MAP
  localparam logic [5:0] ADDR_STEP   = 6'h03;
  localparam logic [5:0] ADDR_STATUS = 6'h11;

  // STAGES
  localparam int STAGE_RESET   = 0;
  localparam int STAGE_IDLE    = 1;
  localparam int STAGE_TRAFFIC = 2;
  localparam int STAGES        = 3;

  // PORTS
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n;
  logic        cfg_rst_n;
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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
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

  // CLOCKS
  real cfg_phase_ns = 11.579;

  initial begin
    forever begin
      #(CLK_HALF_NS) clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("cfg_phase_ns=%f", cfg_phase_ns));
    #(cfg_phase_ns);
    forever begin
      #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
    end
  end

  // RESULTS
  string stage_names [STAGES] = '{"reset", "idle", "traffic"};
  int    stage = -1;
  int    clk_checks [STAGES] = '{0, 0, 0};
  int    cfg_checks [STAGES] = '{0, 0, 0};
  int    unknowns [STAGES] = '{0, 0, 0};
  int    reported [string];
  int    problems = 0;
  int    symbols = 0;
  int    accesses = 0;

  task automatic note_unknown(input string name, input string value);
    unknowns[stage]++;
    if (!reported.exists(name)) reported[name] = 0;
    if (reported[name] < REPORT_LIMIT) begin
      $display("FOURSTATE unknown %s at %0.3f ns in %s: %s", name, $realtime, stage_names[stage], value);
      reported[name]++;
    end
  endtask

  task automatic note_problem(input string message);
    problems++;
    $display("FOURSTATE problem %s at %0.3f ns", message, $realtime);
  endtask

  // OUTPUT CHECKS
  // Outputs are sampled in the middle of their own clock's cycle. Data outputs count only
  // while their valid or acknowledge is high.
  always @(negedge clk) begin
    if (stage >= 0) begin
      clk_checks[stage]++;
      if ($isunknown(smp_ready)) note_unknown("smp_ready", $sformatf("%b", smp_ready));
      if ($isunknown(sym_valid)) note_unknown("sym_valid", $sformatf("%b", sym_valid));
      for (int c = 0; c < 8; c++) begin
        if ($isunknown(scan_out[c])) note_unknown($sformatf("scan_out[%0d]", c), $sformatf("%b", scan_out[c]));
      end
      if (sym_valid === 1'b1 && $isunknown({sym_dwell, sym_beam, sym_q, sym_i})) begin
        note_unknown("sym_i, sym_q, sym_dwell, sym_beam", $sformatf("%b", {sym_dwell, sym_beam, sym_q, sym_i}));
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (stage >= 0) begin
      cfg_checks[stage]++;
      if ($isunknown(reg_ack)) note_unknown("reg_ack", $sformatf("%b", reg_ack));
      if ($isunknown(scan_out[8])) note_unknown("scan_out[8]", $sformatf("%b", scan_out[8]));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) note_unknown("reg_rdata", $sformatf("%b", reg_rdata));
    end
  end

  always @(negedge clk) begin
    if (sym_valid === 1'b1 && sym_ready === 1'b1) symbols++;
  end

  // REGISTER PORT
  task automatic register_access(input logic write, input logic [5:0] address, input logic [15:0] data);
    int waited;
    @(posedge cfg_clk);
    #1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end
    if (reg_ack !== 1'b1) note_problem($sformatf("no acknowledge for address 0x%02h", address));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < WAIT_LIMIT) begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end
    if (reg_ack !== 1'b0) note_problem($sformatf("acknowledge stuck for address 0x%02h", address));
    accesses++;
  endtask

  // SAMPLE SOURCE
  // One beat every four cycles, the line rate. The first beat of a dwell carries the marker.
  task automatic send_dwell(input logic [5:0] beam, input int beats);
    int waited;
    bit taken;
    for (int n = 0; n < beats; n++) begin
      @(posedge clk);
      #1;
      smp_valid = 1'b1;
      smp_i = 10'((n * 37) % 301 - 150);
      smp_q = 10'((n * 53) % 301 - 150);
      dwl_start = (n == 0);
      dwl_beam = beam;
      waited = 0;
      do begin
        @(negedge clk);
        taken = (smp_ready === 1'b1);
        @(posedge clk);
        #1;
        waited++;
      end while (!taken && waited < WAIT_LIMIT);
      smp_valid = 1'b0;
      dwl_start = 1'b0;
      if (!taken) begin
        note_problem($sformatf("sample %0d of beam %0d not taken", n, beam));
        return;
      end
      repeat (2) @(posedge clk);
    end
  endtask

  // SEQUENCE
  // The resets start unknown and fall at time zero, so every flop of the design starts
  // unknown and is cleared only by the reset itself.
  initial begin
    rst_n = 1'bx;
    cfg_rst_n = 1'bx;
    #0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;

    #(RESET_NS / 2.0);
    stage = STAGE_RESET;
    #(RESET_NS / 2.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    stage = STAGE_IDLE;
    repeat (IDLE_CYCLES) @(posedge clk);

    stage = STAGE_TRAFFIC;
    register_access(1'b1, ADDR_STEP, 16'h0013);
    register_access(1'b0, ADDR_STEP, 16'h0000);
    sym_ready = 1'b1;
    send_dwell(6'd5, 32);
    send_dwell(6'd9, 32);
    send_dwell(6'd5, 32);
    repeat (DRAIN_CYCLES) @(posedge clk);
    register_access(1'b0, ADDR_STATUS, 16'h0000);
    repeat (DRAIN_CYCLES) @(posedge clk);
    finish_run();
  end

  // WATCHDOG
  initial begin
    #100us;
    note_problem("watchdog expired");
    finish_run();
  end

  // VERDICT
  task automatic finish_run();
    int total;
    total = 0;
    for (int s = 0; s < STAGES; s++) begin
      $display("FOURSTATE stage %s: %0d clk checks, %0d cfg_clk checks, %0d unknown",
               stage_names[s], clk_checks[s], cfg_checks[s], unknowns[s]);
      total += unknowns[s];
    end
    $display("FOURSTATE traffic: %0d register accesses, %0d soft symbols", accesses, symbols);
    if (symbols == 0) note_problem("no soft symbol left the block");
    if (total == 0 && problems == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
      $error("four-state check failed");
    end
    $finish;
  endtask

endmodule
