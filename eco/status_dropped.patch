diff --git a/doc/interface.rst b/doc/interface.rst
index ad2ce1c..131cade 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -259,7 +259,8 @@ bits  name              source reset  meaning
 7     ``core_reset``    core   1      the core is in reset
 8     ``done``          core   1      the core is idle and holds no command
 9     ``snap_busy``     ring   0      a snapshot is in progress
-31:10 zero
+10    ``dropped``       core   0      the window dropped an ID since the core last entered expand
+31:11 zero
 ===== ================= ====== ====== ============================================================
 
 The reset column gives the core fields during a core reset and the ring
@@ -271,6 +272,17 @@ reset and from the end of a clear or sweep until the next clear, start or
 sweep is taken, and a nop leaves it set. During a core reset ``busy`` and
 ``snap_busy`` may read 1, and they clear after it.
 
+``dropped`` is present from release 1.3, and bit 10 reads 0 in earlier
+releases. An ID that the window drops on any west lane sets it, including an
+ID taken in the first cycle of drain. The core clears it when it enters
+expand, from a start taken in idle or from a held start, and no other command
+or phase changes it. A dropped ID that does not wait behind earlier IDs of its
+lane sets the bit at the second ``clk`` edge after the edge at which the lane
+takes it. Every drop of a level has set it before the core enters sweep.
+``dropped`` and ``phase`` travel in one status word, so a read that shows
+expand never shows a drop of an earlier level, and a read that shows the
+level's sweep, or ``done`` after it, shows every drop of the level.
+
 Partition node registers (hop 1 + p for ``u_bank_<p>``) are all read-only and
 reset to 0 by the ring reset. Register ``4s + c`` holds counter c of
 sub-bank s:
diff --git a/doc/specification.rst b/doc/specification.rst
index b41d9f1..cf0b4d7 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -426,9 +426,9 @@ Status crossing
 ~~~~~~~~~~~~~~~
 
 A continuous request and acknowledge handshake copies the core's status word
-(phase, held, discarded, done) into the ring domain. The word is stable while
-a request is open, so this is a qualified crossing. The core reset flag has
-its own synchronizer.
+(phase, held, discarded, done and, from release 1.3, dropped) into the ring
+domain. The word is stable while a request is open, so this is a qualified
+crossing. The core reset flag has its own synchronizer.
 
 Command crossing and held command
 ---------------------------------
diff --git a/model/frontier_model.py b/model/frontier_model.py
index cd76943..59a93fa 100644
--- a/model/frontier_model.py
+++ b/model/frontier_model.py
@@ -32,6 +32,7 @@ REG_IDS_EMITTED = 6
 COUNTER_TAKEN, COUNTER_HITS, COUNTER_EVICTIONS, COUNTER_EMITTED = range(4)
 
 STATUS_REFUSED_BIT = 6
+STATUS_DROPPED_BIT = 10
 
 
 class ModelError(Exception):
@@ -162,6 +163,7 @@ class FrontierModel:
         self.held = None
         self.core_base = 0
         self.discarded = False
+        self.dropped = False
         self.done = True
         self.counters = Counters()
         self.level_rows = {}
@@ -220,6 +222,7 @@ class FrontierModel:
             self.phase = CLEAR
         elif code == CMD_START:
             self.phase = EXPAND
+            self.dropped = False
         elif code == CMD_SWEEP:
             self.phase = DRAIN
 
@@ -265,6 +268,7 @@ class FrontierModel:
         offset = offset_of(vertex, self.core_base)
         if not in_window(offset):
             self.counters.dropped = (self.counters.dropped + 1) & MASK32
+            self.dropped = True
             return None
         bank, sub_bank, row, _ = split_offset(offset)
         counter = self.counters.sub_banks[bank][sub_bank]
@@ -324,6 +328,11 @@ class FrontierModel:
     # status and ring
 
     def status(self):
+        """STATUS once the core fields have crossed, 6 ring cycles after the core's last change.
+
+        An ID taken in the first cycle of drain belongs to the level, so it is
+        offered before the sweep command here and sets dropped like any other.
+        """
         value = self.phase
         value |= int(self.held is not None) << 3
         value |= int(self.discarded) << 4
@@ -331,6 +340,7 @@ class FrontierModel:
         value |= int(self.refused) << STATUS_REFUSED_BIT
         value |= int(self.in_reset) << 7
         value |= int(self.done and self.phase == IDLE and self.held is None) << 8
+        value |= int(self.dropped) << STATUS_DROPPED_BIT
         return value
 
     def snapshot(self):
diff --git a/rtl/top/frontier_builder.sv b/rtl/top/frontier_builder.sv
index 499d460..3af6722 100644
--- a/rtl/top/frontier_builder.sv
+++ b/rtl/top/frontier_builder.sv
@@ -50,6 +50,7 @@ module frontier_builder
   logic                  ctl_sweep;
   logic                  ctl_snapshot;
   logic                  ingress_idle;
+  logic                  ingress_dropped;
   logic                  egress_idle;
   logic [1:0][31:0]      counts;
   logic                  count_capture;
@@ -66,7 +67,7 @@ module frontier_builder
   logic                  snapshot_acknowledge;
   logic [2:0][31:0]      snapshot_counts;
   logic                  status_toggle;
-  logic [5:0]            status_word;
+  logic [6:0]            status_word;
   logic                  status_acknowledge;
 
   // west band to the stations and back
@@ -163,6 +164,7 @@ module frontier_builder
     .counts(counts),
     .count_capture(count_capture),
     .ingress_idle(ingress_idle),
+    .ingress_dropped(ingress_dropped),
     .egress_idle(egress_idle),
     .column_drained(column_drained),
     .column_walk_idle(column_walk_idle),
@@ -189,6 +191,7 @@ module frontier_builder
     .credit_return(slot_credit),
     .ids_accepted(counts[0]),
     .ids_dropped(counts[1]),
+    .any_dropped(ingress_dropped),
     .idle(ingress_idle)
   );
 
diff --git a/rtl/top/ingress.sv b/rtl/top/ingress.sv
index 3bec9a4..085b03f 100644
--- a/rtl/top/ingress.sv
+++ b/rtl/top/ingress.sv
@@ -16,6 +16,7 @@ module ingress
 
   output logic [31:0]                             ids_accepted,
   output logic [31:0]                             ids_dropped,
+  output logic                                    any_dropped,
   output logic                                    idle
 );
 
@@ -136,6 +137,8 @@ module ingress
     .count(ids_dropped)
   );
 
+  assign any_dropped = |dropped;
+
   // IDs past the grant hold a credit until the partition frees its FIFO entry
   always_ff @(posedge clk) begin
     if (!reset_n) begin
