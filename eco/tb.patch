diff -ruN a/tb/pdv_tb.sv b/tb/pdv_tb.sv
--- a/tb/pdv_tb.sv
+++ b/tb/pdv_tb.sv
@@ -4,13 +4,14 @@
 
   localparam int SHOT_DEPTH = 4096;
   localparam int REF_DEPTH = 8192;
-  localparam int RES_DEPTH = 256;
+  localparam int RES_DEPTH = 512;
   localparam int SEG_WORDS = 2 + 8 * 16;
   localparam int TERM_DEPTH = 256;
 
   localparam logic [31:0] SEGMENT_MAGIC = 32'h5044_5654;
   localparam logic [31:0] NO_THRESHOLD = 32'hFFFF_FFFF;
-  localparam logic [31:0] ID_VALUE = 32'h5044_5601;
+  localparam logic [31:0] ID_VALUE = 32'h5044_5602;
+  localparam string CASE_DIR = "build/eco1/src/tests/cases/";
 
   localparam logic [11:0] CTRL = 12'h000;
   localparam logic [11:0] THRESHOLD = 12'h004;
@@ -21,6 +22,7 @@
   localparam logic [11:0] FIELD_COUNT = 12'h018;
   localparam logic [11:0] FLAG_COUNT = 12'h01C;
   localparam logic [11:0] ID = 12'h020;
+  localparam logic [11:0] FIRST_FAIL = 12'h024;
 
   localparam int LATENCY_LIMIT = 96;
   localparam int LATENCY_SPACING = 80;
@@ -160,7 +162,7 @@
 
   task automatic load_case(input string name);
     string stem;
-    stem = {"tests/cases/", name};
+    stem = {CASE_DIR, name};
     seg_mem[0] = '0;
     $readmemh({stem, "_seg.hex"}, seg_mem);
     $readmemh({stem, "_shot.hex"}, shot_mem);
@@ -469,6 +471,7 @@
   int core_release = 1 << 30;
   int apb_write_settled = 0;
   bit apb_write_busy = 1'b0;
+  bit status_race = 1'b0;
 
   function automatic logic [2:0] status_model();
     logic [2:0] bits;
@@ -502,7 +505,8 @@
       if (!enable_model && cycle >= ports_closed_from && (shot_ready || ref_ready)) begin
         fail("an input port is ready while the block is not enabled");
       end
-      if (term_push == term_pop && !apb_write_busy && cycle > apb_write_settled && rst_n && cycle >= core_down_until) begin
+      if (term_push == term_pop && !apb_write_busy && !status_race && cycle > apb_write_settled && rst_n
+          && cycle >= core_down_until) begin
         quiet_cycles <= quiet_cycles + 1;
       end else begin
         quiet_cycles <= 0;
@@ -1009,7 +1013,7 @@
   endtask
 
   task automatic apb_register_map();
-    logic [11:0] unmapped [12] = '{12'h024, 12'h028, 12'h02C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400,
+    logic [11:0] unmapped [12] = '{12'h028, 12'h02C, 12'h030, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400,
                                    12'h800, 12'hFFC, 12'h404, 12'h808};
 
     // reset values
