diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,20 +1,20 @@
 {
   "top": "rdt",
   "files": [
-    "rtl/rdt_sync.sv",
-    "rtl/rdt_reset_sync.sv",
-    "rtl/rdt_clock_gate.sv",
-    "rtl/rdt_sram.sv",
-    "rtl/rdt_cdc_handshake.sv",
-    "rtl/rdt_host_if.sv",
-    "rtl/rdt_ingress.sv",
-    "rtl/rdt_delay_model.sv",
-    "rtl/rdt_window.sv",
-    "rtl/rdt_coef_store.sv",
-    "rtl/rdt_interpolator.sv",
-    "rtl/rdt_freq_shift.sv",
-    "rtl/rdt_egress.sv",
-    "rtl/rdt.sv"
+    "build/eco/rtl/rdt_sync.sv",
+    "build/eco/rtl/rdt_reset_sync.sv",
+    "build/eco/rtl/rdt_clock_gate.sv",
+    "build/eco/rtl/rdt_sram.sv",
+    "build/eco/rtl/rdt_cdc_handshake.sv",
+    "build/eco/rtl/rdt_host_if.sv",
+    "build/eco/rtl/rdt_ingress.sv",
+    "build/eco/rtl/rdt_delay_model.sv",
+    "build/eco/rtl/rdt_window.sv",
+    "build/eco/rtl/rdt_coef_store.sv",
+    "build/eco/rtl/rdt_interpolator.sv",
+    "build/eco/rtl/rdt_freq_shift.sv",
+    "build/eco/rtl/rdt_egress.sv",
+    "build/eco/rtl/rdt.sv"
   ],
   "inc": [],
   "clocks": [
@@ -27,9 +27,9 @@
   ],
   "bench": {
     "top": "rdt_tb",
-    "files": ["tb/rdt_tb.sv"],
+    "files": ["build/eco/tb/rdt_tb.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["build/eco/tests/cases"],
     "seconds": 12,
     "timescale": "1ns/1ps",
     "plusargs": [
@@ -47,7 +47,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/rdt_model.py",
+  "model": "build/eco/model/rdt_model.py",
   "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
   "platform": "sky130hd",
   "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -35,6 +35,9 @@
 OP_WAIT_HCLK = 0x14
 OP_LATE_RACE = 0x15
 OP_TEST_MODE = 0x16
+OP_STRICT = 0x17
+OP_FILL = 0x18
+OP_FIRST_CUTS = 0x19
 
 # responses
 OKAY = 0
@@ -53,6 +56,7 @@
 # expected entry flags
 F_OVERRUN = 0x01
 F_JUMP = 0x02
+F_FIRST = 0x04
 F_MARKER = 0x10
 F_END = 0x20
 
@@ -146,6 +150,7 @@
         self.entries = []
         self.emitted = 0
         self.epoch_next = False
+        self.staged = None
 
     # raw operations
     def op(self, code, detail=0, a=0, b=0, c=0):
@@ -170,6 +175,7 @@
     def collect(self):
         for entry in self.core.output[self.emitted:]:
             flags = (F_OVERRUN if entry.overrun else 0) | (F_JUMP if entry.jump else 0)
+            flags |= F_FIRST if entry.first else 0
             self.entries.append((flags, entry.pair.last(), entry.data))
         self.emitted = len(self.core.output)
 
@@ -215,6 +221,26 @@
         self.wait(cycles)
         self.core.mark_settled()
 
+    def fill(self, count, seed):
+        """Filler beats at the full rate, outputs not checked."""
+        state = seed
+        samples = []
+        for _ in range(count):
+            state = (state * 1664525 + 1013904223) & rm.MASK32
+            samples.extend(rm.signed(state >> (8 * n), 8) for n in range(4))
+        self.op(OP_CHECKING, 0)
+        self.op(OP_FILL, 0, count, seed)
+        self.core.evaluating = False
+        for start in range(0, len(samples), 4096):
+            self.core.feed(samples[start:start + 4096])
+            self.core.advance()
+        self.core.evaluating = True
+        self.emitted = len(self.core.output)
+        # the evaluator may still be catching up when the stream stops
+        backlog = self.core.written - self.core.last_issued
+        self.settle(60 + backlog)
+        self.op(OP_CHECKING, 1)
+
     # host
     def enable(self, value=True):
         self.write(CONTROL, 1 if value else 0)
@@ -223,6 +249,14 @@
     def stage(self, load):
         for n, value in enumerate(load.registers()):
             self.write(X_LO + 4 * n, value)
+        self.staged = load.registers()
+
+    def stage_changed(self, load):
+        """Write only the staging registers that differ from the last load."""
+        for n, value in enumerate(load.registers()):
+            if self.staged is None or self.staged[n] != value:
+                self.write(X_LO + 4 * n, value)
+        self.staged = load.registers()
 
     def arm(self, load, expect):
         """Stage and arm a load; expect is the model's verdict, checked here."""
@@ -268,6 +302,7 @@
             self.epoch_next = True
         if kind & FABRIC:
             self.core.reset_fabric()
+            self.staged = None
 
     def start(self):
         self.reset(BOTH)
@@ -823,6 +858,341 @@
     s.finish()
 
 
+# RUNS OF THE PREFETCH RING
+# Each begins at the full input rate with d1 = 1.0 unless it says otherwise,
+# checks every pair against the steady schedule, and names the refills it
+# expects: the first load of the run and any load decided too late.
+
+NCO_FREQ = 0x0181_6F0B
+
+
+def begin(s, phases, x0, d1=1.0, d2=0.0, beats=60, gaps=None, stalls=0):
+    s.start()
+    s.op(OP_STRICT, 1, 0, 0, stalls)
+    s.coefficients(phases or [])
+    s.enable()
+    load = rm.Load(host(x0), host(d1), d2_units(d2), 0, nco_freq=NCO_FREQ, nco_phase=0x4000_0000)
+    s.arm(load, "now")
+    s.stream(beats, gaps=gaps)
+    s.settle()
+    s.sync()
+
+
+def finish_strict(s, refills, overruns=0):
+    s.finish()
+    if s.core.refills != refills:
+        raise ValueError("%s: %d refills, the run expects %d" % (s.name, s.core.refills, refills))
+    if s.core.overruns != overruns:
+        raise ValueError("%s: %d overruns, the run expects %d" % (s.name, s.core.overruns, overruns))
+
+
+def ahead(s, instants, shift=0.0, nco_phase=0):
+    """Load on the running curve with K the given instants ahead, moved by shift samples."""
+    x, d1, k = s.core.continued(instants // 2)
+    return rm.Load(x + host(shift), d1, s.core.model.d2 & rm.MASK48, k,
+                   nco_freq=NCO_FREQ, nco_phase=nco_phase)
+
+
+def after(load, instants, shift=0.0, nco_phase=0):
+    """Load on the curve of another load (d2 = 0), K the given instants after its K."""
+    return rm.Load(load.x + instants * load.d1 + host(shift), load.d1, 0, load.k + instants,
+                   nco_freq=NCO_FREQ, nco_phase=nco_phase)
+
+
+def run_jump_full(s, phases):
+    begin(s, phases, 30.5)
+
+    # A is decided 200 instants ahead and prefetched while the input runs at
+    # the full rate. B waits behind it and is decided two pairs after A takes
+    # effect, so exactly at the least lead.
+    for back_a, back_b in ((37.25, 96.5), (120.0, 61.75), (250.5, 180.0)):
+        a = ahead(s, 200, -back_a, 0x1000_0000)
+        s.arm(a, "pending")
+        b = after(a, rm.LEAST_LEAD + 4, -back_b, 0x2000_0000)
+        s.arm(b, "queued")
+        s.stream(200)
+        s.settle()
+        s.sync()
+        if s.core.queued_result != "pending":
+            raise ValueError("jump_full: queued load gives %s" % s.core.queued_result)
+    finish_strict(s, 1)
+
+
+SERIES_LOADS = 240
+SERIES_BEATS = 60
+
+
+def run_jump_series(s, phases):
+    begin(s, phases, 24.25)
+
+    # Loads are chained: each is armed while the one before is pending and
+    # waits in the handshake, so the input never stops. Every load takes
+    # effect some 50 cycles into its own stretch of input. The backlog that
+    # the jumps leave stays within 8 to 72 samples, so that the pairs before
+    # each K complete within that stretch and no earlier.
+    spacing = 4 * SERIES_BEATS
+    load = ahead(s, 100, -40.0)
+    backlog = 40.0
+    s.arm(load, "pending")
+    for n in range(SERIES_LOADS):
+        if n % 2 == 0:
+            shift = -round(s.rng.uniform(4.0, 72.0 - backlog), 2)
+        else:
+            shift = round(s.rng.uniform(4.0, backlog - 8.0), 2)
+        backlog -= shift
+        load = after(load, spacing, shift, s.rng.getrandbits(32))
+        if n > 0:
+            s.poll(STATUS, 0, LOAD_BUSY)
+        s.stage_changed(load)
+        s.write(ARM, 0)
+        if s.core.arm(load) != "queued":
+            raise ValueError("jump_series: load %d is not queued" % n)
+        s.stream(SERIES_BEATS)
+        if s.core.queued_result != "pending":
+            raise ValueError("jump_series: load %d gives %s" % (n, s.core.queued_result))
+    s.stream(SERIES_BEATS)
+    s.settle()
+    s.sync()
+    s.read(STATUS, MODEL_VALID, STICKY | LOAD_BUSY | LOAD_PENDING | MODEL_VALID)
+    s.read(OVERRUN_COUNT, 0)
+    finish_strict(s, 1)
+
+
+def run_jump_lead(s, phases):
+    begin(s, phases, 20.5)
+
+    # Loads decided 85,000 cycles (1 ms), 200 us and 400 us ahead at the full
+    # rate. Their windows are written about 1,000 cycles before K, and the
+    # write count laps the buffer and the 16-bit counts many times in between.
+    cases = ((170_000, 0.0), (170_000, -1000.0), (34_000, 0.0), (68_000, 950.0))
+    for n, (lead, shift) in enumerate(cases):
+        load = ahead(s, lead, shift, 0x0800_0000 * (n + 1))
+        s.arm(load, "pending")
+        s.fill(lead // 4 - 60, 0x1234_5678 + n)
+        remaining = rm.signed(load.k - s.core.count, 48)
+        if remaining < 2 * rm.LEAST_LEAD:
+            raise ValueError("jump_lead: filler ends %d instants before K" % remaining)
+        s.stream(remaining // 4 + 40)
+        s.settle()
+        s.sync()
+    finish_strict(s, 1)
+
+
+def run_jump_phase(s, phases):
+    begin(s, phases, 24.375)
+
+    # With d1 = 1.0 and K even, x_K keeps the phase of x within a beat that
+    # the curve has at K = 0 plus 0 or 2. A jump of one sample gives the
+    # other two phases.
+    seen = set()
+    for step, lead in ((0, 80), (0, 122), (1, 150), (0, 80), (0, 122)):
+        if step:
+            load = ahead(s, lead, 1.0, 0x3000_0000)
+        else:
+            load = ahead(s, lead, 0.0, 0x1000_0000 * (lead % 16))
+            seen.add(rm.Pair.integer(load.x << rm.EXTRA) % 4)
+        s.arm(load, "pending")
+        s.stream(60)
+        s.settle()
+        s.sync()
+    if seen != {0, 1, 2, 3}:
+        raise ValueError("jump_phase: x_K in phases %s" % sorted(seen))
+    finish_strict(s, 1)
+
+
+def run_jump_400(s, phases):
+    begin(s, phases, 26.625, beats=130)
+
+    # a backward jump of 400 samples; pairs K - 4 to K + 8 are all checked
+    s.arm(ahead(s, 120, -400.0, 0x5000_0000), "pending")
+    s.stream(80)
+    s.settle()
+    s.sync()
+
+    # a continuing load whose pair K - 2 starts in the word before K's
+    for lead in range(96, 104, 2):
+        load = ahead(s, lead)
+        if (rm.Pair.integer(load.x << rm.EXTRA) - rm.TAPS // 2 + 1) % 4 < 2:
+            break
+    s.arm(load, "pending")
+    s.stream(60)
+    s.settle()
+    s.sync()
+    finish_strict(s, 1)
+
+
+def run_jump_queue(s, phases):
+    begin(s, phases, 24.0)
+
+    # A forward jump past the write count: pair K waits some 150 cycles for
+    # its last sample. The load behind it is decided while K waits, exactly
+    # at the least lead, and its prefetch must wait until K has issued.
+    first = ahead(s, 120, 300.0, 0x6000_0000)
+    s.arm(first, "pending")
+    second = after(first, rm.LEAST_LEAD, -100.0, 0x7000_0000)
+    s.core.queued_issues = 0
+    s.arm(second, "queued")
+    s.stream(40)
+    s.settle()
+    s.core.queued_issues = None
+    if s.core.queued_result != "pending":
+        raise ValueError("jump_queue: queued load gives %s" % s.core.queued_result)
+    s.read(STATUS, LOAD_PENDING | MODEL_VALID, LOAD_BUSY | LOAD_PENDING | MODEL_VALID)
+    s.stream(200)
+    s.settle()
+    s.sync()
+
+    # a continuing load with four idle cycles before the beat that holds the
+    # last sample of pair K
+    load = ahead(s, 100)
+    s.arm(load, "pending")
+    last = rm.Pair.integer((load.x + load.d1) << rm.EXTRA) + rm.TAPS // 2
+    gaps = [1] * 60
+    gaps[last // 4 - s.core.written // 4] = 5
+    s.stream(60, gaps=gaps)
+    s.settle()
+    s.sync()
+    finish_strict(s, 1)
+
+
+def run_jump_catchup(s, phases):
+    cycles_per_beat = 34 / 16
+    begin(s, phases, 20.375, d1=1.45, beats=200, gaps=rate_gaps(s.rng, 200, cycles_per_beat))
+
+    # A backward jump of 500 samples starts a catch-up of some 500 cycles. The
+    # second jump waits behind the first and is decided two pairs after the
+    # first takes effect, at the least lead, while the evaluator issues a pair
+    # every cycle and the running ring takes most reads.
+    first = ahead(s, 100, -500.0, 0x0100_0000)
+    s.arm(first, "pending")
+    second = after(first, rm.LEAST_LEAD + 4, -200.0, 0x0200_0000)
+    s.arm(second, "queued")
+    s.stream(640, gaps=rate_gaps(s.rng, 640, cycles_per_beat))
+    s.settle()
+    s.sync()
+    if s.core.queued_result != "pending":
+        raise ValueError("jump_catchup: queued load gives %s" % s.core.queued_result)
+    finish_strict(s, 1)
+
+
+def run_jump_short(s, phases):
+    begin(s, phases, 28.25, stalls=1)
+
+    # one pair short of the least lead: refilled, with a stall
+    s.arm(ahead(s, rm.LEAST_LEAD - 2, -150.0, 0x0400_0000), "pending")
+    s.stream(60)
+    s.settle()
+    s.sync()
+
+    # exactly the least lead: prefetched
+    s.arm(ahead(s, rm.LEAST_LEAD, -150.0, 0x0500_0000), "pending")
+    s.stream(60)
+    s.settle()
+    s.sync()
+    finish_strict(s, 2)
+
+
+ABORT_TRIES = 10
+
+
+def restart_after_abort(s, x_offset):
+    s.enable()
+    s.poll(STATUS, CORE_ENABLE, CORE_ENABLE)
+    load = rm.Load(host(s.core.written + x_offset), host(1.0), 0, 0x100,
+                   nco_freq=NCO_FREQ, nco_phase=0x2000_0000)
+    s.arm(load, "now")
+    s.stream(30)
+    s.settle()
+    s.sync()
+
+
+def run_jump_abort(s, phases):
+    begin(s, phases, 22.5)
+    refills = 1
+
+    # The prefetch of a jump 200 instants ahead runs from about 60 to 100
+    # cycles after the input starts again. Each way of dropping the pending
+    # load comes in that stretch, and the first access after it must see the
+    # model gone. A new prefetched jump then shows the ring empty and free.
+    for kind in ("core", "fabric", "enable", "coefficient"):
+        s.arm(ahead(s, 200, -60.0, 0x0600_0000), "pending")
+        s.stream(120)
+        if kind == "core":
+            s.wait(66)
+            s.reset(CORE, 100, settle=False)
+            s.op(OP_RESET_WAIT)
+            s.read(STATUS, CORE_RESET, CORE_RESET | LOAD_BUSY | LOAD_PENDING | MODEL_VALID | CORE_ENABLE)
+            s.cut()
+            s.write(STATUS, CORE_RESET)
+        elif kind == "fabric":
+            s.wait(70)
+            s.reset(FABRIC, 100, settle=False)
+            s.op(OP_RESET_WAIT)
+            s.read(STATUS, 0, STICKY | LOAD_BUSY | LOAD_PENDING | MODEL_VALID | CORE_ENABLE)
+            s.settle()
+            s.cut()
+        else:
+            s.wait(70 if kind == "enable" else 64)
+            s.write(CONTROL, 0)
+            s.core.set_enable(False)
+            s.poll(STATUS, 0, CORE_ENABLE, 20)
+            s.read(STATUS, 0, LOAD_BUSY | LOAD_PENDING | MODEL_VALID | CORE_ENABLE)
+            if kind == "coefficient":
+                s.rewrite(sorted(phases or [])[:2])
+                s.read(STATUS, 0, STICKY | LOAD_BUSY | LOAD_PENDING | MODEL_VALID | CORE_ENABLE)
+            s.settle()
+            s.cut()
+        restart_after_abort(s, 30.25)
+        s.arm(ahead(s, rm.LEAST_LEAD, -90.0, 0x0700_0000), "pending")
+        s.stream(60)
+        s.settle()
+        s.sync()
+        refills += 1
+
+    # Enable 0 at offsets around the issue of the first pair of a jump, so
+    # that in some tries it falls one edge after that pair issues and the
+    # pair is in flight when the enable logic acts.
+    for n in range(ABORT_TRIES):
+        s.arm(ahead(s, 120, -60.0, 0x0800_0000), "pending")
+        s.stream(60)
+        s.wait(55 + n)
+        s.write(CONTROL, 0)
+        s.core.set_enable(False)
+        s.settle()
+        s.cut()
+        restart_after_abort(s, 28.5)
+        refills += 1
+    s.op(OP_FIRST_CUTS, 0, 1)
+    finish_strict(s, refills)
+
+
+def run_jump_overrun(s, phases):
+    begin(s, phases, 24.0, beats=540)
+
+    # The input stops with the beat that completes pair K - 2. Its window was
+    # read 40 cycles earlier, when it lay some 1,980 samples behind W, and was
+    # overwritten since; at K it is 2,060 behind, so K and the nine pairs
+    # after it are overruns. W then stands still while the backlog drains.
+    x, d1, k = s.core.continued(60)
+    last = rm.Pair.integer((x - 2 * d1 + d1) << rm.EXTRA) + rm.TAPS // 2
+    beats = last // 4 + 1 - s.core.written // 4
+    final = 4 * (last // 4 + 1)
+    first = final - 2060
+    load = rm.Load(host(first + rm.TAPS // 2 - 1) + (x & 0xFFFF_FFFF), d1, 0, k, nco_freq=NCO_FREQ)
+    s.arm(load, "pending")
+    s.core.frozen_from = k - 2
+    s.stream(beats)
+    s.settle()
+    s.sync()
+    s.core.frozen_from = None
+    s.core.start_bounds(s.core.written, s.core.written)
+    s.read(STATUS, OVERRUN, OVERRUN)
+    s.read(OVERRUN_COUNT, s.core.overruns)
+    s.write(STATUS, OVERRUN)
+    s.stream(60)
+    finish_strict(s, 1, overruns=10)
+
+
 RUNS = [
     ("workload", 11, run_workload),
     ("rate160", 12, run_rate160),
@@ -835,6 +1205,16 @@
     ("clamp", 19, run_clamp),
     ("restart", 20, run_restart),
     ("test_mode", 21, run_test_mode),
+    ("jump_full", 31, run_jump_full),
+    ("jump_series", 32, run_jump_series),
+    ("jump_lead", 33, run_jump_lead),
+    ("jump_phase", 34, run_jump_phase),
+    ("jump_400", 35, run_jump_400),
+    ("jump_queue", 36, run_jump_queue),
+    ("jump_catchup", 37, run_jump_catchup),
+    ("jump_short", 38, run_jump_short),
+    ("jump_abort", 39, run_jump_abort),
+    ("jump_overrun", 40, run_jump_overrun),
 ]
 
 
diff -ruN a/model/rdt_model.py b/model/rdt_model.py
--- a/model/rdt_model.py
+++ b/model/rdt_model.py
@@ -13,6 +13,10 @@
 MASK32 = (1 << 32) - 1
 MASK48 = (1 << 48) - 1
 OVERRUN_DISTANCE = 2048 - 8
+# A load decided with K at least LEAST_LEAD instants ahead of N has its first
+# window prefetched and takes effect without a stall.
+PREFETCH_PAIRS = 40
+LEAST_LEAD = 2 * PREFETCH_PAIRS
 
 
 def signed(value, bits):
@@ -177,11 +181,12 @@
 # CORE
 
 class Expected:
-    def __init__(self, pair, data, overrun, jump):
+    def __init__(self, pair, data, overrun, jump, first=False):
         self.pair = pair
         self.data = data
         self.overrun = overrun
         self.jump = jump
+        self.first = first
 
 
 class Core:
@@ -192,6 +197,11 @@
     segment the evaluator issues at least one pair a cycle and W grows by at
     most two samples a cycle. The overrun decision refuses to guess when the
     bounds straddle the limit.
+
+    A load decided at least LEAST_LEAD instants ahead of N is prefetched and
+    never stalls; any other load that moves the position refills the window.
+    A queued load is decided a few edges after the load before it takes
+    effect, after up to two more pairs unless queued_issues says how many.
     """
 
     def __init__(self, coefs):
@@ -207,6 +217,7 @@
         self.jump_next = False
         self.jump_low = 0
         self.jump_high = 0
+        self.jump_slack = 24
         self.since_jump = 0
         self.last_issued = 0
         self.overruns = 0
@@ -214,6 +225,14 @@
         self.phases = set()
         self.output = []
         self.exact_w = False
+        self.pending_prefetch = False
+        self.queued_issues = None
+        self.frozen_from = None
+        self.evaluating = True
+        self.first_next = False
+        self.last_high = 0
+        self.refills = 0
+        self.prefetches = 0
 
     # ingress
     @property
@@ -261,23 +280,34 @@
             return "queued"
         return self.check(load, self.count)
 
-    def start_jump(self, low, high):
-        self.jump_next = True
+    def start_bounds(self, low, high, slack=24):
         self.jump_low = low
         self.jump_high = high
+        self.jump_slack = slack
         self.since_jump = 0
 
-    def check(self, load, count):
+    def start_jump(self, low, high):
+        self.jump_next = True
+        self.refills += 1
+        self.start_bounds(low, high)
+
+    def check(self, load, count, spread=0):
+        """Decide a load at N = count, or anywhere up to count + spread."""
         if not self.enable or not load.in_range():
             return "invalid"
         if self.model is None:
             self.model = Evaluator(load)
             self.count = load.k
+            self.first_next = True
             self.start_jump(self.settled, self.written)
             return "now"
         if signed(load.k - count, 48) < 0:
             return "late"
+        early = signed(load.k - count - spread, 48) >= LEAST_LEAD
+        if early != (signed(load.k - count, 48) >= LEAST_LEAD):
+            raise ValueError("prefetch of the load at K = %d depends on timing" % load.k)
         self.pending = load
+        self.pending_prefetch = early
         return "pending"
 
     def take_pending(self):
@@ -285,7 +315,14 @@
         running = self.model.x
         self.pending = None
         self.model = Evaluator(load)
-        if abs(self.model.x - running) >= ONE:
+        self.first_next = True
+        if self.pending_prefetch:
+            self.prefetches += 1
+            if abs(self.model.x - running) >= ONE:
+                # no stall: K issues a cycle after the pair before it or
+                # when its last sample arrives
+                self.start_bounds(self.last_issued + 1, self.last_high, 1)
+        elif abs(self.model.x - running) >= ONE:
             self.start_jump(self.last_issued + 1, self.written)
         if self.queued is not None:
             queued = self.queued
@@ -293,7 +330,10 @@
             # the queued load is checked a few pairs after K at the latest
             if 0 <= signed(queued.k - load.k, 48) < 64:
                 raise ValueError("queued load K too close to the pending one")
-            self.queued_result = self.check(queued, load.k)
+            if self.queued_issues is None:
+                self.queued_result = self.check(queued, load.k, 4)
+            else:
+                self.queued_result = self.check(queued, load.k + 2 * self.queued_issues)
 
     # issue
     def advance(self):
@@ -312,10 +352,13 @@
     def issue(self, pair):
         first = pair.first()
         low = max(pair.last() + 1, self.jump_low)
-        if self.exact_w:
+        if self.frozen_from is not None and signed(pair.count - self.frozen_from, 48) >= 0:
+            low = high = self.written
+        elif self.exact_w:
             high = low
         else:
-            high = max(pair.last() + 13, self.jump_high + 2 * (24 + self.since_jump))
+            high = max(pair.last() + 13, self.jump_high + 2 * (self.jump_slack + self.since_jump))
+        self.last_high = high
         self.since_jump += 1
         certain = low - first > OVERRUN_DISTANCE
         possible = high - first > OVERRUN_DISTANCE
@@ -328,12 +371,13 @@
         data = 0
         if certain:
             self.overruns += 1
-        else:
+        elif self.evaluating:
             data = evaluate(pair, self.coefs, self.samples)
             self.phases.add(Pair.phase(pair.xa))
             self.phases.add(Pair.phase(pair.xb))
-        self.output.append(Expected(pair, data, certain, self.jump_next))
+        self.output.append(Expected(pair, data, certain, self.jump_next, self.first_next))
         self.jump_next = False
+        self.first_next = False
         self.last_issued = pair.last()
         self.count = (pair.count + 2) & MASK48
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -172,5 +172,62 @@
         self.assertIsNone(core.pending)
 
 
+
+class Prefetch(unittest.TestCase):
+    def running(self):
+        core = rm.Core([0] * 512)
+        core.feed([0] * 400)
+        core.set_enable(True)
+        core.arm(rm.Load(host(200.0), host(1.0), 0, 0))
+        core.advance()
+        return core
+
+    def jump(self, lead):
+        core = self.running()
+        count = core.count
+        # 150 samples back from the running curve at K
+        x = host(200.0 + count + lead - 150.0)
+        self.assertEqual(core.arm(rm.Load(x, host(1.0), 0, count + lead)), "pending")
+        core.feed([0] * 400)
+        core.advance()
+        first = [e for e in core.output if e.pair.count == count + lead][0]
+        return core, first
+
+    def test_least_lead(self):
+        # K - N = 80 at the decision: prefetched, so pair K is not flagged
+        core, first = self.jump(rm.LEAST_LEAD)
+        self.assertTrue(first.first)
+        self.assertFalse(first.jump)
+        self.assertEqual(core.prefetches, 1)
+
+    def test_short_lead(self):
+        # K - N = 78: refilled as in release 1.1, so pair K is flagged
+        core, first = self.jump(rm.LEAST_LEAD - 2)
+        self.assertTrue(first.first)
+        self.assertTrue(first.jump)
+        self.assertEqual(core.prefetches, 0)
+
+    def test_queued_lead_depends_on_timing(self):
+        # a queued load is decided 0 to 2 pairs after K of the one before
+        core = self.running()
+        count = core.count
+        core.arm(rm.Load(host(200.0 + count + 100), host(1.0), 0, count + 100))
+        core.arm(rm.Load(host(200.0 + count + 182), host(1.0), 0, count + 100 + rm.LEAST_LEAD + 2))
+        core.feed([0] * 400)
+        with self.assertRaises(ValueError):
+            core.advance()
+
+    def test_queued_lead_known(self):
+        core = self.running()
+        count = core.count
+        core.queued_issues = 2
+        core.arm(rm.Load(host(200.0 + count + 100), host(1.0), 0, count + 100))
+        core.arm(rm.Load(host(200.0 + count + 184), host(1.0), 0, count + 100 + rm.LEAST_LEAD + 4))
+        core.feed([0] * 400)
+        core.advance()
+        self.assertEqual(core.queued_result, "pending")
+        self.assertTrue(core.pending_prefetch)
+
+
 if __name__ == "__main__":
     unittest.main()
diff -ruN a/rtl/rdt.sv b/rtl/rdt.sv
--- a/rtl/rdt.sv
+++ b/rtl/rdt.sv
@@ -166,6 +166,9 @@
   logic [13:0] first_word;
   logic [13:0] last_word;
   logic        window_held;
+  logic        load_apply;
+  logic        prefetch_start;
+  logic [13:0] prefetch_first_word;
   logic        pair_valid;
   logic [8:0]  phase_a;
   logic [8:0]  phase_b;
@@ -197,6 +200,9 @@
     .first_word      (first_word),
     .last_word       (last_word),
     .window_held     (window_held),
+    .load_apply      (load_apply),
+    .prefetch_start  (prefetch_start),
+    .prefetch_first_word (prefetch_first_word),
     .pair_valid      (pair_valid),
     .phase_a         (phase_a),
     .phase_b         (phase_b),
@@ -228,6 +234,9 @@
     .first_word          (first_word),
     .last_word           (last_word),
     .window_held         (window_held),
+    .load_apply          (load_apply),
+    .prefetch_start      (prefetch_start),
+    .prefetch_first_word (prefetch_first_word),
     .pair_valid          (pair_valid),
     .start_sample        (start_sample),
     .start_gap           (start_gap),
diff -ruN a/rtl/rdt_delay_model.sv b/rtl/rdt_delay_model.sv
--- a/rtl/rdt_delay_model.sv
+++ b/rtl/rdt_delay_model.sv
@@ -27,6 +27,11 @@
   output logic [13:0] first_word,
   output logic [13:0] last_word,
   input  logic        window_held,
+  output logic        load_apply,       // the head pair takes the pending load at this edge
+
+  // PREFETCH OF THE PENDING LOAD
+  output logic        prefetch_start,
+  output logic [13:0] prefetch_first_word,  // word of the first sample of instant K
 
   // PAIR ISSUED AT THIS EDGE
   output logic        pair_valid,
@@ -50,6 +55,7 @@
   localparam logic [15:0] LAST_OFFSET   = 16'(HALF + 1);  // includes the integer 1 of d1
   localparam logic [4:0]  SPAN_OFFSET   = 5'(TAPS - 1);
   localparam logic [15:0] OVERRUN_LIMIT = 16'd2040;
+  localparam logic [46:0] PREFETCH_PAIRS = 47'd40;
   localparam logic [1:0]  RESULT_TAKEN   = 2'd0;
   localparam logic [1:0]  RESULT_LATE    = 2'd1;
   localparam logic [1:0]  RESULT_INVALID = 2'd2;
@@ -176,6 +182,8 @@
   assign issue     = model_active & ~load_due & ~load_at_head & last_ready & window_held;
   assign apply     = (issue & load_near) | load_due;
 
+  assign load_apply = apply;
+
   assign write_lead = write_count - position_a[71:56];
   assign overrun    = (write_lead > OVERRUN_LIMIT);
 
@@ -311,6 +319,22 @@
   // for the outcome, to keep the checks out of the issue.
   assign load_at_head = deciding & (lead == 47'd0);
 
+  // PREFETCH START
+  // A load taken at least PREFETCH_PAIRS pairs ahead of its K has its first
+  // window read into the prefetch ring once N comes within that many pairs
+  // of K, and no earlier, because the word compares of the window alias on a
+  // load armed milliseconds ahead. The start also waits until the first pair
+  // of the load before has issued, so that one prefetch ring serves one
+  // load at a time.
+  logic prefetch_wait;
+  logic prefetch_early;
+  logic prefetch_near;
+
+  assign prefetch_early      = ~at_once & (lead >= PREFETCH_PAIRS);
+  assign prefetch_near       = (lead_sums[93:47] <= PREFETCH_PAIRS);
+  assign prefetch_start      = prefetch_wait & prefetch_near & ~head_nco;
+  assign prefetch_first_word = load_position_a[71:58];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       checking    <= 1'b0;
@@ -329,13 +353,15 @@
   // An enable of 0 drops the model and its pending load at once.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      model_valid <= 1'b0;
-      pending     <= 1'b0;
-      head_nco    <= 1'b0;
+      model_valid   <= 1'b0;
+      pending       <= 1'b0;
+      head_nco      <= 1'b0;
+      prefetch_wait <= 1'b0;
     end else if (!core_enable) begin
-      model_valid <= 1'b0;
-      pending     <= 1'b0;
-      head_nco    <= 1'b0;
+      model_valid   <= 1'b0;
+      pending       <= 1'b0;
+      head_nco      <= 1'b0;
+      prefetch_wait <= 1'b0;
     end else begin
       if (apply)
         model_valid <= 1'b1;
@@ -347,6 +373,10 @@
         head_nco <= 1'b1;
       else if (issue)
         head_nco <= 1'b0;
+      if (accept)
+        prefetch_wait <= prefetch_early;
+      else if (prefetch_start)
+        prefetch_wait <= 1'b0;
     end
   end
 
diff -ruN a/rtl/rdt_window.sv b/rtl/rdt_window.sv
--- a/rtl/rdt_window.sv
+++ b/rtl/rdt_window.sv
@@ -16,6 +16,11 @@
   input  logic [13:0]         first_word,
   input  logic [13:0]         last_word,
   output logic                window_held,
+  input  logic                load_apply,
+
+  // PREFETCH OF THE PENDING LOAD
+  input  logic                prefetch_start,
+  input  logic [13:0]         prefetch_first_word,
 
   // PAIR ISSUED AT THIS EDGE
   input  logic                pair_valid,
@@ -34,7 +39,10 @@
 );
 
   // Eight words hold 32 samples. A word goes to the slot given by its
-  // address modulo 8, so no word is ever moved once it is read.
+  // address modulo 8, so no word is ever moved once it is read. Two such
+  // rings take turns: the running ring serves the pairs, the prefetch ring
+  // reads the first window of a pending load, and they swap at the edge
+  // that applies the load.
   localparam int SLOTS = 8;
 
   logic [13:0] read_word;        // next word to read
@@ -51,6 +59,10 @@
   logic        room;
   logic        advance;
   logic        read_now;
+  logic        handover;
+  logic        running_ring;     // ring of the running pointer
+  logic        capture_ring;     // ring running at the read that arrives now
+  logic [2:0]  capture_slot;
 
   // HELD CHECK
   assign first_distance   = read_word - first_word;
@@ -75,9 +87,71 @@
   assign last_held   = (~last_distance[13] & (last_distance != 14'd0)) | ((last_distance == 14'd0) & advance);
   assign window_held = first_held & last_held;
 
-  assign buffer_read_enable  = read_now;
-  assign buffer_read_address = read_word[8:0];
+  // PREFETCH RING READS
+  // The prefetch ring reads only at edges that the running ring leaves free,
+  // except for a word that both rings want, which one read fills into both.
+  logic [13:0] prefetch_word;    // next word of the pending load's window
+  logic [3:0]  prefetch_held;    // words from the load's first word held
+  logic        prefetch_on;
+  logic        prefetch_capture;
+  logic [13:0] prefetch_written_distance;
+  logic        prefetch_written;
+  logic        prefetch_conflict;
+  logic        prefetch_go;
+  logic        prefetch_step;
+  logic        prefetch_read;
+  logic [13:0] prefetch_word_next;
+  logic [3:0]  prefetch_held_next;
+
+  assign prefetch_written_distance = write_count - prefetch_word;
+
+  assign prefetch_written  = ~prefetch_written_distance[13] & (prefetch_written_distance != 14'd0);
+  assign prefetch_conflict = write_enable & (write_address == prefetch_word[8:0]);
+  assign prefetch_go       = model_active & prefetch_on & prefetch_written & ~prefetch_held[3];
+  assign prefetch_step     = prefetch_go & (~advance | (prefetch_word == read_word));
+  assign prefetch_read     = prefetch_step & ~advance & ~prefetch_conflict;
+
+  assign prefetch_word_next = prefetch_word + 14'(prefetch_step);
+  assign prefetch_held_next = prefetch_held + 4'(prefetch_step);
+
+  // The prefetch ring takes over when the load is applied, which is the edge
+  // that issues the last pair of the running ring.
+  assign handover = load_apply & prefetch_on;
+
+  assign buffer_read_enable  = read_now | prefetch_read;
+  assign buffer_read_address = prefetch_read ? prefetch_word[8:0] : read_word[8:0];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      prefetch_on      <= 1'b0;
+      prefetch_word    <= '0;
+      prefetch_held    <= '0;
+      prefetch_capture <= 1'b0;
+      running_ring     <= 1'b0;
+      capture_ring     <= 1'b0;
+    end else begin
+      prefetch_capture <= prefetch_read | (prefetch_step & read_now);
+      capture_ring     <= running_ring;
+      if (handover)
+        running_ring <= ~running_ring;
+      if (!model_active || handover) begin
+        prefetch_on   <= 1'b0;
+        prefetch_held <= '0;
+      end else if (prefetch_start) begin
+        prefetch_on   <= 1'b1;
+        prefetch_word <= prefetch_first_word;
+        prefetch_held <= '0;
+      end else if (prefetch_step) begin
+        prefetch_word <= prefetch_word_next;
+        prefetch_held <= prefetch_held_next;
+      end
+    end
+  end
+
+  always_ff @(posedge clk)
+    capture_slot <= buffer_read_address[2:0];
 
+  // RUNNING POINTER
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_word  <= '0;
@@ -87,6 +161,9 @@
       capture <= read_now;
       if (!model_active) begin
         held_words <= '0;
+      end else if (handover) begin
+        read_word  <= prefetch_word_next;
+        held_words <= prefetch_held_next;
       end else if (refill) begin
         read_word  <= first_word;
         held_words <= '0;
@@ -99,10 +176,13 @@
   end
 
   // SLOTS
-  logic [2:0]            capture_slot;
   logic [32*SLOTS-1:0]   ring;
+  logic [32*SLOTS-1:0]   second_ring;
+  logic                  ring_fill;
+  logic                  second_fill;
 
-  assign capture_slot = read_word[2:0] - 3'd1;
+  assign ring_fill   = capture_ring ? prefetch_capture : capture;
+  assign second_fill = capture_ring ? capture : prefetch_capture;
 
   for (genvar slot = 0; slot < SLOTS; slot++) begin : slots
     logic        slot_clock;
@@ -110,7 +190,7 @@
 
     rdt_clock_gate u_gate (
       .clk         (clk),
-      .enable      (capture & (capture_slot == 3'(slot))),
+      .enable      (ring_fill & (capture_slot == 3'(slot))),
       .test_enable (test_enable),
       .gated_clock (slot_clock)
     );
@@ -121,15 +201,36 @@
     assign ring[32*slot +: 32] = word;
   end
 
+  for (genvar slot = 0; slot < SLOTS; slot++) begin : second_slots
+    logic        slot_clock;
+    logic [31:0] word;
+
+    rdt_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (second_fill & (capture_slot == 3'(slot))),
+      .test_enable (test_enable),
+      .gated_clock (slot_clock)
+    );
+
+    always_ff @(posedge slot_clock)
+      word <= buffer_read_data;
+
+    assign second_ring[32*slot +: 32] = word;
+  end
+
   // SELECT COPIES
+  // Each pair carries the ring that its issue saw, so that pairs of both
+  // rings can be in flight across a handover.
   logic       issue_valid;
   logic       issue_clock;
   logic [4:0] issue_start;
   logic       issue_gap;
+  logic       issue_ring;
   logic       select_valid;
   logic       select_clock;
   logic [4:0] select_start;
   logic       select_gap;
+  logic       select_ring;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -153,6 +254,7 @@
   always_ff @(posedge issue_clock) begin
     issue_start <= start_sample;
     issue_gap   <= start_gap;
+    issue_ring  <= running_ring;
   end
 
   rdt_clock_gate u_select_gate (
@@ -165,15 +267,18 @@
   always_ff @(posedge select_clock) begin
     select_start <= issue_start;
     select_gap   <= issue_gap;
+    select_ring  <= issue_ring;
   end
 
   // SNAPSHOT
+  logic [32*SLOTS-1:0]   ring_selected;
   logic [64*SLOTS-1:0]   ring_twice;
   logic [8*TAPS+15:0]    rotated;
   logic                  snapshot_clock;
 
-  assign ring_twice = {ring, ring};
-  assign rotated    = ring_twice[8*select_start +: 8*TAPS+16];
+  assign ring_selected = select_ring ? second_ring : ring;
+  assign ring_twice    = {ring_selected, ring_selected};
+  assign rotated       = ring_twice[8*select_start +: 8*TAPS+16];
 
   rdt_clock_gate u_snapshot_gate (
     .clk         (clk),
diff -ruN a/tb/rdt_tb.sv b/tb/rdt_tb.sv
--- a/tb/rdt_tb.sv
+++ b/tb/rdt_tb.sv
@@ -5,9 +5,9 @@
   localparam int LATENCY = 11;         // interface: launched at edge e + 11
   localparam int MACROS = 8;           // coefficient words of the generated cases
   localparam int MAX_OPS = 4096;
-  localparam int MAX_BEATS = 8192;
-  localparam int MAX_EXPECT = 8192;
-  localparam int MAX_PAIRS = 8192;
+  localparam int MAX_BEATS = 32768;
+  localparam int MAX_EXPECT = 65536;
+  localparam int MAX_PAIRS = 65536;
   localparam int MAX_XFERS = 16;
 
   // operations and flags written by the case generator
@@ -34,6 +34,9 @@
   localparam int OP_WAIT_HCLK = 8'h14;
   localparam int OP_LATE_RACE = 8'h15;
   localparam int OP_TEST_MODE = 8'h16;
+  localparam int OP_STRICT = 8'h17;
+  localparam int OP_FILL = 8'h18;
+  localparam int OP_FIRST_CUTS = 8'h19;
 
   localparam int R_OKAY = 0;
   localparam int R_ERROR = 1;
@@ -44,6 +47,7 @@
 
   localparam int F_OVERRUN = 8'h01;
   localparam int F_JUMP = 8'h02;
+  localparam int F_FIRST = 8'h04;
   localparam int F_MARKER = 8'h10;
   localparam int F_END = 8'h20;
 
@@ -166,7 +170,10 @@
   bit gap_loaded = 1'b0;
   int epoch_beats = 0;
   int epoch_marks [$];
-  longint beat_edge [0:32767];
+  longint beat_edge [0:32767];        // by beat index modulo 32,768
+  int fill_left = 0;
+  bit fill_gap = 1'b0;
+  logic [31:0] fill_state;
   bit junk_stream = 1'b0;
   int junk_beats = 0;
   bit core_junk = 1'b0;
@@ -194,6 +201,20 @@
         in_data <= $urandom;
         junk_beats++;
       end
+    end else if (fill_left > 0) begin
+      // Filler beats come at the full rate from a linear congruential
+      // sequence that the case generator repeats.
+      if (!fill_gap) begin
+        fill_gap = 1'b1;
+      end else begin
+        fill_state = fill_state * 32'd1664525 + 32'd1013904223;
+        in_valid <= 1'b1;
+        in_data <= fill_state;
+        beat_edge[epoch_beats % 32768] = cycle + 1;
+        epoch_beats++;
+        fill_left--;
+        fill_gap = 1'b0;
+      end
     end else if (beat_next < beat_end) begin
       int gap;
       gap = gap_loaded ? gap_left : int'(beats[beat_next][39:32]);
@@ -207,7 +228,7 @@
         end
         in_valid <= 1'b1;
         in_data <= beats[beat_next][31:0];
-        beat_edge[epoch_beats] = cycle + 1;
+        beat_edge[epoch_beats % 32768] = cycle + 1;
         epoch_beats++;
         beat_next++;
         gap_loaded = 1'b0;
@@ -296,7 +317,7 @@
       error($sformatf("entry %0d left before its last sample %0d arrived", expect_index, last_sample));
       arrival = cycle;
     end else begin
-      arrival = beat_edge[beat] + (last_sample[1] ? 1 : 0);
+      arrival = beat_edge[beat % 32768] + (last_sample[1] ? 1 : 0);
     end
     if (pairs < MAX_PAIRS) begin
       pair_egress[pairs] = cycle;
@@ -349,6 +370,52 @@
       error($sformatf("latency %0d cycles, the interface gives %0d", latency, LATENCY));
   endtask
 
+  // STEADY SCHEDULE
+  // A stricter rule for runs that ask for it: every pair leaves at
+  // max(a + LATENCY, e + 1), where a is the arrival of its last sample and e
+  // the computed egress of the pair before, so that a late pair also fails
+  // every pair after it. A pair flagged as a refill may leave later, and the
+  // schedule then goes on from its observed egress.
+  bit strict = 1'b0;
+  int strict_stalls = -1;            // refill pairs expected to leave late, -1 for any
+
+  task automatic check_schedule();
+    longint due;
+    longint previous = -1;
+    int late = 0;
+    int stalls = 0;
+    int count = pairs < MAX_PAIRS ? pairs : MAX_PAIRS;
+    for (int n = 0; n < count; n++) begin
+      due = pair_arrival[n] + LATENCY;
+      if (previous >= 0 && previous + 1 > due)
+        due = previous + 1;
+      if (pair_jump[n]) begin
+        if (pair_egress[n] < due)
+          error($sformatf("entry %0d left at clk %0d, before its steady egress at %0d", pair_entry[n],
+                          pair_egress[n], due));
+        if (pair_egress[n] > due) begin
+          stalls++;
+          $display("refill at entry %0d: left at clk %0d, %0d cycles after its steady egress", pair_entry[n],
+                   pair_egress[n], pair_egress[n] - due);
+        end
+        previous = pair_egress[n];
+      end else begin
+        if (pair_egress[n] != due) begin
+          late++;
+          if (late <= 5)
+            error($sformatf("entry %0d left at clk %0d, the steady schedule gives %0d", pair_entry[n],
+                            pair_egress[n], due));
+        end
+        previous = due;
+      end
+    end
+    if (late > 0)
+      error($sformatf("%0d pairs off the steady schedule", late));
+    if (strict_stalls >= 0 && stalls != strict_stalls)
+      error($sformatf("%0d refills left late, the run expects %0d", stalls, strict_stalls));
+    $display("steady schedule over %0d pairs, %0d refills late", count, stalls);
+  endtask
+
   // BUS MONITOR
   bit bus_live = 1'b0;
   bit data_phase = 1'b0;
@@ -379,6 +446,7 @@
   int          xfer_resp [0:MAX_XFERS-1];
   int          xfer_cycles [0:MAX_XFERS-1];
   int hreset_falls = 0;
+  int first_cuts = 0;
   realtime hclk_rise = 0.0;
 
   always @(negedge hresetn) hreset_falls++;
@@ -928,9 +996,9 @@
       end
       OP_WAIT_STREAM: begin
         deadline = cycle + 200_000;
-        while (beat_next < beat_end && cycle < deadline)
+        while ((beat_next < beat_end || fill_left > 0) && cycle < deadline)
           @(posedge clk);
-        if (beat_next < beat_end)
+        if (beat_next < beat_end || fill_left > 0)
           fatal("stream does not finish");
         #0.5;
       end
@@ -963,6 +1031,10 @@
         #0.5;
       end
       OP_CUT: begin
+        // a segment whose last output was the first pair of a load
+        if (expect_index > 0 && (entry_flags(expect_index - 1) & F_FIRST) &&
+            !(entry_flags(expect_index) & (F_MARKER | F_END)))
+          first_cuts++;
         while (!(entry_flags(expect_index) & (F_MARKER | F_END)))
           expect_index++;
         if (!(entry_flags(expect_index) & F_MARKER))
@@ -986,6 +1058,20 @@
       OP_RANDOM_START: random_start(longint'(a));
       OP_LATE_RACE: late_race(int'(a));
       OP_TEST_MODE: test_mode = detail != 0;
+      OP_STRICT: begin
+        strict = detail != 0;
+        strict_stalls = int'(c);
+      end
+      OP_FILL: begin
+        fill_state = b;
+        fill_left = int'(a);
+      end
+      OP_FIRST_CUTS: begin
+        $display("%0d cut segments end at the first pair of a load", first_cuts);
+        if (first_cuts < int'(a))
+          error($sformatf("%0d cut segments end at the first pair of a load, the run expects %0d or more",
+                          first_cuts, a));
+      end
       default: fatal($sformatf("unknown operation %h", code));
     endcase
   endtask
@@ -995,6 +1081,8 @@
     if (!(entry_flags(expect_index) & F_END))
       error($sformatf("run ends at entry %0d before the model's last output", expect_index));
     check_latency();
+    if (strict)
+      check_schedule();
     if (window_end > window_start && window_start >= 0) begin
       rate = 2.0 * window_beats / real'(window_end - window_start);
       $display("%0d beats in clk %0d to %0d", window_beats, window_start, window_end);
@@ -1019,7 +1107,7 @@
       test_name = "workload";
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"build/eco/tests/cases/", test_name, "/"};
     for (int n = 0; n < MAX_OPS; n++)
       ops[n] = '0;
     for (int n = 0; n < MAX_EXPECT; n++)
@@ -1027,7 +1115,7 @@
     $readmemh({folder, "ops.hex"}, ops);
     $readmemh({folder, "beats.hex"}, beats);
     $readmemh({folder, "expect.hex"}, expected);
-    $readmemh("tests/cases/coefficients.hex", bank);
+    $readmemh("build/eco/tests/cases/coefficients.hex", bank);
     if ($isunknown(bank[511]) || $isunknown(ops[0]))
       fatal($sformatf("case files of %s not read", test_name));
     $display("run %s", test_name);