diff --git a/rtl/top/phase_control.sv b/rtl/top/phase_control.sv
index 147b224..5c3d04b 100644
--- a/rtl/top/phase_control.sv
+++ b/rtl/top/phase_control.sv
@@ -14,13 +14,14 @@ module phase_control
   output logic                  snapshot_acknowledge,
   output logic [1:0][31:0]      snapshot_counts,
   output logic                  status_toggle,
-  output logic [5:0]            status_word,
+  output logic [6:0]            status_word,
   input  logic                  status_acknowledge,
 
   // counters and status of the data path
   input  logic [1:0][31:0]      counts,
   output logic                  count_capture,
   input  logic                  ingress_idle,
+  input  logic                  ingress_dropped,
   input  logic                  egress_idle,
   input  logic [3:0]            column_drained,
   input  logic [3:0]            column_walk_idle,
@@ -55,6 +56,7 @@ module phase_control
   command_t              hold_code;
   logic [ID_BITS-1:0]    hold_base;
   logic                  discarded;
+  logic                  dropped;
   logic                  all_walk_idle;
   logic                  all_drained;
   logic                  egress_empty;
@@ -64,6 +66,7 @@ module phase_control
   logic                  command_new;
   logic                  take;
   logic                  start_clear;
+  logic                  start_expand;
   logic                  start_drain;
   logic                  start_sweep;
   logic                  snapshot_new;
@@ -110,6 +113,7 @@ module phase_control
   always_comb begin
     phase_next = phase;
     start_clear = 1'b0;
+    start_expand = 1'b0;
     start_drain = 1'b0;
     start_sweep = 1'b0;
     case (phase)
@@ -122,6 +126,7 @@ module phase_control
             end
             CMD_START: begin
               phase_next = PHASE_EXPAND;
+              start_expand = 1'b1;
             end
             default: begin
               phase_next = PHASE_DRAIN;
@@ -162,6 +167,7 @@ module phase_control
       settle <= '0;
       hold_valid <= 1'b0;
       discarded <= 1'b0;
+      dropped <= 1'b0;
       pass_base <= '0;
       east_pass_base <= '0;
       ingress_open <= 1'b0;
@@ -183,6 +189,11 @@ module phase_control
       if (take) begin
         discarded <= (phase == PHASE_EXPAND) & (hold_code != CMD_SWEEP);
       end
+      if (start_expand) begin
+        dropped <= 1'b0;
+      end else if (ingress_dropped) begin
+        dropped <= 1'b1;
+      end
       // the east band gets a copy of its own, so neither band's wire branches to the other
       if (start_clear) begin
         pass_base <= hold_base;
@@ -269,7 +280,7 @@ module phase_control
 
   always_ff @(posedge clk) begin
     if (reset_n & (status_toggle == status_returned)) begin
-      status_word <= {(phase == PHASE_IDLE) & ~hold_valid, discarded, hold_valid, phase};
+      status_word <= {dropped, (phase == PHASE_IDLE) & ~hold_valid, discarded, hold_valid, phase};
     end
   end
 
diff --git a/rtl/top/top_ring_node.sv b/rtl/top/top_ring_node.sv
index 97e9737..3571338 100644
--- a/rtl/top/top_ring_node.sv
+++ b/rtl/top/top_ring_node.sv
@@ -31,7 +31,7 @@ module top_ring_node
   input  logic [2:0][31:0]          snapshot_counts,
 
   input  logic                      status_toggle,
-  input  logic [5:0]                status_word,
+  input  logic [6:0]                status_word,
   output logic                      status_acknowledge
 );
 
@@ -44,7 +44,7 @@ module top_ring_node
   localparam logic [3:0] REG_IDS_EMITTED = 4'd6;
 
   // done set, everything else clear
-  localparam logic [5:0] STATUS_RESET = 6'b100000;
+  localparam logic [6:0] STATUS_RESET = 7'b0100000;
 
   logic synced_n;
   logic node_reset;
@@ -57,7 +57,7 @@ module top_ring_node
   logic [1:0]            command;
   logic                  refused;
   logic [2:0][31:0]      counts;
-  logic [5:0]            core_status;
+  logic [6:0]            core_status;
   logic                  snapshot_seen;
   logic                  status_seen;
 
@@ -128,7 +128,7 @@ module top_ring_node
   assign snapshot_refused = snapshot_write & (snapshot_busy | core_reset);
   assign performed = access & ~command_refused & ~snapshot_refused;
 
