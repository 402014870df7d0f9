--- a/model/mpu_model.py
+++ b/model/mpu_model.py
@@ -35,7 +35,7 @@
 PULSE_OFFSET = PHASES + 17
 
 # Register map
-INFO, DEPTH, WINDOW, WEIGHT, STATUS = 0x000, 0x004, 0x008, 0x00C, 0x010
+INFO, DEPTH, WINDOW, WEIGHT, STATUS, LINK_MASK = 0x000, 0x004, 0x008, 0x00C, 0x010, 0x014
 ERR_BASE, SEGMENTS_BASE, LUT_BASE = 0x020, 0x040, 0x1000
 ERR_NAMES = ["crc", "count", "window", "duplicate", "late", "sof", "station", "bc0"]
 ERR = {name: index for index, name in enumerate(ERR_NAMES)}
@@ -219,6 +219,7 @@
         self.lookup_log = []
         self.close_log = []
         self.increment_log = []
+        self.header_log = []
         self.reset(0)
 
     # core reset
@@ -232,6 +233,7 @@
         self.depth = RESET_DEPTH
         self.window = RESET_WINDOW
         self.weight = RESET_WEIGHT
+        self.link_mask = 0
         self.pending_depth = None
         self.holdoff = 0
         self.frames = [None] * LINKS
@@ -244,7 +246,7 @@
 
     @staticmethod
     def register_addresses():
