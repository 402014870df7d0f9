--- a/model/mpu_model.py
+++ b/model/mpu_model.py
@@ -44,6 +44,9 @@
 RESET_WINDOW = 16 | (8 << 8)
 RESET_WEIGHT = 1 | (2 << 8)
 
+# Revision code in INFO bits 23:16 of release 2.2
+REVISION = 1
+
 
 # CRC-16 over 16-bit words, MSB first
 def crc_update(crc, word):
@@ -208,11 +211,18 @@
     """Cycle model of the ports of the core domain.
 
     Cycle t is the clk_core period that ends at the edge where the inputs of cycle t are sampled.
-    Register writes are given as the cycle in which they land in the core domain."""
+    Register writes are given as the cycle in which they land in the core domain, and the fabric
+    reset as the cycles in which DEPTH, WINDOW, WEIGHT and LINK_MASK take their reset values.
+    Without configured, those four are unknown (None) until the first such cycle."""
 
-    def __init__(self, n=BEST_N, lut=None):
+    def __init__(self, n=BEST_N, lut=None, configured=True):
         self.n = n
         self.lut = dict(lut or {})
+        self.in_reset = True
+        self.depth = self.window = self.weight = self.link_mask = None
+        self.pending_depth = None
+        if configured:
+            self.reset_config()
         self.pulses = []
         self.history = {}
         self.phase0_log = []
@@ -222,7 +232,8 @@
         self.header_log = []
         self.reset(0)
 
-    # core reset
+    # Core reset. The configuration stays, and a depth written before it is the one in
+    # effect at the next lock.
     def reset(self, cycle):
         self.in_reset = True
         self.locked = False
@@ -230,10 +241,8 @@
         self.crossing = 0
         self.absolute = 0
         self.last_bc0 = None
-        self.depth = RESET_DEPTH
-        self.window = RESET_WINDOW
-        self.weight = RESET_WEIGHT
-        self.link_mask = 0
+        if self.pending_depth is not None:
+            self.depth = self.pending_depth
         self.pending_depth = None
         self.holdoff = 0
         self.frames = [None] * LINKS
@@ -274,7 +283,7 @@
 
     def read(self, address):
         if address == INFO:
-            return self.n | LINKS << 8
+            return self.n | LINKS << 8 | REVISION << 16
         if address == DEPTH:
             return self.pending_depth if self.pending_depth is not None else self.depth
         if address == WINDOW:
@@ -315,6 +324,18 @@
     def config(self):
         return (self.window & 63, self.window >> 8 & 31, self.weight & 3, self.weight >> 8 & 3)
 
+    # Fabric reset of the configuration, as writes of the reset values. A depth that is
+    # already in effect changes nothing, as for a write.
+    def reset_config(self):
+        if self.in_reset or self.depth is None:
+            self.depth = RESET_DEPTH
+            self.pending_depth = None
+        else:
+            self.pending_depth = RESET_DEPTH
+        self.window = RESET_WINDOW
+        self.weight = RESET_WEIGHT
+        self.link_mask = 0
+
     # counters
     def count_error(self, name, cycle):
         self.increment_log.append((cycle, ERR_BASE + 4 * ERR[name]))
@@ -325,13 +346,21 @@
         self.segments[link] = (self.segments[link] + count) & 0xFFFF
 
     # One cycle. Writes land after the cycle's events so that a clear wins, except a
-    # LINK_MASK write, which the headers of its own cycle already see.
-    def step(self, cycle, words=(), bc0=False, writes=(), reset=False):
+    # LINK_MASK write, which the headers of its own cycle already see. The fabric reset
+    # acts where a LINK_MASK write does, and the four registers take no write while it lasts.
+    def step(self, cycle, words=(), bc0=False, writes=(), reset=False, config_reset=False):
         if reset:
             if not self.in_reset:
                 self.reset(cycle)
+            if config_reset:
+                self.reset_config()
+                for address in (DEPTH, WINDOW, WEIGHT, LINK_MASK):
+                    self.record(address, cycle, self.read(address))
             return
         self.in_reset = False
+        if config_reset:
+            writes = [(address, data) for address, data in writes
+                      if address not in (DEPTH, WINDOW, WEIGHT, LINK_MASK)]
 
         self.timer(cycle, bc0)
         for release in list(self.releases):
@@ -344,6 +373,9 @@
                 self.pulses.append((cycle, release.label, release.primitives))
                 self.releases.remove(release)
 
+        if config_reset:
+            self.reset_config()
+
         for address, data in writes:
             if address == LINK_MASK:
                 self.write(cycle, address, data)
@@ -355,7 +387,7 @@
             if address != LINK_MASK:
                 self.write(cycle, address, data)
 
-        if words or bc0 or writes or self.phase == 0:
+        if words or bc0 or writes or config_reset or self.phase == 0:
             for address in self.register_addresses():
                 self.record(address, cycle, self.read(address))
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -31,6 +31,17 @@
 
 # Events
 BC0, RESET_LOW, RESET_HIGH, IGNORE_BEGIN, IGNORE_END, TRAFFIC_BEGIN, TRAFFIC_END = 1, 2, 3, 4, 5, 6, 7
+SCAN_HIGH, SCAN_LOW = 8, 9
+
+# Edges of the fabric reset, in picoseconds as the bench places them. It pulls
+# ahb_hresetn low at an ahb_hclk falling edge and lets it go at the falling edge
+# after its last sampling edge. Both ends keep clear of the clk_core rising edges,
+# so that G and R are the same in every simulation.
+CORE_PS = round(CORE_NS * 1000)
+HCLK_PS = round(HCLK_NS * 1000)
+HCLK_FIRST_PS = round(HCLK_FIRST_NS * 1000)
+EDGE_CLEARANCE_PS = 50
+POWER_UP_EDGES = 3
 
 
 def hclk_to_cycles(count):
@@ -64,6 +75,31 @@
     return min(offset, HCLK_NS - offset)
 
 
+def cycle_at_ps(time_ps):
+    """The bench's cycle number at time_ps: its clk_core rising edge samples what changes then."""
+    return (time_ps + CORE_PS // 2) // CORE_PS + 1
+
+
+def core_clearance_ps(time_ps):
+    offset = (time_ps + CORE_PS // 2) % CORE_PS
+    return min(offset, CORE_PS - offset)
+
+
+def fabric_reset_fall_ps(cycle, edges):
+    """Time of the ahb_hclk falling edge that starts a fabric reset due in cycle, which lasts for
+    edges ahb_hclk rising edges."""
+    time = HCLK_FIRST_PS + HCLK_PS // 2
+    while (cycle_at_ps(time) < cycle or core_clearance_ps(time) < EDGE_CLEARANCE_PS
+           or core_clearance_ps(time + edges * HCLK_PS) < EDGE_CLEARANCE_PS):
+        time += HCLK_PS
+    return time
+
+
+def power_up_release(edges):
+    """Cycle in which the power-up fabric reset ends, after edges ahb_hclk rising edges."""
+    return cycle_at_ps(HCLK_FIRST_PS + (edges - 1) * HCLK_PS + HCLK_PS // 2)
+
+
 # LUT contents: chamber c covers phi from c * 256, and band b covers eta from b * 8, so that the
 # eight fine wire groups reach every eta value
 ETA_BAND = 8
@@ -100,6 +136,7 @@
         self.error = error
         self.deadline = 0
         self.low = 0
+        self.edges = None
 
 
 class Case:
@@ -116,6 +153,7 @@
         self.figure_crossings = 0
         self.lock_cycle = None
         self.lock_cycles = set()
+        self.power_up_edges = POWER_UP_EDGES
 
     # time base of the current lock
     def p0(self, crossing):
@@ -163,6 +201,11 @@
     def mark(self, cycle, kind):
         self.marks.append((cycle, kind))
 
+    def scan_windows(self):
+        ons = sorted(cycle for cycle, kind in self.marks if kind == SCAN_HIGH)
+        offs = sorted(cycle for cycle, kind in self.marks if kind == SCAN_LOW)
+        return list(zip(ons, offs))
+
     def op(self, kind, address=0, data=0, start=None, **options):
         operation = Op(kind, address, data, start, **options)
         self.ops.append(operation)
@@ -182,7 +225,8 @@
     def preamble(self, entries=(), rise=8, lock=12):
         self.core_reset(1, rise)
         self.bc0(lock, lock=True)
-        self.first_access = max(lock + 1, rise + hclk_to_cycles(6))
+        self.first_access = max(lock + 1, rise + hclk_to_cycles(6),
+                                power_up_release(self.power_up_edges) + hclk_to_cycles(2))
         self.write_lut(entries, start=self.first_access)
 
     def last_deadline(self):
@@ -254,6 +298,14 @@
         op.start = max(op.start, previous_start)
         base = max(op.start, previous_deadline)
         if op.kind == FABRIC_RESET:
+            # The bench checks that the reset starts in this very cycle, which needs the access
+            # before it to be out of its address phase by then.
+            if op.start <= previous_start + hclk_to_cycles(1):
+                raise ValueError(f"{case.name}: fabric reset at {op.start} may meet the address phase of the "
+                                 f"access at {previous_start}")
+            fall = fabric_reset_fall_ps(op.start, op.data)
+            op.start = cycle_at_ps(fall)
+            op.edges = (op.start, cycle_at_ps(fall + op.data * HCLK_PS))
             base = op.start
             duration = hclk_to_cycles(op.data + 3)
         elif op.kind == FOREIGN:
@@ -271,6 +323,25 @@
         previous_low = op.low
 
 
+def config_reset_cycles(case):
+    """Cycles in which DEPTH, WINDOW, WEIGHT and LINK_MASK take their reset values: G+2 to R+1
+    of each fabric reset, or G to R-1 in scan mode."""
+    # ahb_hresetn is low from time 0, so the power-up reset has G in cycle 1
+    cycles = set(range(1 + 2, power_up_release(case.power_up_edges) + 2))
+    for op in case.ops:
+        if op.kind != FABRIC_RESET:
+            continue
+        fall, rise = op.edges
+        windows = case.scan_windows()
+        if any(on <= fall - 2 and rise + 2 <= off for on, off in windows):
+            cycles.update(range(fall, rise))
+        elif any(on - 2 < rise and fall < off + 2 for on, off in windows):
+            raise ValueError(f"{case.name}: scan_mode changes during the fabric reset at {fall}")
+        else:
+            cycles.update(range(fall + 2, rise + 2))
+    return cycles
+
+
 def static_error(op):
     address = op.address
     if op.size != 2 or address & 3:
@@ -311,7 +382,8 @@
 
 
 def simulate(case, landing):
-    model = m.Mpu()
+    model = m.Mpu(configured=False)
+    config_reset = config_reset_cycles(case)
     words = case.word_map()
     writes = {}
     for op, cycle in zip(case.ops, landing):
@@ -321,7 +393,7 @@
     in_reset = reset_cycles(case)
     for cycle in range(1, case.end + 1):
         model.step(cycle, words.get(cycle, ()), bc0=cycle in bc0, writes=writes.get(cycle, ()),
-                   reset=cycle in in_reset)
+                   reset=cycle in in_reset, config_reset=cycle in config_reset)
     return model
 
 
@@ -373,8 +445,14 @@
         high = op.deadline
         if op.cut == "core":
             high = min(fall for fall, rise in case.resets if fall > op.low)
+        if op.cut == "fabric":
+            # a landing from G+2 on falls into the reset and is the same as none
+            cutter = next(later for later in case.ops[index + 1:] if later.kind == FABRIC_RESET)
+            high = min(high, cutter.edges[0] + 1)
+            if op.low > high:
+                raise ValueError(f"{case.name}: write at {op.low} cannot land before the fabric reset")
         options = choices(op.low, high, boundaries(base, op))
-        if op.cut == "core":
+        if op.cut in ("core", "fabric"):
             options = [None] + options
         alternatives.append(options)
 
@@ -528,6 +606,8 @@
 
     meta = [len(frame_lines), len(word_lines), len(event_lines), len(op_lines), len(prim_lines),
             len(ahb_lines), case.end, full, case.figure_crossings, int(case.junk)]
+    if case.power_up_edges != POWER_UP_EDGES:
+        meta.append(case.power_up_edges)
     write_lines(folder / "meta.hex", [f"{value:08x}" for value in meta])
     write_lines(folder / "frames.hex", frame_lines)
     write_lines(folder / "words.hex", word_lines)
@@ -848,6 +928,9 @@
     case = Case("fabric_reset", 4)
     chambers, bands = [0], [0, 1]
     spare = [3 << 8 | 0x10, 3 << 8 | 0x11, 3 << 8 | 0x12, 1 << 8 | 0x33]
+
+    # at power-up the fabric reset ends last, long after the lock
+    case.power_up_edges = 30
     case.preamble(lut_entries(chambers, bands) + spare)
     rng = case.rng
     latencies = [rng.randrange(0, 30) for _ in range(16)]
@@ -1345,7 +1428,7 @@
     for link in (5, 6, 7, 10):
         case.read(m.SEGMENTS_BASE + 4 * link)
 
-    # counter clears at the word offset of LINK_MASK in their pages leave the mask, and so does a fabric reset
+    # counter clears at the word offset of LINK_MASK in their pages leave the mask, and a fabric reset clears it
     for address in (m.ERR_BASE + 4 * m.ERR["sof"], m.SEGMENTS_BASE + 4 * 5, m.SEGMENTS_BASE + 4 * 13):
         case.write(address, 0xFFFFFFFF)
     case.read(m.LINK_MASK)
@@ -1376,7 +1459,7 @@
     case.write(m.LINK_MASK, masked, p(w + 2, 40), loose=True)
     case.read(m.ERR_BASE + 4 * m.ERR["window"], p(w + 2, 0) + flood + 10)
 
-    # a core reset clears the mask, and the links that were masked commit again
+    # a core reset keeps the mask, so the masked links stay dropped
     r = first_free_crossing(case)
     case.read(m.LINK_MASK, p(r, 0))
     fall = case.last_deadline() + 10
@@ -1398,6 +1481,135 @@
     return case
 
 
+def run_config_keep():
+    case = Case("config_keep", 12)
+    chambers, bands = [0, 1], [0, 1]
+    rng = case.rng
+    latencies = [(5 * link) % 29 for link in range(m.LINKS)]
+    masked = sum(1 << link for link in (3, 6, 9, 12, 15))
+    open_links = [link for link in range(m.LINKS) if not masked >> link & 1]
+    config = {m.DEPTH: 5, m.WINDOW: 0x0103, m.WEIGHT: 0x0302, m.LINK_MASK: masked}
+    registers = (m.DEPTH, m.WINDOW, m.WEIGHT, m.LINK_MASK)
+
+    def p(crossing, phase):
+        return case.p0(crossing) + phase
+
+    def one_frame(link, start, crossing):
+        segments = [random_segment(rng, link // 4, chambers, bands) for _ in range(2)]
+        case.frame(link, start, m.frame_words(crossing % m.ORBIT, segments))
+
+    def write_config(values, start=None):
+        for address, value in values.items():
+            case.write(address, value, start)
+            start = None
+        for address in values:
+            case.read(address)
+
+    def fabric_reset(start, edges):
+        reset = case.op(FABRIC_RESET, data=edges, start=start)
+        case.last_deadline()
+        return reset.edges
+
+    # Power-up with the core reset released well after the fabric reset. Reset values,
+    # the revision code, and the configuration written before the first lock.
+    rise = quiet_rise(power_up_release(case.power_up_edges) + 40)
+    case.core_reset(1, rise)
+    case.first_access = rise + hclk_to_cycles(6)
+    start = case.first_access
+    for address in (m.INFO,) + registers + (m.STATUS,):
+        case.read(address, start)
+        start = None
+    write_config(config)
+    case.write_lut(lut_entries(chambers, bands))
+
+    # Both resets at once: the fabric reset falls and rises inside a core reset
+    fall = case.last_deadline() + 10
+    edges = fabric_reset(fall + 4, 4)
+    rise = quiet_rise(edges[1] + 6)
+    case.core_reset(fall, rise)
+    case.read(m.WINDOW, rise, flags=AFTER_CORE_RESET)
+    for address in (m.DEPTH, m.WEIGHT, m.LINK_MASK, m.INFO, m.STATUS):
+        case.read(address)
+
+    # Written again while the timer is unlocked, then locked with traffic on every link
+    write_config(config)
+    lock = case.last_deadline() + 20
+    case.bc0(lock, lock=True)
+    full_load(case, 2, 6, latencies, chambers, bands)
+
+    # A core reset in mid traffic keeps all four registers. After the lock, releases
+    # run at depth 5 with the narrow window, and the masked links stay dropped.
+    fall = p(5, 12)
+    rise = quiet_rise(fall + 60)
+    case.core_reset(fall, rise)
+    case.bc0(rise + 2, lock=True)
+    case.read(m.LINK_MASK, rise, flags=AFTER_CORE_RESET)
+    for address in (m.DEPTH, m.WINDOW, m.WEIGHT, m.STATUS):
+        case.read(address)
+    full_load(case, 2, 24, latencies, chambers, bands)
+
+    # A fabric reset alone while the timer is locked. Depth 5 goes back to 2 with 16
+    # suppressed releases, the list that closes next takes the reset window, and the
+    # mask clears at edge G+2: of the masked headers at G to G+3 the first two are
+    # dropped. Link 15's dropped frame runs on past the reset without a count, and its
+    # next header opens a frame.
+    full_load(case, 25, 56, latencies, chambers, bands, links=open_links)
+    fall, rise = fabric_reset(p(30, 4), 3)
+    x = case.crossing_at(fall)
+    if not 2 <= fall - p(x, 0) <= 20:
+        raise ValueError(f"{case.name}: fabric reset at phase {fall - p(x, 0)}")
+    for offset, link in enumerate((3, 6, 9, 12)):
+        one_frame(link, fall + offset, x)
+    segments = [random_segment(rng, 3, chambers, bands) for _ in range(2)]
+    case.frame(15, fall - 6, m.frame_words(x, segments), gaps={1: 18})
+    one_frame(15, fall + 30, x + 1)
+    case.read(m.DEPTH, flags=AFTER_FABRIC_RESET)
+    for address in (m.WINDOW, m.WEIGHT, m.LINK_MASK):
+        case.read(address)
+    case.read(m.STATUS, p(36, 0))
+    for link in (3, 6, 9, 12, 15):
+        case.read(m.SEGMENTS_BASE + 4 * link)
+    case.read(m.STATUS, p(52, 0))
+
+    # A configuration write in flight when the fabric reset falls, at three distances
+    # from its address phase. Whether or not the core carries it out, the reset clears it.
+    quiet = {m.WINDOW: 0x0103, m.WEIGHT: 0x0302, m.LINK_MASK: masked}
+    for address, data, distance in ((m.WINDOW, 0x0A05, 2), (m.LINK_MASK, 0xFFFF, 3), (m.WEIGHT, 0x0103, 4)):
+        write_config(quiet, max(p(62, 0), case.last_deadline()))
+        start = case.last_deadline() + 10
+        case.write(address, data, start, flags=MAY_ABORT, cut="fabric")
+        fabric_reset(start + hclk_to_cycles(distance), 2)
+        case.read(address, flags=AFTER_FABRIC_RESET)
+        for other in registers:
+            case.read(other)
+
+    # Scan mode bypasses the synchronizer: the mask clears at edge G, so of the masked
+    # headers at G-1 to G+1 only the first is dropped
+    write_config(quiet)
+    start = p(first_free_crossing(case), 4)
+    case.mark(start - 20, SCAN_HIGH)
+    fall, rise = fabric_reset(start, 2)
+    case.mark(rise + 10, SCAN_LOW)
+    x = case.crossing_at(fall)
+    if not 2 <= fall - p(x, 0) <= 20:
+        raise ValueError(f"{case.name}: fabric reset at phase {fall - p(x, 0)} in scan mode")
+    for offset, link in enumerate((3, 6, 9)):
+        one_frame(link, fall - 1 + offset, x)
+    case.read(m.LINK_MASK, flags=AFTER_FABRIC_RESET)
+    for address in (m.DEPTH, m.WINDOW, m.WEIGHT):
+        case.read(address)
+
+    start = case.last_deadline() + 2 * m.PHASES
+    for link in range(m.LINKS):
+        case.read(m.SEGMENTS_BASE + 4 * link, start)
+        start = None
+    for counter in range(8):
+        case.read(m.ERR_BASE + 4 * counter)
+    case.read(m.STATUS)
+    case.end = case.last_deadline() + 2 * m.PHASES
+    return case
+
+
 RUNS = {
     "workload": run_workload,
     "errors": run_errors,
@@ -1410,6 +1622,7 @@
     "ahb": run_ahb,
     "reset_race": run_reset_race,
     "link_mask": run_link_mask,
+    "config_keep": run_config_keep,
 }
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -180,13 +180,14 @@
     return cycle - 1
 
 
-def run_schedule(words, writes=(), resets=(), bc0=(1,)):
+def run_schedule(words, writes=(), resets=(), bc0=(1,), config_resets=(), last=None):
     model = m.Mpu(lut=LUT)
     writes = dict(writes)
-    last = max(list(words) + list(writes)) + 5 * m.PHASES
+    if last is None:
+        last = max(list(words) + list(writes) + list(config_resets)) + 5 * m.PHASES
     for cycle in range(1, last + 1):
         model.step(cycle, words.get(cycle, ()), bc0=cycle in bc0, writes=writes.get(cycle, ()),
-                   reset=cycle in resets)
+                   reset=cycle in resets, config_reset=cycle in config_resets)
     return model
 
 
@@ -207,6 +208,8 @@
     model.step(6, writes=[(m.LINK_MASK, 0x12345)])
     assert model.read(m.LINK_MASK) == 0x2345
     model.step(7, reset=True)
+    assert model.read(m.LINK_MASK) == 0x2345
+    model.step(8, reset=True, config_reset=True)
     assert model.read(m.LINK_MASK) == 0
 
 
@@ -277,12 +280,124 @@
         assert model.header_log == [(START, 4)]
 
 
-def test_core_reset_clears_the_mask():
+def test_core_reset_keeps_the_mask():
     words = {}
     lock = 2 * m.PHASES + 2
     send(words, 4, START, m.frame_words(20, one_segment(4)))
     send(words, 4, lock + 2 * m.PHASES, m.frame_words(2, one_segment(4)))
-    model = run_schedule(words, writes={2: [(m.LINK_MASK, 0xFFFF)]}, resets=range(lock - 10, lock),
-                         bc0=(1, lock))
-    assert model.read(m.LINK_MASK) == 0
-    assert model.segments[4] == 1
+    send(words, 5, lock + 2 * m.PHASES, m.frame_words(2, one_segment(5)))
+    model = run_schedule(words, writes={2: [(m.LINK_MASK, 0xFFDF)]},
+                         resets=range(lock - 10, lock), bc0=(1, lock))
+    assert model.read(m.LINK_MASK) == 0xFFDF
+    assert model.segments[4] == 0 and model.segments[5] == 1
+
+
+# Configuration through the resets (release 2.2)
+CONFIG = {m.DEPTH: 5, m.WINDOW: 0x0305, m.WEIGHT: 0x0302, m.LINK_MASK: 0x00F0}
+
+
+def configure(cycle):
+    return {cycle: list(CONFIG.items())}
+
+
+def pulse_cycles(model):
+    return {label: cycle for cycle, label, pulse in model.pulses}
+
+
+def live_labels(model):
+    return sorted(label for cycle, label, pulse in model.pulses if any(pulse))
+
+
+def test_info_reads_revision():
+    model = m.Mpu()
+    assert model.read(m.INFO) == N | m.LINKS << 8 | 1 << 16
+    assert m.package_constants()["REVISION"] == m.REVISION == 1
+
+
+def test_core_reset_keeps_the_configuration():
+    lock = 3 * m.PHASES
+    words = {}
+    send(words, 0, lock + 20 * m.PHASES, m.frame_words(20, one_segment(0)))
+    send(words, 4, lock + 20 * m.PHASES, m.frame_words(20, one_segment(4)))
+    model = run_schedule(words, writes=configure(5), resets=range(40, 60), bc0=(1, lock),
+                         last=lock + 30 * m.PHASES)
+    for address, value in CONFIG.items():
+        assert model.read(address) == value
+    # depth 5: crossing 20 is released in phase 0 of crossing 25 and shows in crossing 26
+    assert pulse_cycles(model)[20] == lock + 26 * m.PHASES + 17
+    assert links_in(model, 20) == [0]
+    assert model.segments == [1] + [0] * 15
+
+
+def test_depth_waiting_for_phase_zero_is_in_effect_after_core_reset():
+    lock = 3 * m.PHASES
+    words = {}
+    send(words, 0, lock + 20 * m.PHASES, m.frame_words(20, one_segment(0)))
+    model = run_schedule(words, writes={40: [(m.DEPTH, 7)]}, resets=range(41, 60), bc0=(1, lock),
+                         last=lock + 30 * m.PHASES)
+    assert model.read(m.DEPTH) == 7
+    assert pulse_cycles(model)[20] == lock + 28 * m.PHASES + 17
+
+
+def test_fabric_reset_clears_the_configuration_and_nothing_else():
+    words = {}
+    for crossing in range(20, 60):
+        send(words, 0, 1 + crossing * m.PHASES, m.frame_words(crossing, one_segment(0)))
+    send(words, 5, 1 + 24 * m.PHASES + 3, m.frame_words(24, one_segment(5)))
+    reset = range(1 + 30 * m.PHASES + 10, 1 + 30 * m.PHASES + 25)
+    model = run_schedule(words, writes=configure(5), config_resets=reset)
+    assert [model.read(address) for address in CONFIG] == [2, m.RESET_WINDOW, m.RESET_WEIGHT, 0]
+    assert model.locked and model.segments[0] == 40 and model.segments[5] == 0
+    # depth 2 from crossing 31, whose release is the first of 16 suppressed, so 26 to 44 are lost
+    assert live_labels(model) == list(range(20, 26)) + list(range(45, 60))
+    assert pulse_cycles(model)[25] == 1 + 31 * m.PHASES + 17
+    assert pulse_cycles(model)[45] == 1 + 48 * m.PHASES + 17
+
+
+def test_fabric_reset_of_the_reset_depth_suppresses_nothing():
+    words = {}
+    for crossing in range(20, 40):
+        send(words, 0, 1 + crossing * m.PHASES, m.frame_words(crossing, one_segment(0)))
+    model = run_schedule(words, writes={5: [(m.WINDOW, 0)]}, config_resets=range(800, 815))
+    assert live_labels(model) == list(range(20, 40))
+    assert model.read(m.WINDOW) == m.RESET_WINDOW
+
+
+def test_fabric_reset_clears_the_mask_at_its_first_cycle():
+    words = {}
+    first = START + 3
+    for link in range(4, 8):
+        send(words, link, first - 2 + link - 4, m.frame_words(20, one_segment(link)))
+    model = run_schedule(words, writes={5: [(m.LINK_MASK, 0x00F0)]}, config_resets=range(first, first + 12))
+    assert model.segments[4:8] == [0, 0, 1, 1]
+    assert sum(model.errors) == 0
+
+
+def test_fabric_reset_takes_no_configuration_write_while_it_lasts():
+    reset = range(200, 215)
+    writes = {200: [(m.WINDOW, 0x0101)], 214: [(m.LINK_MASK, 0xFFFF)], 215: [(m.WEIGHT, 0x0303)]}
+    model = run_schedule({}, writes=writes, config_resets=reset, last=300)
+    assert model.read(m.WINDOW) == m.RESET_WINDOW and model.read(m.LINK_MASK) == 0
+    assert model.read(m.WEIGHT) == 0x0303
+
+
+def test_configuration_is_unknown_until_a_fabric_reset():
+    model = m.Mpu(configured=False)
+    for cycle in range(1, 10):
+        model.step(cycle, reset=True)
+    assert all(model.read(address) is None for address in CONFIG)
+    model.step(10, reset=True, config_reset=True)
+    assert [model.read(address) for address in CONFIG] == [2, m.RESET_WINDOW, m.RESET_WEIGHT, 0]
+    model.step(11, writes=[(m.DEPTH, 9)])
+    model.step(12, reset=True)
+    assert model.read(m.DEPTH) == 9
+
+
+def test_fabric_reset_during_core_reset():
+    lock = 3 * m.PHASES
+    words = {}
+    send(words, 0, lock + 20 * m.PHASES, m.frame_words(20, one_segment(0)))
+    model = run_schedule(words, writes=configure(5), resets=range(40, 60), config_resets=range(45, 55),
+                         bc0=(1, lock), last=lock + 30 * m.PHASES)
+    assert [model.read(address) for address in CONFIG] == [2, m.RESET_WINDOW, m.RESET_WEIGHT, 0]
+    assert pulse_cycles(model)[20] == lock + 23 * m.PHASES + 17