-  assign status = {22'd0, snapshot_busy, core_status[5], core_reset, refused, busy, core_status[4:0]};
+  assign status = {21'd0, core_status[6], snapshot_busy, core_status[5], core_reset, refused, busy, core_status[4:0]};
 
   always_comb begin
     case (ring_in_reg)
diff --git a/tests/test_model_dropped.py b/tests/test_model_dropped.py
new file mode 100644
index 0000000..1f39173
--- /dev/null
+++ b/tests/test_model_dropped.py
@@ -0,0 +1,207 @@
+import pathlib
+import random
+import sys
+
+import pytest
+
+sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
+
+import frontier_model as fm  # noqa: E402
+
+DROPPED = 1 << fm.STATUS_DROPPED_BIT
+BASE = 0x00300000
+KEPT = BASE + 0x1234
+OUTSIDE = BASE + fm.PASS_VERTICES
+
+
+def dropped(model):
+    return bool(model.status() & DROPPED)
+
+
+def read_dropped(model):
+    ack, value = model.ring_access(0, 0, fm.REG_STATUS, 0)
+    assert ack == 1
+    return bool(value & DROPPED)
+
+
+def expand():
+    model = fm.FrontierModel()
+    model.pass_base = BASE
+    assert model.write_command(fm.CMD_CLEAR)
+    model.run()
+    assert model.write_command(fm.CMD_START)
+    return model
+
+
+def expand_with_drop():
+    model = expand()
+    model.offer(KEPT)
+    assert model.offer(OUTSIDE) is None
+    return model
+
+
+# set and reset values
+
+def test_reset_value_is_zero():
+    model = fm.FrontierModel()
+    assert not dropped(model)
+    assert model.status() & (1 << 8)
+
+
+def test_kept_ids_leave_it_clear():
+    model = expand()
+    for offset in (0, 1, fm.PASS_VERTICES - 1):
+        model.offer(BASE + offset)
+    assert not dropped(model)
+
+
+@pytest.mark.parametrize("vertex", [BASE - 1, OUTSIDE, BASE + 0x80000000])
+def test_one_drop_sets_it(vertex):
+    model = expand()
+    assert not dropped(model)
+    model.offer(vertex)
+    assert dropped(model)
+    assert model.counters.dropped == 1
+
+
+def test_ring_read_carries_bit_10():
+    model = expand_with_drop()
+    assert read_dropped(model)
+    assert model.ring_access(0, 0, fm.REG_STATUS, 0)[1] & ~(DROPPED | 0x1FF) == 0
+
+
+# kept through the rest of the level
+
+def test_kept_through_drain_sweep_and_idle():
+    model = expand()
+    model.offer(KEPT)
+    # the last ID before the sweep command stands for one taken in the first cycle of drain
+    model.offer(OUTSIDE)
+    assert model.write_command(fm.CMD_SWEEP)
+    assert model.phase == fm.DRAIN and dropped(model)
+    model.finish_phase()
+    assert model.phase == fm.SWEEP and dropped(model)
+    assert model.finish_phase() == [KEPT]
+    assert model.phase == fm.IDLE and dropped(model)
+
+
+@pytest.mark.parametrize("code", [fm.NOP, fm.CMD_CLEAR, fm.CMD_SWEEP])
+def test_commands_that_do_not_enter_expand_keep_it(code):
+    model = expand_with_drop()
+    assert model.write_command(fm.CMD_SWEEP)
+    model.run()
+    assert model.write_command(code)
+    model.run()
+    assert model.phase == fm.IDLE
+    assert dropped(model)
+
+
+@pytest.mark.parametrize("code", [fm.NOP, fm.CMD_CLEAR, fm.CMD_START])
+def test_commands_discarded_in_expand_keep_it(code):
+    model = expand_with_drop()
+    assert model.write_command(code)
+    assert model.phase == fm.EXPAND
+    assert dropped(model)
+
+
+def test_ring_reset_keeps_it():
+    model = expand_with_drop()
+    model.ring_reset()
+    assert read_dropped(model)
+    assert model.write_command(fm.CMD_SWEEP)
+    model.run()
+    model.ring_reset()
+    assert read_dropped(model)
+
+
+def test_status_write_does_not_clear_it():
+    model = expand_with_drop()
+    assert model.ring_access(1, 0, fm.REG_STATUS, 0xFFFFFFFF) == (1, 0xFFFFFFFF)
+    assert dropped(model)
+
+
+def test_snapshot_leaves_it_alone():
+    model = expand_with_drop()
+    assert model.ring_access(1, 0, fm.REG_SNAPSHOT, 0)[0] == 1
+    assert dropped(model)
+    assert model.ring_access(0, 0, fm.REG_IDS_DROPPED, 0) == (1, 1)
+
+
+# cleared
+
+def test_start_from_idle_clears_it():
+    model = expand_with_drop()
+    assert model.write_command(fm.CMD_SWEEP)
+    model.run()
+    assert model.write_command(fm.CMD_START)
+    assert model.phase == fm.EXPAND
+    assert not dropped(model)
+    model.offer(KEPT + 1)
+    assert not dropped(model)
+
+
+@pytest.mark.parametrize("phase", [fm.CLEAR, fm.DRAIN, fm.SWEEP])
+def test_held_start_clears_it_when_it_enters_expand(phase):
+    model = expand_with_drop()
+    assert model.write_command(fm.CMD_SWEEP)
+    if phase == fm.SWEEP:
+        model.finish_phase()
+    elif phase == fm.CLEAR:
+        model.run()
+        assert model.write_command(fm.CMD_CLEAR)
+    assert model.phase == phase
+    assert model.write_command(fm.CMD_START)
+    assert model.held is not None and dropped(model)
+    while model.phase != fm.EXPAND:
+        assert dropped(model)
+        model.finish_phase()
+    assert not dropped(model)
+
+
+def test_core_reset_clears_it():
+    model = expand_with_drop()
+    model.assert_core_reset()
+    assert model.status() & (1 << 7)
+    assert not dropped(model)
+    model.release_core_reset()
+    assert not dropped(model)
+
+
+# against a plain statement of the rule
+
+def test_random_sequences_follow_the_rule():
+    rng = random.Random(5)
+    for _ in range(200):
+        model = fm.FrontierModel()
+        model.pass_base = BASE
+        assert model.write_command(fm.CMD_CLEAR)
+        model.run()
+        expected = False
+        for _ in range(40):
+            step = rng.randrange(7)
+            if step == 0 and model.phase == fm.EXPAND:
+                vertex = rng.choice([KEPT, OUTSIDE, BASE - 1 - rng.randrange(1000)])
+                if model.offer(vertex) is None:
+                    expected = True
+            elif step == 1:
+                before = model.phase
+                if model.write_command(rng.randrange(4)):
+                    if before == fm.IDLE and model.phase == fm.EXPAND:
+                        expected = False
+            elif step == 2 and model.phase not in (fm.IDLE, fm.EXPAND):
+                model.finish_phase()
+                if model.phase == fm.EXPAND:
+                    expected = False
+            elif step == 3:
+                model.ring_reset()
+            elif step == 4 and rng.random() < 0.2:
+                model.assert_core_reset()
+                assert not dropped(model)
+                model.release_core_reset()
+                expected = False
+                model.pass_base = BASE
+                assert model.write_command(fm.CMD_CLEAR)
+                model.run()
+            elif step == 5:
+                model.ring_access(1, 0, fm.REG_STATUS, rng.getrandbits(32))
+            assert dropped(model) == expected
diff --git a/eco/bench_dropped.diff b/eco/bench_dropped.diff
new file mode 100644
index 0000000..3b70ce1
--- /dev/null
+++ b/eco/bench_dropped.diff
@@ -0,0 +1,20 @@
+--- a/tb/frontier_builder_tb.sv
++++ b/tb/frontier_builder_tb.sv
+@@ -2293,6 +2293,8 @@
+     fail("watchdog: the run did not finish");
+   end
+ 
++  `include "status_dropped_cases.sv"
++
+   // main
+ 
+   initial begin
+@@ -2326,7 +2328,7 @@
+       "bound": test_bound();
+       "drain": test_drain();
+       "random": test_random();
+-      default: fail({"unknown test ", test_name});
++      default: test_status_dropped(test_name);
+     endcase
+ 
+     // a failure ends the run at the end of its time step, so the main process may still get here
diff --git a/model/gen_status_dropped.py b/model/gen_status_dropped.py
new file mode 100644
index 0000000..aaf7af1
--- /dev/null
+++ b/model/gen_status_dropped.py
@@ -0,0 +1,236 @@
+#!/usr/bin/env python3
+"""Write the STATUS.dropped scenario files tests/cases/status_dropped_*.hex from the reference model."""
+
+import argparse
+import pathlib
+import random
+import sys
+
+sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
+
+import frontier_model as fm  # noqa: E402
+import gen_cases as gc  # noqa: E402
+
+# lanes that carry the one dropped ID of each level in the latency case
+LATENCY_LANES = (0, 3, 6, 9, 12, 15, 5)
+# levels of the drain case, each a try at a drop in the first cycle of drain
+DRAIN_TRIES = 8
+
+
+def offer_lanes(model, lanes):
+    """Offer the lanes' IDs in the order that play uses."""
+    for index in range(max((len(ids) for ids in lanes), default=0)):
+        for ids in lanes:
+            if index < len(ids):
+                model.offer(ids[index])
+
+
+def finish_sweep(case, level):
+    model = case.model
+    level.core_base = model.core_base
+    case.command(fm.CMD_SWEEP)
+    model.finish_phase()
+    level.expected = model.expected_sweep()
+    if model.finish_phase() != level.expected:
+        raise fm.ModelError(f"{case.name}: sweep differs from its expected set")
+    level.counters = model.counters.copy()
+    case.levels.append(level)
+
+
+def play_counted(case, level, drops, **options):
+    """Play a level and hold it to the number of IDs that the window drops."""
+    before = case.model.counters.dropped
+    case.play(level, **options)
+    if level.counters.dropped - before != drops:
+        raise fm.ModelError(f"{case.name}: level {len(case.levels) - 1} drops "
+                            f"{level.counters.dropped - before} IDs, planned {drops}")
+
+
+def kept_lanes(rng, base, count):
+    return gc.spread([gc.kept_id(rng, base) for _ in range(count)])
+
+
+def with_drops(rng, base, lanes, count):
+    """Place count dropped IDs at random positions of random lanes."""
+    for _ in range(count):
+        ids = lanes[rng.randrange(fm.IN_LANES)]
+        ids.insert(rng.randrange(len(ids) + 1), gc.dropped_id(rng, base))
+    return lanes
+
+
+def one_drop(rng, base, lane):
+    lanes = [[] for _ in range(fm.IN_LANES)]
+    lanes[lane] = [gc.dropped_id(rng, base)]
+    return lanes
+
+
+def clear_only(case, base):
+    play_counted(case, gc.Level(gc.WRITE_BASE | gc.CLEAR, base), 0)
+
+
+def case_level():
+    case = gc.Case("status_dropped_level")
+    rng = random.Random(101)
+    base = 0x00D80000
+
+    # the window's first and last offsets are kept
+    lanes = kept_lanes(rng, base, 400)
+    lanes[0].insert(3, base)
+    lanes[15].insert(5, fm.vertex_of(fm.PASS_VERTICES - 1, base))
+    play_counted(case, gc.Level(gc.WRITE_BASE | gc.CLEAR | gc.START | gc.SWEEP, base, lanes=lanes), 0)
+    return case
+
+
+def case_lanes():
+    case = gc.Case("status_dropped_lanes")
+    rng = random.Random(103)
+    base = 0x41000000
+    clear_only(case, base)
+    for lane in range(fm.IN_LANES):
+        lanes = kept_lanes(rng, base, 64)
+        lanes[lane].insert(2, gc.dropped_id(rng, base))
+        play_counted(case, gc.Level(gc.START | gc.SWEEP, base, lanes=lanes), 1)
+    return case
+
+
+def case_drain():
+    case = gc.Case("status_dropped_drain")
+    rng = random.Random(107)
+    base = 0x00280000
+    clear_only(case, base)
+    for number in range(DRAIN_TRIES):
+        play_counted(case, gc.Level(gc.START | gc.SWEEP, base, lanes=one_drop(rng, base, (5 * number) % 16)), 1)
+    return case
+
+
+def case_start():
+    case = gc.Case("status_dropped_start")
+    rng = random.Random(109)
+    base = 0x9000_0000
+
+    # a start written in the sweep is held, and opens the next level
+    lanes = with_drops(rng, base, kept_lanes(rng, base, 300), 5)
+    play_counted(case, gc.Level(gc.WRITE_BASE | gc.CLEAR | gc.START | gc.SWEEP, base, lanes=lanes), 5,
+                 commands_in_sweep=(fm.CMD_START,))
+    if case.model.phase != fm.EXPAND:
+        raise fm.ModelError(f"{case.name}: the held start did not open expand")
+    level = gc.Level(gc.SWEEP, base, lanes=kept_lanes(rng, base, 120))
+    offer_lanes(case.model, level.lanes)
+    finish_sweep(case, level)
+
+    # a start from idle after a level with drops, then one without
+    play_counted(case, gc.Level(gc.START | gc.SWEEP, base, lanes=with_drops(rng, base, kept_lanes(rng, base, 100), 3)), 3)
+    play_counted(case, gc.Level(gc.START | gc.SWEEP, base, lanes=kept_lanes(rng, base, 100)), 0)
+    return case
+
+
+def case_keep():
+    case = gc.Case("status_dropped_keep")
+    rng = random.Random(113)
+    base = 0x0123_0000
+
+    # start, clear and nop in expand are discarded or do nothing
+    lanes = with_drops(rng, base, kept_lanes(rng, base, 600), 4)
+    play_counted(case, gc.Level(gc.WRITE_BASE | gc.CLEAR | gc.START | gc.SWEEP, base, lanes=lanes), 4,
+                 commands_in_expand=(fm.CMD_START, fm.CMD_CLEAR, fm.NOP))
+
+    # a clear in idle with a sweep held in it
+    level = gc.Level(gc.CLEAR | gc.SWEEP, base)
+    case.command(fm.CMD_CLEAR)
+    case.command(fm.CMD_SWEEP)
+    case.model.finish_phase()
+    finish_sweep_held(case, level)
+
+    # a sweep from idle
+    play_counted(case, gc.Level(gc.SWEEP, base), 0)
+    return case
+
+
+def finish_sweep_held(case, level):
+    """The held sweep has entered drain; finish it."""
+    model = case.model
+    if model.phase != fm.DRAIN:
+        raise fm.ModelError(f"{case.name}: the held sweep did not enter drain")
+    level.core_base = model.core_base
+    model.finish_phase()
+    level.expected = model.expected_sweep()
+    if model.finish_phase() != level.expected:
+        raise fm.ModelError(f"{case.name}: sweep differs from its expected set")
+    level.counters = model.counters.copy()
+    case.levels.append(level)
+
+
+def case_core_reset():
+    case = gc.Case("status_dropped_core_reset")
+    rng = random.Random(127)
+    base = 0x0600_0000
+    flags = gc.WRITE_BASE | gc.CLEAR | gc.START | gc.SWEEP
+
+    # a core reset in idle after a level with drops
+    play_counted(case, gc.Level(flags, base, lanes=with_drops(rng, base, kept_lanes(rng, base, 200), 6)), 6)
+    case.model.assert_core_reset()
+    case.model.release_core_reset()
+    play_counted(case, gc.Level(flags, base, lanes=kept_lanes(rng, base, 200)), 0)
+
+    # a core reset in expand after a drop
+    lanes = with_drops(rng, base, kept_lanes(rng, base, 100), 2)
+    case.play(gc.Level(gc.START | gc.RESET_TRAFFIC, base, lanes=lanes))
+    play_counted(case, gc.Level(flags, base, lanes=kept_lanes(rng, base, 200)), 0)
+    return case
+
+
+def case_ring_reset():
+    case = gc.Case("status_dropped_ring_reset")
+    rng = random.Random(131)
+    base = 0x7777_0000
+
+    # ring resets in idle and in expand after drops, then in idle without any
+    play_counted(case, gc.Level(gc.WRITE_BASE | gc.CLEAR | gc.START | gc.SWEEP, base,
+                                lanes=with_drops(rng, base, kept_lanes(rng, base, 200), 3)), 3)
+    case.model.ring_reset()
+    play_counted(case, gc.Level(gc.START | gc.SWEEP, base, lanes=with_drops(rng, base, kept_lanes(rng, base, 200), 2)), 2)
+    case.model.ring_reset()
+    play_counted(case, gc.Level(gc.START | gc.SWEEP, base, lanes=kept_lanes(rng, base, 200)), 0)
+    case.model.ring_reset()
+    return case
+
+
+def case_latency():
+    case = gc.Case("status_dropped_latency")
+    rng = random.Random(137)
+    base = 0x0001_0000
+    clear_only(case, base)
+    for lane in LATENCY_LANES:
+        play_counted(case, gc.Level(gc.START | gc.SWEEP, base, lanes=one_drop(rng, base, lane)), 1)
+    return case
+
+
+CASES = {
+    "status_dropped_level": case_level,
+    "status_dropped_lanes": case_lanes,
+    "status_dropped_drain": case_drain,
+    "status_dropped_start": case_start,
+    "status_dropped_keep": case_keep,
+    "status_dropped_core_reset": case_core_reset,
+    "status_dropped_ring_reset": case_ring_reset,
+    "status_dropped_latency": case_latency,
+}
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
+    parser.add_argument("names", nargs="*", default=sorted(CASES))
+    args = parser.parse_args()
+    out = pathlib.Path(args.out)
+    out.mkdir(parents=True, exist_ok=True)
+    for name in args.names:
+        case = CASES[name]()
+        lines = case.words()
+        lines[0] = f"// generated by model/gen_status_dropped.py from model/frontier_model.py, case {name}"
+        (out / f"{name}.hex").write_text("\n".join(lines) + "\n")
+        print(f"{name}: {len(case.levels)} levels, {len(lines)} lines")
+
+
+if __name__ == "__main__":
+    main()
diff --git a/tb/status_dropped_cases.sv b/tb/status_dropped_cases.sv
new file mode 100644
index 0000000..7468606
--- /dev/null
+++ b/tb/status_dropped_cases.sv
@@ -0,0 +1,542 @@
+  localparam logic [31:0] ST_DROPPED = 32'h1 << 10;
+  // reads this many ring cycles after a change show it: the status lag of 6 and one more
+  localparam int DROPPED_SETTLE = 7;
+  // clk edges from the command's ring edge to expand, the fourth and one more for a late synchronizer
+  localparam int DROPPED_ENTRY_EDGES = 5;
+  // clk edges from a take to the core's record of its drop: the filter register and the flag behind it
+  localparam int DROPPED_FILTER_EDGES = 2;
+  // clk edges from the sweep write's ring edge at which the drain case first offers its dropped ID
+  localparam int DROPPED_DRAIN_GUESS = 5;
+
+  bit dropped_polling = 1'b0;
+  int dropped_reads [$];
+
+  function automatic string dropped_text(input logic [31:0] status);
+    return $sformatf("dropped %0b, %s", status[10], status_text(status));
+  endfunction
+
+  function automatic void dropped_check(input logic [31:0] status, input bit value, input string where);
+    if (status[10] !== value)
+      fail($sformatf("%s: STATUS bit 10 (dropped) reads %0b, expected %0b (%s)", where, status[10], value,
+                     dropped_text(status)));
+  endfunction
+
+  task automatic dropped_expect(input bit value, input string where);
+    logic [31:0] status;
+    repeat (DROPPED_SETTLE) @(posedge ring_clk);
+    read_status(status);
+    dropped_check(status, value, where);
+  endtask
+
+  // the level's own IDs outside the window, from the case file
+  function automatic int level_drop_count(input int level);
+    int count = 0;
+    for (int lane = 0; lane < LANES_IN; lane++)
+      for (int index = 0; index < lv_lane_count[level][lane]; index++)
+        if (case_lane_id(level, lane, index) - lv_core_base[level] >= PASS)
+          count++;
+    return count;
+  endfunction
+
+  function automatic int level_only_lane(input int level);
+    for (int lane = 0; lane < LANES_IN; lane++)
+      if (lv_lane_count[level][lane] != 0)
+        return lane;
+    return -1;
+  endfunction
+
+  task automatic dropped_clear(input int level);
+    write_reg(0, REG_PASS_BASE, lv_base[level]);
+    command(CMD_CLEAR);
+    wait_idle("clear");
+  endtask
+
+  task automatic dropped_sweep(input int level, input bit value, input string where);
+    sb_load(level);
+    command(CMD_SWEEP);
+    wait_sweep_end(level, where);
+    sb_finish();
+    dropped_check(poll_status_value, value, {where, ", done"});
+  endtask
+
+  // one STATUS read every ring cycle until dropped_polling falls
+  task automatic dropped_poll_loop();
+    while (dropped_polling) begin
+      int tag;
+      ring_issue(1'b0, 0, REG_STATUS, 32'h0, 1'b0, tag);
+      dropped_reads.push_back(tag);
+      @(posedge ring_clk);
+    end
+  endtask
+
+  task automatic dropped_wait_entry(input int tag);
+    while (!ring_entry_edge.exists(tag))
+      @(posedge ring_clk);
+    if ($realtime < ring_entry_ns[tag])
+      #(ring_entry_ns[tag] - $realtime);
+  endtask
+
+  // no drop in a level
+
+  task automatic test_dropped_level();
+    logic [31:0] status;
+    load_case("status_dropped_level");
+    initial_reset();
+    if (level_drop_count(0) != 0)
+      fail("case file: the level without drops has IDs outside the window");
+    dropped_expect(1'b0, "after reset");
+    dropped_clear(0);
+    dropped_expect(1'b0, "after the clear");
+
+    command(CMD_START);
+    lanes_load(0);
+    while (!lanes_done()) begin
+      read_status(status);
+      dropped_check(status, 1'b0, "expand, every ID in the window");
+    end
+    wait_lanes_done(0);
+    dropped_expect(1'b0, "expand, every ID taken and kept");
+    dropped_sweep(0, 1'b0, "level without drops");
+    check_counters(0);
+    dropped_expect(1'b0, "idle after a level without drops");
+  endtask
+
+  // a drop on each west lane in turn
+
+  task automatic test_dropped_lanes();
+    load_case("status_dropped_lanes");
+    initial_reset();
+    dropped_clear(0);
+    for (int level = 1; level < level_count; level++) begin
+      int lane;
+      lane = level - 1;
+      if (level_drop_count(level) != 1 || lv_lane_count[level][lane] == 0)
+        fail($sformatf("case file: level %0d does not drop exactly one ID on lane %0d", level, lane));
+      command(CMD_START);
+      dropped_expect(1'b0, $sformatf("lane %0d: after the start", lane));
+      lanes_load(level);
+      wait_lanes_done(level);
+      dropped_expect(1'b1, $sformatf("lane %0d: expand after one drop on that lane", lane));
+      dropped_sweep(level, 1'b1, $sformatf("lane %0d: sweep after one drop", lane));
+    end
+    check_counters(level_count - 1);
+  endtask
+
+  // a drop in the first cycle of drain
+
+  // Each try offers one dropped ID at a single clk edge after the sweep write.
+  // The take is in the first cycle of drain when in_ready falls right behind
+  // it. An earlier take is a drop in expand and moves the next try one edge
+  // later, and an ID not taken moves it one edge earlier.
+  task automatic test_dropped_drain();
+    int offset;
+    int first_drain_offset;
+    bit late_seen;
+    int drops;
+    load_case("status_dropped_drain");
+    initial_reset();
+    dropped_clear(0);
+    offset = DROPPED_DRAIN_GUESS;
+    first_drain_offset = -1;
+    late_seen = 1'b0;
+    drops = 0;
+    for (int level = 1; level < level_count && !(first_drain_offset >= 0 && late_seen); level++) begin
+      int lane;
+      int tag;
+      flit_t result;
+      bit lost;
+      bit taken;
+      bit last_ready;
+      logic [31:0] value;
+      bit ack;
+      string where;
+      lane = level_only_lane(level);
+      if (lane < 0 || lv_lane_count[level][lane] != 1 || level_drop_count(level) != 1)
+        fail($sformatf("case file: level %0d is not one dropped ID on one lane", level));
+      if (offset < 3)
+        fail($sformatf("try %0d: the first cycle of drain is too close to the sweep write to place an ID", level));
+      where = $sformatf("try %0d, lane %0d, clk edge %0d after the sweep write", level, lane, offset);
+
+      command(CMD_START);
+      dropped_expect(1'b0, {where, ": after the start"});
+      poll_status(ST_BUSY, 0, 20, {where, ": busy after the start"});
+
+      sb_load(level);
+      ring_issue(1'b1, 0, REG_COMMAND, CMD_SWEEP, 1'b0, tag);
+      dropped_wait_entry(tag);
+      repeat (offset - 2) @(posedge clk);
+      #(0.1 * period_ns);
+      lanes_load(level);
+      repeat (2) @(posedge clk);
+      #(0.1 * period_ns);
+      taken = lane_index[lane] == lane_total[lane];
+      last_ready = in_ready[lane] === 1'b0;
+      if (!taken) begin
+        void'(lane_queue[lane].pop_back());
+        lane_total[lane]--;
+      end
+      lanes_enabled = 1'b0;
+
+      ring_wait(tag, result, lost);
+      if (lost || !result.ack)
+        fail({where, ": the sweep write was refused"});
+      note_command(CMD_SWEEP, ring_entry_ns[tag]);
+      wait_sweep_end(level, where);
+      sb_finish();
+
+      if (taken) begin
+        drops++;
+        if (last_ready) begin
+          first_drain_offset = offset;
+          $display("%s: dropped ID taken in the first cycle of drain", where);
+        end else begin
+          $display("%s: dropped ID taken in expand", where);
+        end
+      end else begin
+        late_seen = 1'b1;
+        $display("%s: dropped ID not taken, in_ready already low", where);
+      end
+      dropped_check(poll_status_value, taken, taken ? {where, ": done after the drop"}
+                                                     : {where, ": done after an ID that was not taken"});
+
+      ring_access(1'b1, 0, REG_SNAPSHOT, 32'h1, ack, value);
+      if (!ack)
+        fail({where, ": snapshot refused"});
+      read_reg(0, REG_IDS_DROPPED, value);
+      if (value != drops)
+        fail($sformatf("%s: IDS_DROPPED reads %0d, expected %0d", where, value, drops));
+
+      if (first_drain_offset >= 0)
+        offset = first_drain_offset + 1;
+      else
+        offset = taken ? offset + 1 : offset - 1;
+    end
+    if (first_drain_offset < 0)
+      fail("no try took a dropped ID in the first cycle of drain");
+    if (!late_seen)
+      fail("no try offered an ID after in_ready fell");
+  endtask
+
+  // a start clears it, also one held in a sweep
+
+  task automatic test_dropped_start();
+    logic [31:0] status;
+    load_case("status_dropped_start");
+    initial_reset();
+    if (level_drop_count(0) == 0 || level_drop_count(1) != 0 || level_drop_count(2) == 0 || level_drop_count(3) != 0)
+      fail("case file: the start case needs drops in levels 0 and 2 only");
+
+    open_level(0);
+    wait_lanes_done(0);
+    dropped_expect(1'b1, "level 0: expand after drops");
+
+    // a start held in a stalled sweep keeps it until expand is entered
+    sb_load(0);
+    hold_out_ready = 1'b1;
+    command(CMD_SWEEP);
+    poll_status(ST_PHASE, PHASE_SWEEP, 200, "level 0 sweep");
+    dropped_check(poll_status_value, 1'b1, "level 0: sweep");
+    expect_command(CMD_START, 1'b1, "start in sweep");
+    repeat (DROPPED_SETTLE) @(posedge ring_clk);
+    read_status(status);
+    if ((status & (ST_PHASE | ST_HELD)) != (PHASE_SWEEP | ST_HELD))
+      fail($sformatf("start held in sweep: STATUS reads %s", dropped_text(status)));
+    dropped_check(status, 1'b1, "start held in sweep");
+    repeat (300) @(posedge clk);
+    dropped_expect(1'b1, "start held in a stalled sweep");
+    hold_out_ready = 1'b0;
+    poll_status(ST_PHASE | ST_HELD, PHASE_EXPAND, 600, "held start after the sweep");
+    sb_finish();
+    dropped_check(poll_status_value, 1'b0, "first read of the expand entered by the held start");
+
+    lanes_load(1);
+    wait_lanes_done(1);
+    dropped_expect(1'b0, "level 1: expand without drops");
+    dropped_sweep(1, 1'b0, "level 1 sweep");
+
+    // a start from idle
+    command(CMD_START);
+    lanes_load(2);
+    wait_lanes_done(2);
+    dropped_expect(1'b1, "level 2: expand after drops");
+    dropped_sweep(2, 1'b1, "level 2 sweep");
+    command(CMD_START);
+    dropped_expect(1'b0, "level 3: start from idle after a level with drops");
+    lanes_load(3);
+    wait_lanes_done(3);
+    dropped_sweep(3, 1'b0, "level 3 sweep");
+    check_counters(3);
+  endtask
+
+  // drain, sweep, clear, nop, discarded commands and ring writes keep it
+
+  task automatic test_dropped_keep();
+    logic [31:0] status;
+    bit ack;
+    logic [31:0] value;
+    int tag;
+    flit_t result;
+    bit lost;
+    load_case("status_dropped_keep");
+    initial_reset();
+    if (level_drop_count(0) == 0)
+      fail("case file: level 0 of the keep case has no drops");
+
+    open_level(0);
+    wait_lanes_done(0);
+    dropped_expect(1'b1, "expand after drops");
+
+    // discarded in expand
+    expect_command(CMD_START, 1'b1, "start in expand");
+    repeat (DROPPED_SETTLE) @(posedge ring_clk);
+    read_status(status);
+    if ((status & (ST_PHASE | ST_DISCARDED)) != (PHASE_EXPAND | ST_DISCARDED))
+      fail($sformatf("start in expand: STATUS reads %s", dropped_text(status)));
+    dropped_check(status, 1'b1, "start discarded in expand");
+    expect_command(CMD_CLEAR, 1'b1, "clear in expand");
+    dropped_expect(1'b1, "clear discarded in expand");
+    expect_command(CMD_NOP, 1'b1, "nop in expand");
+    dropped_expect(1'b1, "nop in expand");
+    write_reg(0, REG_STATUS, 32'hFFFF_FFFF);
+    dropped_expect(1'b1, "STATUS written with ones in expand");
+
+    // drain and sweep, read while they run
+    sb_load(0);
+    ring_issue(1'b1, 0, REG_COMMAND, CMD_SWEEP, 1'b0, tag);
+    poll_other_mask = ST_PHASE;
+    poll_other_value = PHASE_SWEEP;
+    poll_status(ST_PHASE, PHASE_DRAIN, 200, "drain");
+    poll_other_mask = '0;
+    ring_wait(tag, result, lost);
+    if (lost || !result.ack)
+      fail("sweep in expand was refused");
+    note_command(CMD_SWEEP, ring_entry_ns[tag]);
+    if (poll_status_value[2:0] != PHASE_DRAIN)
+      fail($sformatf("no STATUS read showed the drain: %s", dropped_text(poll_status_value)));
+    dropped_check(poll_status_value, 1'b1, "drain");
+    poll_status(ST_PHASE, PHASE_SWEEP, 200, "sweep");
+    dropped_check(poll_status_value, 1'b1, "sweep");
+    expect_command(CMD_NOP, 1'b1, "nop in sweep");
+    dropped_expect(1'b1, "nop in sweep");
+    wait_idle("level 0 sweep");
+    sb_finish();
+    dropped_check(poll_status_value, 1'b1, "idle after the sweep");
+
+    // idle
+    expect_command(CMD_NOP, 1'b1, "nop in idle");
+    dropped_expect(1'b1, "nop in idle");
+    write_reg(0, REG_STATUS, ST_REFUSED | ST_DROPPED);
+    dropped_expect(1'b1, "STATUS written with refused and dropped in idle");
+    ring_access(1'b1, 0, REG_SNAPSHOT, 32'h1, ack, value);
+    if (!ack)
+      fail("snapshot in idle was refused");
+    dropped_expect(1'b1, "snapshot in idle");
+
+    // clear in idle, with a sweep held in it
+    sb_load(1);
+    expect_command(CMD_CLEAR, 1'b1, "clear in idle");
+    poll_status(ST_PHASE, PHASE_CLEAR, 100, "clear");
+    dropped_check(poll_status_value, 1'b1, "clear");
+    expect_command(CMD_SWEEP, 1'b1, "sweep in clear");
+    poll_status(ST_PHASE, PHASE_SWEEP, 600, "sweep held in the clear");
+    dropped_check(poll_status_value, 1'b1, "sweep held in the clear");
+    wait_idle("clear and held sweep");
+    sb_finish();
+    dropped_check(poll_status_value, 1'b1, "idle after the clear and sweep");
+
+    // sweep from idle
+    dropped_sweep(2, 1'b1, "sweep from idle");
+    check_counters(2);
+  endtask
+
+  // a core reset clears it
+
+  task automatic test_dropped_core_reset();
+    load_case("status_dropped_core_reset");
+    initial_reset();
+    if (level_drop_count(0) == 0 || level_drop_count(1) != 0 || level_drop_count(2) == 0 || level_drop_count(3) != 0)
+      fail("case file: the core reset case needs drops in levels 0 and 2 only");
+
+    run_level(0, 1'b1);
+    dropped_expect(1'b1, "idle after a level with drops");
+    dropped_core_reset("core reset in idle");
+    run_level(1, 1'b1);
+    dropped_expect(1'b0, "idle after a level without drops that followed the core reset");
+
+    open_level(2);
+    wait_lanes_done(2);
+    dropped_expect(1'b1, "expand after drops");
+    dropped_core_reset("core reset in expand");
+    run_level(3, 1'b1);
+    dropped_expect(1'b0, "idle after a level without drops that followed the core reset");
+  endtask
+
+  task automatic dropped_core_reset(input string where);
+    core_reset_begin();
+    repeat (RESET_ENTRY_CYCLES + 2) @(posedge clk);
+    poll_status(ST_CORE_RESET, ST_CORE_RESET, 20, where);
+    dropped_expect(1'b0, {where, ", during the reset"});
+    core_reset_end();
+    poll_status(ST_CORE_RESET, 0, 40, {where, ", release"});
+    dropped_expect(1'b0, {where, ", after the release"});
+  endtask
+
+  // a ring reset keeps it
+
+  task automatic test_dropped_ring_reset();
+    logic [31:0] status;
+    load_case("status_dropped_ring_reset");
+    initial_reset();
+    if (level_drop_count(0) == 0 || level_drop_count(1) == 0 || level_drop_count(2) != 0)
+      fail("case file: the ring reset case needs drops in levels 0 and 1 only");
+
+    run_level(0, 1'b1);
+    dropped_expect(1'b1, "idle after a level with drops");
+    dropped_ring_reset();
+    dropped_expect(1'b1, "idle after a ring reset");
+
+    open_level(1);
+    wait_lanes_done(1);
+    dropped_expect(1'b1, "expand after drops");
+    dropped_ring_reset();
+    repeat (DROPPED_SETTLE) @(posedge ring_clk);
+    read_status(status);
+    if (status[2:0] != PHASE_EXPAND)
+      fail($sformatf("the core left expand during a ring reset: %s", dropped_text(status)));
+    dropped_check(status, 1'b1, "expand after a ring reset");
+    sweep_level(1);
+    dropped_expect(1'b1, "idle after the sweep");
+    check_counters(1);
+
+    command(CMD_START);
+    dropped_expect(1'b0, "after the start");
+    lanes_load(2);
+    wait_lanes_done(2);
+    dropped_sweep(2, 1'b0, "level without drops");
+    dropped_ring_reset();
+    dropped_expect(1'b0, "idle after a ring reset with no drop");
+    check_counters(2);
+  endtask
+
+  task automatic dropped_ring_reset();
+    ring_reset_begin();
+    repeat (RING_RESET_ENTRY_CYCLES + 4) @(posedge ring_clk);
+    ring_reset_end();
+    ring_settle();
+  endtask
+
+  // latency of a clear and of a set, read every ring cycle
+
+  // A read whose flit enters at ring edge e shows the core as it was at some
+  // point of the 6 ring cycles before e. It may not show the start's clear
+  // before the top node performs the start, nor the drop before the take, and
+  // it must show both once they are 6 ring cycles old.
+  task automatic test_dropped_latency();
+    load_case("status_dropped_latency");
+    initial_reset();
+    dropped_clear(0);
+    for (int level = 1; level < level_count; level++)
+      dropped_latency_try(level, level - 1, level > 1);
+    check_counters(level_count - 1);
+  endtask
+
+  task automatic dropped_latency_try(input int level, input int offset, input bit was_set);
+    int lane;
+    int tag;
+    flit_t result;
+    bit lost;
+    real start_ns;
+    real take_ns;
+    real clear_by_ns;
+    real set_by_ns;
+    real cleared_ns;
+    real set_ns;
+    string where;
+    lane = level_only_lane(level);
+    if (lane < 0 || lv_lane_count[level][lane] != 1 || level_drop_count(level) != 1)
+      fail($sformatf("case file: level %0d is not one dropped ID on one lane", level));
+    where = $sformatf("latency try %0d, lane %0d", level, lane);
+
+    dropped_reads.delete();
+    dropped_polling = 1'b1;
+    fork
+      dropped_poll_loop();
+    join_none
+    repeat (4) @(posedge ring_clk);
+
+    ring_issue(1'b1, 0, REG_COMMAND, CMD_START, 1'b0, tag);
+    ingress_opened_ns = $realtime;
+    ring_wait(tag, result, lost);
+    if (lost || !result.ack)
+      fail({where, ": start refused"});
+    note_command(CMD_START, ring_entry_ns[tag]);
+    start_ns = ring_entry_ns[tag];
+
+    // the take moves one clk edge against the ring clock from one try to the next
+    repeat (4) @(posedge ring_clk);
+    repeat (offset) @(posedge clk);
+    #(0.1 * period_ns);
+    lanes_load(level);
+    wait_lanes_done(level);
+    take_ns = first_take_ns;
+    repeat (DROPPED_SETTLE + 4) @(posedge ring_clk);
+    dropped_polling = 1'b0;
+    repeat (2) @(posedge ring_clk);
+
+    clear_by_ns = start_ns + DROPPED_ENTRY_EDGES * period_ns + 6 * RING_PERIOD_NS;
+    set_by_ns = take_ns + DROPPED_FILTER_EDGES * period_ns + 6 * RING_PERIOD_NS;
+    cleared_ns = -1.0;
+    set_ns = -1.0;
+    foreach (dropped_reads[n]) begin
+      real entry_ns;
+      bit value;
+      ring_wait(dropped_reads[n], result, lost);
+      if (lost || !result.ack)
+        fail({where, ": a STATUS read was lost or not acknowledged"});
+      entry_ns = ring_entry_ns[dropped_reads[n]];
+      value = result.data[10];
+      if (entry_ns <= start_ns) begin
+        if (value != was_set)
+          fail($sformatf("%s: a read that entered %0.1f ns before the start was performed reads dropped %0b",
+                         where, start_ns - entry_ns, value));
+      end else if (entry_ns <= take_ns) begin
+        if (value && entry_ns >= clear_by_ns)
+          fail($sformatf("%s: a read that entered %0.1f ns after the start reads dropped 1, cleared by %0.1f ns",
+                         where, entry_ns - start_ns, clear_by_ns - start_ns));
+        if (value && cleared_ns >= 0.0)
+          fail($sformatf("%s: a read that entered %0.1f ns before the dropped ID was taken reads dropped 1",
+                         where, take_ns - entry_ns));
+        if (!value && cleared_ns < 0.0)
+          cleared_ns = entry_ns;
+      end else begin
+        if (!value && entry_ns >= set_by_ns)
+          fail($sformatf("%s: a read that entered %0.1f ns after the take reads dropped 0, set by %0.1f ns",
+                         where, entry_ns - take_ns, set_by_ns - take_ns));
+        if (!value && set_ns >= 0.0)
+          fail($sformatf("%s: dropped fell back to 0 %0.1f ns after the take without a start", where,
+                         entry_ns - take_ns));
+        if (value && set_ns < 0.0)
+          set_ns = entry_ns;
+      end
+    end
+    if (cleared_ns < 0.0 || set_ns < 0.0)
+      fail($sformatf("%s: no read showed the clear or the drop", where));
+    $display("%s: start cleared dropped by a read %0.1f ns after it (limit %0.1f), take at %0.3f ns set it by a read %0.1f ns after it (limit %0.1f)",
+             where, cleared_ns - start_ns, clear_by_ns - start_ns, take_ns, set_ns - take_ns, set_by_ns - take_ns);
+
+    dropped_sweep(level, 1'b1, $sformatf("%s sweep", where));
+  endtask
+
+  task automatic test_status_dropped(input string name);
+    case (name)
+      "status_dropped_level": test_dropped_level();
+      "status_dropped_lanes": test_dropped_lanes();
+      "status_dropped_drain": test_dropped_drain();
+      "status_dropped_start": test_dropped_start();
+      "status_dropped_keep": test_dropped_keep();
+      "status_dropped_core_reset": test_dropped_core_reset();
+      "status_dropped_ring_reset": test_dropped_ring_reset();
+      "status_dropped_latency": test_dropped_latency();
+      default: fail({"unknown test ", name});
+    endcase
+  endtask
