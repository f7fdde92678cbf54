diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -49,7 +49,7 @@
       "+test=cfg_reset +power_up=cfg_first +verilator+rand+reset+2",
       "+test=reset_sweep +verilator+rand+reset+2",
       "+test=random",
-      "+test=live_writes"
+      "+test=live_writes,saturation"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/beq_tb.sv b/tb/beq_tb.sv
--- a/tb/beq_tb.sv
+++ b/tb/beq_tb.sv
@@ -16,6 +16,7 @@
   localparam logic [5:0] ADDR_DROPPED = 6'h10;
   localparam logic [5:0] ADDR_STATUS  = 6'h11;
   localparam logic [5:0] ADDR_TAPS    = 6'h12;
+  localparam logic [5:0] ADDR_SATURATED = 6'h13;
   localparam logic [5:0] ADDR_REVISION = 6'h14;
 
   // LIMITS
@@ -26,6 +27,7 @@
   localparam int ERROR_LIMIT    = 20;
   localparam int MEMORY_WORDS   = 131072;
   localparam int BEAM_SYMBOLS   = 900;     // below the reset CMA_LEN of 1024
+  localparam int CLAMP_RECORDS  = 4096;
 
   // DEMAPPER MODES
   localparam int READY_HIGH   = 0;
@@ -193,12 +195,27 @@
   bit          cfg_case_running = 1'b0;
 
   // CASE FILES
-  logic [31:0] header_memory [0:1];
+  logic [31:0] header_memory [0:3];
   logic [31:0] cfg_memory [0:1023];
   logic [31:0] sample_memory [0:MEMORY_WORDS-1];
   logic [31:0] symbol_memory [0:MEMORY_WORDS-1];
   bit          last_phase_cut = 1'b0;
 
+  // SATURATION STATUS
+  bit          saturation_checks = 1'b0;
+  logic [15:0] saturated_idle = '0;
+  logic [55:0] clamp_memory [0:CLAMP_RECORDS+2];
+  int          clamp_records = 0;
+  int          phase_symbols_delivered = 0;
+  int          clear_request_symbols = 0;
+  int          clear_ack_beats = 0;
+  bit          clear_running = 1'b0;
+  bit          cfg_cut_running = 1'b0;
+  int          traffic_clears = 0;
+  int          open_clears = 0;
+  bit          unchecked_symbols = 1'b0;  // the bench's own clamping traffic, which the model does not follow
+  int          unchecked_count = 0;
+
   // MEASUREMENT
   bit      measuring = 1'b0;
   int      dwell_count = 0;
@@ -247,7 +264,7 @@
 
   // REGISTER MODEL
   function automatic bit is_defined(input logic [5:0] addr);
-    return addr <= 6'h06 || (addr >= 6'h08 && addr <= 6'h0A) || (addr >= 6'h10 && addr <= 6'h12);
+    return addr <= 6'h06 || (addr >= 6'h08 && addr <= 6'h0A) || (addr >= 6'h10 && addr <= 6'h13);
   endfunction
 
   function automatic logic [15:0] write_mask(input logic [5:0] addr);
@@ -284,6 +301,7 @@
       ADDR_DROPPED: return 16'(ref_dropped);
       ADDR_STATUS:  return {7'b0, ref_in_dwell, 2'b0, ref_beam};
       ADDR_TAPS:    return 16'(ntaps);
+      ADDR_SATURATED: return saturated_idle;
       default:      return 16'h0000;
     endcase
   endfunction
@@ -298,6 +316,8 @@
       shadow[addr] = data & write_mask(addr);
     if (addr == ADDR_DROPPED)
       ref_dropped = 0;
+    if (addr == ADDR_SATURATED)
+      saturated_idle = '0;
   endtask
 
   // SPECIFICATION REFERENCE
@@ -483,12 +503,17 @@
       return;
     end
     last_progress = cycle;
