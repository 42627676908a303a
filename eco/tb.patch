diff -ru a/tb/rr_core_tb.sv b/tb/rr_core_tb.sv
--- a/tb/rr_core_tb.sv
+++ b/tb/rr_core_tb.sv
@@ -24,15 +24,20 @@
   localparam int    BAND_ROWS    = 22;
   localparam int    TAPS         = 121;
   localparam int    KERNELS      = 6;
-  localparam string CASE_ROOT    = "tests/cases/";
   localparam string SHORT_CASE   = "short";
 
+  // The cases of release 1.1 are written by the patched generator beside
+  // the patched sources, not into tests/cases.
+  localparam string CASE_ROOT      = "build/eco/src/tests/cases/";
+  localparam string FULLSCALE_CASE = "fullscale";
+
   // Core resets this many cycles ahead of a burst that is due
   localparam int RESULT_RESET_LEADS [3] = '{20, 32, 44};
 
   localparam logic [15:0] ADDR_ID         = 16'h0000;
   localparam logic [15:0] ADDR_CTRL       = 16'h0004;
   localparam logic [15:0] ADDR_STATUS     = 16'h0008;
+  localparam logic [15:0] ADDR_CLIPPED    = 16'h000C;
   localparam logic [15:0] ADDR_PASSES     = 16'h0010;
   localparam logic [15:0] ADDR_FIRST_PASS = 16'h0014;
   localparam logic [15:0] ADDR_SHIFT      = 16'h0018;
@@ -46,6 +51,7 @@
   localparam logic [31:0] STATUS_DONE       = 32'h0000_0002;
   localparam logic [31:0] STATUS_SAMPLE_ERR = 32'h0000_0100;
   localparam logic [23:0] ID_CODE           = 24'h5252_00;
+  localparam logic [15:0] FULL_SCALE        = 16'hFFFF;
 
   localparam logic [1:0] TRANS_IDLE   = 2'b00;
   localparam logic [1:0] TRANS_BUSY   = 2'b01;
@@ -705,28 +711,33 @@
   logic [47:0] setup_mem [SETUP_DEPTH];
   logic [67:0] mask_mem  [MASK_DEPTH];
   logic [35:0] out_mem   [OUT_DEPTH];
-  logic [31:0] count_mem [4];
+  logic [31:0] count_mem [5];
   int          setup_count;
   int          mask_count;
   int          out_count;
   int          longest_pass;
+  int          clip_final;
+  int          clip_prefix [OUT_DEPTH + 1];
+  int          clip_last;
+  int          clip_reads;
 
   task automatic load_case(input string name);
     string folder;
     folder    = {CASE_ROOT, name, "/"};
     case_name = name;
 
-    for (int i = 0; i < 4; i++) begin
+    for (int i = 0; i < 5; i++) begin
       count_mem[i] = 32'hFFFF_FFFF;
     end
     $readmemh({folder, "counts.hex"}, count_mem);
