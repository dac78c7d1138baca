diff --git a/model/gemv_model.py b/model/gemv_model.py
--- a/model/gemv_model.py
+++ b/model/gemv_model.py
@@ -19,6 +19,10 @@ BAD_SEGMENT = 5
 STATUS_DONE = 0x2
 STATUS_ERROR = 0x4
 
+REG_STREAM_WAIT = 9
+STREAM_WAIT_LIMIT = 0xFFFFFFFF
+STREAM_WAIT_LAG = 2
+
 
 class JobError(Exception):
     def __init__(self, cause, beat, reason):
@@ -411,6 +415,65 @@ def partial_segments(stream, before):
     return segments
 
 
+# STREAM_WAIT
+
+class StreamWait:
+    """Register 9 as reads see it, one clk cycle at a time.
+
+    A cycle counts when BUSY is 1 and w_tvalid is 0. A read in cycle n
+    returns the cycles counted since the last accepted START or core reset
+    up to cycle n - 2. The register reset is not an input, since it leaves
+    the count alone.
+    """
+
+    def __init__(self):
+        self.total = 0
+        self.delayed = [0] * STREAM_WAIT_LAG  # totals of the last cycles, oldest first
+
+    def step(self, busy, valid, start=False, reset=False):
+        """Take one cycle. start: START accepted in it. Returns what a read in it returns."""
+        if start or reset:
+            self.total = 0
+            self.delayed = [0] * STREAM_WAIT_LAG
+        read = self.delayed[0]
+        if not (start or reset) and busy and not valid:
+            self.total = min(self.total + 1, STREAM_WAIT_LIMIT)
+        self.delayed = self.delayed[1:] + [self.total]
+        return read
+
+    def advance(self, busy, valid, cycles):
+        """Take many cycles alike, with no START or reset among them."""
+        if cycles <= 0:
+            return
+        step = 1 if busy and not valid else 0
+        totals = [min(self.total + step * (cycles - back), STREAM_WAIT_LIMIT) for back in range(STREAM_WAIT_LAG - 1, -1, -1)]
+        self.delayed = (self.delayed + totals)[-STREAM_WAIT_LAG:]
+        self.total = totals[-1]
+
+    def final(self):
+        """What every read returns from the second cycle after the job ends."""
+        return self.total
+
+
+def stream_wait_reads(busy, valid, starts=(), resets=()):
+    """STREAM_WAIT for a read in each cycle of a trace.
+
+    busy and valid give BUSY and w_tvalid cycle by cycle, starts the cycles in
+    which a START was accepted and resets those in which the core was in
+    reset. Rejected STARTs and the register reset have no input, since they
+    leave the count alone.
+    """
+    register = StreamWait()
+    starts = set(starts)
+    resets = set(resets)
+    return [register.step(b, v, n in starts, n in resets) for n, (b, v) in enumerate(zip(busy, valid))]
+
+
+def job_busy(accepted, ended, cycles):
+    """BUSY cycle by cycle for one job: from the cycle after START is accepted through the cycle in which it ends."""
+    return [1 if accepted < n <= ended else 0 for n in range(cycles)]
+
+
 # COMMAND LINE
 
 def read_hex(path):
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -285,5 +285,77 @@ class StreamTest(unittest.TestCase):
             self.assertEqual((outcome.accepted, outcome.status), (False, 0x204))
 
 
+class StreamWaitTest(unittest.TestCase):
+    def test_lag_of_two_cycles(self):
+        busy = gemv_model.job_busy(2, 9, 14)
+        reads = gemv_model.stream_wait_reads(busy, [0] * 14, starts=[2])
+        self.assertEqual(reads, [0, 0, 0, 0, 0, 1, 2, 3, 4, 5, 6, 7, 7, 7])
+
+    def test_offered_beats_are_not_counted(self):
+        busy = gemv_model.job_busy(0, 10, 14)
+        valid = [1, 1, 1, 0, 0, 1, 1, 0, 1, 1, 0, 0, 0, 0]
+        reads = gemv_model.stream_wait_reads(busy, valid, starts=[0])
+        self.assertEqual(reads[-1], 4)
+        self.assertEqual(reads[5], 1)
+
+    def test_read_at_the_end_of_a_job(self):
+        ended = 20
+        busy = gemv_model.job_busy(3, ended, 30)
+        reads = gemv_model.stream_wait_reads(busy, [0] * 30, starts=[3])
+        final = ended - 3
+        self.assertEqual(reads[ended], final - 2)
+        self.assertEqual(reads[ended + 1], final - 1)
+        self.assertEqual(reads[ended + 2:], [final] * (30 - ended - 2))
+
+    def test_start_clears(self):
+        busy = gemv_model.job_busy(0, 6, 20)
+        busy = [max(a, b) for a, b in zip(busy, gemv_model.job_busy(10, 14, 20))]
+        reads = gemv_model.stream_wait_reads(busy, [0] * 20, starts=[0, 10])
+        self.assertEqual(reads[9], 6)
+        self.assertEqual(reads[10:13], [0, 0, 0])
+        self.assertEqual(reads[13], 1)
+        self.assertEqual(reads[19], 4)
+
+    def test_abort_and_start_in_one_cycle(self):
+        busy = [1] * 12
+        reads = gemv_model.stream_wait_reads(busy, [0] * 12, starts=[0, 6])
+        self.assertEqual(reads[6], 0)
+        self.assertEqual(reads[11], 3)
+
+    def test_rejected_start_changes_nothing(self):
+        busy = gemv_model.job_busy(0, 5, 12)
+        reads = gemv_model.stream_wait_reads(busy, [0] * 12, starts=[0])
+        self.assertEqual(reads[7:], [5] * 5)
+
+    def test_core_reset_drops_the_count(self):
+        busy = gemv_model.job_busy(0, 9, 16)
+        for cycle in range(6, 10):
+            busy[cycle] = 0
+        reads = gemv_model.stream_wait_reads(busy, [0] * 16, starts=[0], resets=range(5, 10))
+        self.assertEqual(reads[5], 0)
+        self.assertEqual(reads[10:], [0] * 6)
+
+    def test_stop_at_the_limit(self):
+        register = gemv_model.StreamWait()
+        register.step(0, 0, start=True)
+        register.advance(1, 0, gemv_model.STREAM_WAIT_LIMIT - 3)
+        reads = [register.step(1, 0) for _ in range(6)]
+        limit = gemv_model.STREAM_WAIT_LIMIT
+        self.assertEqual(reads, [limit - 4, limit - 3, limit - 2, limit - 1, limit, limit])
+        register.advance(1, 0, 1000)
+        self.assertEqual(register.final(), limit)
+        self.assertEqual(register.step(0, 0, start=True), 0)
+        self.assertEqual(register.final(), 0)
+
+    def test_advance_matches_steps(self):
+        stepped = gemv_model.StreamWait()
+        jumped = gemv_model.StreamWait()
+        for busy, valid, cycles in ((1, 0, 7), (1, 1, 3), (0, 0, 1), (1, 0, 1), (1, 0, 2)):
+            for _ in range(cycles):
+                stepped.step(busy, valid)
+            jumped.advance(busy, valid, cycles)
+            self.assertEqual((stepped.total, stepped.delayed), (jumped.total, jumped.delayed))
+
+
 if __name__ == "__main__":
     unittest.main()
