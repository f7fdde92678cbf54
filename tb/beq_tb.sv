`timescale 1ns/1ps

module beq_tb;

  // REGISTER MAP
  localparam logic [5:0] ADDR_MODE    = 6'h00;
  localparam logic [5:0] ADDR_CMA_LEN = 6'h01;
  localparam logic [5:0] ADDR_CMA_R   = 6'h02;
  localparam logic [5:0] ADDR_STEP    = 6'h03;
  localparam logic [5:0] ADDR_RADIUS0 = 6'h04;
  localparam logic [5:0] ADDR_RADIUS1 = 6'h05;
  localparam logic [5:0] ADDR_RADIUS2 = 6'h06;
  localparam logic [5:0] ADDR_PHASE0  = 6'h08;
  localparam logic [5:0] ADDR_PHASE1  = 6'h09;
  localparam logic [5:0] ADDR_PHASE2  = 6'h0A;
  localparam logic [5:0] ADDR_DROPPED = 6'h10;
  localparam logic [5:0] ADDR_STATUS  = 6'h11;
  localparam logic [5:0] ADDR_TAPS    = 6'h12;
  localparam logic [5:0] ADDR_REVISION = 6'h14;

  // LIMITS
  localparam int CFG_HALF_PS    = 13889;   // 27.778 ns
  localparam int RESET_MIN_PS   = 111200;  // four cfg_clk periods
  localparam int PROGRESS_LIMIT = 6000;    // clk cycles without a transfer
  localparam int REG_TIMEOUT    = 200;     // cfg_clk cycles for one handshake phase
  localparam int ERROR_LIMIT    = 20;
  localparam int MEMORY_WORDS   = 131072;
  localparam int BEAM_SYMBOLS   = 900;     // below the reset CMA_LEN of 1024

  // DEMAPPER MODES
  localparam int READY_HIGH   = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_STALL  = 2;
  localparam int READY_LOW    = 3;

  // ACCESS OUTCOMES
  localparam int ACCESS_DONE         = 0;
  localparam int ACCESS_BEFORE_RESET = 1;
  localparam int ACCESS_AFTER_RESET  = 2;
  localparam int ACCESS_ABORTED      = 3;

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

  // RUN SETTINGS
  string       test_list = "workload";  // tests of the run, separated by commas
  string       test_name = "workload";
  string       case_name = "workload";
  string       case_root = "tests/cases";
  string       power_up_order = "both";
  int          seed = 1;
  real         period_ns = 6.944;
  int          clk_half_ps = 3472;
  int          cfg_phase_ps = 1001;
  int          reset_ps = RESET_MIN_PS;
  int          timeout_us = 8000;
  bit          clocks_running = 1'b0;
  int unsigned random_state = 32'h1;
  int          errors = 0;
  bit          finished = 1'b0;
  bit          checking = 1'b0;
  bit          core_known = 1'b0;    // rst_n has been asserted since power-up
  bit          cfg_known = 1'b0;     // cfg_rst_n has been asserted since power-up
  int          ntaps = 16;

  // CYCLE COUNTS
  int cycle = 0;
  int cfg_edges = 0;
  int edges_after_release = 0;
  int last_progress = 0;
  bit watch_progress = 1'b0;

  // SAMPLE SOURCE
  logic [26:0] beat_queue [$];
  int          gap_mode = 2;
  int          gap_wait = 0;
  int          beats_accepted = 0;
  int          phase_beats_accepted = 0;

  // SYMBOL SINK
  int          ready_mode = READY_HIGH;
  int          stretch_left = 0;
  int          stretch_kind = 0;
  int          smp_ready_low_cycles = 0;
  logic [63:0] expect_queue [$];
  int          symbols_checked = 0;
  int          symbols_dropped_by_reset = 0;
  bit          seen_smp_ready = 1'b0;
  bit          seen_sym_valid = 1'b0;
  logic [30:0] seen_sym_word = '0;
  bit          sent_smp_valid = 1'b0;
  bit          sent_sym_ready = 1'b0;
  bit          core_reset_mark = 1'b0;

  // REFERENCE STATE
  bit          plain_reference = 1'b0;
  bit          ref_in_dwell = 1'b0;
  logic [5:0]  ref_beam = '0;
  int          ref_index = 0;
  int          ref_dropped = 0;
  int          plain_label = 0;
  int          plain_count = 0;
  logic [19:0] ref_samples [0:4095];

  // PLAIN TRAFFIC
  bit          feeder_on = 1'b0;
  bit          feeder_running = 1'b0;
  int          gen_pre = 0;
  int          gen_left = 0;
  int          gen_index = 0;
  logic [5:0]  gen_beam = '0;
  int          gen_beam_symbols [0:63];
  int          dwell_max = 300;

  // LIVE WRITES
  localparam int LIVE_LEAD    = 8;   // clk cycles from the reference cfg_clk edge to the first sample
  localparam int LIVE_REQUEST = 20;  // cfg_clk cycles from the reference edge to the request
  localparam int LIVE_SHIFTS  = 2;   // cfg_clk phases per case, half a clk period apart
  bit          capturing = 1'b0;
  logic [30:0] captured [$];
  int          cfg_slip_ps = 0;      // added once to a low phase of cfg_clk
  logic [31:0] live_memory [0:2];

  // REGISTER HOST
  logic [15:0] shadow [0:63];
  bit          host_reading = 1'b0;
  bit          host_abort = 1'b0;
  int          raise_resets = 0;
  int          core_resets = 0;
  int          core_fall_edge = 0;
  int          core_rise_edge = 0;
  bit          ack_prev = 1'b0;
  logic [15:0] rdata_prev = '0;
  bit          req_at_edge = 1'b0;
  bit          cfg_reset_mark = 1'b0;
  bit          reg_thread_on = 1'b0;
  bit          reg_thread_running = 1'b0;
  bit          resetter_done = 1'b0;
  bit          cfg_case_running = 1'b0;

  // CASE FILES
  logic [31:0] header_memory [0:1];
  logic [31:0] cfg_memory [0:1023];
  logic [31:0] sample_memory [0:MEMORY_WORDS-1];
  logic [31:0] symbol_memory [0:MEMORY_WORDS-1];
  bit          last_phase_cut = 1'b0;

  // MEASUREMENT
  bit      measuring = 1'b0;
  int      dwell_count = 0;
  int      dwell_first [1:8];
  int      dwell_last [1:8];
  int      dwell_symbols [1:8];
  realtime dwell_first_time [1:8];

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
  task automatic report_error(input string message);
    errors++;
    $display("ERROR %0.3f ns %s: %s", $realtime, test_name, message);
    if (errors >= ERROR_LIMIT && !finished) begin
      finished = 1'b1;
      $display("%s: stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic fail_now(input string message);
    report_error(message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string symbol_text(input logic [30:0] word);
    return $sformatf("dwell=%0d beam=%0d i=%0d q=%0d", word[30], word[29:24],
                     $signed(word[11:0]), $signed(word[23:12]));
  endfunction

  // REGISTER MODEL
  function automatic bit is_defined(input logic [5:0] addr);
    return addr <= 6'h06 || (addr >= 6'h08 && addr <= 6'h0A) || (addr >= 6'h10 && addr <= 6'h12);
  endfunction

  function automatic logic [15:0] write_mask(input logic [5:0] addr);
    case (addr)
      ADDR_MODE:    return 16'h0003;
      ADDR_CMA_LEN: return 16'hFFFF;
      ADDR_CMA_R:   return 16'hFFFF;
      ADDR_STEP:    return 16'h0077;
      ADDR_RADIUS0: return 16'h07FF;
      ADDR_RADIUS1: return 16'h07FF;
      ADDR_RADIUS2: return 16'h07FF;
      ADDR_PHASE0:  return 16'hFFFF;
      ADDR_PHASE1:  return 16'hFFFF;
      ADDR_PHASE2:  return 16'hFFFF;
      default:      return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] reset_value(input logic [5:0] addr);
    case (addr)
      ADDR_CMA_LEN: return 16'h0400;
      ADDR_CMA_R:   return 16'h0400;
      ADDR_STEP:    return 16'h0024;
      ADDR_RADIUS0: return 16'h0100;
      ADDR_PHASE0:  return 16'h2000;
      default:      return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] expected_register(input logic [5:0] addr);
    if (write_mask(addr) != 16'h0000)
      return shadow[addr];
    case (addr)
      ADDR_DROPPED: return 16'(ref_dropped);
      ADDR_STATUS:  return {7'b0, ref_in_dwell, 2'b0, ref_beam};
      ADDR_TAPS:    return 16'(ntaps);
      default:      return 16'h0000;
    endcase
  endfunction

  task automatic shadow_reset();
    for (int addr = 0; addr < 64; addr++)
      shadow[addr] = reset_value(6'(addr));
  endtask

  task automatic shadow_write(input logic [5:0] addr, input logic [15:0] data);
    if (write_mask(addr) != 16'h0000)
      shadow[addr] = data & write_mask(addr);
    if (addr == ADDR_DROPPED)
      ref_dropped = 0;
  endtask

  // SPECIFICATION REFERENCE
  // Plain traffic puts zero or a point of power 64 * CMA_R on every odd sample, so the CMA error is zero, the taps
  // keep the initial set and each soft symbol is sample 2n+1-NTAPS/2 of its dwell.
  task automatic reference_reset();
    ref_in_dwell = 1'b0;
    ref_beam = '0;
    ref_index = 0;
    ref_dropped = 0;
  endtask

  task automatic count_drop();
    if (ref_dropped < 16'hFFFF)
      ref_dropped++;
  endtask

  task automatic expect_push(input int phase, input int index, input logic [30:0] word);
    expect_queue.push_back({8'(phase), 24'(index), 1'b0, word});
  endtask

  task automatic push_plain_symbol(input int number);
    int          position;
    logic [19:0] sample;
    position = 2 * number + 1 - ntaps / 2;
    sample = position >= 0 ? ref_samples[position % 4096] : 20'h0;
    expect_push(plain_label, plain_count, {number == 0, ref_beam, {{2{sample[19]}}, sample[19:10]}, {{2{sample[9]}}, sample[9:0]}});
    plain_count++;
  endtask

  task automatic reference_beat(input logic [26:0] beat);
    if (beat[26]) begin
      if (ref_in_dwell && ref_index % 2 == 1)
        count_drop();
      ref_in_dwell = 1'b1;
      ref_beam = beat[25:20];
      ref_index = 0;
    end
    if (!ref_in_dwell) begin
      count_drop();
    end else begin
      if (plain_reference) begin
        ref_samples[ref_index % 4096] = beat[19:0];
        if (ref_index % 2 == 1)
          push_plain_symbol(ref_index / 2);
      end
      ref_index++;
    end
  endtask

  // PLAIN TRAFFIC GENERATOR
  function automatic logic [19:0] plain_point();
    case (random_below(5))
      0:       return 20'h00000;
      1:       return {10'h000, 10'h100};
      2:       return {10'h000, 10'h300};
      3:       return {10'h100, 10'h000};
      default: return {10'h300, 10'h000};
    endcase
  endfunction

  task automatic generator_reset();
    gen_pre = random_below(4);
    gen_left = 0;
    gen_index = 0;
    for (int beam = 0; beam < 64; beam++)
      gen_beam_symbols[beam] = 0;
  endtask

  task automatic new_plain_dwell();
    int choice;
    int tries;
    choice = random_below(10);
    if (choice < 2)
      gen_left = 1 + random_below(4);
    else if (choice < 9)
      gen_left = 5 + random_below(dwell_max);
    else
      gen_left = 1;
    if (random_below(10) != 0 || gen_beam_symbols[gen_beam] + gen_left / 2 >= BEAM_SYMBOLS) begin
      tries = 0;
      do begin
        gen_beam = 6'(random_word());
        tries++;
      end while (gen_beam_symbols[gen_beam] + gen_left / 2 >= BEAM_SYMBOLS && tries < 200);
      if (tries >= 200)
        fail_now("plain traffic ran out of beams below the CMA length");
    end
    gen_beam_symbols[gen_beam] += gen_left / 2;
    gen_index = 0;
  endtask

  task automatic make_plain_beat(output logic [26:0] beat);
    logic [19:0] sample;
    if (gen_pre > 0) begin
      gen_pre--;
      beat = {1'b0, 6'(random_word()), 20'(random_word())};
    end else begin
      if (gen_left == 0)
        new_plain_dwell();
      sample = gen_index % 2 == 0 ? 20'(random_word()) : plain_point();
      beat = {gen_index == 0, gen_index == 0 ? gen_beam : 6'(random_word()), sample};
      gen_index++;
      gen_left--;
    end
  endtask

  task automatic feeder();
    logic [26:0] beat;
    feeder_running = 1'b1;
    while (feeder_on) begin
      while (beat_queue.size() < 4) begin
        make_plain_beat(beat);
        beat_queue.push_back(beat);
      end
      @(negedge clk);
    end
    feeder_running = 1'b0;
  endtask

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
      if (!cfg_clk && cfg_slip_ps > 0) begin
        #(cfg_slip_ps / 1000.0);
        cfg_slip_ps = 0;
      end
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n)
      edges_after_release = 0;
    else if (edges_after_release < 1000)
      edges_after_release = edges_after_release + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_edges = cfg_edges + 1;
    req_at_edge = reg_req;
  end

  // WATCHDOG
  initial begin : watchdog
    wait (clocks_running);
    #(timeout_us * 1000.0);
    fail_now($sformatf("watchdog: no verdict after %0d us", timeout_us));
  end

  // STREAMS
  // Inputs change on the falling edge of clk and outputs are read there, so a transfer on the rising edge
  // between two falling edges is known from the values seen at the first of them.
  task automatic accept_beat();
    logic [26:0] beat;
    beat = beat_queue.pop_front();
    smp_valid = 1'b0;
    beats_accepted++;
    phase_beats_accepted++;
    last_progress = cycle;
    if (gap_mode == 1)
      gap_wait = random_below(8);
    reference_beat(beat);
  endtask

  task automatic deliver_symbol(input logic [30:0] word);
    logic [63:0] entry;
    if (capturing) begin
      captured.push_back(word);
      last_progress = cycle;
      return;
    end
    last_progress = cycle;
    if (expect_queue.size() == 0) begin
      report_error($sformatf("unexpected soft symbol %s", symbol_text(word)));
      return;
    end
    entry = expect_queue.pop_front();
    symbols_checked++;
    if (entry[30:0] != word)
      report_error($sformatf("phase %0d symbol %0d: expected %s, got %s", entry[63:56], entry[55:32],
                             symbol_text(entry[30:0]), symbol_text(word)));
    if (measuring) begin
      if (word[30])
        dwell_count++;
      if (dwell_count >= 1 && dwell_count <= 8) begin
        if (word[30]) begin
          dwell_first[dwell_count] = cycle;
          dwell_first_time[dwell_count] = $realtime;
        end
        dwell_last[dwell_count] = cycle;
        dwell_symbols[dwell_count]++;
      end
    end
  endtask

  // The release passes a two-flop synchronizer and both outputs come from flops behind it, so neither can rise
  // before the third rising edge of clk after the release.
  task automatic check_streams();
    logic [30:0] word;
    word = {sym_dwell, sym_beam, sym_q, sym_i};
    if (!rst_n || edges_after_release < 3) begin
      if (smp_ready !== 1'b0 || sym_valid !== 1'b0)
        report_error($sformatf("smp_ready=%b sym_valid=%b in core reset or within two clk edges of its release",
                               smp_ready, sym_valid));
    end else begin
      if ($isunknown({smp_ready, sym_valid}))
        report_error("smp_ready or sym_valid unknown");
      else if (sym_valid && $isunknown(word))
        report_error("soft symbol unknown while sym_valid is high");
      if (seen_sym_valid && !sent_sym_ready && !core_reset_mark && (sym_valid !== 1'b1 || word !== seen_sym_word))
        report_error($sformatf("soft symbol %s changed or withdrawn before it was taken", symbol_text(seen_sym_word)));
    end
  endtask

  task automatic drive_samples();
    bit due;
    if (smp_valid)
      return;
    case (gap_mode)
      0:       due = cycle % 4 == 0;
      1:       due = gap_wait == 0;
      default: due = 1'b1;
    endcase
    if (gap_mode == 1 && gap_wait > 0)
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
        if (rst_n && smp_ready === 1'b0)
          smp_ready_low_cycles++;
        else
          smp_ready_low_cycles = 0;
        if (smp_ready_low_cycles >= 100) begin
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
    if (rst_n && core_known && !core_reset_mark) begin
      if (sent_smp_valid && seen_smp_ready)
        accept_beat();
      if (seen_sym_valid && sent_sym_ready)
        deliver_symbol(seen_sym_word);
    end
    if (checking && core_known)
      check_streams();
    core_reset_mark = 1'b0;
    if (watch_progress && cycle - last_progress > PROGRESS_LIMIT)
      fail_now($sformatf("no sample or symbol moved for %0d cycles (%0d samples accepted, %0d symbols awaited, %0d beats queued, smp_ready=%b sym_valid=%b)",
                         PROGRESS_LIMIT, phase_beats_accepted, expect_queue.size(), beat_queue.size(), smp_ready, sym_valid));
    drive_samples();
    drive_sym_ready();
    seen_smp_ready = smp_ready === 1'b1;
    seen_sym_valid = sym_valid === 1'b1;
    seen_sym_word = {sym_dwell, sym_beam, sym_q, sym_i};
    sent_smp_valid = smp_valid;
    sent_sym_ready = sym_ready;
  end

  // REGISTER PORT MONITOR
  always @(negedge cfg_clk) begin
    if (checking && cfg_known) begin
      if (!cfg_rst_n || cfg_reset_mark) begin
        if (!cfg_rst_n && reg_ack !== 1'b0)
          report_error("reg_ack is not low while cfg_rst_n is asserted");
      end else if ($isunknown(reg_ack)) begin
        report_error("reg_ack unknown");
      end else begin
        if (ack_prev && req_at_edge && !reg_ack)
          report_error("reg_ack fell while reg_req was high");
        if (ack_prev && !req_at_edge && reg_ack)
          report_error("reg_ack stayed high after an edge that saw reg_req low");
        if (!ack_prev && reg_ack) begin
          if (!req_at_edge)
            report_error("reg_ack rose with no request");
          if (!rst_n && cfg_edges - core_fall_edge > 3)
            report_error($sformatf("reg_ack rose %0d cfg_clk edges into a core reset", cfg_edges - core_fall_edge));
        end
        if (reg_ack && host_reading) begin
          if ($isunknown(reg_rdata))
            report_error("reg_rdata unknown while reg_ack is high");
          else if (ack_prev && reg_rdata !== rdata_prev)
            report_error($sformatf("reg_rdata changed from 0x%04h to 0x%04h while reg_ack was high", rdata_prev, reg_rdata));
        end
      end
    end
    cfg_reset_mark = 1'b0;
    ack_prev = reg_ack === 1'b1;
    rdata_prev = reg_rdata;
  end

  // REGISTER HOST
  task automatic reg_idle_fields();
    reg_we = random_below(2) == 1;
    reg_addr = 6'(random_word());
    reg_wdata = 16'(random_word());
  endtask

  task automatic reg_raise(input bit write, input logic [5:0] addr, input logic [15:0] data);
    reg_we = write;
    reg_addr = addr;
    reg_wdata = write ? data : 16'(random_word());
    host_reading = !write;
    host_abort = 1'b0;
    raise_resets = core_resets;
    reg_req = 1'b1;
  endtask

  task automatic reg_complete(output logic [15:0] data, output int outcome);
    int waited;
    bit acked;
    int ack_edge;
    waited = 0;
    acked = 1'b0;
    ack_edge = 0;
    data = '0;
    while (!acked && !host_abort) begin
      @(negedge cfg_clk);
      if (host_abort)
        break;
      if (reg_ack === 1'b1 && cfg_rst_n) begin
        acked = 1'b1;
        ack_edge = cfg_edges;
        data = reg_rdata;
      end else if (++waited > REG_TIMEOUT) begin
        fail_now($sformatf("no reg_ack within %0d cfg_clk cycles for an access to address 0x%02h (reg_we %b)",
                           REG_TIMEOUT, reg_addr, reg_we));
      end
    end
    reg_req = 1'b0;
    if (!acked)
      outcome = ACCESS_ABORTED;
    else if (core_resets == raise_resets)
      outcome = ACCESS_DONE;
    else if (rst_n && ack_edge > core_rise_edge)
      outcome = ACCESS_AFTER_RESET;
    else
      outcome = ACCESS_BEFORE_RESET;
    if (reg_we && (outcome == ACCESS_DONE || outcome == ACCESS_AFTER_RESET))
      shadow_write(reg_addr, reg_wdata);
    waited = 0;
    while (reg_ack === 1'b1 && cfg_rst_n) begin
      @(negedge cfg_clk);
      if (++waited > REG_TIMEOUT)
        fail_now("reg_ack did not fall after reg_req fell");
    end
    host_reading = 1'b0;
    reg_idle_fields();
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [15:0] data);
    logic [15:0] ignored;
    int          outcome;
    @(negedge cfg_clk);
    reg_raise(1'b1, addr, data);
    reg_complete(ignored, outcome);
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [15:0] data);
    int outcome;
    @(negedge cfg_clk);
    reg_raise(1'b0, addr, 16'h0);
    reg_complete(data, outcome);
  endtask

  task automatic expect_register(input logic [5:0] addr, input logic [15:0] value, input string label);
    logic [15:0] data;
    reg_read(addr, data);
    if (data !== value)
      report_error($sformatf("%s: address 0x%02h reads 0x%04h, expected 0x%04h", label, addr, data, value));
  endtask

  // DROPPED and STATUS follow the sequencer, which may still hold samples after the last symbol has left, so
  // they are read again while they move.
  task automatic expect_settled(input logic [5:0] addr, input logic [15:0] value, input string label);
    logic [15:0] data;
    logic [15:0] previous;
    int          reads;
    reg_read(addr, data);
    reads = 1;
    while (data !== value && reads < 40) begin
      previous = data;
      reg_read(addr, data);
      reads++;
      if (data === previous)
        break;
    end
    if (data !== value)
      report_error($sformatf("%s: address 0x%02h reads 0x%04h, expected 0x%04h", label, addr, data, value));
  endtask

  task automatic check_registers(input bit with_status, input string label);
    for (int addr = 0; addr < 64; addr++)
      if (is_defined(6'(addr)) && (with_status || (addr != ADDR_DROPPED && addr != ADDR_STATUS)))
        expect_register(6'(addr), expected_register(6'(addr)), label);
  endtask

  // Address 0x14 is a constant, so it reads the same after any reset and ignores writes.
  task automatic check_revision_address(input string label);
    logic [15:0] value;
    value = expected_register(ADDR_REVISION);
    expect_register(ADDR_REVISION, value, label);
    reg_write(ADDR_REVISION, ~value);
    expect_register(ADDR_REVISION, value, {label, ", after a write"});
  endtask

  // Registers that traffic does not move
  function automatic logic [5:0] stable_address();
    logic [5:0] addr;
    do
      addr = 6'(random_word());
    while (addr == ADDR_DROPPED || addr == ADDR_STATUS || addr == 6'h13);
    return addr;
  endfunction

  // A read raised at once, for the first cfg_clk cycle after a reset ends
  task automatic first_access(input string label);
    logic [5:0]  addr;
    logic [15:0] data;
    int          outcome;
    addr = stable_address();
    reg_raise(1'b0, addr, 16'h0);
    reg_complete(data, outcome);
    if (outcome != ACCESS_DONE)
      report_error($sformatf("%s: the first access was not a plain access", label));
    else if (data !== expected_register(addr))
      report_error($sformatf("%s: address 0x%02h reads 0x%04h in the first access, expected 0x%04h", label, addr,
                             data, expected_register(addr)));
  endtask

  // RESETS
  task automatic wait_clk_low_phase();
    @(negedge clk);
    #((200 + 2 * random_below((clk_half_ps - 600) / 2)) / 1000.0);
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_known = 1'b1;
    core_resets++;
    core_fall_edge = cfg_edges;
    core_reset_mark = 1'b1;
    smp_valid = 1'b0;
    beat_queue.delete();
    symbols_dropped_by_reset += expect_queue.size();
    expect_queue.delete();
    reference_reset();
    generator_reset();
    shadow_reset();
    plain_label++;
    plain_count = 0;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_rise_edge = cfg_edges;
  endtask

  task automatic cfg_reset_assert();
    cfg_rst_n = 1'b0;
    cfg_known = 1'b1;
    cfg_reset_mark = 1'b1;
    if (reg_req) begin
      reg_req = 1'b0;
      host_abort = 1'b1;
    end
  endtask

  task automatic pulse_core_reset();
    wait_clk_low_phase();
    core_reset_assert();
    #(reset_ps / 1000.0);
    core_reset_release();
  endtask

  task automatic pulse_cfg_reset();
    @(negedge cfg_clk);
    #((500 + 2 * random_below(6000)) / 1000.0);
    cfg_reset_assert();
    #(reset_ps / 1000.0);
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets();
    wait_clk_low_phase();
    core_reset_assert();
    cfg_reset_assert();
    #(reset_ps / 1000.0);
    cfg_rst_n = 1'b1;
    core_reset_release();
  endtask

  task automatic core_reset_after(input int delay_ps);
    #(delay_ps / 1000.0);
    pulse_core_reset();
    resetter_done = 1'b1;
  endtask

  task automatic both_resets_after(input int delay_ps);
    #(delay_ps / 1000.0);
    pulse_both_resets();
    resetter_done = 1'b1;
  endtask

  // An even number of picoseconds after a falling edge of cfg_clk never meets a rising edge.
  task automatic cfg_reset_after(input int delay_ps);
    #((delay_ps / 2 * 2) / 1000.0);
    cfg_reset_assert();
    #(reset_ps / 1000.0);
    cfg_rst_n = 1'b1;
    resetter_done = 1'b1;
  endtask

  // TRAFFIC CONTROL
  task automatic wait_drained(input string label, input int phase_beats);
    last_progress = cycle;
    watch_progress = 1'b1;
    while (beat_queue.size() > 0 || smp_valid || expect_queue.size() > 0) begin
      @(negedge clk);
      if (ready_mode == READY_STALL && beat_queue.size() == 0 && !smp_valid && cycle - last_progress > 200) begin
        if (phase_beats >= 2000)
          report_error($sformatf("%s: smp_ready never stayed low for 100 cycles while sym_ready was held low", label));
        else
          $display("%s: stall released after all %0d samples were taken", label, phase_beats);
        ready_mode = READY_HIGH;
      end
    end
    watch_progress = 1'b0;
  endtask

  task automatic settle(input int cycles);
    ready_mode = READY_HIGH;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic start_feeder();
    feeder_on = 1'b1;
    fork
      feeder();
    join_none
    wait (feeder_running);
  endtask

  task automatic stop_feeder();
    feeder_on = 1'b0;
    wait (!feeder_running);
  endtask

  task automatic random_traffic_modes();
    gap_mode = random_below(3);
    case (random_below(4))
      0:       ready_mode = READY_HIGH;
      1:       ready_mode = READY_LOW;
      default: ready_mode = READY_TOGGLE;
    endcase
  endtask

  task automatic plain_idle_checks(input string label);
    stop_feeder();
    ready_mode = READY_HIGH;
    wait_drained(label, 0);
    settle(100);
    expect_settled(ADDR_DROPPED, 16'(ref_dropped), {label, ", DROPPED"});
    expect_settled(ADDR_STATUS, {7'b0, ref_in_dwell, 2'b0, ref_beam}, {label, ", STATUS"});
  endtask

  // A read is in flight when cfg_rst_n falls, and the next one is raised in the first cycle after its release.
  task automatic cfg_reset_in_phase(input int at_beats, input string label);
    logic [5:0]  addr;
    logic [15:0] data;
    int          outcome;
    wait (phase_beats_accepted >= at_beats);
    @(negedge cfg_clk);
    addr = stable_address();
    reg_raise(1'b0, addr, 16'h0);
    resetter_done = 1'b0;
    fork
      cfg_reset_after(random_below(16) * CFG_HALF_PS + random_below(CFG_HALF_PS));
    join_none
    reg_complete(data, outcome);
    wait (resetter_done);
    if (outcome == ACCESS_DONE && data !== expected_register(addr))
      report_error($sformatf("%s: address 0x%02h read 0x%04h over cfg_rst_n, expected 0x%04h", label, addr, data,
                             expected_register(addr)));
    first_access({label, ", after cfg_rst_n in traffic"});
    $display("%s: cfg_rst_n after %0d samples, %s", label, phase_beats_accepted,
             outcome == ACCESS_DONE ? "read acknowledged first" : "read cut");
    cfg_case_running = 1'b0;
  endtask

  // CASE FILES
  function automatic string case_file(input string name, input int phase, input string kind);
    return $sformatf("%s/%s/p%0d.%s", case_root, name, phase, kind);
  endfunction

  task automatic read_count(input string path, output int count);
    header_memory[0] = 32'hFFFF_FFFF;
    $readmemh(path, header_memory);
    if ($isunknown(header_memory[0]) || header_memory[0] == 32'hFFFF_FFFF)
      fail_now($sformatf("%s holds no count", path));
    count = int'(header_memory[0]);
  endtask

  task automatic run_phase(input string name, input int phase, input bit measure);
    int          ctl;
    int          writes;
    int          beats;
    int          symbols;
    int          dropped;
    int          cut_at;
    string       label;
    logic [15:0] status;

    label = $sformatf("%s phase %0d", name, phase);
    $readmemh(case_file(name, phase, "ctl"), header_memory);
    ctl = int'(header_memory[0]);
    read_count(case_file(name, phase, "stat"), dropped);
    cfg_memory[0] = 32'hFFFF_FFFF;
    $readmemh(case_file(name, phase, "cfg"), cfg_memory);
    writes = int'(cfg_memory[0]);
    sample_memory[0] = 32'hFFFF_FFFF;
    $readmemh(case_file(name, phase, "smp"), sample_memory);
    beats = int'(sample_memory[0]);
    symbol_memory[0] = 32'hFFFF_FFFF;
    $readmemh(case_file(name, phase, "sym"), symbol_memory);
    symbols = int'(symbol_memory[0]);
    if (writes > 1023 || beats >= MEMORY_WORDS || symbols >= MEMORY_WORDS || ctl[7:4] > 2)
      fail_now($sformatf("%s: files out of range (ctl 0x%0h, %0d writes, %0d samples, %0d symbols)",
                         label, ctl, writes, beats, symbols));

    // reset and configuration
    if (ctl[0] && !last_phase_cut) begin
      if (ctl[9]) begin
        pulse_both_resets();
        first_access({label, ", after both resets"});
        check_registers(1'b1, {label, ", after both resets"});
      end else begin
        pulse_core_reset();
      end
    end
    if (ctl[8]) begin
      pulse_cfg_reset();
      first_access({label, ", after cfg_rst_n"});
    end
    last_phase_cut = 1'b0;
    for (int index = 1; index <= writes; index++)
      reg_write(cfg_memory[index][21:16], cfg_memory[index][15:0]);

    // traffic
    gap_mode = ctl[7:4];
    ready_mode = ctl[3] ? READY_STALL : ctl[2] ? READY_TOGGLE : READY_HIGH;
    smp_ready_low_cycles = 0;
    measuring = measure;
    dwell_count = 0;
    for (int dwell = 1; dwell <= 8; dwell++) begin
      dwell_first[dwell] = 0;
      dwell_last[dwell] = 0;
      dwell_symbols[dwell] = 0;
      dwell_first_time[dwell] = 0.0;
    end
    phase_beats_accepted = 0;
    for (int index = 1; index <= symbols; index++)
      expect_push(phase, index - 1, symbol_memory[index][30:0]);
    for (int index = 1; index <= beats; index++)
      beat_queue.push_back(sample_memory[index][26:0]);

    if (ctl[10]) begin
      cut_at = header_memory[1] != 0 ? int'(header_memory[1]) : beats / 3 + random_below(beats / 3 + 1);
      cfg_case_running = 1'b1;
      fork
        cfg_reset_in_phase(cut_at, label);
      join_none
    end

    if (ctl[1] || ctl[11]) begin
      cut_at = header_memory[1] != 0 ? int'(header_memory[1]) : beats / 4 + random_below(beats / 2 + 1);
      last_progress = cycle;
      watch_progress = 1'b1;
      wait (phase_beats_accepted >= cut_at);
      watch_progress = 1'b0;
      repeat (random_below(40)) @(negedge clk);
      $display("%s: %s cut after %0d of %0d samples and %0d of %0d symbols", label, ctl[11] ? "both resets" : "rst_n",
               phase_beats_accepted, beats, symbols - expect_queue.size(), symbols);
      if (ctl[11])
        pulse_both_resets();
      else
        pulse_core_reset();
      first_access({label, ", after the cut"});
      last_phase_cut = 1'b1;
      measuring = 1'b0;
      return;
    end

    wait_drained(label, beats);
    measuring = 1'b0;
    wait (!cfg_case_running);
    settle(100);
    expect_settled(ADDR_DROPPED, 16'(dropped), {label, ", DROPPED"});
    expect_settled(ADDR_STATUS, {7'b0, ref_in_dwell, 2'b0, ref_beam}, {label, ", STATUS"});
    $display("%s: %0d samples, %0d symbols, DROPPED %0d", label, beats, symbols, dropped);
  endtask

  task automatic report_measurement();
    int cycles;
    if (dwell_count < 4) begin
      report_error($sformatf("the measured phase delivered %0d dwells, four are needed", dwell_count));
      return;
    end
    cycles = dwell_first[4] - dwell_first[3];
    $display("FIGURE dwell_symbols %0d", dwell_symbols[3]);
    $display("FIGURE dwell_cycles %0d", cycles);
    // A boundary length counts clk cycles from the last soft symbol of one dwell to the first of the next.
    $display("FIGURE boundary_in_cycles %0d", dwell_first[3] - dwell_last[2]);
    $display("FIGURE boundary_out_cycles %0d", dwell_first[4] - dwell_last[3]);
    $display("FIGURE dwell_start_ns %0.3f", dwell_first_time[3]);
    $display("FIGURE dwell_end_ns %0.3f", dwell_first_time[4]);
    if (cycles != 8 * dwell_symbols[3])
      report_error($sformatf("third dwell took %0d cycles for %0d symbols, expected exactly %0d",
                             cycles, dwell_symbols[3], 8 * dwell_symbols[3]));
  endtask

  task automatic run_case(input string name, input bit measure);
    int phases;
    int measured;
    int most;
    int beats;
    read_count($sformatf("%s/%s/phases", case_root, name), phases);
    if (phases < 1 || phases > 8)
      fail_now($sformatf("case %s has %0d phases", name, phases));

    // measured phase
    measured = -1;
    most = 0;
    if (measure)
      for (int phase = 0; phase < phases; phase++) begin
        sample_memory[0] = 32'h0;
        $readmemh(case_file(name, phase, "smp"), sample_memory);
        beats = int'(sample_memory[0]);
        if (beats > most) begin
          most = beats;
          measured = phase;
        end
      end

    plain_reference = 1'b0;
    last_phase_cut = 1'b0;
    for (int phase = 0; phase < phases; phase++)
      run_phase(name, phase, phase == measured);
    if (measure)
      report_measurement();
  endtask

  // EXTRA CASES
  // The random run also plays every case folder named in tests/cases/extra_cases, one name a line ("//" starts a
  // comment), each from its first phase's reset.
  function automatic string trimmed(input string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r"))
      last--;
    return first > last ? "" : text.substr(first, last);
  endfunction

  task automatic run_extra_cases();
    int    file;
    int    count;
    string line;
    string name;
    file = $fopen({case_root, "/extra_cases"}, "r");
    if (file == 0)
      fail_now($sformatf("%s/extra_cases cannot be read", case_root));
    count = 0;
    while ($fgets(line, file) > 0) begin
      name = trimmed(line);
      if (name.len() == 0 || (name.len() >= 2 && name.substr(0, 1) == "//"))
        continue;
      $display("extra case %s", name);
      run_case(name, 1'b0);
      count++;
    end
    $fclose(file);
    $display("%0d extra cases played", count);
  endtask

  // REGISTER TEST
  task automatic test_registers();
    logic [15:0] data;
    logic [15:0] pattern;

    // reset values
    for (int addr = 0; addr < 64; addr++)
      expect_register(6'(addr), expected_register(6'(addr)), "reset value");

    // unused addresses
    for (int addr = 0; addr < 64; addr++)
      if (!is_defined(6'(addr))) begin
        reg_write(6'(addr), 16'hFFFF);
        expect_register(6'(addr), 16'h0000, "unused address after a write");
      end
    check_registers(1'b1, "after writes to unused addresses");

    // masks and aliasing
    for (int addr = 0; addr < 64; addr++)
      if (is_defined(6'(addr))) begin
        pattern = 16'(random_word());
        reg_write(6'(addr), 16'hFFFF);
        check_registers(1'b1, $sformatf("after 0xFFFF to 0x%02h", addr));
        reg_write(6'(addr), 16'h0000);
        check_registers(1'b1, $sformatf("after 0x0000 to 0x%02h", addr));
        reg_write(6'(addr), pattern);
        check_registers(1'b1, $sformatf("after 0x%04h to 0x%02h", pattern, addr));
        reg_write(6'(addr), ~pattern);
        expect_register(6'(addr), expected_register(6'(addr)), "inverted pattern");
      end

    // traffic case
    pulse_core_reset();
    run_case(case_name, 1'b0);

    // read-only registers
    reg_read(ADDR_STATUS, data);
    reg_write(ADDR_STATUS, ~data);
    expect_register(ADDR_STATUS, data, "STATUS after a write");
    reg_write(ADDR_TAPS, 16'h0000);
    expect_register(ADDR_TAPS, 16'(ntaps), "TAPS after a write");

    // DROPPED saturation
    // Each group ends in a symbol, which leaves only after every sample ahead of it has been taken or dropped.
    pulse_core_reset();
    plain_reference = 1'b1;
    gap_mode = 2;
    ready_mode = READY_HIGH;
    for (int index = 0; index < 65540; index++)
      beat_queue.push_back({1'b0, 6'(random_word()), 20'(random_word())});
    beat_queue.push_back({1'b1, 6'd63, 20'(random_word())});
    beat_queue.push_back({1'b0, 6'(random_word()), plain_point()});
    wait_drained("DROPPED saturation", 0);
    expect_register(ADDR_DROPPED, 16'hFFFF, "DROPPED after 65,540 samples ahead of a dwell");
    expect_register(ADDR_STATUS, 16'h013F, "STATUS on beam 63");
    reg_write(ADDR_DROPPED, 16'h5A5A);
    expect_register(ADDR_DROPPED, 16'h0000, "DROPPED after a write");
    beat_queue.push_back({1'b1, 6'd0, 20'(random_word())});
    beat_queue.push_back({1'b0, 6'(random_word()), plain_point()});
    beat_queue.push_back({1'b0, 6'(random_word()), 20'(random_word())});
    beat_queue.push_back({1'b1, 6'd5, 20'(random_word())});
    beat_queue.push_back({1'b0, 6'(random_word()), plain_point()});
    wait_drained("odd dwell", 0);
    expect_register(ADDR_DROPPED, 16'h0001, "DROPPED after a dwell of three samples");
    expect_register(ADDR_STATUS, 16'h0105, "STATUS on beam 5");
  endtask

  // CORE RESET TEST
  task automatic sweep_core_reset(input bit write);
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] data;
    int          outcome;
    int          acked_before;
    int          carried_after;
    acked_before = 0;
    carried_after = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int offset = 0; offset < 18; offset++) begin
        old_value = 16'h1000 + 16'(offset);
        new_value = 16'h2000 + 16'(offset);
        if (!write)
          reg_write(ADDR_CMA_LEN, old_value);
        @(negedge cfg_clk);
        reg_raise(write, ADDR_CMA_LEN, new_value);
        resetter_done = 1'b0;
        fork
          core_reset_after(offset * 2 * CFG_HALF_PS + random_below(2 * CFG_HALF_PS));
        join_none
        reg_complete(data, outcome);
        wait (resetter_done);
        if (outcome == ACCESS_AFTER_RESET)
          carried_after++;
        else
          acked_before++;
        if (write) begin
          expect_register(ADDR_CMA_LEN, outcome == ACCESS_AFTER_RESET ? new_value : 16'h0400,
                          $sformatf("write with rst_n %0d cfg_clk cycles into it, %s", offset,
                                    outcome == ACCESS_AFTER_RESET ? "acknowledged after reset" : "acknowledged before reset"));
        end else if (data !== (outcome == ACCESS_AFTER_RESET ? 16'h0400 : old_value)) begin
          report_error($sformatf("read with rst_n %0d cfg_clk cycles into it returned 0x%04h, expected 0x%04h (%s)",
                                 offset, data, outcome == ACCESS_AFTER_RESET ? 16'h0400 : old_value,
                                 outcome == ACCESS_AFTER_RESET ? "acknowledged after reset" : "acknowledged before reset"));
        end
      end
    if (write)
      $display("rst_n over a register write: %0d acknowledged before the reset, %0d carried out after it", acked_before, carried_after);
    else
      $display("rst_n over a register read: %0d acknowledged before the reset, %0d carried out after it", acked_before, carried_after);
  endtask

  // rst_n while the host still holds an acknowledged request
  task automatic held_request_core_reset(input bit write);
    logic [15:0] data;
    int          waited;
    reg_raise(write, ADDR_CMA_LEN, 16'h1234);
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      if (++waited > REG_TIMEOUT)
        fail_now("no reg_ack for the held request");
    end
    data = reg_rdata;
    pulse_core_reset();
    repeat (40) @(negedge cfg_clk) begin
      if (reg_ack !== 1'b1)
        report_error("reg_ack fell while reg_req was still held over rst_n");
      if (!write && reg_rdata !== data)
        report_error("reg_rdata changed while reg_ack was high over rst_n");
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      if (++waited > REG_TIMEOUT)
        fail_now("reg_ack stayed high after reg_req fell");
    end
    expect_register(ADDR_CMA_LEN, 16'h0400, write ? "acknowledged write held over rst_n was repeated"
                                                  : "acknowledged read held over rst_n");
  endtask

  task automatic test_core_reset();
    logic [15:0] data;
    int          outcome;

    // revisit case, then resets placed by a case
    run_case(case_name, 1'b0);
    run_case("resets", 1'b0);

    // rst_n cuts in traffic
    pulse_core_reset();
    plain_reference = 1'b1;
    start_feeder();
    for (int cut = 0; cut < 6; cut++) begin
      random_traffic_modes();
      repeat (300 + random_below(2500)) @(negedge clk);
      wait_clk_low_phase();
      core_reset_assert();
      ready_mode = READY_HIGH;
      #(reset_ps / 1000.0);
      core_reset_release();
      if (!smp_valid)
        report_error("no sample beat was waiting at the release of rst_n");
      if (cut % 2 == 0) begin
        reg_raise(1'b1, ADDR_CMA_LEN, 16'h8000 + 16'(cut));
        reg_complete(data, outcome);
        if (outcome != ACCESS_DONE)
          report_error("register write raised after rst_n was not a plain access");
      end else begin
        first_access($sformatf("rst_n cut %0d", cut));
      end
      check_revision_address($sformatf("after rst_n cut %0d", cut));
      repeat (200 + random_below(800)) @(negedge clk);
    end
    plain_idle_checks("after rst_n cuts");
    check_registers(1'b0, "after rst_n cuts");

    // rst_n during register accesses
    sweep_core_reset(1'b1);
    sweep_core_reset(1'b0);
    check_registers(1'b1, "after the rst_n sweeps");
    held_request_core_reset(1'b1);
    held_request_core_reset(1'b0);
  endtask

  // CONFIGURATION RESET TEST
  task automatic test_cfg_reset();
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] data;
    int          outcome;
    int          write_outcome;
    int          landed;
    int          half;
    string       where;

    // Registers are moved off their reset values first, so a write that lands on another address shows.
    reg_write(ADDR_MODE, 16'h0002);
    reg_write(ADDR_CMA_LEN, 16'h7777);
    reg_write(ADDR_STEP, 16'h0053);
    reg_write(ADDR_RADIUS0, 16'h01A5);
    reg_write(ADDR_RADIUS1, 16'h02C3);
    reg_write(ADDR_RADIUS2, 16'h03F1);
    reg_write(ADDR_PHASE0, 16'h1357);
    reg_write(ADDR_PHASE1, 16'h9BDF);

    plain_reference = 1'b1;
    start_feeder();
    gap_mode = 1;
    ready_mode = READY_TOGGLE;

    // cfg_rst_n during a write
    landed = 0;
    old_value = 16'h0F0F;
    for (int offset = 0; offset < 44; offset++) begin
      half = offset < 36 ? offset : 1 + offset % 2;
      new_value = ~old_value;
      where = $sformatf("cfg_rst_n %0.1f cycles into a write", half / 2.0);
      reg_write(ADDR_PHASE2, old_value);
      @(negedge cfg_clk);
      reg_raise(1'b1, ADDR_PHASE2, new_value);
      resetter_done = 1'b0;
      fork
        cfg_reset_after(half * CFG_HALF_PS + random_below(CFG_HALF_PS));
      join_none
      reg_complete(data, write_outcome);
      wait (resetter_done);

      // first request after the release
      reg_raise(1'b0, ADDR_PHASE2, 16'h0);
      reg_complete(data, outcome);
      if (data !== old_value && data !== new_value)
        report_error($sformatf("%s left PHASE2 at 0x%04h, neither 0x%04h nor 0x%04h", where, data, old_value, new_value));
      else if (write_outcome == ACCESS_DONE && data !== new_value)
        report_error($sformatf("%s lost the write after its acknowledge", where));
      if (data === new_value)
        landed++;
      shadow[ADDR_PHASE2] = data;
      check_registers(1'b0, where);

      // no late repeat
      old_value = 16'(random_word());
      reg_write(ADDR_PHASE2, old_value);
      repeat (30) @(negedge cfg_clk);
      expect_register(ADDR_PHASE2, old_value, {where, ", then a second write"});
      if (random_below(2) == 1)
        ready_mode = random_below(2) == 1 ? READY_TOGGLE : READY_HIGH;
    end
    $display("cfg_rst_n over a register write: %0d of 44 writes landed", landed);

    // cfg_rst_n during a read
    landed = 0;
    for (int offset = 0; offset < 36; offset++) begin
      where = $sformatf("cfg_rst_n %0.1f cycles into a read", offset / 2.0);
      old_value = 16'(random_word());
      if (old_value == shadow[ADDR_RADIUS1])
        old_value = ~old_value;
      reg_write(ADDR_PHASE2, old_value);
      @(negedge cfg_clk);
      reg_raise(1'b0, ADDR_PHASE2, 16'h0);
      resetter_done = 1'b0;
      fork
        cfg_reset_after(offset * CFG_HALF_PS + random_below(CFG_HALF_PS));
      join_none
      reg_complete(data, outcome);
      wait (resetter_done);
      if (outcome == ACCESS_DONE) begin
        landed++;
        if (data !== old_value)
          report_error($sformatf("%s returned 0x%04h, expected 0x%04h", where, data, old_value));
      end

      // first request after the release, to another address
      reg_raise(1'b0, ADDR_RADIUS1, 16'h0);
      reg_complete(data, outcome);
      if (outcome != ACCESS_DONE || data !== shadow[ADDR_RADIUS1])
        report_error($sformatf("%s, then RADIUS1 reads 0x%04h, expected 0x%04h", where, data, shadow[ADDR_RADIUS1]));
    end
    $display("cfg_rst_n over a register read: %0d of 36 reads acknowledged first", landed);
    check_registers(1'b0, "after cfg_rst_n over reads");

    // cfg_rst_n between accesses
    for (int pulse = 0; pulse < 4; pulse++) begin
      repeat (random_below(400)) @(negedge clk);
      pulse_cfg_reset();
      reg_raise(1'b1, ADDR_RADIUS1, 16'(random_word()));
      reg_complete(data, outcome);
      if (outcome != ACCESS_DONE)
        report_error("register write raised after cfg_rst_n was not acknowledged");
      check_revision_address($sformatf("after cfg_rst_n pulse %0d", pulse));
    end
    plain_idle_checks("after cfg_rst_n pulses");
    check_registers(1'b1, "after cfg_rst_n pulses");
  endtask

  // BOTH RESETS TEST
  task automatic register_traffic();
    logic [15:0] data;
    int          outcome;
    int          kind;
    reg_thread_running = 1'b1;
    while (reg_thread_on) begin
      @(negedge cfg_clk);
      if (!reg_thread_on)
        break;
      kind = random_below(3);
      case (kind)
        0:       reg_raise(1'b1, ADDR_PHASE1, 16'(random_word()) | 16'h0001);
        1:       reg_raise(1'b0, ADDR_STATUS, 16'h0);
        default: reg_raise(1'b0, ADDR_CMA_R, 16'h0);
      endcase
      reg_complete(data, outcome);
      if (kind == 2 && outcome == ACCESS_DONE && data !== shadow[ADDR_CMA_R])
        report_error($sformatf("CMA_R reads 0x%04h during traffic, expected 0x%04h", data, shadow[ADDR_CMA_R]));
      repeat (random_below(6))
        if (reg_thread_on)
          @(negedge cfg_clk);
    end
    reg_thread_running = 1'b0;
  endtask

  // Both resets in each cfg_clk cycle of an access. Whatever the access had reached, the register file holds
  // its reset values afterwards, and the first access after the release sees them.
  task automatic sweep_both_resets(input bit write);
    logic [15:0] data;
    int          outcome;
    int          acked;
    string       where;
    acked = 0;
    for (int offset = 0; offset < 18; offset++) begin
      where = $sformatf("both resets %0d cfg_clk cycles into a %s", offset, write ? "write" : "read");
      reg_write(ADDR_CMA_LEN, 16'h3000 + 16'(offset));
      reg_write(ADDR_PHASE1, 16'(random_word()) | 16'h0001);
      @(negedge cfg_clk);
      reg_raise(write, write ? ADDR_PHASE1 : ADDR_CMA_LEN, 16'h4000 + 16'(offset));
      resetter_done = 1'b0;
      fork
        both_resets_after(offset * 2 * CFG_HALF_PS + random_below(2 * CFG_HALF_PS));
      join_none
      reg_complete(data, outcome);
      wait (resetter_done);
      if (outcome != ACCESS_ABORTED)
        acked++;
      if (!write && outcome != ACCESS_ABORTED && data !== 16'h3000 + 16'(offset))
        report_error($sformatf("%s returned 0x%04h, expected 0x%04h", where, data, 16'h3000 + 16'(offset)));

      // first request after the release
      reg_raise(1'b0, write ? ADDR_PHASE1 : ADDR_CMA_LEN, 16'h0);
      reg_complete(data, outcome);
      if (outcome != ACCESS_DONE || data !== reset_value(write ? ADDR_PHASE1 : ADDR_CMA_LEN))
        report_error($sformatf("%s, then the first access reads 0x%04h, expected the reset value 0x%04h", where, data,
                               reset_value(write ? ADDR_PHASE1 : ADDR_CMA_LEN)));
      check_registers(1'b1, where);
      check_revision_address(where);
    end
    $display("both resets over a register %s: %0d of 18 acknowledged first", write ? "write" : "read", acked);
  endtask

  task automatic test_reset_sweep();
    logic [15:0] data;
    int          outcome;
    sweep_both_resets(1'b1);
    sweep_both_resets(1'b0);
    plain_reference = 1'b1;
    start_feeder();
    for (int round = 0; round < 10; round++) begin
      random_traffic_modes();
      reg_thread_on = 1'b1;
      fork
        register_traffic();
      join_none
      wait (reg_thread_running);
      repeat (100 + random_below(round % 3 == 2 ? 3000 : 1200)) @(negedge clk);
      reg_thread_on = 1'b0;
      wait_clk_low_phase();
      core_reset_assert();
      cfg_reset_assert();
      ready_mode = READY_HIGH;
      #(reset_ps / 1000.0);
      cfg_rst_n = 1'b1;
      core_reset_release();
      if (!smp_valid)
        report_error("no sample beat was waiting at the release of both resets");
      if (reg_thread_running)
        fail_now("register traffic still running after both resets");

      // first request after the release
      reg_raise(1'b0, ADDR_PHASE1, 16'h0);
      reg_complete(data, outcome);
      if (data !== 16'h0000)
        report_error($sformatf("PHASE1 reads 0x%04h after both resets, a pending write was performed", data));
      check_registers(1'b0, $sformatf("after both resets, round %0d", round));
      if (round % 3 == 0)
        check_revision_address($sformatf("after both resets, round %0d", round));
      repeat (300 + random_below(600)) @(negedge clk);
      if (round % 3 == 1) begin
        plain_idle_checks($sformatf("both resets, round %0d", round));
        start_feeder();
      end
    end
    plain_idle_checks("after both resets");
  endtask

  // LIVE REGISTER WRITES
  // A write of MODE, a radius or a phase while a dwell runs applies from one symbol on, free within a window,
  // and every symbol takes either the old or the new value for all of its uses. For each symbol k from which the
  // write may apply, the model gives the soft symbols of the whole dwell, and a trial passes only if the dwell
  // equals one of the sequences whose k lies in the window. The window starts at the first symbol whose soft
  // symbol has not left when reg_req rises. It ends at the first symbol whose second sample is taken after the
  // bench has seen reg_ack, whose slot therefore starts after the acknowledge.
  function automatic string register_name(input logic [5:0] addr);
    case (addr)
      ADDR_MODE:    return "MODE";
      ADDR_CMA_LEN: return "CMA_LEN";
      ADDR_CMA_R:   return "CMA_R";
      ADDR_STEP:    return "STEP";
      ADDR_RADIUS0: return "RADIUS0";
      ADDR_RADIUS1: return "RADIUS1";
      ADDR_RADIUS2: return "RADIUS2";
      ADDR_PHASE0:  return "PHASE0";
      ADDR_PHASE1:  return "PHASE1";
      ADDR_PHASE2:  return "PHASE2";
      default:      return $sformatf("address 0x%02h", addr);
    endcase
  endfunction

  function automatic logic [30:0] candidate_symbol(input int symbols, input int from, input int index,
                                                   input logic [5:0] beam);
    logic [31:0] word;
    word = symbol_memory[2 + from * symbols + index];
    return {word[30], beam, word[23:0]};
  endfunction

  // One dwell on a fresh beam, with its first sample offset clk cycles after a reference cfg_clk edge and the
  // write raised LIVE_REQUEST cfg_clk cycles after that edge.
  task automatic live_write_trial(input string label, input int beats, input int symbols, input logic [31:0] write,
                                  input logic [5:0] beam, input int offset, output int from, output int furthest,
                                  output string window, output string message);
    int          left;
    int          taken;
    int          low;
    int          high;
    int          waited;
    int          outcome;
    int          reach;
    string       values;
    logic [15:0] data;
    logic [30:0] expected;

    captured.delete();
    capturing = 1'b1;
    phase_beats_accepted = 0;
    gap_mode = 2;
    ready_mode = READY_HIGH;
    @(negedge cfg_clk);
    fork
      begin
        repeat (LIVE_LEAD + offset) @(posedge clk);
        for (int index = 1; index <= beats; index++) begin
          beat_queue.push_back({sample_memory[index][26], index == 1 ? beam : 6'(random_word()), sample_memory[index][19:0]});
          repeat (4) @(posedge clk);
        end
      end
      begin
        repeat (LIVE_REQUEST) @(negedge cfg_clk);
        left = captured.size();
        reg_raise(1'b1, write[21:16], write[15:0]);
        waited = 0;
        while (reg_ack !== 1'b1) begin
          @(negedge cfg_clk);
          if (++waited > REG_TIMEOUT)
            fail_now($sformatf("%s: no reg_ack for the write in traffic", label));
        end
        taken = phase_beats_accepted;
        reg_complete(data, outcome);
      end
    join

    // whole dwell out, and nothing after it
    last_progress = cycle;
    watch_progress = 1'b1;
    while (captured.size() < symbols || beat_queue.size() > 0 || smp_valid)
      @(negedge clk);
    watch_progress = 1'b0;
    repeat (40) @(negedge clk);
    capturing = 1'b0;
    if (captured.size() != symbols)
      fail_now($sformatf("%s, offset %0d: %0d soft symbols for a dwell of %0d", label, offset, captured.size(), symbols));
    symbols_checked += symbols;

    // window
    low = left;
    high = taken / 2;
    window = $sformatf("%0d-%0d", low, high);
    if (high + 5 > symbols)
      fail_now($sformatf("%s, offset %0d: the write was acknowledged after %0d samples, too late for the dwell to show it",
                         label, offset, taken));

    // candidates in the window
    from = -1;
    furthest = 0;
    for (int candidate = low; candidate <= high && from < 0; candidate++) begin
      reach = symbols;
      for (int index = 0; index < symbols; index++)
        if (captured[index] !== candidate_symbol(symbols, candidate, index, beam)) begin
          reach = index;
          break;
        end
      if (reach == symbols)
        from = candidate;
      else if (reach > furthest)
        furthest = reach;
    end
    message = "";
    if (from < 0) begin
      values = "";
      for (int candidate = low; candidate <= high; candidate++) begin
        expected = candidate_symbol(symbols, candidate, furthest, beam);
        values = {values, $sformatf(" (%0d, %0d)", $signed(expected[11:0]), $signed(expected[23:12]))};
      end
      message = $sformatf("%s, offset %0d clk cycles: soft symbol %0d is (%0d, %0d), but the model gives%s for the write applying from symbol %0d to %0d",
                          label, offset, furthest, $signed(captured[furthest][11:0]), $signed(captured[furthest][23:12]),
                          values, low, high);
    end
  endtask

  task automatic live_write_case(input int number);
    string       stem;
    string       label;
    string       taken;
    string       message;
    string       window;
    string       others;
    int          misses;
    int          furthest;
    int          writes;
    int          beats;
    int          symbols;
    int          from;
    logic [5:0]  beam;
    logic [31:0] write;

    // case files
    stem = $sformatf("%s/live_writes/c%0d", case_root, number);
    cfg_memory[0] = 32'hFFFF_FFFF;
    $readmemh({stem, ".cfg"}, cfg_memory);
    writes = int'(cfg_memory[0]);
    live_memory[0] = 32'hFFFF_FFFF;
    $readmemh({stem, ".live"}, live_memory);
    sample_memory[0] = 32'hFFFF_FFFF;
    $readmemh({stem, ".smp"}, sample_memory);
    beats = int'(sample_memory[0]);
    symbol_memory[0] = 32'hFFFF_FFFF;
    symbol_memory[1] = 32'hFFFF_FFFF;
    $readmemh({stem, ".sym"}, symbol_memory);
    symbols = int'(symbol_memory[1]);
    if (writes > 1023 || live_memory[0] != 2 || beats != 2 * symbols || symbols > 1000
        || symbol_memory[0] != 32'(symbols + 1))
      fail_now($sformatf("%s: files out of range (%0d writes, %0d samples, %0d symbols)", stem, writes, beats, symbols));
    write = live_memory[1];
    label = $sformatf("%s 0x%04h to 0x%04h", register_name(write[21:16]), live_memory[2][15:0], write[15:0]);

    // settings from reset
    pulse_core_reset();
    for (int index = 1; index <= writes; index++)
      reg_write(cfg_memory[index][21:16], cfg_memory[index][15:0]);

    // sweep over a symbol slot at each cfg_clk phase
    // The first trial that matches no candidate is reported in full and the others of the case in one line, so
    // that one bad register does not use up the error limit before the other cases have run.
    taken = "";
    others = "";
    misses = 0;
    for (int shift = 0; shift < LIVE_SHIFTS; shift++) begin
      if (shift > 0) begin
        cfg_slip_ps = 2 * clk_half_ps / LIVE_SHIFTS;
        wait (cfg_slip_ps == 0);
      end
      for (int offset = 0; offset < 8; offset++) begin
        beam = 6'(1 + 8 * shift + offset);
        live_write_trial($sformatf("%s, cfg_clk shift %0d", label, shift), beats, symbols, write, beam, offset, from,
                         furthest, window, message);
        taken = {taken, from < 0 ? " -" : $sformatf(" %0d", from), " (", window, ")"};
        if (from < 0) begin
          misses++;
          if (misses == 1)
            report_error(message);
          else
            others = {others, $sformatf(", shift %0d offset %0d at soft symbol %0d", shift, offset, furthest)};
        end
        reg_write(write[21:16], live_memory[2][15:0]);
      end
    end
    $display("live writes, %s: new value from symbol (window)%s", label, taken);
    if (misses == 2)
      report_error($sformatf("%s: 1 more trial matches no candidate%s", label, others));
    else if (misses > 2)
      report_error($sformatf("%s: %0d more trials match no candidate%s", label, misses - 1, others));
  endtask

  task automatic test_live_writes();
    int cases;
    read_count({case_root, "/live_writes/cases"}, cases);
    for (int number = 0; number < cases; number++)
      live_write_case(number);
  endtask

  // POWER-UP
  // Runs with +verilator+rand+reset+2 start from random flop values. With +power_up=core_first or cfg_first the
  // two resets act one after the other, each alone on its own domain's random state, and the first access
  // comes in the first cfg_clk cycle after the second release.
  task automatic power_up();
    logic [15:0] data;
    int          outcome;
    #0.5;
    case (power_up_order)
      "core_first": begin
        core_reset_assert();
        #0.01;
        checking = 1'b1;
        #((reset_ps - 10) / 1000.0);
        wait_clk_low_phase();
        core_reset_release();
        repeat (1 + random_below(6)) @(negedge cfg_clk);
        pulse_cfg_reset();
      end
      "cfg_first": begin
        cfg_reset_assert();
        #0.01;
        checking = 1'b1;
        #((reset_ps - 10) / 1000.0);
        cfg_rst_n = 1'b1;
        repeat (1 + random_below(6)) @(negedge cfg_clk);
        pulse_core_reset();
      end
      default: begin
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        core_known = 1'b1;
        cfg_known = 1'b1;
        core_resets++;
        core_fall_edge = cfg_edges;
        #0.01;
        checking = 1'b1;
        #((reset_ps - 510) / 1000.0);
        wait_clk_low_phase();
        cfg_rst_n = 1'b1;
        core_reset_release();
      end
    endcase

    // first access
    reg_raise(1'b0, ADDR_TAPS, 16'h0);
    reg_complete(data, outcome);
    if (data != 16'd12 && data != 16'd16)
      report_error($sformatf("TAPS reads %0d in the first access after power-up, expected 12 or 16", data));
    else
      ntaps = int'(data);

    // A core reset alone leaves the bridge's random state live, so one pending access may be carried out.
    if (power_up_order == "core_first")
      adopt_power_up_registers();
  endtask

  task automatic adopt_power_up_registers();
    logic [15:0] data;
    int          changed;
    changed = 0;
    for (int addr = 0; addr < 64; addr++)
      if (write_mask(6'(addr)) != 16'h0000) begin
        reg_read(6'(addr), data);
        if (data !== shadow[addr]) begin
          changed++;
          if ((data & ~write_mask(6'(addr))) != 16'h0000)
            report_error($sformatf("address 0x%02h reads 0x%04h after power-up, outside its bits", addr, data));
          reg_write(6'(addr), shadow[addr]);
        end
      end
    if (changed > 1)
      report_error($sformatf("%0d registers off their reset values after power-up, at most one access can be pending",
                             changed));
    $display("power-up with rst_n first: %0d registers written by a pending access", changed);
  endtask

  task automatic initialize();
    for (int beam = 0; beam < 64; beam++)
      gen_beam_symbols[beam] = 0;
    for (int index = 0; index < 4096; index++)
      ref_samples[index] = '0;
    for (int dwell = 1; dwell <= 8; dwell++) begin
      dwell_first[dwell] = 0;
      dwell_last[dwell] = 0;
      dwell_symbols[dwell] = 0;
      dwell_first_time[dwell] = 0.0;
    end
    beat_queue.delete();
    expect_queue.delete();
    shadow_reset();
    reference_reset();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":    run_case(case_name, 1'b1);
      "regs":        test_registers();
      "core_reset":  test_core_reset();
      "cfg_reset":   test_cfg_reset();
      "reset_sweep": test_reset_sweep();
      "random": begin
        run_case(case_name, 1'b0);
        run_extra_cases();
      end
      "live_writes": test_live_writes();
      default:       run_case(case_name, 1'b0);
    endcase
  endtask

  // MAIN
  initial begin : main
    int first;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    test_name = test_list;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.944;
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("power_up=%s", power_up_order));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 32'h1;

    // clocks and resets
    clk_half_ps = int'(period_ns * 500.0);
    cfg_phase_ps = 1001 + 2 * random_below(13388);
    reset_ps = 32 * clk_half_ps > RESET_MIN_PS ? 32 * clk_half_ps : RESET_MIN_PS;
    initialize();
    $display("beq_tb: test %s, seed %0d, clk %0.3f ns, cfg_clk 27.778 ns from %0.3f ns, resets %0.1f ns, power-up %s",
             test_name, seed, period_ns, cfg_phase_ps / 1000.0, reset_ps / 1000.0, power_up_order);
    reg_idle_fields();
    clocks_running = 1'b1;
    power_up();
    generator_reset();
    check_revision_address("after power-up");

    // tests in the order named
    first = 0;
    for (int index = 0; index <= test_list.len(); index++)
      if (index == test_list.len() || test_list[index] == ",") begin
        test_name = test_list.substr(first, index - 1);
        case_name = test_name;
        void'($value$plusargs("case=%s", case_name));
        run_test();
        first = index + 1;
      end
    test_name = test_list;

    settle(100);
    if (expect_queue.size() > 0)
      report_error($sformatf("%0d soft symbols never arrived", expect_queue.size()));
    $display("%s: %0d samples accepted, %0d soft symbols checked, %0d left unchecked by resets, %0d core resets, %0d errors",
             test_name, beats_accepted, symbols_checked, symbols_dropped_by_reset, core_resets, errors);
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