-    if (count_mem[3] == 32'hFFFF_FFFF) begin
-      abort_bench($sformatf("case %s: %scounts.hex is missing or short", name, folder));
+    if (count_mem[4] == 32'hFFFF_FFFF) begin
+      abort_bench($sformatf("case %s: %scounts.hex is missing or has no full-scale count", name, folder));
     end
     setup_count  = int'(count_mem[0]);
     mask_count   = int'(count_mem[1]);
     out_count    = int'(count_mem[2]);
     longest_pass = int'(count_mem[3]);
+    clip_final   = int'(count_mem[4]);
     if (setup_count < 1 || setup_count > SETUP_DEPTH || mask_count < 1 || mask_count > MASK_DEPTH ||
         out_count < 1 || out_count > OUT_DEPTH) begin
       abort_bench($sformatf("case %s: counts %0d %0d %0d exceed the bench's arrays", name, setup_count,
@@ -773,8 +784,19 @@
         break;
       end
     end
-    note($sformatf("case %s: %0d setup writes, %0d mask beats, %0d output beats, longest pass %0d cycles",
-                   name, setup_count, mask_count, out_count, longest_pass));
+
+    // Full-scale count after each output beat
+    clip_prefix[0] = 0;
+    for (int i = 0; i < out_count; i++) begin
+      clip_prefix[i + 1] = clip_prefix[i] + int'(out_mem[i][15:0] == FULL_SCALE) +
+                           int'(out_mem[i][31:16] == FULL_SCALE);
+    end
+    if (clip_prefix[out_count] != clip_final) begin
+      report_error($sformatf("case %s: out.hex holds %0d full-scale intensities, counts.hex gives %0d", name,
+                             clip_prefix[out_count], clip_final));
+    end
+    note($sformatf("case %s: %0d setup writes, %0d mask beats, %0d output beats, longest pass %0d cycles, %0d clipped",
+                   name, setup_count, mask_count, out_count, longest_pass, clip_final));
   endtask
 
   // ==========================================================================
@@ -983,9 +1005,16 @@
   int          out_hold_until;
   logic        out_stall_started;
   logic [31:0] out_random;
+  int          out_index;
+  int          out_hold_index;
+  logic        out_held;
+  logic        out_release;
 
   // Mode 0 is always ready. Mode 1 is random. Mode 2 holds out_ready low for
   // longer than two passes after the first valid beat, then goes random.
+  // Mode 3 offers each beat with out_ready low first, so that its data is
+  // seen before it is taken. The first beat with a full-scale intensity from
+  // out_hold_index on then waits until out_release.
   always @(posedge core_clk) begin
     out_random = xorshift(out_random);
     case (out_mode)
@@ -1003,6 +1032,23 @@
           out_ready <= out_random[0];
         end
       end
+      3: begin
+        if (!seen_out_valid || seen_out_ready) begin
+          out_held  = 1'b0;
+          out_ready <= 1'b0;
+        end else if (seen_out_data[15:0] != FULL_SCALE && seen_out_data[31:16] != FULL_SCALE) begin
+          out_ready <= 1'b1;
+        end else if (out_hold_index >= 0 && out_index >= out_hold_index) begin
+          out_held = !out_release;
+          if (out_release) begin
+            out_hold_index = -1;
+            out_release    = 1'b0;
+          end
+          out_ready <= !out_held;
+        end else begin
+          out_ready <= 1'b1;
+        end
+      end
       default: begin
         out_ready <= 1'b1;
       end
@@ -1020,7 +1066,6 @@
   int          mask_stored;
   int          mask_expected;
   int          mask_dropped;
-  int          out_index;
   int          out_limit;
   int          out_pass;
   int          out_pass_beat;
@@ -1270,6 +1315,7 @@
     mask_offer_index    = 0;
     mask_reload         = 1'b1;
     out_stall_started   = 1'b0;
+    clip_last           = 0;
 
     @(negedge hclk);
     ahb_push(1'b1, ADDR_CTRL, 32'h1, SIZE_WORD, TRANS_NONSEQ, id);
@@ -1296,6 +1342,7 @@
   task automatic finish_run();
     logic [31:0] status;
     logic [31:0] expected;
+    logic [31:0] clipped;
     host_clock_stop();
     while (out_index < out_limit) begin
       @(negedge core_clk);
@@ -1313,8 +1360,13 @@
     if (status !== expected) begin
       report_error($sformatf("case %s: STATUS %08h after the run, expected %08h", case_name, status, expected));
     end
-    note($sformatf("case %s: %0d output beats checked with %0d mismatches, %0d mask beats stored, %0d dropped",
-                   case_name, out_index, mismatch_count, mask_stored, mask_dropped));
+    read_word(ADDR_CLIPPED, clipped);
+    if (clipped !== 32'(clip_final)) begin
+      report_error($sformatf("case %s: CLIPPED %08h after the run, the model gives %0d", case_name, clipped,
+                             clip_final));
+    end
+    note($sformatf("case %s: %0d output beats checked with %0d mismatches, %0d mask beats stored, %0d dropped, %0d clipped",
+                   case_name, out_index, mismatch_count, mask_stored, mask_dropped, clipped));
   endtask
 
   // Last burst end minus first, against the sum of the passes in between.
@@ -1438,13 +1490,16 @@
   task automatic check_after_core_reset();
     int status_id;
     int ctrl_id;
+    int clipped_id;
     ahb_idle();
     @(negedge hclk);
     queue_read(ADDR_STATUS, status_id);
     queue_read(ADDR_CTRL, ctrl_id);
+    queue_read(ADDR_CLIPPED, clipped_id);
     ahb_idle();
     check_read(status_id, ADDR_STATUS, 32'h0);
     check_read(ctrl_id, ADDR_CTRL, 32'h0);
+    check_read(clipped_id, ADDR_CLIPPED, 32'h0);
     check_settings();
     check_memory_sample();
   endtask
@@ -1545,18 +1600,21 @@
     write_expect(ADDR_ID, 32'h0000_00FF, 1'b1);
     read_expect(ADDR_ID, {ID_CODE, 8'(lanes)});
 
-    // Offsets 0x0C and 0x1C are inside the register range but unnamed, so
-    // OKAY reading 0 and ERROR are both taken, and neither may change a setting.
-    for (int hole = 0; hole < 2; hole++) begin
-      addr = hole ? 16'h001C : 16'h000C;
-      ahb_access(1'b0, addr, 32'h0, SIZE_WORD, TRANS_NONSEQ, result, data);
-      if (!(result == RESULT_ERROR || (result == RESULT_OKAY && data == 32'h0))) begin
-        report_error($sformatf("read of unnamed offset %04h: %s %08h", addr, result_name(result), data));
-      end
-      ahb_access(1'b1, addr, 32'hFFFF_FFFF, SIZE_WORD, TRANS_NONSEQ, result, data);
-      if (result == RESULT_PENDING || result == RESULT_ABANDONED) begin
-        report_error($sformatf("write of unnamed offset %04h: %s", addr, result_name(result)));
-      end
+    // CLIPPED reads 0 after reset and refuses a write, as ID does
+    read_expect(ADDR_CLIPPED, 32'h0);
+    write_expect(ADDR_CLIPPED, 32'hFFFF_FFFF, 1'b1);
+    read_expect(ADDR_CLIPPED, 32'h0);
+
+    // Offset 0x1C is inside the register range but unnamed, so OKAY reading
+    // 0 and ERROR are both taken, and neither may change a setting.
+    addr = 16'h001C;
+    ahb_access(1'b0, addr, 32'h0, SIZE_WORD, TRANS_NONSEQ, result, data);
+    if (!(result == RESULT_ERROR || (result == RESULT_OKAY && data == 32'h0))) begin
+      report_error($sformatf("read of unnamed offset %04h: %s %08h", addr, result_name(result), data));
+    end
+    ahb_access(1'b1, addr, 32'hFFFF_FFFF, SIZE_WORD, TRANS_NONSEQ, result, data);
+    if (result == RESULT_PENDING || result == RESULT_ABANDONED) begin
+      report_error($sformatf("write of unnamed offset %04h: %s", addr, result_name(result)));
     end
     check_settings();
 
@@ -2410,6 +2468,257 @@
   endtask
 
   // ==========================================================================
+  // Full-scale count
+  // ==========================================================================
+
+  // A read may be captured after any of the beats taken while it is in
+  // flight, so its value must be the count after one of them. The beats
+  // taken before the request is issued are always in it.
+  task automatic read_clipped(output logic [31:0] value);
+    int   id;
+    int   first;
+    int   last;
+    logic found;
+    @(negedge hclk);
+    first = out_index;
+    ahb_push(1'b0, ADDR_CLIPPED, 32'h0, SIZE_WORD, TRANS_NONSEQ, id);
+    ahb_wait(id);
+    last  = out_index;
+    value = ahb_rdata[id % AHB_SLOTS];
+    if (ahb_result[id % AHB_SLOTS] != RESULT_OKAY) begin
+      report_error($sformatf("read of CLIPPED answered %s", result_name(ahb_result[id % AHB_SLOTS])));
+    end
+    found = 1'b0;
+    for (int beat = first; beat <= last; beat++) begin
+      found = found | (value === 32'(clip_prefix[beat]));
+    end
+    if (!found) begin
+      report_error($sformatf("case %s: CLIPPED reads %0d while beats %0d to %0d were taken, expected %0d to %0d",
+                             case_name, value, first, last, clip_prefix[first], clip_prefix[last]));
+    end
+    if (int'(value) < clip_last) begin
+      report_error($sformatf("case %s: CLIPPED fell from %0d to %0d", case_name, clip_last, value));
+    end
+    if (int'(value) > clip_final) begin
+      report_error($sformatf("case %s: CLIPPED reads %0d, above the run's %0d", case_name, value, clip_final));
+    end
+    clip_last = int'(value);
+    clip_reads++;
+  endtask
+
+  task automatic wait_held_beat();
+    host_clock_stop();
+    while (!out_held) begin
+      @(negedge core_clk);
+    end
+    host_clock_start();
+  endtask
+
+  task automatic release_held_beat();
+    @(negedge core_clk);
+    out_release = 1'b1;
+    while (out_held || out_release) begin
+      @(negedge core_clk);
+    end
+  endtask
+
+  // ==========================================================================
+  // Test: full-scale count through a run
+  // ==========================================================================
+
+  task automatic test_clipped();
+    logic [31:0] value;
+    logic [31:0] passes;
+    int          both;
+    int          low;
+    int          high;
+    int          burst;
+    int          first;
+    int          id;
+    logic        written;
+    logic        finished;
+
+    start_bench();
+    load_case(FULLSCALE_CASE);
+    write_setup(1'b0);
+    analyse_run();
+
+    // Unequal counts of low and high halves alone, so that one half counted
+    // in place of the other changes the count
+    both = 0;
+    low  = 0;
+    high = 0;
+    for (int beat = 0; beat < out_count; beat++) begin
+      logic low_full;
+      logic high_full;
+      low_full  = out_mem[beat][15:0] == FULL_SCALE;
+      high_full = out_mem[beat][31:16] == FULL_SCALE;
+      both += int'(low_full && high_full);
+      low  += int'(low_full && !high_full);
+      high += int'(high_full && !low_full);
+    end
+    if (both == 0 || low == 0 || high == 0 || low == high || out_mem[out_count - 1][31:0] != 32'hFFFF_FFFF) begin
+      report_error($sformatf("case %s: %0d beats clipped in both halves, %0d in the low and %0d in the high alone, last beat %08h",
+                             case_name, both, low, high, out_mem[out_count - 1][31:0]));
+    end
+    read_expect(ADDR_CLIPPED, 32'h0);
+
+    // Reads through every burst. The first beat of the second burst and the
+    // run's last beat are held.
+    burst          = ROWS * pass_row_beats[0];
+    out_mode       = 3;
+    out_hold_index = burst;
+    clip_reads     = 0;
+    written        = 1'b0;
+    begin_run(1'b0);
+    for (int pass = 0; pass < run_passes; pass++) begin
+      host_clock_stop();
+      do begin
+        @(negedge core_clk);
+      end while (!out_valid);
+      host_clock_start();
+      while (out_pass == pass && !(out_held && written)) begin
+        read_clipped(value);
+
+        // Refused writes while the beat waits
+        if (out_held && !written) begin
+          write_expect(ADDR_CLIPPED, 32'h0, 1'b1);
+          write_expect(ADDR_CLIPPED, 32'hFFFF_FFFF, 1'b1);
+          write_expect(ADDR_CTRL, 32'h1, 1'b1);
+          read_clipped(value);
+          if (value !== 32'(clip_prefix[burst])) begin
+            report_error($sformatf("CLIPPED %0d while beat %0d waits, %0d beats ahead of it give %0d", value,
+                                   out_index, burst, clip_prefix[burst]));
+          end
+          release_held_beat();
+          out_hold_index = out_count - 1;
+          written        = 1'b1;
+        end
+      end
+    end
+    if (!written) begin
+      report_error("no beat waited in the second burst");
+    end
+    note($sformatf("case %s: %0d reads of CLIPPED in the bursts", case_name, clip_reads));
+
+    // The last beat waits, so neither DONE nor its count is there yet
+    read_clipped(value);
+    read_expect(ADDR_STATUS, STATUS_BUSY);
+
+    // STATUS and CLIPPED in turn while the last beat is taken. Reads that
+    // end before the release see the run unfinished and those issued well
+    // after it see it finished. Once a read shows the run finished, every
+    // later one must.
+    @(negedge hclk);
+    first = ahb_issued;
+    for (int i = 0; i < 8; i++) begin
+      queue_read((i % 2) ? ADDR_CLIPPED : ADDR_STATUS, id);
+    end
+    while (ahb_done < first + 3) begin
+      @(negedge hclk);
+    end
+    out_release = 1'b1;
+    ahb_idle();
+    finished = 1'b0;
+    for (int i = 0; i < 8; i++) begin
+      logic [31:0] data;
+      logic        running;
+      logic        ended;
+      data   = ahb_rdata[(first + i) % AHB_SLOTS];
+      running = (i % 2) ? data === 32'(clip_prefix[out_count - 1]) : data === STATUS_BUSY;
+      ended   = (i % 2) ? data === 32'(clip_final) : data === STATUS_DONE;
+      if (ahb_result[(first + i) % AHB_SLOTS] != RESULT_OKAY) begin
+        report_error($sformatf("read %0d around the last beat answered %s", i,
+                               result_name(ahb_result[(first + i) % AHB_SLOTS])));
+      end else if (!running && !ended) begin
+        report_error($sformatf("%s read %0d around the last beat returned %08h", (i % 2) ? "CLIPPED" : "STATUS", i,
+                               data));
+      end else if ((i < 3 && !running) || (i >= 5 && !ended)) begin
+        report_error($sformatf("%s read %0d returned %08h, the run was %s", (i % 2) ? "CLIPPED" : "STATUS", i,
+                               data, (i < 3) ? "not finished" : "finished"));
+      end else if (ended) begin
+        if (!finished) begin
+          note($sformatf("the run shows finished from read %0d around the last beat", i));
+        end
+        finished = 1'b1;
+      end else if (finished) begin
+        report_error($sformatf("%s read %0d returned %08h after an earlier read showed the run finished",
+                               (i % 2) ? "CLIPPED" : "STATUS", i, data));
+      end
+    end
+    finish_run();
+    out_mode = 0;
+
+    // Writes that start no run
+    write_expect(ADDR_CLIPPED, 32'h0, 1'b1);
+    read_expect(ADDR_CLIPPED, 32'(clip_final));
+    write_expect(ADDR_CTRL, 32'h0, 1'b0);
+    read_expect(ADDR_CLIPPED, 32'(clip_final));
+    passes = reg_image[4];
+    write_expect(ADDR_PASSES, 32'h0, 1'b0);
+    write_expect(ADDR_CTRL, 32'h1, 1'b1);
+    read_expect(ADDR_CLIPPED, 32'(clip_final));
+    write_expect(ADDR_PASSES, passes, 1'b0);
+
+    // Fabric reset while idle
+    pulse_reset(1'b0, 1'b1);
+    read_expect(ADDR_CLIPPED, 32'(clip_final));
+
+    // START clears the count long before the first beat. A core reset then
+    // ends the run.
+    begin_run(1'b0);
+    read_clipped(value);
+    read_expect(ADDR_STATUS, STATUS_BUSY);
+    pulse_reset(1'b1, 1'b0);
+    wait_core_reset_window();
+  endtask
+
+  // ==========================================================================
+  // Test: resets with a clipped beat waiting
+  // ==========================================================================
+
+  task automatic test_clipped_clear();
+    logic [31:0] value;
+    logic [31:0] held;
+
+    start_bench();
+    read_expect(ADDR_CLIPPED, 32'h0);
+    load_case(FULLSCALE_CASE);
+    write_setup(1'b0);
+    analyse_run();
+
+    // Fabric reset with a clipped beat of the first burst waiting
+    out_mode       = 3;
+    out_hold_index = 3 * pass_row_beats[0];
+    begin_run(1'b0);
+    wait_held_beat();
+    read_clipped(held);
+    if (held == 0) begin
+      report_error("no full-scale intensity was counted before the held beat");
+    end
+    pulse_reset(1'b0, 1'b1);
+    read_clipped(value);
+    if (value !== held) begin
+      report_error($sformatf("CLIPPED %0d after a fabric reset, %0d before it", value, held));
+    end
+    release_held_beat();
+    out_hold_index = out_index + 12;
+
+    // Core reset with a clipped beat waiting
+    wait_held_beat();
+    read_clipped(value);
+    if (value <= held) begin
+      report_error($sformatf("CLIPPED %0d after the fabric reset's beat was taken, %0d before", value, held));
+    end
+    pulse_reset(1'b1, 1'b0);
+    wait_core_reset_window();
+    check_after_core_reset();
+    out_mode       = 0;
+    out_hold_index = -1;
+    out_release    = 1'b0;
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2430,6 +2739,8 @@
       "reset_min":         test_reset_min();
       "shift":             test_shift();
       "stall":             test_stall();
+      "clipped":           test_clipped();
+      "clipped_clear":     test_clipped_clear();
       default:             report_error($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -2514,6 +2825,12 @@
     out_hold_until      = 0;
     out_stall_started   = 1'b0;
     out_random          = 32'h8765_4321;
+    out_hold_index      = -1;
+    out_held            = 1'b0;
+    out_release         = 1'b0;
+    clip_final          = 0;
+    clip_last           = 0;
+    clip_reads          = 0;
     mask_count          = 0;
     out_count           = 0;
     longest_pass        = 1452;
diff -ru a/tb/host/rr_host_unit_tb.sv b/tb/host/rr_host_unit_tb.sv
--- a/tb/host/rr_host_unit_tb.sv
+++ b/tb/host/rr_host_unit_tb.sv
@@ -28,6 +28,7 @@
   localparam logic [15:0] ADDRESS_ID         = 16'h0000;
   localparam logic [15:0] ADDRESS_CTRL       = 16'h0004;
   localparam logic [15:0] ADDRESS_STATUS     = 16'h0008;
+  localparam logic [15:0] ADDRESS_CLIPPED    = 16'h000C;
   localparam logic [15:0] ADDRESS_PASSES     = 16'h0010;
   localparam logic [15:0] ADDRESS_FIRST_PASS = 16'h0014;
   localparam logic [15:0] ADDRESS_SHIFT      = 16'h0018;
@@ -35,6 +36,9 @@
 
   localparam logic [31:0] IDENTIFIER = 32'h5252_0000 | 32'(LANES);
 
+  // Largest count of a run, 2,048 columns of 12 rows
+  localparam int CLIP_LIMIT = 24576;
+
   // ==========================================================================
   // Clocks and resets
   // ==========================================================================
@@ -96,6 +100,7 @@
   logic [71:0]  cfg_weights;
   logic         run_start;
   bit           run_done;
+  bit   [1:0]   clip_strobe;
   bit           sample_error;
   logic         mem_valid;
   logic         mem_write;
@@ -141,6 +146,7 @@
     .cfg_weights         (cfg_weights),
     .run_start           (run_start),
     .run_done            (run_done),
+    .clip_strobe         (clip_strobe),
     .sample_error        (sample_error),
     .mem_valid           (mem_valid),
     .mem_write           (mem_write),
@@ -303,6 +309,77 @@
     @(negedge hclk);
   endtask
 
+  // ==========================================================================
+  // Full-scale strobes and the count at each capture edge
+  // ==========================================================================
+
+  // The strobes are driven between edges, as the output unit's flops drive
+  // them, and the count is modelled edge by edge. A register read is
+  // captured at the edge where the acknowledge rises, so it must hold the
+  // count and DONE as they were after the edge before.
+  bit          strobes_random;
+  bit   [1:0]  strobe_at_edge;
+  bit          done_at_edge;
+  int          count_model;
+  bit          done_model;
+  int          captured_count;
+  bit          captured_done;
+  int          captures;
+  bit          acknowledge_before;
+  bit          reset_before;
+
+  always @(posedge core_clk) begin
+    strobe_at_edge = clip_strobe;
+    done_at_edge   = run_done;
+  end
+
+  always @(negedge core_clk) begin
+    if (acknowledge_before !== 1'b1 && u_host.acknowledge === 1'b1) begin
+      captured_count = count_model;
+      captured_done  = done_model;
+      captures++;
+    end
+    acknowledge_before = u_host.acknowledge;
+
+    if (!reset_before || run_start) begin
+      count_model = 0;
+      done_model  = 1'b0;
+    end else begin
+      count_model += int'(strobe_at_edge[0]) + int'(strobe_at_edge[1]);
+      done_model   = done_model | done_at_edge;
+    end
+    reset_before = core_reset_n;
+
+    if (strobes_random) begin
+      clip_strobe = 2'($urandom);
+    end
+  end
+
+  task automatic strobe(logic [1:0] value, int cycles);
+    repeat (cycles) begin
+      @(negedge core_clk);
+      clip_strobe = value;
+    end
+    @(negedge core_clk);
+    clip_strobe = 2'b00;
+  endtask
+
+  // One access alone, so that the last capture is its own
+  task automatic read_captured(logic [15:0] address);
+    int earlier;
+    drain();
+    earlier = captures;
+    read_any(address, EXPECT_OKAY);
+    drain();
+    if (captures != earlier + 1) begin
+      fail($sformatf("read of %h made %0d captures, expected one", address, captures - earlier));
+    end else if (address == ADDRESS_CLIPPED && result_data[last_tag] !== 32'(captured_count)) begin
+      fail($sformatf("CLIPPED read %0d, the count at its capture edge is %0d", result_data[last_tag], captured_count));
+    end else if (address == ADDRESS_STATUS && result_data[last_tag][1] !== captured_done) begin
+      fail($sformatf("STATUS read %h, DONE at its capture edge is %0d", result_data[last_tag], captured_done));
+    end
+  endtask
+
   task automatic pulse_sample_error();
     @(negedge core_clk);
     sample_error = 1'b1;
@@ -697,7 +774,7 @@
   task automatic test_registers();
     read_word(ADDRESS_ID, IDENTIFIER);
     read_word(ADDRESS_STATUS, 32'd0);
-    read_word(16'h000C, 32'd0);
+    read_word(ADDRESS_CLIPPED, 32'd0);
     read_word(16'h001C, 32'd0);
 
     // IDLE and BUSY transfers and another slave between ours
@@ -734,10 +811,11 @@
 
     // Writes with no effect
     write_word(ADDRESS_CTRL, 32'hFFFF_FFFE);
-    write_word(16'h000C, 32'hFFFF_FFFF);
+    write_word(ADDRESS_CLIPPED, 32'hFFFF_FFFF, EXPECT_ERROR);
     write_word(16'h001C, 32'hFFFF_FFFF);
     write_word(ADDRESS_STATUS, 32'hFFFF_FFFF);
     read_word(ADDRESS_STATUS, 32'd0);
+    read_word(ADDRESS_CLIPPED, 32'd0);
     drain();
     check_settings();
     if (run_starts != expected_run_starts) begin
@@ -1182,6 +1260,102 @@
     check_settings();
   endtask
 
+  task automatic test_clipped_count();
+    read_captured(ADDRESS_CLIPPED);
+
+    // Strobes in every cycle while reads cross, writes to CLIPPED refused
+    start_run();
+    strobes_random = 1'b1;
+    for (int i = 0; i < 40; i++) begin
+      read_captured((i % 4 == 3) ? ADDRESS_STATUS : ADDRESS_CLIPPED);
+      if (i == 20) begin
+        write_word(ADDRESS_CLIPPED, 32'h0000_7FFF, EXPECT_ERROR);
+        write_word(ADDRESS_CLIPPED, 32'h0, EXPECT_ERROR);
+      end
+    end
+
+    // Fabric reset leaves it
+    fabric_reset_request = 8;
+    @(negedge hclk);
+    drain();
+    read_captured(ADDRESS_CLIPPED);
+
+    // The last strobes with run_done, at each offset from a read's request
+    strobes_random = 1'b0;
+    @(negedge core_clk);
+    clip_strobe = 2'b00;
+    for (int offset = 0; offset < 12; offset++) begin
+      logic [15:0] address;
+      address = (offset % 2) ? ADDRESS_STATUS : ADDRESS_CLIPPED;
+      if (offset > 0) begin
+        start_run();
+        strobe(2'b01, 5);
+      end
+      drain();
+      read_any(address, EXPECT_OKAY);
+      while (u_host.request !== 1'b1) begin
+        @(negedge core_clk);
+      end
+      repeat (offset) @(negedge core_clk);
+      clip_strobe = 2'b11;
+      run_done    = 1'b1;
+      @(negedge core_clk);
+      clip_strobe = 2'b00;
+      run_done    = 1'b0;
+      drain();
+      if (address == ADDRESS_CLIPPED && result_data[last_tag] !== 32'(captured_count)) begin
+        fail($sformatf("offset %0d: CLIPPED read %0d, the count at its capture edge is %0d", offset,
+                       result_data[last_tag], captured_count));
+      end
+      if (address == ADDRESS_STATUS && result_data[last_tag][1] !== captured_done) begin
+        fail($sformatf("offset %0d: STATUS read %h, DONE at its capture edge is %0d", offset,
+                       result_data[last_tag], captured_done));
+      end
+      model_done = 1'b1;
+      read_captured(ADDRESS_STATUS);
+      read_captured(ADDRESS_CLIPPED);
+    end
+
+    // Every bit of the count, up to a whole strip
+    start_run();
+    strobe(2'b11, CLIP_LIMIT / 2 - 1);
+    strobe(2'b01, 1);
+    read_captured(ADDRESS_CLIPPED);
+    if (captured_count != CLIP_LIMIT - 1) begin
+      fail($sformatf("the strip's strobes made a count of %0d in the model", captured_count));
+    end
+    @(negedge core_clk);
+    clip_strobe = 2'b10;
+    run_done    = 1'b1;
+    @(negedge core_clk);
+    clip_strobe = 2'b00;
+    run_done    = 1'b0;
+    model_done  = 1'b1;
+    read_word(ADDRESS_CLIPPED, 32'(CLIP_LIMIT));
+    read_word(ADDRESS_STATUS, model_status());
+
+    // Refused START keeps it, START and core reset clear it
+    write_setting(ADDRESS_PASSES, 32'd0);
+    start_run(EXPECT_ERROR);
+    read_word(ADDRESS_CLIPPED, 32'(CLIP_LIMIT));
+    write_setting(ADDRESS_PASSES, 32'(PASS_LIMIT));
+    start_run();
+    read_word(ADDRESS_CLIPPED, 32'd0);
+    drain();
+    strobe(2'b11, 9);
+    read_word(ADDRESS_CLIPPED, 32'd18);
+    drain();
+    core_rst_n = 1'b0;
+    #(RESET_LENGTH);
+    core_rst_n = 1'b1;
+    reset_model();
+    repeat (4) @(negedge hclk);
+    read_word(ADDRESS_CLIPPED, 32'd0);
+    read_word(ADDRESS_STATUS, 32'd0);
+    drain();
+    check_settings();
+  endtask
+
   task automatic test_both_resets();
     for (int delay = 0; delay < 8; delay++) begin
       int          word;
@@ -1249,6 +1423,8 @@
     test_core_reset_window();
     $display("%0t ps both resets", $time);
     test_both_resets();
+    $display("%0t ps full-scale count", $time);
+    test_clipped_count();
     compare_memories();
 
     $display("%0d transfers, %0d memory reads, %0d memory writes, %0d runs", next_tag, memory_reads, memory_writes, run_starts);
