diff --git a/tb/beq_tb.sv b/tb/beq_tb.sv
--- a/tb/beq_tb.sv
+++ b/tb/beq_tb.sv
@@ -28,6 +28,10 @@
   localparam int MEMORY_WORDS   = 131072;
   localparam int BEAM_SYMBOLS   = 900;     // below the reset CMA_LEN of 1024
   localparam int CLAMP_RECORDS  = 4096;
+  localparam int COUNT_MAX      = 65535;
+  localparam int MODE_WINDOW    = 8;       // clk cycles in which STATUS gives the new beam with the old mode
+  localparam int SWEEP_LEAD     = 80;      // clk cycles from planning a swept read to its request
+  localparam int SWEEP_FIRST    = 0;       // offset of the first trial, see boundary_sweep
 
   // DEMAPPER MODES
   localparam int READY_HIGH   = 0;
@@ -157,6 +161,7 @@
   int          plain_label = 0;
   int          plain_count = 0;
   logic [19:0] ref_samples [0:4095];
+  int          ref_count [0:63];  // symbols formed on each beam since rst_n
 
   // PLAIN TRAFFIC
   bit          feeder_on = 1'b0;
@@ -216,6 +221,13 @@
   bit          unchecked_symbols = 1'b0;  // the bench's own clamping traffic, which the model does not follow
   int          unchecked_count = 0;
 
+  // ADAPTATION MODE
+  bit          adapt_checks = 1'b0;
+  logic [31:0] status_memory [0:3];
+  longint      clk_rise_ps = 0;
+  longint      cfg_rise_ps = 0;
+  int          traffic_status_reads = 0;
+
   // MEASUREMENT
   bit      measuring = 1'b0;
   int      dwell_count = 0;
@@ -263,6 +275,16 @@
   endfunction
 
   // REGISTER MODEL
+  // Bit 9 of STATUS is set while the current beam's count has reached CMA_LEN. Before the first dwell after
+  // rst_n the count is 0.
+  function automatic bit reference_dd(input logic [5:0] beam, input bit valid);
+    return (valid ? ref_count[beam] : 0) >= int'(shadow[ADDR_CMA_LEN]);
+  endfunction
+
+  function automatic logic [15:0] expected_status();
+    return {6'b0, reference_dd(ref_beam, ref_in_dwell), ref_in_dwell, 2'b0, ref_beam};
+  endfunction
+
   function automatic bit is_defined(input logic [5:0] addr);
     return addr <= 6'h06 || (addr >= 6'h08 && addr <= 6'h0A) || (addr >= 6'h10 && addr <= 6'h14);
   endfunction
@@ -299,10 +321,10 @@
       return shadow[addr];
     case (addr)
       ADDR_DROPPED: return 16'(ref_dropped);
-      ADDR_STATUS:  return {7'b0, ref_in_dwell, 2'b0, ref_beam};
+      ADDR_STATUS:  return expected_status();
       ADDR_TAPS:    return 16'(ntaps);
       ADDR_SATURATED: return saturated_idle;
-      ADDR_REVISION:  return 16'h0021;  // release 2.1
+      ADDR_REVISION:  return 16'h0022;  // release 2.2
       default:      return 16'h0000;
     endcase
   endfunction
@@ -329,6 +351,8 @@
     ref_beam = '0;
     ref_index = 0;
     ref_dropped = 0;
+    for (int beam = 0; beam < 64; beam++)
+      ref_count[beam] = 0;
   endtask
 
   task automatic count_drop();
@@ -365,6 +389,8 @@
         if (ref_index % 2 == 1)
           push_plain_symbol(ref_index / 2);
       end
+      if (ref_index % 2 == 1 && ref_count[ref_beam] < COUNT_MAX)
+        ref_count[ref_beam]++;
       ref_index++;
     end
   endtask
@@ -440,6 +466,14 @@
   endtask
 
   // CLOCKS
+  // The time is taken into a variable first, because Verilator rounds $realtime to the time unit inside an
+  // expression.
+  function automatic longint picoseconds();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
   initial begin : clock_core
     wait (clocks_running);
     forever begin
@@ -463,6 +497,7 @@
 
   always @(posedge clk) begin
     cycle = cycle + 1;
