`timescale 1ns/1ps

module beq_lockstep_tb;

  // REGISTER MAP
  localparam logic [5:0] ADDR_MODE      = 6'h00;
  localparam logic [5:0] ADDR_CMA_LEN   = 6'h01;
  localparam logic [5:0] ADDR_CMA_R     = 6'h02;
  localparam logic [5:0] ADDR_STEP      = 6'h03;
  localparam logic [5:0] ADDR_DROPPED   = 6'h10;
  localparam logic [5:0] ADDR_STATUS    = 6'h11;
  localparam logic [5:0] ADDR_SATURATED = 6'h13;

  // LIMITS
  localparam int CFG_HALF_PS   = 13889;   // 27.778 ns
  localparam int RESET_MIN_PS  = 111200;  // four cfg_clk periods
  localparam int EDGE_CLEAR_PS = 300;     // no reset edge closer than this to a clock edge
  localparam int REG_TIMEOUT   = 200;     // cfg_clk cycles for one handshake phase
  localparam int DRAIN_LIMIT   = 20000;   // clk cycles without a transfer
  localparam int IDLE_CYCLES   = 64;      // clk cycles without a symbol that end a drain
  localparam int SHOWN         = 20;      // mismatches printed in full
  localparam int MEMORY_WORDS  = 131072;

  // FLOW CONTROL
  localparam int GAP_FOURTH   = 0;
  localparam int GAP_RANDOM   = 1;
  localparam int GAP_NONE     = 2;
  localparam int READY_HIGH   = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_STALL  = 2;
  localparam int READY_LOW    = 3;

  // INPUTS
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic        dwl_start = 1'b0;
  logic [5:0]  dwl_beam = '0;
  logic        sym_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;

  // OUTPUTS OF RELEASE 3.0
  logic        lp_smp_ready;
  logic        lp_sym_valid;
  logic [11:0] lp_sym_i;
  logic [11:0] lp_sym_q;
  logic        lp_sym_dwell;
  logic [5:0]  lp_sym_beam;
  logic        lp_reg_ack;
  logic [15:0] lp_reg_rdata;
  logic [8:0]  lp_scan_out;

  // OUTPUTS OF RELEASE 2.2
  logic        ref_smp_ready;
  logic        ref_sym_valid;
  logic [11:0] ref_sym_i;
  logic [11:0] ref_sym_q;
  logic        ref_sym_dwell;
  logic [5:0]  ref_sym_beam;
  logic        ref_reg_ack;
  logic [15:0] ref_reg_rdata;
  logic [8:0]  ref_scan_out;

  beq u_lp (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .smp_valid (smp_valid),
    .smp_ready (lp_smp_ready),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .dwl_start (dwl_start),
    .dwl_beam  (dwl_beam),
    .sym_valid (lp_sym_valid),
    .sym_ready (sym_ready),
    .sym_i     (lp_sym_i),
    .sym_q     (lp_sym_q),
    .sym_dwell (lp_sym_dwell),
    .sym_beam  (lp_sym_beam),
    .reg_req   (reg_req),
    .reg_ack   (lp_reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (lp_reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (lp_scan_out)
  );

  ref_beq u_ref (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .smp_valid (smp_valid),
    .smp_ready (ref_smp_ready),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .dwl_start (dwl_start),
    .dwl_beam  (dwl_beam),
    .sym_valid (ref_sym_valid),
    .sym_ready (sym_ready),
    .sym_i     (ref_sym_i),
    .sym_q     (ref_sym_q),
    .sym_dwell (ref_sym_dwell),
    .sym_beam  (ref_sym_beam),
    .reg_req   (reg_req),
    .reg_ack   (ref_reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (ref_reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (ref_scan_out)
  );

  // RUN SETTINGS
  string       case_root = "tests/cases";
  string       case_list = "";
  int          seed = 1;
  int          rounds = 90;
  real         period_ns = 6.25;
  int          clk_half_ps = 3125;
  int          cfg_phase_ps = 1001;
  int          timeout_us = 60000;
  bit          clocks_running = 1'b0;
  bit          comparing = 1'b0;
  bit          finished = 1'b0;
  int unsigned random_state = 32'h1;

  // COUNTS
  int clk_cycles = 0;
  int cfg_cycles = 0;
  int clk_mismatches = 0;
  int cfg_mismatches = 0;
  int read_mismatches = 0;
  int shown = 0;
  int reads_compared = 0;
  int writes_done = 0;
  int address_reads [0:63];
  int address_writes [0:63];
  int address_mismatches [0:63];
  int samples_accepted = 0;
  int symbols_taken = 0;
  int core_alone = 0;
  int cfg_alone = 0;
  int both_resets = 0;
  int first_accesses = 0;
  int meetings = 0;
  int cases_played = 0;
  int phases_played = 0;
  int last_transfer = 0;

  // SAMPLE SOURCE AND SYMBOL SINK
  logic [26:0] beat_queue [$];
  int          gap_mode = GAP_NONE;
  int          gap_wait = 0;
  int          ready_mode = READY_HIGH;
  int          stretch_left = 0;
  int          stretch_kind = 0;
  int          smp_ready_low = 0;
  int          idle_symbols = 0;
  bit          seen_smp_ready = 1'b0;
  bit          seen_sym_valid = 1'b0;
  bit          sent_smp_valid = 1'b0;
  bit          sent_sym_ready = 1'b0;
  bit          core_reset_mark = 1'b0;
  bit          feeder_on = 1'b0;
  bit          feeder_running = 1'b0;
  int          feed_left = 0;
  logic [5:0]  feed_beam = '0;
  bit          feed_loud = 1'b0;

  // REGISTER HOST
  bit          host_abort = 1'b0;
  bit          resetter_done = 1'b0;

  // CASE FILES
  logic [31:0] header_memory [0:3];
  logic [31:0] cfg_memory [0:1023];
  logic [31:0] sample_memory [0:MEMORY_WORDS-1];
  bit          last_phase_cut = 1'b0;

  // RANDOM NUMBERS
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // REPORTING
  task automatic fail_now(input string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (!finished) begin
      finished = 1'b1;
      $display("LOCKSTEP FAIL");
      $finish;
    end
  endtask

  task automatic show(input string message);
    if (shown < SHOWN)
      $display("MISMATCH %0.3f ns %s", $realtime, message);
    else if (shown == SHOWN)
      $display("MISMATCH further mismatches are counted only");
    shown++;
  endtask

  // COMPARISON
  // Every output comes from a flop, so each is compared once in every cycle of both clocks, in the
  // middle of the cycle. A mismatch gives release 3.0's value, then release 2.2's. The scan outputs
  // are left out, because scan is off.
  wire [49:0] lp_ports  = {lp_smp_ready, lp_sym_valid, lp_sym_i, lp_sym_q, lp_sym_dwell, lp_sym_beam, lp_reg_ack,
                           lp_reg_rdata};
  wire [49:0] ref_ports = {ref_smp_ready, ref_sym_valid, ref_sym_i, ref_sym_q, ref_sym_dwell, ref_sym_beam, ref_reg_ack,
                           ref_reg_rdata};

  function automatic string port_differences();
    string text;
    text = "";
    if (lp_smp_ready !== ref_smp_ready)
      text = {text, $sformatf(" smp_ready %b/%b", lp_smp_ready, ref_smp_ready)};
    if (lp_sym_valid !== ref_sym_valid)
      text = {text, $sformatf(" sym_valid %b/%b", lp_sym_valid, ref_sym_valid)};
    if (lp_sym_i !== ref_sym_i)
      text = {text, $sformatf(" sym_i %h/%h", lp_sym_i, ref_sym_i)};
    if (lp_sym_q !== ref_sym_q)
      text = {text, $sformatf(" sym_q %h/%h", lp_sym_q, ref_sym_q)};
    if (lp_sym_dwell !== ref_sym_dwell)
      text = {text, $sformatf(" sym_dwell %b/%b", lp_sym_dwell, ref_sym_dwell)};
    if (lp_sym_beam !== ref_sym_beam)
      text = {text, $sformatf(" sym_beam %0d/%0d", lp_sym_beam, ref_sym_beam)};
    if (lp_reg_ack !== ref_reg_ack)
      text = {text, $sformatf(" reg_ack %b/%b", lp_reg_ack, ref_reg_ack)};
    if (lp_reg_rdata !== ref_reg_rdata)
      text = {text, $sformatf(" reg_rdata %h/%h", lp_reg_rdata, ref_reg_rdata)};
    return text;
  endfunction

  always @(negedge clk) begin
    if (comparing) begin
      clk_cycles++;
      if (lp_ports !== ref_ports) begin
        clk_mismatches++;
        show($sformatf("clk cycle %0d:%s", clk_cycles, port_differences()));
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (comparing) begin
      cfg_cycles++;
      if (lp_ports !== ref_ports) begin
        cfg_mismatches++;
        show($sformatf("cfg_clk cycle %0d:%s", cfg_cycles, port_differences()));
      end
    end
  end

  // A set and a clear of SATURATED that reach release 2.2's flag in one cycle
  always @(negedge clk)
    if (rst_n && u_ref.u_regs.sat_set === 1'b1 && u_ref.u_regs.sat_clear === 1'b1)
      meetings++;

  // CLOCKS
  initial begin : clock_core
    wait (clocks_running);
    forever begin
      #(clk_half_ps / 1000.0);
      clk = ~clk;
    end
  end

  initial begin : clock_cfg
    wait (clocks_running);
    #(cfg_phase_ps / 1000.0);
    forever begin
      cfg_clk = ~cfg_clk;
      #(CFG_HALF_PS / 1000.0);
    end
  end

  initial begin : watchdog
    wait (clocks_running);
    #(timeout_us * 1000.0);
    fail_now($sformatf("no verdict after %0d us", timeout_us));
  end

  // STREAMS
  // Inputs change on the falling edge of clk. A transfer on the rising edge between two falling edges is
  // known from the values driven and seen at the first of them, and release 2.2's ready and valid decide
  // it, so that the stimulus does not depend on release 3.0.
  task automatic drive_samples();
    bit due;
    if (smp_valid)
      return;
    case (gap_mode)
      GAP_FOURTH: due = clk_cycles % 4 == 0;
      GAP_RANDOM: due = gap_wait == 0;
      default:    due = 1'b1;
    endcase
    if (gap_mode == GAP_RANDOM && gap_wait > 0)
      gap_wait--;
    if (due && beat_queue.size() > 0) begin
      {dwl_start, dwl_beam, smp_q, smp_i} = beat_queue[0];
      smp_valid = 1'b1;
    end else begin
      {dwl_start, dwl_beam, smp_q, smp_i} = 27'(random_word());
    end
  endtask

  task automatic drive_sym_ready();
    case (ready_mode)
      READY_TOGGLE: begin
        if (stretch_left == 0) begin
          stretch_kind = random_below(4);
          stretch_left = 8 + random_below(120);
        end
        stretch_left--;
        case (stretch_kind)
          0:       sym_ready = !sym_ready;
          1:       sym_ready = random_below(2) == 1;
          2:       sym_ready = 1'b1;
          default: sym_ready = random_below(8) == 0;
        endcase
      end
      READY_STALL: begin
        if (rst_n && ref_smp_ready === 1'b0)
          smp_ready_low++;
        else
          smp_ready_low = 0;
        if (smp_ready_low >= 100) begin
          ready_mode = READY_HIGH;
          sym_ready = 1'b1;
        end else begin
          sym_ready = 1'b0;
        end
      end
      READY_LOW: sym_ready = 1'b0;
      default:   sym_ready = 1'b1;
    endcase
  endtask

  always @(negedge clk) begin
    if (rst_n && !core_reset_mark) begin
      if (sent_smp_valid && seen_smp_ready) begin
        void'(beat_queue.pop_front());
        smp_valid = 1'b0;
        samples_accepted++;
        last_transfer = clk_cycles;
        if (gap_mode == GAP_RANDOM)
          gap_wait = random_below(8);
      end
      if (sent_sym_ready && seen_sym_valid) begin
        symbols_taken++;
        last_transfer = clk_cycles;
      end
    end
    core_reset_mark = 1'b0;
    idle_symbols = ref_sym_valid === 1'b1 ? 0 : idle_symbols + 1;
    drive_samples();
    drive_sym_ready();
    scan_in = 9'(random_word());
    seen_smp_ready = ref_smp_ready === 1'b1;
    seen_sym_valid = ref_sym_valid === 1'b1;
    sent_smp_valid = smp_valid;
    sent_sym_ready = sym_ready;
  end

  // Every queued beat is taken and no symbol has been offered for a while. A stall lasts until
  // smp_ready has fallen or every beat is taken.
  task automatic wait_drained(input string label);
    last_transfer = clk_cycles;
    while (beat_queue.size() > 0 || smp_valid || idle_symbols < IDLE_CYCLES) begin
      if (ready_mode != READY_STALL || (beat_queue.size() == 0 && !smp_valid))
        ready_mode = READY_HIGH;
      @(negedge clk);
      if (clk_cycles - last_transfer > DRAIN_LIMIT)
        fail_now($sformatf("%s: no sample or symbol moved for %0d clk cycles, %0d beats queued", label, DRAIN_LIMIT,
                           beat_queue.size()));
    end
  endtask

  // RANDOM TRAFFIC
  // Dwells of one to a few hundred samples on a small set of beams, so that beams are revisited, with runs of
  // full-scale samples that drive the taps into saturation.
  function automatic logic [26:0] random_beat();
    logic [9:0] i;
    logic [9:0] q;
    bit         first;
    first = 1'b0;
    if (feed_left == 0) begin
      case (random_below(10))
        0, 1:    feed_left = 1 + random_below(4);
        9:       feed_left = 1;
        default: feed_left = 5 + random_below(300);
      endcase
      feed_beam = 6'(random_below(2) == 0 ? random_below(8) : random_word());
      feed_loud = random_below(3) == 0;
      first = 1'b1;
    end
    feed_left--;
    i = 10'(random_word());
    q = 10'(random_word());
    if (feed_loud && random_below(2) == 0) begin
      i = random_below(2) == 0 ? 10'h1FF : 10'h200;
      q = random_below(2) == 0 ? 10'h1FF : 10'h200;
    end
    return {first, first ? feed_beam : 6'(random_word()), q, i};
  endfunction

  task automatic feeder();
    feeder_running = 1'b1;
    while (feeder_on) begin
      while (beat_queue.size() < 4)
        beat_queue.push_back(random_beat());
      @(negedge clk);
    end
    feeder_running = 1'b0;
  endtask

  task automatic random_traffic_modes();
    gap_mode = random_below(3);
    case (random_below(5))
      0:       ready_mode = READY_HIGH;
      1:       ready_mode = READY_LOW;
      2:       ready_mode = READY_STALL;
      default: ready_mode = READY_TOGGLE;
    endcase
  endtask

  // REGISTER HOST
  // The access is performed when release 2.2 acknowledges it. Every read is compared at its acknowledge.
  task automatic reg_idle_fields();
    reg_we = random_below(2) == 1;
    reg_addr = 6'(random_word());
    reg_wdata = 16'(random_word());
  endtask

  task automatic reg_raise(input bit write, input logic [5:0] addr, input logic [15:0] data);
    reg_we = write;
    reg_addr = addr;
    reg_wdata = write ? data : 16'(random_word());
    host_abort = 1'b0;
    reg_req = 1'b1;
  endtask

  task automatic reg_complete();
    int waited;
    bit acked;
    waited = 0;
    acked = 1'b0;
    while (!acked && !host_abort) begin
      @(negedge cfg_clk);
      if (host_abort)
        break;
      if (ref_reg_ack === 1'b1 && cfg_rst_n) begin
        acked = 1'b1;
        if (reg_we) begin
          writes_done++;
          address_writes[reg_addr]++;
        end else begin
          reads_compared++;
          address_reads[reg_addr]++;
          if (lp_reg_ack !== 1'b1 || lp_reg_rdata !== ref_reg_rdata) begin
            read_mismatches++;
            address_mismatches[reg_addr]++;
            show($sformatf("read of 0x%02h: release 3.0 reg_ack %b reg_rdata %h, release 2.2 reg_rdata %h", reg_addr,
                           lp_reg_ack, lp_reg_rdata, ref_reg_rdata));
          end
        end
      end else if (++waited > REG_TIMEOUT) begin
        fail_now($sformatf("no reg_ack within %0d cfg_clk cycles for an access to 0x%02h", REG_TIMEOUT, reg_addr));
      end
    end
    reg_req = 1'b0;
    waited = 0;
    while (ref_reg_ack === 1'b1 && cfg_rst_n) begin
      @(negedge cfg_clk);
      if (++waited > REG_TIMEOUT)
        fail_now("reg_ack did not fall after reg_req fell");
    end
    reg_idle_fields();
  endtask

  task automatic reg_access(input bit write, input logic [5:0] addr, input logic [15:0] data);
    @(negedge cfg_clk);
    reg_raise(write, addr, data);
    reg_complete();
  endtask

  // An access raised in the same instant as a reset ends, so the first cfg_clk edge after the release sees it
  task automatic first_access();
    reg_raise(random_below(2) == 1, 6'(random_word()), 16'(random_word()));
    first_accesses++;
    reg_complete();
  endtask

  // Reads anywhere, and writes that leave the configuration as a case set it
  task automatic case_access();
    case (random_below(10))
      0, 1, 2, 3: reg_access(1'b0, 6'(random_word()), 16'h0);
      4, 5:       reg_access(1'b0, ADDR_SATURATED, 16'h0);
      6:          reg_access(1'b0, ADDR_STATUS, 16'h0);
      7:          reg_access(1'b1, ADDR_SATURATED, 16'(random_word()));
      8:          reg_access(1'b1, ADDR_DROPPED, 16'(random_word()));
      default:    reg_access(1'b1, 6'h11 + 6'(random_below(4)), 16'(random_word()));
    endcase
    repeat (random_below(4)) @(negedge cfg_clk);
  endtask

  // Any address, any data
  task automatic random_access();
    case (random_below(8))
      0:       reg_access(1'b1, ADDR_SATURATED, 16'(random_word()));
      1:       reg_access(1'b0, ADDR_SATURATED, 16'h0);
      2:       reg_access(1'b1, 6'(random_below(16)), 16'(random_word()));
      default: reg_access(random_below(2) == 1, 6'(random_word()), 16'(random_word()));
    endcase
    repeat (random_below(6)) @(negedge cfg_clk);
  endtask

  // RESETS
  // Reset edges fall in the low phase of clk and clear of every cfg_clk edge, so that both versions see them
  // on the same side of every clock edge.
  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic bit clear_of_cfg_edges(input longint at);
    longint place;
    place = (at - cfg_phase_ps) % CFG_HALF_PS;
    return place >= EDGE_CLEAR_PS && CFG_HALF_PS - place >= EDGE_CLEAR_PS;
  endfunction

  task automatic wait_clear_moment();
    longint at;
    do begin
      @(negedge clk);
      at = now_ps() + EDGE_CLEAR_PS + random_below(clk_half_ps - 2 * EDGE_CLEAR_PS);
    end while (!clear_of_cfg_edges(at));
    #((at - now_ps()) / 1000.0);
  endtask

  // kind: 1 rst_n alone, 2 cfg_rst_n alone, 3 both
  task automatic pulse_reset(input int kind);
    int length_ps;
    length_ps = random_below(3) == 0 ? RESET_MIN_PS + random_below(2 * CFG_HALF_PS) : RESET_MIN_PS;
    wait_clear_moment();
    if (kind[0]) begin
      rst_n = 1'b0;
      core_reset_mark = 1'b1;
      if (random_below(2) == 0) begin
        smp_valid = 1'b0;
        beat_queue.delete();
      end
    end
    if (kind[1]) begin
      cfg_rst_n = 1'b0;
      if (reg_req) begin
        reg_req = 1'b0;
        host_abort = 1'b1;
      end
    end
    #(length_ps / 1000.0);
    wait_clear_moment();
    if (kind[1])
      cfg_rst_n = 1'b1;
    if (kind[0])
      rst_n = 1'b1;
    case (kind)
      1:       core_alone++;
      2:       cfg_alone++;
      default: both_resets++;
    endcase
  endtask

  task automatic reset_after(input int kind, input int delay_ps);
    #(delay_ps / 1000.0);
    pulse_reset(kind);
    resetter_done = 1'b1;
  endtask

  // A reset with the host idle and an access raised as it ends
  task automatic reset_then_access(input int kind);
    pulse_reset(kind);
    first_access();
  endtask

  // A reset in a given cfg_clk half cycle of an access, and an access raised as soon as the first one ends
  task automatic reset_over_access(input int kind, input int half);
    @(negedge cfg_clk);
    reg_raise(random_below(2) == 1, 6'(random_word()), 16'(random_word()));
    resetter_done = 1'b0;
    fork
      reset_after(kind, half * CFG_HALF_PS + random_below(CFG_HALF_PS));
    join_none
    reg_complete();
    wait (resetter_done);
    first_access();
  endtask

  // DIRECTED REGISTER PASS
  // Every address is read, then written with all ones, all zeros, a pattern and its complement, and read
  // after each write.
  task automatic register_pass();
    logic [15:0] pattern;
    for (int addr = 0; addr < 64; addr++)
      reg_access(1'b0, 6'(addr), 16'h0);
    for (int addr = 0; addr < 64; addr++) begin
      pattern = 16'(random_word());
      reg_access(1'b1, 6'(addr), 16'hFFFF);
      reg_access(1'b0, 6'(addr), 16'h0);
      reg_access(1'b1, 6'(addr), 16'h0000);
      reg_access(1'b0, 6'(addr), 16'h0);
      reg_access(1'b1, 6'(addr), pattern);
      reg_access(1'b0, 6'(addr), 16'h0);
      reg_access(1'b1, 6'(addr), ~pattern);
      for (int other = 0; other < 64; other += 1 + random_below(8))
        reg_access(1'b0, 6'(other), 16'h0);
    end
  endtask

  // CASE FILES
  // The phases of each case are played as the bench reads them: the control word's resets, the register
  // writes, the samples with the control word's flow control and cuts, and the trials of the phases that
  // time a clear of SATURATED or a STATUS read against a boundary.
  function automatic string case_file(input string name, input int phase, input string kind);
    return $sformatf("%s/%s/p%0d.%s", case_root, name, phase, kind);
  endfunction

  task automatic need_file(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      fail_now($sformatf("%s cannot be read", path));
    $fclose(file);
  endtask

  task automatic read_count(input string path, output int count);
    need_file(path);
    header_memory[0] = 32'hFFFF_FFFF;
    header_memory[1] = 32'h0;
    $readmemh(path, header_memory);
    if ($isunknown(header_memory[0]) || header_memory[0] == 32'hFFFF_FFFF)
      fail_now($sformatf("%s holds no count", path));
    count = int'(header_memory[0]);
  endtask

  task automatic push_beats(input int first, input int last);
    for (int index = first; index < last; index++)
      beat_queue.push_back(sample_memory[index][26:0]);
  endtask

  task automatic marker_list(input int beats, ref int markers [$]);
    markers.delete();
    for (int index = 1; index <= beats; index++)
      if (sample_memory[index][26])
        markers.push_back(index);
    markers.push_back(beats + 1);
  endtask

  // Beam A clamps while idle, then a clear is swept across the clamp of beam B.
  task automatic clamp_trials(input int beats);
    int markers [$];
    int taken;
    marker_list(beats, markers);
    for (int trial = 0; trial < (markers.size() - 1) / 3; trial++) begin
      reg_access(1'b1, ADDR_SATURATED, 16'(random_word()));
      push_beats(markers[3 * trial], markers[3 * trial + 1]);
      wait_drained("clamp trial");
      reg_access(1'b0, ADDR_SATURATED, 16'h0);
      repeat (trial % 5) @(negedge clk);
      taken = samples_accepted;
      push_beats(markers[3 * trial + 1], markers[3 * trial + 3]);
      wait (samples_accepted > taken);
      repeat (trial / 5 + 1) @(negedge cfg_clk);
      reg_raise(1'b1, ADDR_SATURATED, 16'(random_word()));
      reg_complete();
      wait_drained("clamp trial");
      reg_access(1'b0, ADDR_SATURATED, 16'h0);
    end
  endtask

  // A STATUS read raised one clk cycle later in each trial after the new beam's marker is taken
  task automatic boundary_trials(input int beats);
    int markers [$];
    int taken;
    marker_list(beats, markers);
    for (int trial = 0; trial < (markers.size() - 1) / 2; trial++) begin
      push_beats(markers[2 * trial], markers[2 * trial + 1]);
      wait_drained("boundary trial");
      taken = samples_accepted;
      push_beats(markers[2 * trial + 1], markers[2 * trial + 2]);
      wait (samples_accepted > taken);
      repeat (trial) @(negedge clk);
      reg_access(1'b0, ADDR_STATUS, 16'h0);
      wait_drained("boundary trial");
      reg_access(1'b0, ADDR_STATUS, 16'h0);
    end
  endtask

  task automatic run_phase(input string name, input int phase);
    int    ctl;
    int    writes;
    int    beats;
    int    cut_at;
    int    cfg_cut_at;
    string label;

    label = $sformatf("%s phase %0d", name, phase);
    read_count(case_file(name, phase, "ctl"), ctl);
    cut_at = int'(header_memory[1]);
    need_file(case_file(name, phase, "cfg"));
    cfg_memory[0] = 32'hFFFF_FFFF;
    $readmemh(case_file(name, phase, "cfg"), cfg_memory);
    writes = int'(cfg_memory[0]);
    need_file(case_file(name, phase, "smp"));
    sample_memory[0] = 32'hFFFF_FFFF;
    $readmemh(case_file(name, phase, "smp"), sample_memory);
    beats = int'(sample_memory[0]);
    if ($isunknown(cfg_memory[0]) || $isunknown(sample_memory[0]) || writes > 1023 || beats >= MEMORY_WORDS)
      fail_now($sformatf("%s: files out of range (%0d writes, %0d samples)", label, writes, beats));

    // resets and configuration
    if (ctl[0] && !last_phase_cut)
      reset_then_access(ctl[9] ? 3 : 1);
    if (ctl[8])
      reset_then_access(2);
    last_phase_cut = 1'b0;
    for (int index = 1; index <= writes; index++)
      reg_access(1'b1, cfg_memory[index][21:16], cfg_memory[index][15:0]);

    // traffic
    gap_mode = ctl[5:4] <= 2 ? ctl[5:4] : GAP_NONE;
    ready_mode = ctl[3] ? READY_STALL : ctl[2] ? READY_TOGGLE : READY_HIGH;
    smp_ready_low = 0;
    if (ctl[12]) begin
      clamp_trials(beats);
    end else if (ctl[13]) begin
      boundary_trials(beats);
    end else begin
      cfg_cut_at = ctl[7] || ctl[10] ? (cut_at != 0 ? cut_at : beats / 3 + random_below(beats / 3 + 1)) : -1;
      cut_at = ctl[1] || ctl[11] ? (cut_at != 0 ? cut_at : beats / 4 + random_below(beats / 2 + 1)) : -1;
      push_beats(1, beats + 1);
      last_transfer = clk_cycles;
      while (beat_queue.size() > 0 || smp_valid) begin
        case_access();
        if (clk_cycles - last_transfer > DRAIN_LIMIT)
          fail_now($sformatf("%s: no sample moved for %0d clk cycles", label, DRAIN_LIMIT));
        if (cfg_cut_at >= 0 && beats - beat_queue.size() >= cfg_cut_at) begin
          cfg_cut_at = -1;
          reset_then_access(2);
        end
        if (cut_at >= 0 && beats - beat_queue.size() >= cut_at) begin
          $display("%s: %s after %0d of %0d samples", label, ctl[11] ? "both resets" : "rst_n",
                   beats - beat_queue.size(), beats);
          beat_queue.delete();
          smp_valid = 1'b0;
          reset_then_access(ctl[11] ? 3 : 1);
          last_phase_cut = 1'b1;
          phases_played++;
          return;
        end
      end
    end
    wait_drained(label);
    phases_played++;
  endtask

  task automatic run_case(input string name);
    int phases;
    read_count($sformatf("%s/%s/phases", case_root, name), phases);
    if (phases < 1 || phases > 8)
      fail_now($sformatf("case %s has %0d phases", name, phases));
    last_phase_cut = 1'b0;
    for (int phase = 0; phase < phases; phase++)
      run_phase(name, phase);
    cases_played++;
    $display("case %s: %0d phases, %0d samples and %0d symbols so far", name, phases, samples_accepted, symbols_taken);
  endtask

  task automatic run_cases();
    int    file;
    string line;
    string name;
    file = $fopen(case_list, "r");
    if (file == 0)
      fail_now($sformatf("case list %s cannot be read", case_list));
    while ($fgets(line, file) > 0) begin
      name = "";
      for (int index = 0; index < line.len(); index++)
        if (line[index] > 8'h20)
          name = {name, line.substr(index, index)};
      if (name.len() > 0)
        run_case(name);
    end
    $fclose(file);
    if (cases_played == 0)
      fail_now($sformatf("case list %s names no case", case_list));
  endtask

  // RANDOM ROUNDS
  // Random traffic on both streams and random accesses to every address, each round ending in a reset of
  // rst_n alone, cfg_rst_n alone or both, either with the host idle or in a given cfg_clk half cycle of an
  // access, and followed by an access in the first cycle after the reset.
  task automatic run_rounds();
    int round_end;
    feeder_on = 1'b1;
    fork
      feeder();
    join_none
    wait (feeder_running);
    for (int round = 0; round < rounds; round++) begin
      random_traffic_modes();
      if (random_below(2) == 0) begin
        reg_access(1'b1, ADDR_STEP, 16'(random_word()));
        reg_access(1'b1, ADDR_CMA_R, 16'hF000 | 16'(random_word()));
        reg_access(1'b1, ADDR_CMA_LEN, 16'(random_below(3000)));
        reg_access(1'b1, ADDR_MODE, 16'(random_word()));
      end
      round_end = clk_cycles + 500 + random_below(4000);
      while (clk_cycles < round_end)
        random_access();
      if (round % 2 == 0)
        reset_then_access(1 + round / 2 % 3);
      else
        reset_over_access(1 + round / 2 % 3, random_below(36));
    end
    feeder_on = 1'b0;
    wait (!feeder_running);
    wait_drained("random rounds");
  endtask

  // MAIN
  initial begin : main
    int missing_reads;
    int missing_writes;
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("case_list=%s", case_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 32'h1;
    for (int addr = 0; addr < 64; addr++) begin
      address_reads[addr] = 0;
      address_writes[addr] = 0;
      address_mismatches[addr] = 0;
    end
    clk_half_ps = int'(period_ns * 500.0);
    cfg_phase_ps = 1001 + 2 * random_below(13388);
    $display("beq_lockstep_tb: seed %0d, clk %0.3f ns, cfg_clk 27.778 ns from %0.3f ns, cases %s", seed, period_ns,
             cfg_phase_ps / 1000.0, case_list);
    if (case_list == "")
      fail_now("no case list given (+case_list=FILE)");
    reg_idle_fields();
    clocks_running = 1'b1;

    // power-up with both resets, compared from their assertion on
    #0.5;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    comparing = 1'b1;
    #(RESET_MIN_PS / 1000.0);
    wait_clear_moment();
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    both_resets++;
    first_access();

    register_pass();
    $display("register pass: %0d reads, %0d writes", reads_compared, writes_done);
    run_cases();
    run_rounds();
    repeat (100) @(negedge clk);
    comparing = 1'b0;

    missing_reads = 0;
    missing_writes = 0;
    for (int addr = 0; addr < 64; addr++) begin
      if (address_reads[addr] == 0)
        missing_reads++;
      if (address_writes[addr] == 0)
        missing_writes++;
    end
    $display("LOCKSTEP %0d clk cycles and %0d cfg_clk cycles compared, %0d register reads compared (%0d of 64 addresses), %0d writes",
             clk_cycles, cfg_cycles, reads_compared, 64 - missing_reads, writes_done);
    $display("LOCKSTEP %0d cases in %0d phases, %0d samples accepted, %0d soft symbols taken, %0d SATURATED set and clear meetings",
             cases_played, phases_played, samples_accepted, symbols_taken, meetings);
    $display("LOCKSTEP resets: %0d rst_n alone, %0d cfg_rst_n alone, %0d both, %0d accesses raised as a reset ended",
             core_alone, cfg_alone, both_resets, first_accesses);
    $display("LOCKSTEP mismatches: %0d clk cycles, %0d cfg_clk cycles, %0d reads", clk_mismatches, cfg_mismatches,
             read_mismatches);
    for (int addr = 0; addr < 64; addr++)
      if (address_mismatches[addr] > 0)
        $display("LOCKSTEP reads of 0x%02h differ %0d times in %0d", addr, address_mismatches[addr], address_reads[addr]);
    finished = 1'b1;
    if (clk_cycles == 0 || cfg_cycles == 0 || reads_compared == 0)
      $display("ERROR nothing was compared");
    else if (missing_reads > 0 || missing_writes > 0)
      $display("ERROR %0d addresses never read and %0d never written", missing_reads, missing_writes);
    else if (meetings == 0)
      $display("ERROR no set of SATURATED met a clear");
    if (clk_cycles == 0 || cfg_cycles == 0 || reads_compared == 0 || missing_reads > 0 || missing_writes > 0
        || meetings == 0 || clk_mismatches > 0 || cfg_mismatches > 0 || read_mismatches > 0)
      $display("LOCKSTEP FAIL");
    else
      $display("LOCKSTEP PASS");
    $finish;
  end

endmodule
