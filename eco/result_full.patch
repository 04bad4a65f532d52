diff --git a/model/acq_model.py b/model/acq_model.py
index 82d5a57..91aa421 100644
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -22,12 +22,27 @@ CORDIC_START = 9944
 CORDIC_STEPS = 12
 COMBINE_SHIFT = 13
 
+REGISTER_ID = 0x000
 REGISTER_CTRL = 0x004
+REGISTER_STATUS = 0x008
 REGISTER_CFAR = 0x00C
 REGISTER_THRESHOLD = 0x010
 REGISTER_TRIM = 0x020
 REGISTER_CODE = 0x040
 CODE_REGISTERS = 8
+REGISTER_DROP_COUNT = 0x0A8
+
+# block code "ACQ" and register interface revision 3
+ID_VALUE = 0x41435103
+
+STATUS_ENABLED = 1 << 0
+STATUS_BUSY = 1 << 1
+STATUS_CONFIG_BUSY = 1 << 2
+STATUS_CORE_RESET = 1 << 3
+STATUS_RESULT_FULL = 1 << 4
+
+RESULT_ENTRIES = 2
+COUNT_LIMIT = 0xFFFF
 
 CHIP_BITS = {1: 0b01, -1: 0b11, 0: 0b00}
 
@@ -410,6 +425,56 @@ def result_word(detection, strongest, sequence_number):
             | (sequence_number % 512) << 39)
 
 
+# Result port
+
+class ResultBuffer:
+    """The result port's two entries, stepped once per clk_core edge.
+
+    A drop is counted on the edge after it, as in the detector. rst_core_n empties the entries and
+    clears the count, while hresetn leaves both alone.
+    """
+
+    def __init__(self):
+        self.entries = []
+        self.drop_count = 0
+        self.dropped = False
+
+    @property
+    def valid(self):
+        return bool(self.entries)
+
+    @property
+    def full(self):
+        return len(self.entries) == RESULT_ENTRIES
+
+    def snapshot(self):
+        """RESULT_FULL and DROP_COUNT of a status snapshot taken on the next edge."""
+        return self.full, self.drop_count
+
+    def step(self, ready, arriving=None):
+        """One edge with res_ready as given and perhaps a new result. Returns the word transferred, or None."""
+        taken = self.entries.pop(0) if self.entries and ready else None
+        if self.dropped:
+            self.drop_count = min(self.drop_count + 1, COUNT_LIMIT)
+        self.dropped = False
+        if arriving is not None:
+            if len(self.entries) < RESULT_ENTRIES:
+                self.entries.append(arriving)
+            else:
+                self.dropped = True
+        return taken
+
+    def core_reset(self):
+        self.entries = []
+        self.drop_count = 0
+        self.dropped = False
+
+
+def status_word(enabled=False, busy=False, config_busy=False, core_reset=False, result_full=False):
+    return (STATUS_ENABLED * enabled | STATUS_BUSY * busy | STATUS_CONFIG_BUSY * config_busy
+            | STATUS_CORE_RESET * core_reset | STATUS_RESULT_FULL * result_full)
+
+
 # One fold, end to end
 
 @dataclass
diff --git a/model/test_model.py b/model/test_model.py
index fd1b264..0d5a386 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -104,6 +104,95 @@ def test_result_word_fields():
     assert word < 1 << 48
 
 
