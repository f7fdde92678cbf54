diff --git a/design.json b/design.json
index 0283337..c12e72f 100644
--- a/design.json
+++ b/design.json
@@ -48,7 +48,8 @@
       "+test=core_reset",
       "+test=cfg_reset",
       "+test=reset_sweep",
-      "+test=random"
+      "+test=random",
+      "+test=saturation"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/beq_tb.sv b/tb/beq_tb.sv
index 17ddda7..9d810e1 100644
--- a/tb/beq_tb.sv
+++ b/tb/beq_tb.sv
@@ -16,6 +16,7 @@ module beq_tb;
   localparam logic [5:0] ADDR_DROPPED = 6'h10;
   localparam logic [5:0] ADDR_STATUS  = 6'h11;
   localparam logic [5:0] ADDR_TAPS    = 6'h12;
+  localparam logic [5:0] ADDR_SATURATED = 6'h13;
 
   // LIMITS
   localparam int CFG_HALF_PS    = 13889;   // 27.778 ns
@@ -25,6 +26,7 @@ module beq_tb;
   localparam int ERROR_LIMIT    = 20;
   localparam int MEMORY_WORDS   = 131072;
   localparam int BEAM_SYMBOLS   = 900;     // below the reset CMA_LEN of 1024
+  localparam int CLAMP_RECORDS  = 4096;
 
   // DEMAPPER MODES
   localparam int READY_HIGH   = 0;
@@ -177,12 +179,25 @@ module beq_tb;
   bit          resetter_done = 1'b0;
 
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
+
   // MEASUREMENT
   bit      measuring = 1'b0;
   int      dwell_count = 0;
@@ -231,7 +246,7 @@ module beq_tb;
 
   // REGISTER MODEL
   function automatic bit is_defined(input logic [5:0] addr);
-    return addr <= 6'h06 || (addr >= 6'h08 && addr <= 6'h0A) || (addr >= 6'h10 && addr <= 6'h12);
+    return addr <= 6'h06 || (addr >= 6'h08 && addr <= 6'h0A) || (addr >= 6'h10 && addr <= 6'h13);
   endfunction
 
   function automatic logic [15:0] write_mask(input logic [5:0] addr);
@@ -268,6 +283,7 @@ module beq_tb;
       ADDR_DROPPED: return 16'(ref_dropped);
       ADDR_STATUS:  return {7'b0, ref_in_dwell, 2'b0, ref_beam};
       ADDR_TAPS:    return 16'(ntaps);
+      ADDR_SATURATED: return saturated_idle;
       default:      return 16'h0000;
     endcase
   endfunction
@@ -282,6 +298,8 @@ module beq_tb;
       shadow[addr] = data & write_mask(addr);
     if (addr == ADDR_DROPPED)
       ref_dropped = 0;
+    if (addr == ADDR_SATURATED)
+      saturated_idle = '0;
   endtask
 
   // SPECIFICATION REFERENCE
@@ -464,6 +482,7 @@ module beq_tb;
     end
     entry = expect_queue.pop_front();
     symbols_checked++;
+    phase_symbols_delivered++;
     if (entry[30:0] != word)
       report_error($sformatf("phase %0d symbol %0d: expected %s, got %s", entry[63:56], entry[55:32],
                              symbol_text(entry[30:0]), symbol_text(word)));
@@ -729,6 +748,7 @@ module beq_tb;
     reference_reset();
     generator_reset();
     shadow_reset();
+    saturated_idle = '0;
     plain_label++;
     plain_count = 0;
   endtask
@@ -839,6 +859,112 @@ module beq_tb;
     expect_settled(ADDR_STATUS, {7'b0, ref_in_dwell, 2'b0, ref_beam}, {label, ", STATUS"});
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
     return $sformatf("tests/cases/%s/p%0d.%s", name, phase, kind);
@@ -861,10 +987,19 @@ module beq_tb;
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
@@ -875,19 +1010,34 @@ module beq_tb;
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
-    if (ctl[0] && !last_phase_cut)
+    if (ctl[0] && !last_phase_cut) begin
       pulse_core_reset();
+      if (saturation_checks)
+        expect_first_read(16'h0000, {label, ", after rst_n"});
+    end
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
@@ -899,11 +1049,27 @@ module beq_tb;
       dwell_first_time[dwell] = 0.0;
     end
     phase_beats_accepted = 0;
+    phase_symbols_delivered = 0;
     for (int index = 1; index <= symbols; index++)
       expect_push(phase, index - 1, symbol_memory[index][30:0]);
     for (int index = 1; index <= beats; index++)
       beat_queue.push_back(sample_memory[index][26:0]);
 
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
+
     if (ctl[1]) begin
       cut_at = beats / 4 + random_below(beats / 2 + 1);
       last_progress = cycle;
@@ -914,6 +1080,8 @@ module beq_tb;
       $display("%s: rst_n cut after %0d of %0d samples and %0d of %0d symbols", label,
                phase_beats_accepted, beats, symbols - expect_queue.size(), symbols);
       pulse_core_reset();
+      if (saturation_checks)
+        expect_first_read(16'h0000, {label, ", after rst_n"});
       last_phase_cut = 1'b1;
       measuring = 1'b0;
       return;
@@ -921,9 +1089,19 @@ module beq_tb;
 
     wait_drained(label, beats);
     measuring = 1'b0;
+    wait (!clear_running && !cfg_cut_running);
     settle(100);
     expect_settled(ADDR_DROPPED, 16'(dropped), {label, ", DROPPED"});
     expect_settled(ADDR_STATUS, {7'b0, ref_in_dwell, 2'b0, ref_beam}, {label, ", STATUS"});
+    if (saturation_checks && ctl[6]) begin
+      reg_read(ADDR_SATURATED, saturated);
+      check_after_clear(saturated, clear_request_symbols, clear_ack_beats, phase_symbols_delivered,
+                        {label, ", SATURATED after the clears in traffic"});
+      saturated_idle = saturated;
+    end else if (saturation_checks) begin
+      expect_register(ADDR_SATURATED, saturated_end, {label, ", SATURATED"});
+      saturated_idle = saturated_end;
+    end
     $display("%s: %0d samples, %0d symbols, DROPPED %0d", label, beats, symbols, dropped);
   endtask
 
@@ -971,6 +1149,7 @@ module beq_tb;
 
     plain_reference = 1'b0;
     last_phase_cut = 1'b0;
+    saturation_checks = name.len() > 11 && name.substr(0, 10) == "saturation_";
     for (int phase = 0; phase < phases; phase++)
       run_phase(name, phase, phase == measured);
     if (measure)
@@ -1044,6 +1223,17 @@ module beq_tb;
     expect_register(ADDR_STATUS, 16'h0105, "STATUS on beam 5");
   endtask
 
+  // SATURATION TEST
+  task automatic test_saturation();
+    string names [6];
+    names = '{"saturation_beams", "saturation_boundary", "saturation_clear", "saturation_resets", "saturation_real",
+              "saturation_imaginary"};
+    foreach (names[index])
+      run_case(names[index], 1'b0);
+    $display("saturation: %0d clears in traffic, %0d with a clamp whose soft symbol left during the access",
+             traffic_clears, open_clears);
+  endtask
+
   // CORE RESET TEST
   task automatic sweep_core_reset(input bit write);
     logic [15:0] old_value;
@@ -1373,6 +1563,7 @@ module beq_tb;
       "core_reset":  test_core_reset();
       "cfg_reset":   test_cfg_reset();
       "reset_sweep": test_reset_sweep();
+      "saturation":  test_saturation();
       default:       run_case(case_name, 1'b0);
     endcase
 