+    clk_rise_ps = picoseconds();
     if (!rst_n)
       edges_after_release = 0;
     else if (edges_after_release < 1000)
@@ -471,6 +506,7 @@
 
   always @(posedge cfg_clk) begin
     cfg_edges = cfg_edges + 1;
+    cfg_rise_ps = picoseconds();
     req_at_edge = reg_req;
   end
 
@@ -929,7 +965,7 @@
     wait_drained(label, 0);
     settle(100);
     expect_settled(ADDR_DROPPED, 16'(ref_dropped), {label, ", DROPPED"});
-    expect_settled(ADDR_STATUS, {7'b0, ref_in_dwell, 2'b0, ref_beam}, {label, ", STATUS"});
+    expect_settled(ADDR_STATUS, expected_status(), {label, ", STATUS"});
   endtask
 
   // SET AND CLEAR IN ONE CYCLE
@@ -1253,6 +1289,151 @@
     cfg_cut_running = 1'b0;
   endtask
 
+  // ADAPTATION MODE IN STATUS
+  // A read in traffic may see any beam of the dwells around it, and a beam's count only grows between resets,
+  // so bit 9 may be 1 only if CMA_LEN is 0 or some beam has formed CMA_LEN symbols by the acknowledge, and 0
+  // only if CMA_LEN is above 0.
+  task automatic check_status_in_traffic(input logic [15:0] value, input string label);
+    int most;
+    most = 0;
+    for (int beam = 0; beam < 64; beam++)
+      if (ref_count[beam] > most)
+        most = ref_count[beam];
+    traffic_status_reads++;
+    if ($isunknown(value))
+      report_error($sformatf("%s: STATUS reads 0x%04h", label, value));
+    else if (value[9] && shadow[ADDR_CMA_LEN] != 0 && most < int'(shadow[ADDR_CMA_LEN]))
+      report_error($sformatf("%s: STATUS reads 0x%04h, but no beam has formed CMA_LEN (%0d) symbols", label, value,
+                             shadow[ADDR_CMA_LEN]));
+    else if (!value[9] && shadow[ADDR_CMA_LEN] == 0)
+      report_error($sformatf("%s: STATUS reads 0x%04h with CMA_LEN at 0", label, value));
+  endtask
+
+  // A STATUS read whose request reaches the core a chosen number of clk cycles after a marked sample is taken.
+  // The request is raised for a cfg_clk edge that falls in the middle of a clk cycle, so the synchronizer takes
+  // it on the next clk edge, and one more cycle of offset moves the read's sampling cycle by exactly one cycle
+  // against the boundary. The beats of the dwell are queued so that the marked one is taken offset clk cycles
+  // before the first clk edge after that cfg_clk edge.
+  task automatic timed_status_read(input int first, input int last, input int offset, output logic [15:0] data);
+    longint period;
+    longint now;
+    longint edge_at;
+    longint phase;
+    longint push_at;
+    int     later;
+    int     outcome;
+    @(negedge clk);
+    period = 2 * clk_half_ps;
+    now = picoseconds();
+    edge_at = cfg_rise_ps;
+    do begin
+      edge_at += 2 * CFG_HALF_PS;
+      phase = (edge_at - clk_rise_ps) % period;
+    end while (edge_at < now + SWEEP_LEAD * period || phase < period / 4 || phase > 3 * period / 4);
+
+    // clk edge on which the marked sample is taken, counted from the last one
+    later = int'((edge_at - clk_rise_ps) / period) + 1 - offset;
+    push_at = clk_rise_ps + (later - 1) * period + period / 4;
+    fork
+      begin
+        #((push_at - now) / 1000.0);
+        for (int index = first; index < last; index++)
+          beat_queue.push_back(sample_memory[index][26:0]);
+      end
+      begin
+        #((edge_at - CFG_HALF_PS - now - 200) / 1000.0);
+        @(negedge cfg_clk);
+        reg_raise(1'b0, ADDR_STATUS, 16'h0);
+      end
+    join
+    reg_complete(data, outcome);
+    if (outcome != ACCESS_DONE)
+      report_error("a timed STATUS read was not a plain access");
+  endtask
+
+  // The phase holds trials of two dwells of two samples, the old beam's and then the new beam's, where one of
+  // the two beams has reached CMA_LEN and the other has not. Trial n takes the new beam's marked sample
+  // SWEEP_FIRST + n clk cycles ahead of the read's request, so each trial samples STATUS one cycle later in the
+  // boundary than the one before. Each read gives the old beam with its mode, the new beam with the old beam's
+  // mode, or the new beam with its own mode, in that order over the trials, and the middle outcome covers
+  // exactly MODE_WINDOW trials.
+  task automatic boundary_sweep(input int beats, input string label);
+    int          markers [$];
+    int          trials;
+    int          expected;
+    int          outcome [$];
+    int          counts [3];
+    logic [5:0]  old_beam;
+    logic [5:0]  new_beam;
+    bit          old_dd;
+    bit          new_dd;
+    logic [15:0] data;
+    string       where;
+    for (int index = 1; index <= beats; index++)
+      if (sample_memory[index][26])
+        markers.push_back(index);
+    markers.push_back(beats + 1);
+    trials = (markers.size() - 1) / 2;
+    counts = '{0, 0, 0};
+    for (int trial = 0; trial < trials; trial++) begin
+      where = $sformatf("%s trial %0d, marker %0d clk cycles ahead of the read", label, trial, SWEEP_FIRST + trial);
+
+      // old beam, idle before the boundary
+      for (int index = markers[2 * trial]; index < markers[2 * trial + 1]; index++)
+        beat_queue.push_back(sample_memory[index][26:0]);
+      wait_phase_symbols(phase_symbols_delivered + (markers[2 * trial + 1] - markers[2 * trial]) / 2, where);
+      settle(40);
+      old_beam = ref_beam;
+      old_dd = reference_dd(ref_beam, ref_in_dwell);
+      new_beam = sample_memory[markers[2 * trial + 1]][25:20];
+      new_dd = reference_dd(new_beam, 1'b1);
+      if (old_dd == new_dd || old_beam == new_beam)
+        fail_now($sformatf("%s: beams %0d and %0d do not differ in mode", where, old_beam, new_beam));
+
+      // new beam against the read
+      expected = phase_symbols_delivered + (markers[2 * trial + 2] - markers[2 * trial + 1]) / 2;
+      timed_status_read(markers[2 * trial + 1], markers[2 * trial + 2], SWEEP_FIRST + trial, data);
+      wait_phase_symbols(expected, where);
+      if (data === {6'b0, old_dd, 1'b1, 2'b0, old_beam})
+        outcome.push_back(0);
+      else if (data === {6'b0, old_dd, 1'b1, 2'b0, new_beam})
+        outcome.push_back(1);
+      else if (data === {6'b0, new_dd, 1'b1, 2'b0, new_beam})
+        outcome.push_back(2);
+      else
+        report_error($sformatf("%s: STATUS reads 0x%04h, expected 0x%04h, 0x%04h or 0x%04h", where, data,
+                               {6'b0, old_dd, 1'b1, 2'b0, old_beam}, {6'b0, old_dd, 1'b1, 2'b0, new_beam},
+                               {6'b0, new_dd, 1'b1, 2'b0, new_beam}));
+      if (outcome.size() == trial + 1) begin
+        counts[outcome[trial]]++;
+        if (trial > 0 && outcome[trial] < outcome[trial - 1])
+          report_error($sformatf("%s: STATUS went back to an earlier state of the boundary", where));
+      end
+      expect_settled(ADDR_STATUS, expected_status(), {where, ", STATUS after the boundary"});
+    end
+    $display("%s: %0d trials, %0d reads before the boundary, %0d with the new beam and the old mode, %0d after",
+             label, trials, counts[0], counts[1], counts[2]);
+    if (counts[0] == 0 || counts[2] == 0)
+      report_error($sformatf("%s: the reads did not reach both sides of the boundary", label));
+    if (counts[1] != MODE_WINDOW)
+      report_error($sformatf("%s: %0d reads gave the new beam with the old mode, expected %0d", label, counts[1],
+                             MODE_WINDOW));
+  endtask
+
+  // STATUS after a reset, read before the phase's writes
+  task automatic expect_status_after(input string label);
+    if (adapt_checks)
+      expect_register(ADDR_STATUS, expected_status(), {label, ", STATUS"});
+  endtask
+
+  // The model's STATUS after the phase's writes and at its end, against the bench's own reference
+  task automatic check_model_status(input logic [15:0] model_value, input string label);
+    logic [15:0] own;
+    own = expected_status();
+    if (model_value !== own)
+      report_error($sformatf("%s: the model gives STATUS 0x%04h, the bench 0x%04h", label, model_value, own));
+  endtask
+
   // CASE FILES
   function automatic string case_file(input string name, input int phase, input string kind);
     return $sformatf("%s/%s/p%0d.%s", case_root, name, phase, kind);
@@ -1289,6 +1470,13 @@
     clear_start = int'(header_memory[2]);
     clear_count = int'(header_memory[3]);
     read_count(case_file(name, phase, "stat"), dropped);
+    if (adapt_checks) begin
+      status_memory[1] = 32'hFFFF_FFFF;
+      status_memory[2] = 32'hFFFF_FFFF;
+      $readmemh(case_file(name, phase, "stat"), status_memory);
+      if (status_memory[1] > 32'hFFFF || status_memory[2] > 32'hFFFF)
+        fail_now($sformatf("%s: no STATUS in the phase's stat file", label));
+    end
     cfg_memory[0] = 32'hFFFF_FFFF;
     $readmemh(case_file(name, phase, "cfg"), cfg_memory);
     writes = int'(cfg_memory[0]);
@@ -1323,16 +1511,22 @@
       end
       if (saturation_checks)
         expect_first_read(16'h0000, {label, ", after rst_n"});
+      expect_status_after({label, ctl[9] ? ", after both resets" : ", after rst_n"});
     end
     if (ctl[8]) begin
       pulse_cfg_reset();
       first_access({label, ", after cfg_rst_n"});
+      expect_status_after({label, ", after cfg_rst_n"});
     end
     last_phase_cut = 1'b0;
     for (int index = 1; index <= writes; index++)
       reg_write(cfg_memory[index][21:16], cfg_memory[index][15:0]);
     if (saturation_checks)
       expect_register(ADDR_SATURATED, saturated_start, {label, ", SATURATED before traffic"});
+    if (adapt_checks) begin
+      check_model_status(status_memory[1][15:0], {label, ", before traffic"});
+      expect_register(ADDR_STATUS, expected_status(), {label, ", STATUS before traffic"});
+    end
 
     // traffic
     gap_mode = ctl[5:4];
@@ -1350,7 +1544,7 @@
     phase_symbols_delivered = 0;
     for (int index = 1; index <= symbols; index++)
       expect_push(phase, index - 1, symbol_memory[index][30:0]);
-    if (!ctl[12])
+    if (!ctl[12] && !ctl[13])
       for (int index = 1; index <= beats; index++)
         beat_queue.push_back(sample_memory[index][26:0]);
 
@@ -1370,6 +1564,8 @@
     end
     if (ctl[12])
       clamp_meeting(beats, label);
+    if (ctl[13])
+      boundary_sweep(beats, label);
 
     if (ctl[10]) begin
       cut_at = header_memory[1] != 0 ? int'(header_memory[1]) : beats / 3 + random_below(beats / 3 + 1);
@@ -1405,7 +1601,9 @@
     wait (!cfg_case_running && !clear_running && !cfg_cut_running);
     settle(100);
     expect_settled(ADDR_DROPPED, 16'(dropped), {label, ", DROPPED"});
-    expect_settled(ADDR_STATUS, {7'b0, ref_in_dwell, 2'b0, ref_beam}, {label, ", STATUS"});
+    expect_settled(ADDR_STATUS, expected_status(), {label, ", STATUS"});
+    if (adapt_checks)
+      check_model_status(status_memory[2][15:0], {label, ", at the end"});
     if (saturation_checks && ctl[6]) begin
       reg_read(ADDR_SATURATED, saturated);
       check_after_clear(saturated, clear_request_symbols, clear_ack_beats, phase_symbols_delivered,
@@ -1466,6 +1664,7 @@
     plain_reference = 1'b0;
     last_phase_cut = 1'b0;
     saturation_checks = name.len() > 11 && name.substr(0, 10) == "saturation_";
+    adapt_checks = name.len() > 6 && name.substr(0, 5) == "adapt_";
     file = $fopen(case_file(name, 0, "sat"), "r");
     if (file != 0) begin
       saturation_checks = 1'b1;
@@ -1549,9 +1748,9 @@
     run_case(case_name, 1'b0);
 
     // read-only registers
-    reg_read(ADDR_STATUS, data);
-    reg_write(ADDR_STATUS, ~data);
-    expect_register(ADDR_STATUS, data, "STATUS after a write");
+    expect_settled(ADDR_STATUS, expected_status(), "STATUS after the traffic case");
+    reg_write(ADDR_STATUS, ~expected_status());
+    expect_register(ADDR_STATUS, expected_status(), "STATUS after a write");
     reg_write(ADDR_TAPS, 16'h0000);
     expect_register(ADDR_TAPS, 16'(ntaps), "TAPS after a write");
 
@@ -1567,7 +1766,7 @@
     beat_queue.push_back({1'b0, 6'(random_word()), plain_point()});
     wait_drained("DROPPED saturation", 0);
     expect_register(ADDR_DROPPED, 16'hFFFF, "DROPPED after 65,540 samples ahead of a dwell");
-    expect_register(ADDR_STATUS, 16'h013F, "STATUS on beam 63");
+    expect_register(ADDR_STATUS, expected_status(), "STATUS on beam 63");
     reg_write(ADDR_DROPPED, 16'h5A5A);
     expect_register(ADDR_DROPPED, 16'h0000, "DROPPED after a write");
     beat_queue.push_back({1'b1, 6'd0, 20'(random_word())});
@@ -1577,7 +1776,16 @@
     beat_queue.push_back({1'b0, 6'(random_word()), plain_point()});
     wait_drained("odd dwell", 0);
     expect_register(ADDR_DROPPED, 16'h0001, "DROPPED after a dwell of three samples");
-    expect_register(ADDR_STATUS, 16'h0105, "STATUS on beam 5");
+    expect_register(ADDR_STATUS, expected_status(), "STATUS on beam 5");
+  endtask
+
+  // ADAPTATION MODE TEST
+  task automatic test_adaptation();
+    string names [3];
+    names = '{"adapt_switch", "adapt_limits", "adapt_sweep"};
+    foreach (names[index])
+      run_case(names[index], 1'b0);
+    adapt_checks = 1'b0;
   endtask
 
   // SATURATION TEST
@@ -1839,6 +2047,8 @@
       reg_complete(data, outcome);
       if (kind == 2 && outcome == ACCESS_DONE && data !== shadow[ADDR_CMA_R])
         report_error($sformatf("CMA_R reads 0x%04h during traffic, expected 0x%04h", data, shadow[ADDR_CMA_R]));
+      if (kind == 1 && outcome == ACCESS_DONE)
+        check_status_in_traffic(data, "STATUS during traffic");
       repeat (random_below(6))
         if (reg_thread_on)
           @(negedge cfg_clk);
@@ -2229,7 +2439,10 @@
   task automatic run_test();
     case (test_name)
       "workload":    run_case(case_name, 1'b1);
-      "regs":        test_registers();
+      "regs": begin
+        test_registers();
+        test_adaptation();
+      end
       "core_reset":  test_core_reset();
       "cfg_reset":   test_cfg_reset();
       "reset_sweep": test_reset_sweep();
@@ -2290,6 +2503,8 @@
       report_error($sformatf("%0d soft symbols never arrived", expect_queue.size()));
     $display("%s: %0d samples accepted, %0d soft symbols checked, %0d left unchecked by resets, %0d core resets, %0d errors",
              test_name, beats_accepted, symbols_checked, symbols_dropped_by_reset, core_resets, errors);
+    if (traffic_status_reads > 0)
+      $display("%s: %0d STATUS reads in traffic", test_name, traffic_status_reads);
     finished = 1'b1;
     if (errors == 0)
       $display("BENCH PASS");