+def test_id_and_status_fields():
+    assert model.ID_VALUE >> 8 == int.from_bytes(b"ACQ", "big")
+    assert model.ID_VALUE & 0xFF == 3
+    assert model.status_word() == 0
+    assert model.status_word(enabled=True, result_full=True) == 0x11
+    assert model.status_word(True, True, True, True, True) == 0x1F
+
+
+# Result port
+
+def test_third_result_dropped():
+    buffer = model.ResultBuffer()
+    buffer.step(ready=False, arriving=10)
+    assert buffer.valid and not buffer.full
+    buffer.step(ready=False, arriving=11)
+    assert buffer.full and buffer.drop_count == 0
+
+    # the drop leaves both entries in place, and the count steps on the next edge
+    buffer.step(ready=False, arriving=12)
+    assert buffer.full and buffer.entries == [10, 11] and buffer.drop_count == 0
+    buffer.step(ready=False)
+    assert buffer.full and buffer.drop_count == 1
+
+    assert buffer.step(ready=True) == 10
+    assert not buffer.full and buffer.valid
+    assert buffer.step(ready=True) == 11
+    assert not buffer.valid and buffer.drop_count == 1
+
+
+def test_flag_and_count_around_a_drop():
+    """Snapshots taken on the edges around a drop on edge D, as the interface's table gives them."""
+    for take_on_next_edge in (False, True):
+        buffer = model.ResultBuffer()
+        buffer.step(ready=False, arriving=0)
+        buffer.step(ready=False, arriving=1)
+        snapshots = [buffer.snapshot()]
+        buffer.step(ready=False, arriving=2)
+        snapshots.append(buffer.snapshot())
+        buffer.step(ready=take_on_next_edge)
+        snapshots.append(buffer.snapshot())
+        buffer.step(ready=False)
+        snapshots.append(buffer.snapshot())
+
+        # edges D, D + 1, D + 2 and D + 3
+        if take_on_next_edge:
+            assert snapshots == [(True, 0), (True, 0), (False, 1), (False, 1)]
+        else:
+            assert snapshots == [(True, 0), (True, 0), (True, 1), (True, 1)]
+
+
+def test_arrival_with_transfer_kept():
+    buffer = model.ResultBuffer()
+    buffer.step(ready=False, arriving=1)
+    buffer.step(ready=False, arriving=2)
+    assert buffer.step(ready=True, arriving=3) == 1
+    assert buffer.full and buffer.entries == [2, 3] and buffer.drop_count == 0
+
+    # a word that arrives at an empty port can't leave on the same edge
+    empty = model.ResultBuffer()
+    assert empty.step(ready=True, arriving=7) is None
+    assert empty.entries == [7]
+
+
+def test_core_reset_empties_buffer():
+    buffer = model.ResultBuffer()
+    for word in range(3):
+        buffer.step(ready=False, arriving=word)
+    buffer.core_reset()
+    buffer.step(ready=False)
+    assert not buffer.valid and not buffer.full and buffer.drop_count == 0
+
+
+def test_full_needs_a_held_word():
+    """The testbench's rule: the flag can only be up after an edge where a word waited with res_ready low."""
+    rng = np.random.default_rng(13)
+    for ready_share in (0.0, 0.3, 0.9, 1.0):
+        buffer = model.ResultBuffer()
+        held = False
+        for cycle in range(4000):
+            ready = bool(rng.random() < ready_share)
+            arriving = cycle if rng.random() < 0.05 else None
+            held |= buffer.valid and not ready
+            buffer.step(ready, arriving)
+            if buffer.full:
+                assert held, (ready_share, cycle)
+        if ready_share == 1.0:
+            assert not held and buffer.drop_count == 0
+
+
 # Correlator
 
 def test_phase_structure_matches_direct():
diff --git a/rtl/acq_detect.sv b/rtl/acq_detect.sv
index 1af6d2f..4011c4f 100644
--- a/rtl/acq_detect.sv
+++ b/rtl/acq_detect.sv
@@ -22,7 +22,8 @@ module acq_detect
   output result_t           last_result,
   output logic              result_seen,
   output logic [15:0]       result_count,
-  output logic [15:0]       drop_count
+  output logic [15:0]       drop_count,
+  output logic              spare_valid
 );
 
   localparam int PAIRS = LAGS / 2;
@@ -701,8 +702,10 @@ module acq_detect
   // Two-entry result buffer
   // res_data is the head entry and spare_data the second one. A result that
   // arrives in the cycle a transfer frees an entry is kept.
+  // spare_valid leaves as a port of its own name, because synthesis names a
+  // register after the output port that it drives, and the layout of the
+  // metal-only change needs the register's release 1.5 name.
   logic transfer;
-  logic spare_valid;
   logic [47:0] spare_data;
   logic drop;
   logic dropped;