@@ -1022,6 +1026,7 @@
     expect_read(FIELD_COUNT, 32'd0, 1'b0);
     expect_read(FLAG_COUNT, 32'd0, 1'b0);
     expect_read(ID, ID_VALUE, 1'b0);
+    expect_read(FIRST_FAIL, 32'd0, 1'b0);
 
     // byte strobes and ignored address bits
     expect_write(THRESHOLD, 32'hDEAD_BEEF, 4'b0001, 1'b0);
@@ -1050,7 +1055,7 @@
     expect_read(CTRL, 32'd0, 1'b0);
 
     // read-only registers ignore writes without an error
-    for (int index = 0; index < 5; index++) begin
+    for (int index = 0; index < 6; index++) begin
       expect_write(TILE_COUNT + 12'(4 * index), 32'hFFFF_FFFF, 4'b1111, 1'b0);
     end
     expect_write(STATUS, 32'hFFFF_FEFF, 4'b1111, 1'b0);
@@ -1059,6 +1064,7 @@
     expect_read(FIELD_COUNT, 32'd0, 1'b0);
     expect_read(FLAG_COUNT, 32'd0, 1'b0);
     expect_read(ID, ID_VALUE, 1'b0);
+    expect_read(FIRST_FAIL, 32'd0, 1'b0);
     expect_read(STATUS, 32'h100, 1'b0);
 
     // unmapped addresses fail, read zero and write nothing
@@ -1364,6 +1370,344 @@
     apb_reset_sweep();
   endtask
 
+  // Empty fields straight ahead of a tile end that comes long after the one ahead and finds its reference in,
+  // with res_ready high throughout, so the latency rule applies to it in full. Both revisions miss the rule
+  // here, so the run stays out of design.json and is started by hand.
+  task automatic test_trailer_latency();
+    watchdog_cycles = 5000;
+    bring_up(20, 1'b1);
+
+    // both reference tiles in before the first shot beat
+    ref_limit = seg(0, REF_END);
+    set_enable(1'b1);
+    while (ref_accepted < seg(0, REF_END)) begin
+      @(posedge clk);
+    end
+    run_segment(0, 1'b1, 3000);
+
+    // the rule's conditions at every tile end
+    for (int index = 0; index < term_push; index++) begin
+      if (term_kind[index] == 1 && (!term_refs_ready[index] || !term_spaced[index])) begin
+        fail($sformatf("tile end of cycle %0d taken before its reference or within %0d cycles of the one ahead",
+                       term_cycle[index], LATENCY_SPACING));
+      end
+    end
+  endtask
+
+  // FIRST_FAIL, with its expected values from the case at each check
+
+  localparam int CHECK_DEPTH = 256;
+  localparam int SWEEP_LEAD = 9;
+
+  // The trials start ten cycles ahead of offset 36, at which the clearing write meets the capture.
+  localparam int SWEEP_FIRST = 26;
+
+  logic [31:0] check_mem [CHECK_DEPTH];
+  int check_count = 0;
+  int check_ptr = 0;
+  logic [31:0] first_fail_model = '0;
+
+  task automatic load_checks(input string name);
+    check_mem[0] = '0;
+    $readmemh({CASE_DIR, name, "_reg.hex"}, check_mem);
+    check_count = int'(check_mem[0]);
+    if (check_count < 1 || check_count >= CHECK_DEPTH) begin
+      fail({"cannot read the FIRST_FAIL checks of ", name});
+      $finish;
+    end
+  endtask
+
+  function automatic logic [31:0] next_check();
+    check_ptr++;
+    if (check_ptr > check_count) begin
+      fail("more FIRST_FAIL checks than the case holds");
+      return '0;
+    end
+    return check_mem[check_ptr];
+  endfunction
+
+  function automatic string describe_first_fail(input logic [31:0] value);
+    if (!value[31]) begin
+      return "invalid";
+    end
+    return $sformatf("tile (%0d,%0d) fail %0d flagged %0d index_mismatch %0d field %0d", value[2:0], value[5:3],
+                     value[6], value[7], value[8], value[23:16]);
+  endfunction
+
+  task automatic expect_first_fail(input string when);
+    logic [31:0] data;
+    bit error;
+    apb_read(FIRST_FAIL, data, error);
+    if (error || data !== first_fail_model) begin
+      fail($sformatf("FIRST_FAIL reads %08h with apb_pslverr %0d %s, expected %08h", data, error, when,
+                     first_fail_model));
+      $display("  read %s, expected %s", describe_first_fail(data), describe_first_fail(first_fail_model));
+    end
+  endtask
+
+  task automatic first_fail_segment(input int index, input int limit = 8000);
+    run_segment(index, 1'b1, limit);
+    first_fail_model = next_check();
+    expect_first_fail($sformatf("after segment %0d", index));
+  endtask
+
+  task automatic clear_first_fail();
+    clear_status(3'b001);
+    first_fail_model = '0;
+    expect_first_fail("after the clearing write");
+    expect_read(STATUS, {23'd0, 1'b1, 5'd0, status_model()}, 1'b0);
+  endtask
+
+  // only a write of 1 to STATUS bit 0 through its byte strobe clears it
+  task automatic first_fail_writes();
+    clear_status(3'b110);
+    expect_read(STATUS, 32'h101, 1'b0);
+    expect_first_fail("after clearing STATUS bits 1 and 2");
+    expect_write(STATUS, 32'hFFFF_FFFE, 4'b1111, 1'b0);
+    expect_write(STATUS, 32'h0000_0001, 4'b1110, 1'b0);
+    expect_write(STATUS, 32'h0000_0001, 4'b0000, 1'b0);
+    expect_write(FIRST_FAIL, 32'h0000_0001, 4'b1111, 1'b0);
+    expect_write(FIRST_FAIL, 32'h0000_0000, 4'b1111, 1'b0);
+    expect_write(FIRST_FAIL | 12'h003, 32'h0000_0000, 4'b1111, 1'b0);
+    expect_read(STATUS, 32'h101, 1'b0);
+    expect_first_fail("after writes that do not clear it");
+    expect_read(FIRST_FAIL | 12'h002, first_fail_model, 1'b0);
+    clear_first_fail();
+    expect_write(FIRST_FAIL, 32'hFFFF_FFFF, 4'b1111, 1'b0);
+    expect_first_fail("after a write to the cleared register");
+  endtask
+
+  // The first tile of a trial is released against a read of FIRST_FAIL, the second against a write that clears it.
+  // The release moves one clk cycle a trial while both accesses start at fixed pclk edges, so the sweep meets every
+  // cycle of the crossing.
+
+  int sweep_reads_before = 0;
+  int sweep_reads_after = 0;
+  int sweep_cleared_before = 0;
+  int sweep_met = 0;
+  int sweep_cleared_after = 0;
+  bit irq_watch = 1'b0;
+  bit irq_dropped = 1'b0;
+
+  always @(posedge clk) begin
+    if (irq_watch && irq !== 1'b1) begin
+      irq_dropped <= 1'b1;
+    end
+  end
+
+  task automatic sweep_trial(input int beat, input int record, input int offset);
+    logic [31:0] capture;
+    logic [31:0] data;
+    logic [31:0] status;
+    bit error;
+    bit completed;
+
+    // read against the first capture
+    capture = next_check();
+    @(negedge pclk);
+    fork
+      begin
+        wait_cycles(offset);
+        shot_limit = beat + 1;
+      end
+      begin
+        repeat (SWEEP_LEAD) @(negedge pclk);
+        apb_read(FIRST_FAIL, data, error);
+      end
+    join
+    if (error || (data !== 32'd0 && data !== capture)) begin
+      fail($sformatf("FIRST_FAIL read at a capture returns %08h with apb_pslverr %0d, expected 0 or %08h", data, error,
+                     capture));
+    end else if (data === 32'd0) begin
+      sweep_reads_before++;
+    end else begin
+      sweep_reads_after++;
+    end
+    wait_records(record + 1, 2000, "first tile of a sweep trial");
+    first_fail_model = capture;
+    expect_first_fail("after the first tile of a sweep trial");
+
+    // clearing write against the second capture
+    capture = next_check();
+    status_race = 1'b1;
+    irq_dropped = 1'b0;
+    @(negedge pclk);
+    irq_watch = 1'b1;
+    fork
+      begin
+        wait_cycles(offset);
+        shot_limit = beat + 2;
+      end
+      begin
+        repeat (SWEEP_LEAD) @(negedge pclk);
+        apb_transfer(1'b1, STATUS, 32'h0000_0001, 4'b0001, data, error, completed);
+        if (!completed || error) begin
+          fail("clearing write of a sweep trial fails");
+        end
+      end
+    join
+    wait_records(record + 2, 2000, "second tile of a sweep trial");
+    wait_cycles(4);
+    irq_watch = 1'b0;
+    apb_read(STATUS, status, error);
+    apb_read(FIRST_FAIL, data, error);
+    if ((status & ~32'd1) !== 32'h100) begin
+      fail($sformatf("STATUS reads %08h in a sweep trial", status));
+    end
+    if (status[0]) begin
+      status_cleared[0] = status_sets[0] - 1;
+      first_fail_model = capture;
+      if (irq_dropped) begin
+        sweep_cleared_before++;
+      end else begin
+        sweep_met++;
+      end
+    end else begin
+      status_cleared[0] = status_sets[0];
+      first_fail_model = '0;
+      sweep_cleared_after++;
+    end
+    if (data !== first_fail_model) begin
+      fail($sformatf("FIRST_FAIL reads %08h with STATUS %08h after a clearing write at offset %0d, expected %08h",
+                     data, status, offset, first_fail_model));
+    end
+    status_race = 1'b0;
+    apb_write_settled = cycle + 4;
+    if (status[0]) begin
+      clear_first_fail();
+    end
+  endtask
+
+  task automatic first_fail_sweep(input int index);
+    int trials;
+    trials = (seg(index, SHOT_END) - seg(index, SHOT_START)) / 2;
+    clear_status(3'b111);
+    set_irq_enable(3'b001);
+    res_limit = seg(index, RES_END);
+    if (ref_limit < seg(index, REF_END)) begin
+      ref_limit = seg(index, REF_END);
+    end
+
+    // both reference tiles of the first trial in
+    while (ref_ptr < seg(index, REF_START) + 256) begin
+      @(posedge clk);
+    end
+    for (int trial = 0; trial < trials; trial++) begin
+      sweep_trial(seg(index, SHOT_START) + 2 * trial, seg(index, RES_START) + 2 * trial, SWEEP_FIRST + trial);
+    end
+    check_registers(seg(index, FLAG_TOTAL));
+    $display("%0d sweep trials: reads before the capture %0d, after %0d; writes before the record %0d, with it %0d, after it %0d",
+             trials, sweep_reads_before, sweep_reads_after, sweep_cleared_before, sweep_met, sweep_cleared_after);
+    if (sweep_reads_before == 0 || sweep_reads_after == 0) begin
+      fail("the read sweep does not cross the capture");
+    end
+    if (sweep_cleared_before == 0 || sweep_met == 0 || sweep_cleared_after == 0) begin
+      fail("the clearing sweep does not cross the capture");
+    end
+  endtask
+
+  task automatic test_first_fail();
+    logic [31:0] data;
+    bit error;
+    bit completed;
+    int tries;
+    watchdog_cycles = 60000;
+    load_checks(test_name);
+    bring_up(20, 1'b0);
+
+    // revision 2 register map
+    expect_read(ID, ID_VALUE, 1'b0);
+    expect_read(FIRST_FAIL, 32'd0, 1'b0);
+    expect_read(12'h028, 32'd0, 1'b1);
+    expect_write(12'h028, 32'hFFFF_FFFF, 4'b1111, 1'b1);
+
+    // captures and holds
+    for (int index = 0; index < 3; index++) begin
+      first_fail_segment(index);
+    end
+    first_fail_writes();
+    for (int index = 3; index < 8; index++) begin
+      first_fail_segment(index);
+      clear_first_fail();
+    end
+
+    first_fail_sweep(8);
+
+    first_fail_segment(9);
+    clear_first_fail();
+
+    // core reset in mid-traffic, with accesses in the first pclk cycle after it and after the clearing pass
+    run_segment(10, 1'b0, 6000, 1'b0);
+    first_fail_model = next_check();
+    expect_first_fail("before the core reset");
+    if (shot_ptr >= seg(10, SHOT_END) || shot_ptr <= seg(10, SHOT_START)) begin
+      fail("core reset does not fall in mid-traffic");
+    end
+    @(negedge clk);
+    core_reset_fall();
+    @(negedge clk);
+    core_reset_rise();
+    fork
+      expect_read(FIRST_FAIL, 32'd0, 1'b1);
+      restart_at(11);
+    join
+    first_fail_model = '0;
+    tries = 0;
+    forever begin
+      apb_read(FIRST_FAIL, data, error);
+      if (!error) begin
+        break;
+      end
+      tries++;
+      if (tries > 40) begin
+        fail("core never becomes ready after reset");
+        break;
+      end
+    end
+    if (data !== 32'd0) begin
+      fail($sformatf("FIRST_FAIL reads %08h in the first access after a core reset", data));
+    end
+    expect_read(STATUS, 32'h100, 1'b0);
+    first_fail_segment(11);
+
+    // APB reset alone, idle and across a clearing write
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (4) @(negedge pclk);
+    presetn = 1'b1;
+    expect_first_fail("after an APB reset");
+    status_race = 1'b1;
+    fork
+      begin
+        apb_transfer(1'b1, STATUS, 32'h0000_0001, 4'b0001, data, error, completed);
+        if (completed) begin
+          fail("access completes although presetn fell during it");
+        end
+      end
+      begin
+        repeat (3) @(negedge pclk);
+        presetn = 1'b0;
+        repeat (3) @(negedge pclk);
+      end
+    join
+    presetn = 1'b1;
+    apb_read(STATUS, data, error);
+    if (data[0]) begin
+      expect_first_fail("after a clearing write abandoned at an APB reset");
+    end else begin
+      status_cleared[0] = status_sets[0];
+      first_fail_model = '0;
+      expect_first_fail("after a clearing write performed before an APB reset");
+    end
+    status_race = 1'b0;
+    apb_write_settled = cycle + 4;
+    check_registers(seg(11, FLAG_TOTAL));
+
+    if (check_ptr != check_count) begin
+      fail($sformatf("%0d of %0d FIRST_FAIL checks made", check_ptr, check_count));
+    end
+  endtask
+
   // run selection
 
   initial begin
@@ -1382,6 +1726,8 @@
       "sequencing": test_sequencing();
       "core_reset": test_core_reset();
       "apb": test_apb();
+      "first_fail": test_first_fail();
+      "trailer_latency": test_trailer_latency();
       default: fail({"unknown test ", test_name});
     endcase
     wait_cycles(20);