-        return ([DEPTH, WINDOW, WEIGHT, STATUS] + [ERR_BASE + 4 * k for k in range(8)]
+        return ([DEPTH, WINDOW, WEIGHT, STATUS, LINK_MASK] + [ERR_BASE + 4 * k for k in range(8)]
                 + [SEGMENTS_BASE + 4 * k for k in range(LINKS)])
 
     def record(self, address, cycle, value):
@@ -281,6 +283,8 @@
             return self.weight
         if address == STATUS:
             return self.status()
+        if address == LINK_MASK:
+            return self.link_mask
         if ERR_BASE <= address < ERR_BASE + 32:
             return self.errors[(address - ERR_BASE) >> 2]
         if SEGMENTS_BASE <= address < SEGMENTS_BASE + 64:
@@ -296,6 +300,8 @@
             self.window = data & 0x1F3F
         elif address == WEIGHT:
             self.weight = data & 0x303
+        elif address == LINK_MASK:
+            self.link_mask = data & 0xFFFF
         elif ERR_BASE <= address < ERR_BASE + 32:
             self.errors[(address - ERR_BASE) >> 2] = 0
         elif SEGMENTS_BASE <= address < SEGMENTS_BASE + 64:
@@ -318,7 +324,8 @@
         self.increment_log.append((cycle, SEGMENTS_BASE + 4 * link))
         self.segments[link] = (self.segments[link] + count) & 0xFFFF
 
-    # one cycle, with writes landing after the cycle's events so that a clear wins
+    # One cycle. Writes land after the cycle's events so that a clear wins, except a
+    # LINK_MASK write, which the headers of its own cycle already see.
     def step(self, cycle, words=(), bc0=False, writes=(), reset=False):
         if reset:
             if not self.in_reset:
@@ -337,11 +344,16 @@
                 self.pulses.append((cycle, release.label, release.primitives))
                 self.releases.remove(release)
 
+        for address, data in writes:
+            if address == LINK_MASK:
+                self.write(cycle, address, data)
+
         for link, sof, data in words:
             self.link_word(cycle, link, sof, data)
 
         for address, data in writes:
-            self.write(cycle, address, data)
+            if address != LINK_MASK:
+                self.write(cycle, address, data)
 
         if words or bc0 or writes or self.phase == 0:
             for address in self.register_addresses():
@@ -437,10 +449,13 @@
             return
         frame = self.frames[link]
         if sof:
+            self.header_log.append((cycle, link))
+            # a masked header still cuts an open frame, and ERR_SOF counts for that frame
             if frame is not None:
                 self.count_error("sof", cycle)
                 self.frames[link] = None
-            self.header(cycle, link, data)
+            if not self.link_mask >> link & 1:
+                self.header(cycle, link, data)
             return
         if frame is None:
             return
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -3,6 +3,7 @@
 import argparse
 import itertools
 import math
+import pathlib
 import random
 import shutil
 import sys
@@ -244,7 +245,7 @@
     previous_low = -hclk_to_cycles(2)
     for op in case.ops:
         if op.start is None:
-            timed = op.kind == WRITE and op.address in (m.DEPTH, m.WINDOW, m.WEIGHT)
+            timed = op.kind == WRITE and op.address in (m.DEPTH, m.WINDOW, m.WEIGHT, m.LINK_MASK)
             op.start = previous_deadline if timed else max(previous_start, 1)
         if op.flags & AFTER_CORE_RESET:
             rise = max(rise for fall, rise in case.resets if rise <= op.start)
@@ -274,7 +275,7 @@
     address = op.address
     if op.size != 2 or address & 3:
         return True
-    mapped = (address in (m.INFO, m.DEPTH, m.WINDOW, m.WEIGHT, m.STATUS) or 0x20 <= address < 0x80
+    mapped = (address in (m.INFO, m.DEPTH, m.WINDOW, m.WEIGHT, m.STATUS, m.LINK_MASK) or 0x20 <= address < 0x80
               or m.LUT_BASE <= address < m.LUT_BASE + 0x1000)
     if not mapped:
         return True
@@ -333,6 +334,9 @@
     if m.LUT_BASE <= address < m.LUT_BASE + 0x1000:
         entry = (address - m.LUT_BASE) >> 2
         return [cycle for cycle, used in model.lookup_log if entry in used]
+    if address == m.LINK_MASK:
+        changed = model.value_at(m.LINK_MASK, op.low - 1) ^ op.data & 0xFFFF
+        return [cycle + 1 for cycle, link in model.header_log if changed >> link & 1]
     return [cycle for cycle, counter in model.increment_log if counter == address]
 
 
@@ -462,8 +466,8 @@
     path.write_text(BANNER + "\n" + "\n".join(lines) + ("\n" if lines else ""))
 
 
-def emit(case, hypotheses, pulses, reads):
-    folder = CASES / case.name
+def emit(case, hypotheses, pulses, reads, cases=CASES):
+    folder = cases / case.name
     if folder.exists():
         shutil.rmtree(folder)
     folder.mkdir(parents=True)
@@ -1135,7 +1139,7 @@
     start = case.first_access
 
     # reset values and every register
-    for address in (m.INFO, m.DEPTH, m.WINDOW, m.WEIGHT):
+    for address in (m.INFO, m.DEPTH, m.WINDOW, m.WEIGHT, m.LINK_MASK):
         case.read(address, start)
         start = None
     case.read(m.STATUS, case.p0(5))
@@ -1144,6 +1148,10 @@
     case.read(m.WINDOW)
     case.write(m.WEIGHT, 0xFFFFFFFF)
     case.read(m.WEIGHT)
+    case.write(m.LINK_MASK, 0xFFFFFFFF)
+    case.read(m.LINK_MASK)
+    case.write(m.LINK_MASK, 0)
+    case.read(m.LINK_MASK)
     case.write(m.WINDOW, 0x00000A05)
     case.read(m.WINDOW)
     case.write(m.WEIGHT, 0x00000102)
@@ -1165,7 +1173,7 @@
     for address in (0x005, 0x006, 0x007, 0x1002, 0x1FFF):
         case.read(address, error=True)
         case.write(address, 0, error=True)
-    for address in (0x014, 0x018, 0x01C, 0x080, 0x0FFC, 0x0800, 0x0100):
+    for address in (0x018, 0x01C, 0x080, 0x0FFC, 0x0800, 0x0100):
         case.read(address, error=True)
         case.write(address, 0, error=True)
     case.read(m.WINDOW)
@@ -1211,6 +1219,185 @@
     return case
 
 
+def run_link_mask():
+    case = Case("link_mask", 11)
+    chambers, bands = [0, 1], [0, 1]
+    case.preamble(lut_entries(chambers, bands))
+    rng = case.rng
+
+    def p(crossing, phase):
+        return case.p0(crossing) + phase
+
+    def segments(station, count):
+        return [random_segment(rng, station, chambers, bands) for _ in range(count)]
+
+    def links(*numbers):
+        return sum(1 << number for number in numbers)
+
+    # reset value and every bit
+    case.read(m.LINK_MASK)
+    for pattern in (0xFFFFFFFF, 0xA5A5, 0x5A5A, 0x0001, 0x8000):
+        case.write(m.LINK_MASK, pattern)
+        case.read(m.LINK_MASK)
+
+    # writes to the other registers leave the mask (the depth is the one in effect)
+    case.write(m.DEPTH, m.RESET_DEPTH, loose=True)
+    case.write(m.WINDOW, m.RESET_WINDOW)
+    case.write(m.WEIGHT, m.RESET_WEIGHT)
+    case.read(m.LINK_MASK)
+    for address in (m.DEPTH, m.WINDOW, m.WEIGHT):
+        case.read(address)
+
+    # 0x014 is mapped now, its neighbours are not
+    for address in (0x018, 0x01C):
+        case.read(address, error=True)
+        case.write(address, 0xFFFF, error=True)
+    case.write(0x016, 0xFFFF, error=True)
+    case.write(m.LINK_MASK, 0xFFFF, size=1, error=True)
+    case.read(m.LINK_MASK)
+
+    # full load with four links masked: 128 segments at the ports, 96 committed
+    masked = links(2, 7, 9, 14)
+    case.write(m.LINK_MASK, masked)
+    first = first_free_crossing(case)
+    crossings = 12
+    last = first + crossings - 1
+    full_load(case, first, last, [(7 * link) % 33 for link in range(m.LINKS)], chambers, bands)
+    case.mark(case.p0(first), TRAFFIC_BEGIN)
+    case.mark(case.p0(last + 3) + 17, TRAFFIC_END)
+    case.figure_crossings = crossings
+    start = case.p0(last + 4)
+    for link in range(m.LINKS):
+        case.read(m.SEGMENTS_BASE + 4 * link, start, flags=FIGURE)
+        start = None
+    for counter in range(8):
+        case.read(m.ERR_BASE + 4 * counter)
+
+    # the other twelve links masked, so that every link has been masked under load
+    case.write(m.LINK_MASK, ~masked & 0xFFFF)
+    first = first_free_crossing(case)
+    full_load(case, first, first + 2, [(5 * link) % 33 for link in range(m.LINKS)], chambers, bands)
+    start = case.p0(first + 6)
+    for link in range(m.LINKS):
+        case.read(m.SEGMENTS_BASE + 4 * link, start)
+        start = None
+    case.write(m.LINK_MASK, masked)
+
+    # every kind of error on the masked links, beside good frames and one CRC error elsewhere
+    x = first_free_crossing(case)
+    bad = m.frame_words(x, segments(0, 3))
+    bad[-1] ^= 0x0100
+    case.frame(2, p(x, 2), bad)
+    wrong = segments(0, 2)
+    wrong[1] = wrong[1] & ~(3 << 62) | 1 << 62
+    case.frame(2, p(x + 1, 5), m.frame_words(x + 1, wrong))
+    case.frame(2, p(x + 2, 5), [0x1234, 0x5678], sof=False)
+    case.frame(7, p(x, 1), [x << 4 | 9])
+    case.frame(7, p(x + 1, 1), m.frame_words(x + 1, segments(1, 1)))
+    case.frame(7, p(x + 2, 0) - 5, m.frame_words(x, segments(1, 1)))
+    case.frame(9, p(x, 3), m.frame_words(x - 3, segments(2, 2)))
+    case.frame(9, p(x + 1, 3), m.frame_words(x, segments(2, 3))[:6])
+    case.frame(9, p(x + 1, 9), m.frame_words(x + 1, segments(2, 1)))
+    case.frame(14, p(x, 0), m.frame_words(x, segments(3, 2)))
+    case.frame(14, p(x, 12), m.frame_words(x, segments(3, 3)))
+    case.frame(14, p(x + 1, 2), m.frame_words(x + 1, segments(3, 2)), gaps={1: 2, 5: 3}, gap_sof=True)
+    for link in (0, 4, 8, 12):
+        case.frame(link, p(x, link), m.frame_words(x, segments(link // 4, 2)))
+    bad = m.frame_words(x, segments(0, 1))
+    bad[-1] ^= 0x0100
+    case.frame(1, p(x, 2), bad)
+    case.bc0(p(x, 20))
+    start = case.p0(x + 4)
+    for counter in range(8):
+        case.read(m.ERR_BASE + 4 * counter, start)
+        start = None
+    for link in range(m.LINKS):
+        case.read(m.SEGMENTS_BASE + 4 * link)
+    case.read(m.STATUS)
+
+    # Set while a frame is open: the frame commits and the next one is dropped. The
+    # frame spans the write's whole window, so the write lands inside it.
+    y = first_free_crossing(case)
+    case.frame(5, p(y, 0), m.frame_words(y, segments(1, 2)), gaps={1: 56})
+    masked |= links(5)
+    case.write(m.LINK_MASK, masked, p(y, 1))
+    case.frame(5, p(y + 2, 3), m.frame_words(y + 2, segments(1, 1)))
+    for crossing in (y, y + 2):
+        case.frame(6, p(crossing, 2), m.frame_words(crossing, segments(1, 1)))
+
+    # cleared inside a discarded frame: its rest is ignored and the next frame commits
+    z = first_free_crossing(case)
+    case.frame(7, p(z, 0), m.frame_words(z, segments(1, 2)), gaps={1: 56})
+    masked &= ~links(7)
+    case.write(m.LINK_MASK, masked, p(z, 1))
+    case.frame(7, p(z + 2, 3), m.frame_words(z + 2, segments(1, 1)))
+
+    # a masked header cuts the open frame, which counts its ERR_SOF, and leaves no trace itself
+    u = first_free_crossing(case)
+    case.frame(10, p(u, 0), m.frame_words(u, segments(2, 3))[:6], gaps={1: 50})
+    masked |= links(10)
+    case.write(m.LINK_MASK, masked, p(u, 1))
+    case.frame(10, p(u, 62), m.frame_words(u + 1, segments(2, 1)))
+    start = case.p0(u + 4)
+    for counter in range(8):
+        case.read(m.ERR_BASE + 4 * counter, start)
+        start = None
+    for link in (5, 6, 7, 10):
+        case.read(m.SEGMENTS_BASE + 4 * link)
+
+    # counter clears at the word offset of LINK_MASK in their pages leave the mask, and so does a fabric reset
+    for address in (m.ERR_BASE + 4 * m.ERR["sof"], m.SEGMENTS_BASE + 4 * 5, m.SEGMENTS_BASE + 4 * 13):
+        case.write(address, 0xFFFFFFFF)
+    case.read(m.LINK_MASK)
+    case.op(FABRIC_RESET, data=2, start=case.last_deadline() + 5)
+    case.read(m.LINK_MASK, flags=AFTER_FABRIC_RESET)
+
+    # One write masks link 3 and unmasks link 11 while both send three frames. Each
+    # landing cycle is a hypothesis, and in every one each frame goes to exactly one link.
+    masked |= links(11, 13)
+    case.write(m.LINK_MASK, masked)
+    v = first_free_crossing(case)
+    masked = masked & ~links(11) | links(3)
+    case.write(m.LINK_MASK, masked, p(v, 5))
+    for link in (3, 11):
+        for crossing, start in ((v, p(v, 12)), (v - 1, p(v, 24)), (v + 1, p(v + 1, 10))):
+            case.frame(link, start, m.frame_words(crossing, segments(link // 4, 1)))
+    case.read(m.SEGMENTS_BASE + 4 * 3, case.p0(v + 4))
+    case.read(m.SEGMENTS_BASE + 4 * 11)
+
+    # Headers in every cycle on links 6 and 13, and one write that swaps their mask bits.
+    # Wherever it lands, each cycle counts one window error.
+    w = first_free_crossing(case)
+    case.write(m.ERR_BASE + 4 * m.ERR["window"], 0, p(w, 0))
+    flood = 150
+    for link in (6, 13):
+        case.flood(link, p(w + 2, 0), 4000 << 4, flood)
+    masked = masked & ~links(13) | links(6)
+    case.write(m.LINK_MASK, masked, p(w + 2, 40), loose=True)
+    case.read(m.ERR_BASE + 4 * m.ERR["window"], p(w + 2, 0) + flood + 10)
+
+    # a core reset clears the mask, and the links that were masked commit again
+    r = first_free_crossing(case)
+    case.read(m.LINK_MASK, p(r, 0))
+    fall = case.last_deadline() + 10
+    rise = quiet_rise(fall + 40)
+    case.core_reset(fall, rise)
+    case.bc0(rise + 2, lock=True)
+    case.read(m.LINK_MASK, rise, flags=AFTER_CORE_RESET)
+    for crossing in (2, 16):
+        for link in (2, 3, 5, 6, 9, 10, 14):
+            case.frame(link, p(crossing, link), m.frame_words(crossing, segments(link // 4, 2)))
+    start = case.p0(20)
+    for counter in range(8):
+        case.read(m.ERR_BASE + 4 * counter, start)
+        start = None
+    for link in range(m.LINKS):
+        case.read(m.SEGMENTS_BASE + 4 * link)
+    case.read(m.LINK_MASK)
+    case.end = case.last_deadline() + 2 * m.PHASES
+    return case
+
+
 RUNS = {
     "workload": run_workload,
     "errors": run_errors,
@@ -1222,23 +1409,25 @@
     "random": run_random,
     "ahb": run_ahb,
     "reset_race": run_reset_race,
+    "link_mask": run_link_mask,
 }
 
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
+    parser.add_argument("--cases", type=pathlib.Path, default=CASES, help="folder of the runs (default: tests/cases)")
     arguments = parser.parse_args()
     names = arguments.runs or list(RUNS)
     for name in names:
         case = RUNS[name]()
-        hypotheses, records, pulses = emit(case, *build(case))
+        hypotheses, records, pulses = emit(case, *build(case), arguments.cases)
         print(f"{name}: {case.end} cycles, {len(case.ops)} accesses, {pulses} pulses in {records} records, "
               f"{hypotheses} hypotheses")
-    size = sum(path.stat().st_size for path in CASES.rglob("*") if path.is_file())
-    print(f"tests/cases: {size / 1e6:.2f} MB")
+    size = sum(path.stat().st_size for path in arguments.cases.rglob("*") if path.is_file())
+    print(f"{arguments.cases}: {size / 1e6:.2f} MB")
     if size > 5e6:
-        sys.exit("tests/cases is over 5 MB")
+        sys.exit(f"{arguments.cases} is over 5 MB")
 
 
 if __name__ == "__main__":
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -165,3 +165,124 @@
         model.step(cycle, bc0=cycle in sightings)
     assert model.errors[m.ERR["bc0"]] == 1
     assert (model.crossing, model.phase) == (0, 1)
+
+
+# LINK_MASK
+START = 1 + 20 * m.PHASES
+
+
+def send(schedule, link, start, frame, gap_after=None, gap=0):
+    """Put a frame's words into the schedule, with a gap of idle cycles after one word."""
+    cycle = start
+    for index, word in enumerate(frame):
+        schedule.setdefault(cycle, []).append((link, index == 0, word))
+        cycle += 1 + (gap if index == gap_after else 0)
+    return cycle - 1
+
+
+def run_schedule(words, writes=(), resets=(), bc0=(1,)):
+    model = m.Mpu(lut=LUT)
+    writes = dict(writes)
+    last = max(list(words) + list(writes)) + 5 * m.PHASES
+    for cycle in range(1, last + 1):
+        model.step(cycle, words.get(cycle, ()), bc0=cycle in bc0, writes=writes.get(cycle, ()),
+                   reset=cycle in resets)
+    return model
+
+
+def links_in(model, label):
+    primitives = [p for cycle, crossing, pulse in model.pulses if crossing == label for p in pulse]
+    return sorted({p >> 3 & 15 for p in primitives if p >> 47})
+
+
+def one_segment(link):
+    return [m.pack_segment(link // 4, 0, 7 + link, 0, 0, 9)]
+
+
+def test_link_mask_reads_back_and_resets():
+    model = m.Mpu()
+    assert model.read(m.LINK_MASK) == 0
+    model.write(5, m.LINK_MASK, 0xFFFFFFFF)
+    assert model.read(m.LINK_MASK) == 0xFFFF
+    model.step(6, writes=[(m.LINK_MASK, 0x12345)])
+    assert model.read(m.LINK_MASK) == 0x2345
+    model.step(7, reset=True)
+    assert model.read(m.LINK_MASK) == 0
+
+
+def test_masked_link_leaves_no_trace():
+    words = {}
+    send(words, 0, START, m.frame_words(20, one_segment(0)))
+    send(words, 4, START, m.frame_words(20, one_segment(4) * 3))
+    model = run_schedule(words, writes={2: [(m.LINK_MASK, 1 << 4)]})
+    assert model.segments[0] == 1 and model.segments[4] == 0
+    assert sum(model.errors) == 0
+    assert links_in(model, 20) == [0]
+
+
+def test_masked_frame_errors_count_nothing():
+    words = {}
+    bad = m.frame_words(20, one_segment(4))
+    bad[-1] ^= 1
+    send(words, 4, START, bad)
+    send(words, 4, START + m.PHASES, [21 << 4 | 9])
+    send(words, 4, START + m.PHASES + 3, m.frame_words(10, []))
+    send(words, 4, START + m.PHASES + 6, m.frame_words(21, one_segment(4))[:3])
+    send(words, 4, START + m.PHASES + 9, m.frame_words(21, [one_segment(4)[0] ^ 1 << 62]))
+    send(words, 0, START, bad)
+    model = run_schedule(words, writes={2: [(m.LINK_MASK, 1 << 4)]})
+    assert model.errors == [1, 0, 0, 0, 0, 0, 0, 0]
+    assert model.segments == [0] * m.LINKS
+
+
+def test_mask_set_in_an_open_frame_lets_it_commit():
+    words = {}
+    send(words, 4, START, m.frame_words(20, one_segment(4)), gap_after=0, gap=30)
+    send(words, 4, START + 2 * m.PHASES, m.frame_words(22, one_segment(4)))
+    model = run_schedule(words, writes={START + 10: [(m.LINK_MASK, 1 << 4)]})
+    assert model.segments[4] == 1
+    assert sum(model.errors) == 0
+    assert links_in(model, 20) == [4] and links_in(model, 22) == []
+
+
+def test_mask_cleared_inside_a_discarded_frame():
+    words = {}
+    bad = m.frame_words(20, one_segment(4))
+    bad[-1] ^= 1
+    send(words, 4, START, bad, gap_after=0, gap=30)
+    send(words, 4, START + 2 * m.PHASES, m.frame_words(22, one_segment(4)))
+    model = run_schedule(words, writes={2: [(m.LINK_MASK, 1 << 4)], START + 10: [(m.LINK_MASK, 0)]})
+    assert model.segments[4] == 1
+    assert sum(model.errors) == 0
+    assert links_in(model, 22) == [4]
+
+
+def test_masked_header_cuts_an_open_frame():
+    words = {}
+    end = send(words, 4, START, m.frame_words(20, one_segment(4) * 2)[:5], gap_after=0, gap=20)
+    send(words, 4, end + 1, m.frame_words(21, one_segment(4)))
+    model = run_schedule(words, writes={START + 10: [(m.LINK_MASK, 1 << 4)]})
+    assert model.errors[m.ERR["sof"]] == 1
+    assert sum(model.errors) == 1
+    assert model.segments[4] == 0
+
+
+def test_mask_write_and_header_in_one_cycle():
+    # a header in the write's own cycle already sees the new mask
+    for landing, kept in ((START, 0), (START + 1, 1)):
+        words = {}
+        send(words, 4, START, m.frame_words(20, one_segment(4)))
+        model = run_schedule(words, writes={landing: [(m.LINK_MASK, 1 << 4)]})
+        assert model.segments[4] == kept
+        assert model.header_log == [(START, 4)]
+
+
+def test_core_reset_clears_the_mask():
+    words = {}
+    lock = 2 * m.PHASES + 2
+    send(words, 4, START, m.frame_words(20, one_segment(4)))
+    send(words, 4, lock + 2 * m.PHASES, m.frame_words(2, one_segment(4)))
+    model = run_schedule(words, writes={2: [(m.LINK_MASK, 0xFFFF)]}, resets=range(lock - 10, lock),
+                         bc0=(1, lock))
+    assert model.read(m.LINK_MASK) == 0
+    assert model.segments[4] == 1