diff --git a/rtl/acq_pkg.sv b/rtl/acq_pkg.sv
index 29adb58..c4b5101 100644
--- a/rtl/acq_pkg.sv
+++ b/rtl/acq_pkg.sv
@@ -57,7 +57,9 @@ package acq_pkg;
   } result_t;
 
   // core state copied to the register side
+  // The full flag is the top field, so the other fields keep the bit indices, and the flop names, of release 1.5.
   typedef struct packed {
+    logic          result_full;
     logic          enabled;
     logic          busy;
     logic [15:0]   abort_count;
diff --git a/rtl/acq_regs.sv b/rtl/acq_regs.sv
index 01e0f86..5a98ef9 100644
--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -47,7 +47,7 @@ module acq_regs
   localparam logic [9:0] WORD_DROP_COUNT   = 10'h02A;
 
   // block code "ACQ" and the register interface's revision
-  localparam logic [31:0] ID_VALUE = 32'h41435102;
+  localparam logic [31:0] ID_VALUE = 32'h41435103;
 
   // peak threshold 0x40, window 32, scale 6.0, guard 2, train 2 (T = 8)
   localparam detect_config_t DETECT_DEFAULT = {16'h0040, 7'd32, 8'd48, 3'd2, 2'd2};
@@ -280,6 +280,7 @@ module acq_regs
       read_value[1] = status_registers.busy;
       read_value[2] = config_busy;
       read_value[3] = bus_core_reset;
+      read_value[4] = status_registers.result_full;
     end
 
     if (read_word == WORD_CFAR) begin
diff --git a/rtl/lishui_acq.sv b/rtl/lishui_acq.sv
index b2a787e..291c7a7 100644
--- a/rtl/lishui_acq.sv
+++ b/rtl/lishui_acq.sv
@@ -312,6 +312,7 @@ module lishui_acq
   logic        result_seen;
   logic [15:0] result_count;
   logic [15:0] drop_count;
+  logic        result_full;
 
   acq_detect u_detect (
     .clk            (core_clock),
@@ -331,7 +332,8 @@ module lishui_acq
     .last_result    (last_result),
     .result_seen    (result_seen),
     .result_count   (result_count),
-    .drop_count     (drop_count)
+    .drop_count     (drop_count),
+    .spare_valid    (result_full)
   );
 
   assign process_busy = corr_busy | estimate_busy | detect_busy;
@@ -351,6 +353,7 @@ module lishui_acq
   // registers and status
   acq_status_t status;
 
+  assign status.result_full = result_full;
   assign status.enabled = acq_enabled;
   assign status.busy = process_busy;
   assign status.abort_count = abort_count;
diff --git a/tb/lishui_acq_tb.sv b/tb/lishui_acq_tb.sv
index 8572626..f1617df 100644
--- a/tb/lishui_acq_tb.sv
+++ b/tb/lishui_acq_tb.sv
@@ -34,14 +34,15 @@ module lishui_acq_tb;
   localparam logic [11:0] REG_ABORT_COUNT = 12'h0A4;
   localparam logic [11:0] REG_DROP_COUNT = 12'h0A8;
 
-  localparam logic [31:0] ID_VALUE = 32'h4143_5102;
+  localparam logic [31:0] ID_VALUE = 32'h4143_5103;
   localparam logic [31:0] CTRL_DEFAULT = 32'hF0;
   localparam logic [31:0] CTRL_ENABLE = 32'hF1;
   localparam logic [31:0] STATUS_ENABLED = 32'h1;
   localparam logic [31:0] STATUS_BUSY = 32'h2;
   localparam logic [31:0] STATUS_CONFIG_BUSY = 32'h4;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h8;
-  localparam logic [31:0] STATUS_ALL = 32'hF;
+  localparam logic [31:0] STATUS_RESULT_FULL = 32'h10;
+  localparam logic [31:0] STATUS_ALL = 32'h1F;
 
   // every sample at I = +31, Q = -32, far from any case's data
   localparam logic [95:0] POISON = {8{12'h81F}};
@@ -260,8 +261,13 @@ module lishui_acq_tb;
   realtime     core_reset_release = -1.0e9;
   bit          reset_valid_reported = 0;
 
+  // last clk_core edge at which a word may have been held back, for the RESULT_FULL rule
+  realtime     last_hold = -1.0e9;
+
   task automatic sample_result_port();
     bit settling;
+    if (test_mode || (res_valid !== 1'b0 && res_ready !== 1'b1))
+      last_hold = $realtime;
     if (!monitor_on || test_mode)
       return;
     if (res_valid && res_ready) begin
@@ -618,8 +624,10 @@ module lishui_acq_tb;
     read_data = bus_data_at_edge;
     if (!write && waits > 0)
       fail($sformatf("read of 0x%03h took %0d wait states", address, waits));
-    if (!write && address[11:2] == REG_STATUS[11:2])
+    if (!write && address[11:2] == REG_STATUS[11:2]) begin
       check_core_reset_bit(read_data);
+      check_result_full_bit(read_data);
+    end
     if (write && waits > 8)
       fail($sformatf("write to 0x%03h was held for %0d cycles", address, waits));
     if (write && size == 3'd2 && is_config_register(address))
@@ -641,6 +649,14 @@ module lishui_acq_tb;
       fail($sformatf("STATUS reads 0x%08h after rst_core_n was high for %0d hclk edges", status, core_high_edges));
   endtask
 
+  // Both entries can only fill while a word waits with res_ready low. A snapshot is at most about
+  // 20 hclk cycles old, so 40 cycles after the last such edge the bit must read 0.
+  task automatic check_result_full_bit(input logic [31:0] status);
+    if (status[4] !== 1'b0 && $realtime - last_hold > 40.0 * BUS_PERIOD)
+      fail($sformatf("STATUS reads 0x%08h, but no word has waited at the result port for 40 hclk cycles",
+                     status));
+  endtask
+
   task automatic write_register(input logic [11:0] address, input logic [31:0] data);
     logic [31:0] unused;
     ahb_transfer(1, address, 3'd2, data, unused);
@@ -697,6 +713,105 @@ module lishui_acq_tb;
     check_register(REG_STATUS, expected, {what, ", STATUS"});
   endtask
 
+  // BUSY depends on where the core is in a fold, so these checks leave it out
+  localparam logic [31:0] STATUS_SETTLED = STATUS_ALL & ~STATUS_BUSY;
+
+  task automatic check_status_bits(input logic [31:0] mask, input logic [31:0] expected, input string what);
+    logic [31:0] status;
+    wait_snapshot();
+    read_register(REG_STATUS, status);
+    if ((status & mask) !== expected)
+      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h under mask 0x%08h", what, status, expected, mask));
+  endtask
+
+  task automatic wait_result_count(input int count, input realtime timeout, input string what);
+    logic [31:0] value;
+    realtime     limit;
+    limit = $realtime + timeout;
+    forever begin
+      read_register(REG_RESULT_COUNT, value);
+      if (value >= 32'(count))
+        break;
+      if ($realtime > limit)
+        stop($sformatf("%s: RESULT_COUNT stays %0d, waiting for %0d", what, value, count));
+      #1000;
+    end
+  endtask
+
+  // DROP_COUNT, RESULT_COUNT and STATUS read in turn while two results wait, until well after the
+  // next result is dropped. The drop leaves both entries full, so RESULT_FULL must never fall.
+  task automatic watch_drop(input int results, input int drops, input realtime timeout, input string what);
+    logic [31:0] dropped;
+    logic [31:0] produced;
+    logic [31:0] status;
+    realtime     limit;
+    realtime     produced_at;
+    int          reads_before;
+    int          reads_after;
+    int          full_reads;
+    string       problem;
+    string       fault;
+    limit = $realtime + timeout;
+    produced_at = -1.0;
+    reads_before = 0;
+    reads_after = 0;
+    full_reads = 0;
+    problem = "";
+    while (reads_after < 20) begin
+      read_register(REG_DROP_COUNT, dropped);
+      read_register(REG_RESULT_COUNT, produced);
+      read_register(REG_STATUS, status);
+      if (produced == 32'(results + 1) && produced_at < 0)
+        produced_at = $realtime;
+      full_reads += int'(status[4] === 1'b1);
+
+      fault = "";
+      if (status[4] !== 1'b1)
+        fault = $sformatf("STATUS reads 0x%08h with two results waiting", status);
+      else if (produced != 32'(results) && produced != 32'(results + 1))
+        fault = $sformatf("RESULT_COUNT reads %0d, expected %0d or %0d", produced, results, results + 1);
+      else if (dropped == 32'(drops) && reads_after > 0)
+        fault = $sformatf("DROP_COUNT fell back to %0d", dropped);
+      else if (dropped != 32'(drops) && dropped != 32'(drops + 1))
+        fault = $sformatf("DROP_COUNT reads %0d, expected %0d or %0d", dropped, drops, drops + 1);
+      else if (dropped == 32'(drops + 1) && produced != 32'(results + 1))
+        fault = $sformatf("DROP_COUNT reads %0d ahead of RESULT_COUNT, which reads %0d", dropped, produced);
+      else if (dropped == 32'(drops) && produced_at >= 0 && $realtime - produced_at > 40.0 * BUS_PERIOD)
+        fault = $sformatf("DROP_COUNT still reads %0d %0.0f ns after RESULT_COUNT read %0d", dropped,
+                          $realtime - produced_at, results + 1);
+      if (problem == "")
+        problem = fault;
+
+      if (dropped == 32'(drops + 1))
+        reads_after++;
+      else
+        reads_before++;
+      if ($realtime > limit) begin
+        if (problem == "")
+          problem = $sformatf("no drop within %0.0f ns", timeout);
+        break;
+      end
+    end
+    if (problem != "")
+      fail({what, ": ", problem});
+    else if (reads_before == 0)
+      fail($sformatf("bench: %s: the drop came before the first read", what));
+    $display("%0.0f ns: %s: %0d reads before DROP_COUNT stepped and %0d after, RESULT_FULL set in %0d of them",
+             $realtime, what, reads_before, reads_after, full_reads);
+  endtask
+
+  // res_ready high for exactly one transfer
+  task automatic take_one_result(output logic [47:0] word, input string what);
+    longint cycle;
+    int     waiting;
+    waiting = result_words.size();
+    ready_mode = 1;
+    for (int edge_count = 0; edge_count < 4 && result_words.size() == waiting; edge_count++)
+      @(posedge clk_core);
+    ready_mode = 0;
+    get_result(word, cycle, what, 0.0);
+  endtask
+
   // configuration: registers that a case leaves out go to their defaults first, CTRL last
   task automatic apply_config(input int slot);
     bit written [15];
@@ -1040,37 +1155,48 @@ module lishui_acq_tb;
     check_status(STATUS_ENABLED, "after the workload");
   endtask
 
-  // rst_core_n alone while fold 1 is processed and fold 2 collected
+  // rst_core_n alone with two results waiting, while fold 2 is processed and fold 3 collected
   task automatic run_reset_core();
     logic [47:0] word;
     logic [47:0] first;
     longint      cycle;
-    deadline = 130000.0;
+    deadline = 220000.0;
     load_case(0, "periodic");
     check_periodic_case();
     configure(0);
-    ready_mode = 1;
+    ready_mode = 0;
     start_stream(0, case_length[0], 1);
-    get_result(word, cycle, "fold 0", 40000.0);
-    check_exact(word, expect_words[0][0], 0, "fold 0 before rst_core_n");
 
-    // reset with poison offered around it
-    wait_pairs(2 * FOLD_PAIRS + 600);
-    poison_on = 1;
-    repeat (4)
-      @(posedge clk_adc);
-    #(random_time(2.0));
-    ready_mode = 0;
-    res_ready = 0;
-    pulse_core_reset();
-    resume_stream();
+    // folds 0 and 1 wait
+    wait_result_count(2, 60000.0, "folds 0 and 1 with res_ready low");
+    check_status_bits(STATUS_SETTLED, STATUS_ENABLED | STATUS_RESULT_FULL, "two results waiting before rst_core_n");
+    check_exact(res_data, expect_words[0][0], 0, "fold 0 waiting before rst_core_n");
+    if (stream_pairs > 3 * FOLD_PAIRS + 300)
+      stop("bench: two results were not waiting before fold 2 was processed");
 
-    // first cycle after the release
-    res_ready = 1;
-    ready_mode = 1;
-    bus_ready_time = $realtime;
-    check_register(REG_CTRL, CTRL_ENABLE, "first read after rst_core_n");
+    // reset with poison offered around it, while fold 2 is processed and fold 3 collected
+    wait_pairs(3 * FOLD_PAIRS + 600);
+    fork
+      begin
+        poison_on = 1;
+        repeat (4)
+          @(posedge clk_adc);
+        #(random_time(2.0));
+        pulse_core_reset();
+        resume_stream();
+      end
+      read_across_core_reset("rst_core_n with two results waiting");
+    join
+    check_register(REG_CTRL, CTRL_ENABLE, "second read after rst_core_n");
     check_config_registers("after rst_core_n");
+
+    // the reset emptied the buffer
+    check_status_bits(STATUS_RESULT_FULL | STATUS_CORE_RESET, 0, "first snapshot after rst_core_n");
+    check_counts(0, 0, 0, "first snapshot after rst_core_n");
+    if (res_valid !== 1'b0)
+      fail("res_valid is high after rst_core_n with two results waiting");
+    expect_no_result("after rst_core_n with two results waiting");
+    ready_mode = 1;
     capture_window(core_release_edge + 1, 400);
 
     get_result(first, cycle, "first fold after rst_core_n", 40000.0);
@@ -1083,6 +1209,59 @@ module lishui_acq_tb;
     check_counts(2, 0, 0, "after rst_core_n");
     check_status(STATUS_ENABLED, "after rst_core_n");
     check_core_reset_status();
+
+    // A long reset with two results waiting. The core's snapshot register keeps its last value
+    // while the core is held, so only a long reset shows whether the hclk side reads it.
+    ready_mode = 0;
+    wait_result_count(2, 60000.0, "two results with res_ready low before a long rst_core_n");
+    check_status_bits(STATUS_SETTLED, STATUS_ENABLED | STATUS_RESULT_FULL, "two results waiting before a long rst_core_n");
+    fork
+      begin
+        rst_core_n = 0;
+        core_reset_assert = $realtime;
+        reset_valid_reported = 0;
+        repeat (40)
+          @(posedge hclk);
+        #(random_time(BUS_PERIOD));
+        rst_core_n = 1;
+        core_reset_release = $realtime;
+        core_release_edge = adc_edges;
+      end
+      read_across_core_reset("a long rst_core_n with two results waiting");
+    join
+    check_status_bits(STATUS_RESULT_FULL | STATUS_CORE_RESET, 0, "first snapshot after a long rst_core_n");
+    if (res_valid !== 1'b0)
+      fail("res_valid is high after a long rst_core_n with two results waiting");
+    expect_no_result("after a long rst_core_n with two results waiting");
+  endtask
+
+  // STATUS read back to back across rst_core_n while two results wait. The first read that sees
+  // CORE_RESET may still hold the old snapshot, later ones during the reset read the snapshot
+  // fields as 0, and the first read after the reset reads CONFIG_BUSY alone.
+  task automatic read_across_core_reset(input string what);
+    logic [31:0] status;
+    int          reset_reads;
+    int          reads;
+    reset_reads = 0;
+    for (reads = 0; reads < 100; reads++) begin
+      read_register(REG_STATUS, status);
+      if (status[3] === 1'b1) begin
+        reset_reads++;
+        if (reset_reads > 1 && (status & (STATUS_RESULT_FULL | STATUS_BUSY | STATUS_ENABLED)) !== 0)
+          fail($sformatf("%s: STATUS reads 0x%08h in read %0d during the reset", what, status, reset_reads));
+      end else if (reset_reads > 0) begin
+        if (status !== STATUS_CONFIG_BUSY)
+          fail($sformatf("%s: first read after the reset gives STATUS 0x%08h, expected 0x%08h", what, status,
+                         STATUS_CONFIG_BUSY));
+        break;
+      end else if ((status & STATUS_RESULT_FULL) === 0) begin
+        fail($sformatf("%s: STATUS reads 0x%08h before the reset", what, status));
+      end
+    end
+    if (reset_reads == 0 || reads == 100)
+      fail($sformatf("%s: %0d of %0d STATUS reads saw CORE_RESET", what, reset_reads, reads));
+    $display("%0.0f ns: %s: %0d STATUS reads saw CORE_RESET, the next read 0x%08h", $realtime, what,
+             reset_reads, status);
   endtask
 
   // STATUS.CORE_RESET over AHB, during a long rst_core_n and across one of minimum length
@@ -1236,31 +1415,67 @@ module lishui_acq_tb;
     write_register(address, data);
   endtask
 
-  // hresetn alone: defaults, the fold under way still reports, then acquisition stops
+  // hresetn alone with two results waiting: defaults, the fold under way still reports, then
+  // acquisition stops
   task automatic run_reset_bus();
     logic [47:0] word;
+    logic [31:0] status;
     longint      cycle;
-    deadline = 80000.0;
+    int          reads;
+    deadline = 130000.0;
     check_register_access();
     bus_reset_with_writes(REG_THRESHOLD, 32'h0000_1234);
     check_config_registers("after hresetn with a write in its first cycle");
     check_bus_capture(32'h0000_5A3C);
 
+    // folds 0 and 1 wait while fold 2 is collected
     load_case(0, "periodic");
     configure(0);
-    ready_mode = 1;
+    ready_mode = 0;
     start_stream(0, case_length[0], 1);
-    wait_pairs(4000);
+    wait_result_count(2, 60000.0, "folds 0 and 1 with res_ready low");
+    check_status_bits(STATUS_SETTLED, STATUS_ENABLED | STATUS_RESULT_FULL, "two results waiting before hresetn");
+    if (stream_pairs > 3 * FOLD_PAIRS - 300)
+      stop("bench: two results were not waiting before the end of fold 2");
     pulse_bus_reset(2);
+
+    // STATUS reads CONFIG_BUSY alone from the first cycle until the next snapshot arrives. hresetn
+    // leaves the result buffer alone, so that snapshot shows both entries full again.
+    reads = 0;
+    do begin
+      read_register(REG_STATUS, status);
+      reads++;
+      if (reads == 1) begin
+        if (status !== STATUS_CONFIG_BUSY)
+          fail($sformatf("first read after hresetn: STATUS reads 0x%08h, expected 0x%08h", status,
+                         STATUS_CONFIG_BUSY));
+        check_register(REG_ID, ID_VALUE, "second read after hresetn");
+      end
+    end while ((status & (STATUS_RESULT_FULL | STATUS_BUSY | STATUS_ENABLED)) == 0 && reads < 20);
+    $display("%0.0f ns: STATUS after hresetn reads 0x%08h at read %0d", $realtime, status, reads);
+    if ((status & (STATUS_RESULT_FULL | STATUS_ENABLED)) !== (STATUS_RESULT_FULL | STATUS_ENABLED))
+      fail($sformatf("first snapshot after hresetn: STATUS reads 0x%08h at read %0d", status, reads));
     write_register(REG_THRESHOLD, 32'h0000_2345);
     check_config_registers("after hresetn in mid-fold");
+    check_counts(2, 0, 0, "two results waiting after hresetn");
 
-    get_result(word, cycle, "fold 0", 40000.0);
-    check_exact(word, expect_words[0][0], 0, "fold 0, finished after hresetn");
-    wait_pairs(2 * FOLD_PAIRS + 300);
+    // Freeing one entry lets fold 2, which finishes under the old set, join fold 1 without a drop.
+    take_one_result(word, "fold 0");
+    check_exact(word, expect_words[0][0], 0, "fold 0, waiting across hresetn");
+    check_status_bits(STATUS_RESULT_FULL, 0, "one result waiting after hresetn");
+    wait_result_count(3, 40000.0, "fold 2, finished after hresetn");
+    check_status_bits(STATUS_SETTLED, STATUS_RESULT_FULL, "fold 1 and fold 2 waiting, acquisition stopped");
+    expect_no_result("with res_ready low after hresetn");
+
+    ready_mode = 1;
+    get_result(word, cycle, "fold 1", 1000.0);
+    check_exact(word, expect_words[0][1], 1, "fold 1, waiting across hresetn");
+    get_result(word, cycle, "fold 2", 1000.0);
+    check_exact(word, expect_words[0][2], 2, "fold 2, finished after hresetn");
+    wait_pairs(4 * FOLD_PAIRS + 300);
     check_status(0, "one fold after hresetn");
     expect_no_result("after hresetn");
-    check_counts(1, 0, 0, "after hresetn");
+    check_counts(3, 0, 0, "after hresetn");
   endtask
 
   // the three resets at their minimum lengths from a random state, then a reset in each
@@ -1526,7 +1741,6 @@ module lishui_acq_tb;
   task automatic run_backpressure();
     logic [47:0] word;
     longint      cycle;
-    logic [31:0] count;
     deadline = 170000.0;
     load_case(0, "periodic");
     check_periodic_case();
@@ -1534,21 +1748,27 @@ module lishui_acq_tb;
     configure(0);
     start_stream(0, case_length[0], 1);
 
-    count = 0;
-    while (count < 3) begin
-      #2000;
-      read_register(REG_RESULT_COUNT, count);
-      if ($realtime > 90000.0)
-        stop("three results never produced while res_ready is low");
-    end
+    // one result waits, then two
+    wait_result_count(1, 40000.0, "fold 0 with res_ready low");
+    check_status_bits(STATUS_SETTLED, STATUS_ENABLED, "one result waiting");
+    wait_result_count(2, 20000.0, "fold 1 with res_ready low");
+    check_status_bits(STATUS_SETTLED, STATUS_ENABLED | STATUS_RESULT_FULL, "two results waiting");
+    check_exact(res_data, expect_words[0][0], 0, "fold 0 waiting at the port");
+
+    // fold 2 is dropped
+    watch_drop(2, 0, 20000.0, "fold 2 dropped");
     expect_no_result("while res_ready is low");
     if (!res_valid)
       fail("res_valid is low with two results waiting");
     check_counts(3, 0, 1, "with two results waiting");
 
-    ready_mode = 2;
-    get_result(word, cycle, "fold 0", 1000.0);
+    // one entry freed
+    take_one_result(word, "fold 0");
     check_exact(word, expect_words[0][0], 0, "fold 0 after waiting");
+    check_status_bits(STATUS_SETTLED, STATUS_ENABLED, "one of two taken");
+    check_counts(3, 0, 1, "one of two taken");
+
+    ready_mode = 2;
     get_result(word, cycle, "fold 1", 1000.0);
     check_exact(word, expect_words[0][1], 1, "fold 1 after waiting");
     get_result(word, cycle, "fold 3", 40000.0);
@@ -1559,14 +1779,11 @@ module lishui_acq_tb;
 
     // two more wait, and a clk_core capture hands them over
     ready_mode = 0;
-    while (count < 6) begin
-      #2000;
-      read_register(REG_RESULT_COUNT, count);
-      if ($realtime > 150000.0)
-        stop("folds 4 and 5 never produced while res_ready is low");
-    end
+    wait_result_count(6, 40000.0, "folds 4 and 5 with res_ready low");
     expect_no_result("before the capture");
+    check_status_bits(STATUS_SETTLED, STATUS_ENABLED | STATUS_RESULT_FULL, "folds 4 and 5 waiting");
     check_core_capture({9'd4, expect_words[0][4][38:0]}, {9'd5, expect_words[0][5][38:0]}, "clk_core capture");
+    check_status_bits(STATUS_SETTLED, STATUS_ENABLED, "after the capture");
     get_result(word, cycle, "fold 6, collected across the capture", 40000.0);
     check_exact(word, expect_words[0][6], 6, "fold 6 across the capture");
     check_counts(7, 0, 1, "after the capture");