+    if (unchecked_symbols) begin
+      unchecked_count++;
+      return;
+    end
     if (expect_queue.size() == 0) begin
       report_error($sformatf("unexpected soft symbol %s", symbol_text(word)));
       return;
     end
     entry = expect_queue.pop_front();
     symbols_checked++;
+    phase_symbols_delivered++;
     if (entry[30:0] != word)
       report_error($sformatf("phase %0d symbol %0d: expected %s, got %s", entry[63:56], entry[55:32],
                              symbol_text(entry[30:0]), symbol_text(word)));
@@ -788,6 +813,7 @@
     reference_reset();
     generator_reset();
     shadow_reset();
+    saturated_idle = '0;
     plain_label++;
     plain_count = 0;
   endtask
@@ -905,6 +931,197 @@
     expect_settled(ADDR_STATUS, {7'b0, ref_in_dwell, 2'b0, ref_beam}, {label, ", STATUS"});
   endtask
 
+  // SET AND CLEAR IN ONE CYCLE
+  // The phase holds trials of three dwells: beam A, beam B and a quiet beam, where A and B clamp once each, in
+  // their last slot. Each trial sets the flag from A while idle, then clears it a swept number of cfg_clk cycles
+  // after B's marker is taken, with B shifted by up to four clk cycles, more than a cfg_clk period at 160 MHz, so
+  // that some clear meets B's set in the cycle in which it reaches the flag. The flag then ends clear, or set with
+  // beam B, never with beam A.
+  task automatic wait_phase_symbols(input int count, input string label);
+    last_progress = cycle;
+    watch_progress = 1'b1;
+    while (phase_symbols_delivered < count || beat_queue.size() > 0 || smp_valid)
+      @(negedge clk);
+    watch_progress = 1'b0;
+  endtask
+
+  task automatic clamp_meeting(input int beats, input string label);
+    int          markers [$];
+    int          trials;
+    int          offset;
+    int          taken;
+    int          last_b;
+    int          request_symbols;
+    int          outcome;
+    int          set_count;
+    int          clear_count;
+    logic [5:0]  beam_a;
+    logic [5:0]  beam_b;
+    logic [15:0] data;
+    string       where;
+    for (int index = 1; index <= beats; index++)
+      if (sample_memory[index][26])
+        markers.push_back(index);
+    markers.push_back(beats + 1);
+    trials = (markers.size() - 1) / 3;
+    set_count = 0;
+    clear_count = 0;
+    for (int trial = 0; trial < trials; trial++) begin
+      offset = trial / 5;
+      where = $sformatf("%s trial %0d, clear %0d cfg_clk cycles after the marker, shift %0d", label, trial, offset,
+                        trial % 5);
+      beam_a = sample_memory[markers[3 * trial]][25:20];
+      beam_b = sample_memory[markers[3 * trial + 1]][25:20];
+
+      // flag from beam A
+      reg_write(ADDR_SATURATED, 16'(random_word()));
+      for (int index = markers[3 * trial]; index < markers[3 * trial + 1]; index++)
+        beat_queue.push_back(sample_memory[index][26:0]);
+      wait_phase_symbols(phase_symbols_delivered + (markers[3 * trial + 1] - markers[3 * trial]) / 2, where);
+      expect_register(ADDR_SATURATED, {2'b0, beam_a, 8'h01}, {where, ", flag from the first beam"});
+
+      // clear against beam B
+      repeat (trial % 5) @(negedge clk);
+      last_b = phase_symbols_delivered + (markers[3 * trial + 2] - markers[3 * trial + 1]) / 2;
+      taken = phase_beats_accepted;
+      for (int index = markers[3 * trial + 1]; index < markers[3 * trial + 3]; index++)
+        beat_queue.push_back(sample_memory[index][26:0]);
+      wait (phase_beats_accepted > taken);
+      repeat (offset + 1) @(negedge cfg_clk);
+      request_symbols = phase_symbols_delivered;
+      reg_raise(1'b1, ADDR_SATURATED, 16'(random_word()));
+      reg_complete(data, outcome);
+      wait_phase_symbols(last_b + (markers[3 * trial + 3] - markers[3 * trial + 2]) / 2, where);
+
+      reg_read(ADDR_SATURATED, data);
+      if (data === {2'b0, beam_b, 8'h01})
+        set_count++;
+      else if (data === 16'h0000)
+        clear_count++;
+      else
+        report_error($sformatf("%s: SATURATED reads 0x%04h, expected 0x0000 or 0x%04h", where, data,
+                               {2'b0, beam_b, 8'h01}));
+      if (data[0] && request_symbols >= last_b)
+        report_error($sformatf("%s: SATURATED reads 0x%04h, but every symbol of beam %0d left before the clear",
+                               where, data, beam_b));
+    end
+    reg_write(ADDR_SATURATED, 16'h0000);
+    saturated_idle = '0;
+    $display("%s: %0d trials, %0d left the flag set with the second beam and %0d clear", label, trials, set_count,
+             clear_count);
+    if (set_count == 0 || clear_count == 0)
+      report_error($sformatf("%s: the clears never crossed the clamp of the second beam", label));
+  endtask
+
+  // SATURATED OVER RESETS
+  // Pairs of full-scale samples on tap 0 and the centre tap, one pair every NTAPS symbols, drive the centre tap
+  // past 2^17 - 1 under CMA with R at 0xFFFF and steps of 2^-8. Forty-eight pairs do so on a beam that starts from
+  // the initial set, and a few on a beam whose saved taps are already at the limit.
+  task automatic clamping_dwell(input logic [5:0] beam, input int pairs);
+    int length;
+    int count;
+    bit loud;
+    reg_write(ADDR_CMA_LEN, 16'hFFFF);
+    reg_write(ADDR_CMA_R, 16'hFFFF);
+    reg_write(ADDR_STEP, 16'h0000);
+    length = 2 * (pairs + 1) * ntaps + 2 * ntaps;
+    unchecked_count = 0;
+    unchecked_symbols = 1'b1;
+    for (int index = 0; index < length; index++) begin
+      loud = 1'b0;
+      for (int pair = 1; pair <= pairs; pair++)
+        if (index == 2 * pair * ntaps + 1 || index == 2 * pair * ntaps + 1 - ntaps / 2)
+          loud = 1'b1;
+      beat_queue.push_back({index == 0, index == 0 ? beam : 6'(random_word()), 10'h000, loud ? 10'h1FF : 10'h000});
+    end
+    last_progress = cycle;
+    watch_progress = 1'b1;
+    while (unchecked_count < length / 2 || beat_queue.size() > 0 || smp_valid)
+      @(negedge clk);
+    watch_progress = 1'b0;
+    unchecked_symbols = 1'b0;
+  endtask
+
+  task automatic saturation_over_resets();
+    logic [15:0] data;
+    logic [5:0]  beam;
+    int          outcome;
+    int          write_outcome;
+    int          landed;
+    string       where;
+    plain_reference = 1'b0;
+    gap_mode = 2;
+    ready_mode = READY_HIGH;
+
+    // rst_n alone over a write to SATURATED
+    for (int offset = 0; offset < 12; offset++) begin
+      beam = 6'(10 + offset);
+      where = $sformatf("rst_n %0d cfg_clk cycles into a write to SATURATED", offset);
+      clamping_dwell(beam, 48);
+      expect_register(ADDR_SATURATED, {2'b0, beam, 8'h01}, {where, ", flag before"});
+      @(negedge cfg_clk);
+      reg_raise(1'b1, ADDR_SATURATED, 16'(random_word()));
+      resetter_done = 1'b0;
+      fork
+        core_reset_after(offset * 2 * CFG_HALF_PS + random_below(2 * CFG_HALF_PS));
+      join_none
+      reg_complete(data, outcome);
+      wait (resetter_done);
+      expect_first_read(16'h0000, where);
+    end
+
+    // cfg_rst_n alone over a write to SATURATED, which is performed whole or not at all
+    beam = 6'd33;
+    clamping_dwell(beam, 48);
+    landed = 0;
+    for (int half = 0; half < 24; half++) begin
+      where = $sformatf("cfg_rst_n %0.1f cycles into a write to SATURATED", half / 2.0);
+      if (saturated_idle == 16'h0000)
+        clamping_dwell(beam, 6);
+      expect_register(ADDR_SATURATED, {2'b0, beam, 8'h01}, {where, ", flag before"});
+      @(negedge cfg_clk);
+      reg_raise(1'b1, ADDR_SATURATED, 16'(random_word()));
+      resetter_done = 1'b0;
+      fork
+        cfg_reset_after(half * CFG_HALF_PS + random_below(CFG_HALF_PS));
+      join_none
+      reg_complete(data, write_outcome);
+      wait (resetter_done);
+      reg_raise(1'b0, ADDR_SATURATED, 16'h0);
+      reg_complete(data, outcome);
+      if (data !== 16'h0000 && data !== {2'b0, beam, 8'h01})
+        report_error($sformatf("%s: SATURATED reads 0x%04h in the first access after it", where, data));
+      else if (write_outcome == ACCESS_DONE && data !== 16'h0000)
+        report_error($sformatf("%s: SATURATED reads 0x%04h after the write was acknowledged", where, data));
+      if (data === 16'h0000)
+        landed++;
+      saturated_idle = data;
+    end
+    $display("cfg_rst_n over a write to SATURATED: %0d of 24 writes landed", landed);
+
+    // both resets with the flag set, idle and over a write to SATURATED
+    for (int round = 0; round < 4; round++) begin
+      beam = 6'(50 + round);
+      where = $sformatf("both resets with the flag set, round %0d", round);
+      clamping_dwell(beam, 48);
+      expect_register(ADDR_SATURATED, {2'b0, beam, 8'h01}, {where, ", flag before"});
+      if (round % 2 == 0) begin
+        pulse_both_resets();
+      end else begin
+        @(negedge cfg_clk);
+        reg_raise(1'b1, ADDR_SATURATED, 16'(random_word()));
+        resetter_done = 1'b0;
+        fork
+          both_resets_after(random_below(12 * CFG_HALF_PS));
+        join_none
+        reg_complete(data, outcome);
+        wait (resetter_done);
+      end
+      expect_first_read(16'h0000, where);
+      check_registers(1'b1, where);
+    end
+  endtask
+
   // A read is in flight when cfg_rst_n falls, and the next one is raised in the first cycle after its release.
   task automatic cfg_reset_in_phase(input int at_beats, input string label);
     logic [5:0]  addr;
@@ -929,6 +1146,112 @@
     cfg_case_running = 1'b0;
   endtask
 
+  // SATURATION STATUS
+  function automatic bit clamp_in_later_dwell(input int record, input int ack_beats);
+    logic [23:0] marker;
+    marker = clamp_memory[3 + record][55:32];
+    return marker != 24'hFFFFFF && int'(marker) >= ack_beats;
+  endfunction
+
+  function automatic int clamp_symbol(input int record);
+    return int'(clamp_memory[3 + record][23:0]);
+  endfunction
+
+  // A clear in traffic removes every clamp whose soft symbol left before its request and keeps every clamp of a
+  // dwell whose marked sample was taken after its acknowledge. Clamps in between may go either way, and the beam
+  // is that of the first clamp kept. A kept clamp whose soft symbol left before seen_symbols has set the flag by
+  // the time of the read.
+  task automatic check_after_clear(input logic [15:0] value, input int request_symbols, input int ack_beats,
+                                   input int seen_symbols, input string label);
+    bit allowed;
+    bit needed;
+    bit kept;
+    allowed = 1'b0;
+    needed = 1'b0;
+    kept = 1'b0;
+    for (int record = 0; record < clamp_records; record++) begin
+      if (!kept && clamp_symbol(record) >= request_symbols && clamp_memory[3 + record][29:24] == value[13:8])
+        allowed = 1'b1;
+      if (clamp_in_later_dwell(record, ack_beats)) begin
+        kept = 1'b1;
+        if (clamp_symbol(record) < seen_symbols)
+          needed = 1'b1;
+      end
+    end
+
+    if ($isunknown(value) || (value & ~16'h3F01) != 16'h0000)
+      report_error($sformatf("%s: SATURATED reads 0x%04h", label, value));
+    else if (value[0] && !allowed)
+      report_error($sformatf("%s: SATURATED reads 0x%04h, but no clamp of beam %0d can have set it after the clear",
+                             label, value, value[13:8]));
+    else if (!value[0] && value != 16'h0000)
+      report_error($sformatf("%s: SATURATED reads 0x%04h, a beam without the flag", label, value));
+    else if (!value[0] && needed)
+      report_error($sformatf("%s: SATURATED reads 0x%04h after a clamp in a dwell that started after the clear",
+                             label, value));
+  endtask
+
+  task automatic expect_first_read(input logic [15:0] value, input string label);
+    logic [15:0] data;
+    int          outcome;
+    reg_raise(1'b0, ADDR_SATURATED, 16'h0);
+    reg_complete(data, outcome);
+    if (outcome != ACCESS_DONE)
+      report_error($sformatf("%s: the first read was not a plain access", label));
+    else if (data !== value)
+      report_error($sformatf("%s: SATURATED reads 0x%04h in the first access, expected 0x%04h", label, data, value));
+  endtask
+
+  task automatic clears_in_traffic(input int start, input int count, input string label);
+    logic [15:0] data;
+    int          outcome;
+    int          waited;
+    int          seen;
+    int          request_symbols;
+    wait (phase_beats_accepted >= start);
+    for (int number = 0; number < count; number++) begin
+      @(negedge cfg_clk);
+      request_symbols = phase_symbols_delivered;
+      reg_raise(1'b1, ADDR_SATURATED, 16'(random_word()));
+      waited = 0;
+      while (reg_ack !== 1'b1) begin
+        @(negedge cfg_clk);
+        if (++waited > REG_TIMEOUT)
+          fail_now($sformatf("%s: no reg_ack for a clear of SATURATED", label));
+      end
+      clear_ack_beats = phase_beats_accepted;
+      clear_request_symbols = request_symbols;
+      traffic_clears++;
+      for (int record = 0; record < clamp_records; record++)
+        if (clamp_symbol(record) >= request_symbols && clamp_symbol(record) < phase_symbols_delivered) begin
+          open_clears++;
+          break;
+        end
+      reg_complete(data, outcome);
+
+      // read between clears
+      if (number + 1 < count) begin
+        repeat (random_below(8)) @(negedge cfg_clk);
+        seen = phase_symbols_delivered;
+        repeat (3) @(negedge clk);
+        @(negedge cfg_clk);
+        reg_raise(1'b0, ADDR_SATURATED, 16'h0);
+        reg_complete(data, outcome);
+        check_after_clear(data, request_symbols, clear_ack_beats, seen, $sformatf("%s, read after clear %0d", label, number));
+        repeat (random_below(8)) @(negedge cfg_clk);
+      end
+    end
+    clear_running = 1'b0;
+  endtask
+
+  task automatic cfg_reset_in_traffic(input int at_beats, input logic [15:0] value, input string label);
+    wait (phase_beats_accepted >= at_beats);
+    pulse_cfg_reset();
+    expect_first_read(value, {label, ", after cfg_rst_n"});
+    $display("%s: cfg_rst_n after %0d samples", label, phase_beats_accepted);
+    cfg_cut_running = 1'b0;
+  endtask
+
   // CASE FILES
   function automatic string case_file(input string name, input int phase, input string kind);
     return $sformatf("%s/%s/p%0d.%s", case_root, name, phase, kind);
@@ -951,10 +1274,19 @@
     int          cut_at;
     string       label;
     logic [15:0] status;
+    int          clear_start;
+    int          clear_count;
+    logic [15:0] saturated_start;
+    logic [15:0] saturated_end;
+    logic [15:0] saturated;
 
     label = $sformatf("%s phase %0d", name, phase);
+    header_memory[2] = '0;
+    header_memory[3] = '0;
     $readmemh(case_file(name, phase, "ctl"), header_memory);
     ctl = int'(header_memory[0]);
+    clear_start = int'(header_memory[2]);
+    clear_count = int'(header_memory[3]);
     read_count(case_file(name, phase, "stat"), dropped);
     cfg_memory[0] = 32'hFFFF_FFFF;
     $readmemh(case_file(name, phase, "cfg"), cfg_memory);
@@ -965,10 +1297,20 @@
     symbol_memory[0] = 32'hFFFF_FFFF;
     $readmemh(case_file(name, phase, "sym"), symbol_memory);
     symbols = int'(symbol_memory[0]);
-    if (writes > 1023 || beats >= MEMORY_WORDS || symbols >= MEMORY_WORDS || ctl[7:4] > 2)
+    if (writes > 1023 || beats >= MEMORY_WORDS || symbols >= MEMORY_WORDS || ctl[5:4] > 2)
       fail_now($sformatf("%s: files out of range (ctl 0x%0h, %0d writes, %0d samples, %0d symbols)",
                          label, ctl, writes, beats, symbols));
 
+    if (saturation_checks) begin
+      clamp_memory[0] = '1;
+      $readmemh(case_file(name, phase, "sat"), clamp_memory);
+      if ($isunknown(clamp_memory[0]) || clamp_memory[0] > CLAMP_RECORDS)
+        fail_now($sformatf("%s: no clamp records", label));
+      clamp_records = int'(clamp_memory[0]);
+      saturated_start = clamp_memory[1][15:0];
+      saturated_end = clamp_memory[2][15:0];
+    end
+
     // reset and configuration
     if (ctl[0] && !last_phase_cut) begin
       if (ctl[9]) begin
@@ -978,6 +1320,8 @@
       end else begin
         pulse_core_reset();
       end
+      if (saturation_checks)
+        expect_first_read(16'h0000, {label, ", after rst_n"});
     end
     if (ctl[8]) begin
       pulse_cfg_reset();
@@ -986,9 +1330,11 @@
     last_phase_cut = 1'b0;
     for (int index = 1; index <= writes; index++)
       reg_write(cfg_memory[index][21:16], cfg_memory[index][15:0]);
+    if (saturation_checks)
+      expect_register(ADDR_SATURATED, saturated_start, {label, ", SATURATED before traffic"});
 
     // traffic
-    gap_mode = ctl[7:4];
+    gap_mode = ctl[5:4];
     ready_mode = ctl[3] ? READY_STALL : ctl[2] ? READY_TOGGLE : READY_HIGH;
     smp_ready_low_cycles = 0;
     measuring = measure;
@@ -1000,10 +1346,29 @@
       dwell_first_time[dwell] = 0.0;
     end
     phase_beats_accepted = 0;
+    phase_symbols_delivered = 0;
     for (int index = 1; index <= symbols; index++)
       expect_push(phase, index - 1, symbol_memory[index][30:0]);
-    for (int index = 1; index <= beats; index++)
-      beat_queue.push_back(sample_memory[index][26:0]);
+    if (!ctl[12])
+      for (int index = 1; index <= beats; index++)
+        beat_queue.push_back(sample_memory[index][26:0]);
+
+    // register accesses in traffic
+    if (ctl[6]) begin
+      clear_running = 1'b1;
+      fork
+        clears_in_traffic(clear_start, clear_count, label);
+      join_none
+    end
+    if (ctl[7]) begin
+      cut_at = beats / 3 + random_below(beats / 3 + 1);
+      cfg_cut_running = 1'b1;
+      fork
+        cfg_reset_in_traffic(cut_at, saturated_start, label);
+      join_none
+    end
+    if (ctl[12])
+      clamp_meeting(beats, label);
 
     if (ctl[10]) begin
       cut_at = header_memory[1] != 0 ? int'(header_memory[1]) : beats / 3 + random_below(beats / 3 + 1);
@@ -1027,6 +1392,8 @@
       else
         pulse_core_reset();
       first_access({label, ", after the cut"});
+      if (saturation_checks)
+        expect_first_read(16'h0000, {label, ", after the cut"});
       last_phase_cut = 1'b1;
       measuring = 1'b0;
       return;
@@ -1034,10 +1401,21 @@
 
     wait_drained(label, beats);
     measuring = 1'b0;
-    wait (!cfg_case_running);
+    wait (!cfg_case_running && !clear_running && !cfg_cut_running);
     settle(100);
     expect_settled(ADDR_DROPPED, 16'(dropped), {label, ", DROPPED"});
     expect_settled(ADDR_STATUS, {7'b0, ref_in_dwell, 2'b0, ref_beam}, {label, ", STATUS"});
+    if (saturation_checks && ctl[6]) begin
+      reg_read(ADDR_SATURATED, saturated);
+      check_after_clear(saturated, clear_request_symbols, clear_ack_beats, phase_symbols_delivered,
+                        {label, ", SATURATED after the clears in traffic"});
+      saturated_idle = saturated;
+    end else if (saturation_checks && ctl[12]) begin
+      expect_register(ADDR_SATURATED, 16'h0000, {label, ", SATURATED after the last idle clear"});
+    end else if (saturation_checks) begin
+      expect_register(ADDR_SATURATED, saturated_end, {label, ", SATURATED"});
+      saturated_idle = saturated_end;
+    end
     $display("%s: %0d samples, %0d symbols, DROPPED %0d", label, beats, symbols, dropped);
   endtask
 
@@ -1061,6 +1439,7 @@
   endtask
 
   task automatic run_case(input string name, input bit measure);
+    int file;
     int phases;
     int measured;
     int most;
@@ -1085,6 +1464,12 @@
 
     plain_reference = 1'b0;
     last_phase_cut = 1'b0;
+    saturation_checks = name.len() > 11 && name.substr(0, 10) == "saturation_";
+    file = $fopen(case_file(name, 0, "sat"), "r");
+    if (file != 0) begin
+      saturation_checks = 1'b1;
+      $fclose(file);
+    end
     for (int phase = 0; phase < phases; phase++)
       run_phase(name, phase, phase == measured);
     if (measure)
@@ -1194,6 +1579,18 @@
     expect_register(ADDR_STATUS, 16'h0105, "STATUS on beam 5");
   endtask
 
+  // SATURATION TEST
+  task automatic test_saturation();
+    string names [7];
+    names = '{"saturation_beams", "saturation_boundary", "saturation_clear", "saturation_resets", "saturation_real",
+              "saturation_imaginary", "saturation_meet"};
+    foreach (names[index])
+      run_case(names[index], 1'b0);
+    $display("saturation: %0d clears in traffic, %0d with a clamp whose soft symbol left during the access",
+             traffic_clears, open_clears);
+    saturation_over_resets();
+  endtask
+
   // CORE RESET TEST
   task automatic sweep_core_reset(input bit write);
     logic [15:0] old_value;
@@ -1835,6 +2232,7 @@
       "core_reset":  test_core_reset();
       "cfg_reset":   test_cfg_reset();
       "reset_sweep": test_reset_sweep();
+      "saturation":  test_saturation();
       "random": begin
         run_case(case_name, 1'b0);
         run_extra_cases();
