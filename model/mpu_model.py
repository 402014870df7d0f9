# Reference model of the mpu block at its ports
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "mpu_pkg.sv"


def package_constants(path=PACKAGE):
    constants = {}
    pattern = re.compile(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);")
    for name, value in pattern.findall(pathlib.Path(path).read_text()):
        value = value.strip()
        based = re.fullmatch(r"\d*'([hdb])([0-9a-fA-F_]+)", value)
        if based:
            constants[name] = int(based.group(2).replace("_", ""), {"h": 16, "d": 10, "b": 2}[based.group(1)])
        elif re.fullmatch(r"\d+", value):
            constants[name] = int(value)
    return constants


BEST_N = package_constants()["BEST_N"]

LINKS = 16
STATIONS = 4
PHASES = 35
ORBIT = 3564
MAX_SEGMENTS = 8
SLOTS_OUT = 16
HOLDOFF = 16

# Release timing in cycles after the release's phase 0
LOOKUP_OFFSET = 4
CLOSE_OFFSET = PHASES + 5
PULSE_OFFSET = PHASES + 17

# Register map
INFO, DEPTH, WINDOW, WEIGHT, STATUS = 0x000, 0x004, 0x008, 0x00C, 0x010
ERR_BASE, SEGMENTS_BASE, LUT_BASE = 0x020, 0x040, 0x1000
ERR_NAMES = ["crc", "count", "window", "duplicate", "late", "sof", "station", "bc0"]
ERR = {name: index for index, name in enumerate(ERR_NAMES)}

RESET_DEPTH = 2
RESET_WINDOW = 16 | (8 << 8)
RESET_WEIGHT = 1 | (2 << 8)


# CRC-16 over 16-bit words, MSB first
def crc_update(crc, word):
    for bit in range(15, -1, -1):
        feedback = ((crc >> 15) ^ (word >> bit)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def crc16(words):
    crc = 0xFFFF
    for word in words:
        crc = crc_update(crc, word)
    return crc


# Segment and primitive fields
def pack_segment(station, chamber, strip, wire, bend, quality, reserved=0):
    return ((station & 3) << 62 | (chamber & 15) << 58 | (strip & 1023) << 48 | (wire & 127) << 41
            | (bend & 1023) << 31 | (quality & 15) << 27 | (reserved & ((1 << 27) - 1)))


def unpack_segment(value):
    return {
        "station": value >> 62 & 3,
        "chamber": value >> 58 & 15,
        "strip": value >> 48 & 1023,
        "wire": value >> 41 & 127,
        "bend": value >> 31 & 1023,
        "quality": value >> 27 & 15,
    }


def segment_words(value):
    return [value >> shift & 0xFFFF for shift in (48, 32, 16, 0)]


def frame_words(crossing, segments, count=None):
    header = (crossing & 0xFFF) << 4 | ((len(segments) if count is None else count) & 15)
    words = [header]
    for segment in segments:
        words += segment_words(segment)
    return words + [crc16(words)]


def lut_address(chamber, wire):
    return chamber * 16 + (wire >> 3)


def pack_primitive(quality, phi, eta, bend, station, chamber, link, index):
    return (1 << 47 | (quality & 15) << 43 | (phi & 4095) << 31 | (eta & 255) << 23 | (bend & 1023) << 13
            | (station & 3) << 11 | (chamber & 15) << 7 | (link & 15) << 3 | (index & 7))


# Ghost cancel and sort
class Candidate:
    __slots__ = ("quality", "phi", "eta", "bend", "station", "chamber", "link", "index")

    def __init__(self, quality, phi, eta, bend, station, chamber, link, index):
        self.quality = quality
        self.phi = phi
        self.eta = eta
        self.bend = bend
        self.station = station
        self.chamber = chamber
        self.link = link
        self.index = index

    def primitive(self):
        return pack_primitive(self.quality, self.phi, self.eta, self.bend, self.station, self.chamber,
                              self.link, self.index)


def match_quality(a, b, phi_window, eta_window, phi_weight, eta_weight):
    if a is None or b is None:
        return 0
    dphi = abs(a.phi - b.phi)
    deta = abs(a.eta - b.eta)
    if dphi > phi_window or deta > eta_window:
        return 0
    return 63 - min(62, (dphi * phi_weight + deta * eta_weight) >> 2)


def pair_matrices(mq, count):
    """MAX, DIS and PAIR over every pair (i, j), i < j, in the order of the pair list."""
    pairs = [(i, j) for i in range(count) for j in range(i + 1, count)]
    order = {pair: rank for rank, pair in enumerate(pairs)}
    neighbours = {p: [q for q in pairs if q != p and (set(p) & set(q))] for p in pairs}

    def greater(p, q):
        return mq[p] > mq[q] or (mq[p] == mq[q] and order[p] < order[q])

    maximum = {p: mq[p] > 0 and all(greater(p, q) for q in neighbours[p]) for p in pairs}
    disabled = {p: any(maximum[q] for q in neighbours[p]) for p in pairs}
    paired = {p: mq[p] > 0 and all(greater(p, q) or disabled[q] for q in neighbours[p]) for p in pairs}
    return pairs, maximum, disabled, paired


_NEIGHBOUR_CACHE = {}


def cancel_and_sort(candidates, config):
    """candidates: list of 4N entries, Candidate or None. Returns 16 primitive words."""
    count = len(candidates)
    if not any(candidates):
        return [0] * SLOTS_OUT
    phi_window, eta_window, phi_weight, eta_weight = config
    mq = {}
    for i in range(count):
        for j in range(i + 1, count):
            mq[(i, j)] = match_quality(candidates[i], candidates[j], phi_window, eta_window,
                                       phi_weight, eta_weight)
    pairs, maximum, disabled, paired = pair_matrices(mq, count)

    cancelled = set()
    for (i, j) in pairs:
        if paired[(i, j)]:
            a, b = candidates[i], candidates[j]
            cancelled.add(j if a.quality >= b.quality else i)

    survivors = [i for i in range(count) if candidates[i] is not None and i not in cancelled]
    survivors.sort(key=lambda i: (-candidates[i].quality, i))
    slots = [candidates[i].primitive() for i in survivors[:SLOTS_OUT]]
    return slots + [0] * (SLOTS_OUT - len(slots))


def best_n_insert(kept, candidate, n):
    position = sum(1 for other in kept if other.quality >= candidate.quality)
    if position < n:
        kept.insert(position, candidate)
        del kept[n:]


class Frame:
    __slots__ = ("crossing", "slot", "count", "segments", "words", "crc", "late")

    def __init__(self, crossing, slot, count, header):
        self.crossing = crossing
        self.slot = slot
        self.count = count
        self.segments = []
        self.words = []
        self.crc = crc_update(0xFFFF, header)
        self.late = False


class Release:
    __slots__ = ("cycle", "label", "slot", "entries", "candidates", "primitives")

    def __init__(self, cycle, label, slot, entries):
        self.cycle = cycle
        self.label = label
        self.slot = slot
        self.entries = entries
        self.candidates = None
        self.primitives = None


class Mpu:
    """Cycle model of the ports of the core domain.

    Cycle t is the clk_core period that ends at the edge where the inputs of cycle t are sampled.
    Register writes are given as the cycle in which they land in the core domain."""

    def __init__(self, n=BEST_N, lut=None):
        self.n = n
        self.lut = dict(lut or {})
        self.pulses = []
        self.history = {}
        self.phase0_log = []
        self.lookup_log = []
        self.close_log = []
        self.increment_log = []
        self.reset(0)

    # core reset
    def reset(self, cycle):
        self.in_reset = True
        self.locked = False
        self.phase = 0
        self.crossing = 0
        self.absolute = 0
        self.last_bc0 = None
        self.depth = RESET_DEPTH
        self.window = RESET_WINDOW
        self.weight = RESET_WEIGHT
        self.pending_depth = None
        self.holdoff = 0
        self.frames = [None] * LINKS
        self.committed = [dict() for _ in range(LINKS)]
        self.releases = []
        self.errors = [0] * 8
        self.segments = [0] * LINKS
        for address in self.register_addresses():
            self.record(address, cycle, self.read(address))

    @staticmethod
    def register_addresses():
        return ([DEPTH, WINDOW, WEIGHT, STATUS] + [ERR_BASE + 4 * k for k in range(8)]
                + [SEGMENTS_BASE + 4 * k for k in range(LINKS)])

    def record(self, address, cycle, value):
        series = self.history.setdefault(address, [])
        if series and series[-1][0] == cycle:
            series[-1] = (cycle, value)
        elif not series or series[-1][1] != value:
            series.append((cycle, value))

    def value_at(self, address, cycle):
        value = None
        for when, level in self.history.get(address, []):
            if when > cycle:
                break
            value = level
        return value

    def changes_between(self, address, first, last):
        return [(when, level) for when, level in self.history.get(address, []) if first < when <= last]

    # registers
    def status(self):
        suppressed = (not self.locked) or self.holdoff > 0
        return int(self.locked) | int(suppressed) << 1

    def read(self, address):
        if address == INFO:
            return self.n | LINKS << 8
        if address == DEPTH:
            return self.pending_depth if self.pending_depth is not None else self.depth
        if address == WINDOW:
            return self.window
        if address == WEIGHT:
            return self.weight
        if address == STATUS:
            return self.status()
        if ERR_BASE <= address < ERR_BASE + 32:
            return self.errors[(address - ERR_BASE) >> 2]
        if SEGMENTS_BASE <= address < SEGMENTS_BASE + 64:
            return self.segments[(address - SEGMENTS_BASE) >> 2]
        if LUT_BASE <= address < LUT_BASE + 0x1000:
            return self.lut.get((address - LUT_BASE) >> 2)
        raise ValueError(hex(address))

    def write(self, cycle, address, data):
        if address == DEPTH:
            self.pending_depth = data & 15
        elif address == WINDOW:
            self.window = data & 0x1F3F
        elif address == WEIGHT:
            self.weight = data & 0x303
        elif ERR_BASE <= address < ERR_BASE + 32:
            self.errors[(address - ERR_BASE) >> 2] = 0
        elif SEGMENTS_BASE <= address < SEGMENTS_BASE + 64:
            self.segments[(address - SEGMENTS_BASE) >> 2] = 0
        elif LUT_BASE <= address < LUT_BASE + 0x1000:
            self.lut[(address - LUT_BASE) >> 2] = data & 0xFFFFFFFF
            self.record(address, cycle, data & 0xFFFFFFFF)
        else:
            raise ValueError(hex(address))

    def config(self):
        return (self.window & 63, self.window >> 8 & 31, self.weight & 3, self.weight >> 8 & 3)

    # counters
    def count_error(self, name, cycle):
        self.increment_log.append((cycle, ERR_BASE + 4 * ERR[name]))
        self.errors[ERR[name]] = min(0xFFFF, self.errors[ERR[name]] + 1)

    def count_segments(self, cycle, link, count):
        self.increment_log.append((cycle, SEGMENTS_BASE + 4 * link))
        self.segments[link] = (self.segments[link] + count) & 0xFFFF

    # one cycle, with writes landing after the cycle's events so that a clear wins
    def step(self, cycle, words=(), bc0=False, writes=(), reset=False):
        if reset:
            if not self.in_reset:
                self.reset(cycle)
            return
        self.in_reset = False

        self.timer(cycle, bc0)
        for release in list(self.releases):
            if cycle == release.cycle + LOOKUP_OFFSET:
                self.lookup(release)
            if cycle == release.cycle + CLOSE_OFFSET:
                self.close_log.append((cycle, any(release.candidates)))
                release.primitives = cancel_and_sort(release.candidates, self.config())
            if cycle == release.cycle + PULSE_OFFSET:
                self.pulses.append((cycle, release.label, release.primitives))
                self.releases.remove(release)

        for link, sof, data in words:
            self.link_word(cycle, link, sof, data)

        for address, data in writes:
            self.write(cycle, address, data)

        if words or bc0 or writes or self.phase == 0:
            for address in self.register_addresses():
                self.record(address, cycle, self.read(address))

    # crossing timer, release and relock
    def timer(self, cycle, bc0):
        if self.locked:
            self.phase += 1
            if self.phase == PHASES:
                self.phase = 0
                self.crossing = (self.crossing + 1) % ORBIT
                self.absolute += 1
        if bc0:
            if not self.locked:
                self.lock(cycle, relock=False)
            elif (self.crossing, self.phase) == (0, 0):
                self.last_bc0 = None
            elif self.last_bc0 == (self.crossing, self.phase):
                self.lock(cycle, relock=True)
            else:
                self.count_error("bc0", cycle)
                self.last_bc0 = (self.crossing, self.phase)
        if self.locked and self.phase == 0:
            self.release(cycle)

    def lock(self, cycle, relock):
        if relock:
            self.frames = [None] * LINKS
            self.committed = [dict() for _ in range(LINKS)]
            self.releases = [r for r in self.releases if cycle >= r.cycle + CLOSE_OFFSET]
            if self.releases:
                raise RuntimeError(f"relock at {cycle} while a release is in the cancel pipeline")
        self.locked = True
        self.phase = 0
        self.crossing = 0
        self.absolute += 100
        self.last_bc0 = None
        self.holdoff = HOLDOFF

    def release(self, cycle):
        self.phase0_log.append(cycle)
        if self.pending_depth is not None:
            if self.pending_depth != self.depth:
                self.depth = self.pending_depth
                self.holdoff = HOLDOFF
            self.pending_depth = None
        for frame in self.frames:
            if frame is not None and self.absolute - frame.slot >= self.depth:
                frame.late = True
        slot = self.absolute - self.depth
        label = (self.crossing - self.depth) % ORBIT
        if self.holdoff > 0:
            self.holdoff -= 1
        else:
            entries = [self.committed[link].get(slot, (None, []))[1] for link in range(LINKS)]
            self.releases.append(Release(cycle, label, slot, entries))
        for link in range(LINKS):
            for old in [s for s in self.committed[link] if s <= slot]:
                del self.committed[link][old]

    def lookup(self, release):
        used = set()
        candidates = []
        for station in range(STATIONS):
            kept = []
            for entry in range(MAX_SEGMENTS):
                for lane in range(4):
                    link = 4 * station + lane
                    segments = release.entries[link]
                    if entry < len(segments):
                        segment = segments[entry]
                        used.add(station << 8 | lut_address(segment >> 58 & 15, segment >> 41 & 127))
                        best_n_insert(kept, self.convert(segment, link, entry), self.n)
            candidates += kept + [None] * (self.n - len(kept))
        release.candidates = candidates
        self.lookup_log.append((release.cycle + LOOKUP_OFFSET, used))

    def convert(self, segment, link, entry):
        fields = unpack_segment(segment)
        address = (link // 4) << 8 | lut_address(fields["chamber"], fields["wire"])
        if address not in self.lut:
            raise RuntimeError(f"lookup of unwritten LUT entry {address:#x}")
        word = self.lut[address]
        phi = ((word >> 20) + fields["strip"]) & 4095
        eta = ((word >> 12 & 255) + (fields["wire"] & 7)) & 255
        return Candidate(fields["quality"], phi, eta, fields["bend"], fields["station"], fields["chamber"],
                         link, entry)

    # unpacker
    def link_word(self, cycle, link, sof, data):
        if not self.locked:
            return
        frame = self.frames[link]
        if sof:
            if frame is not None:
                self.count_error("sof", cycle)
                self.frames[link] = None
            self.header(cycle, link, data)
            return
        if frame is None:
            return
        if len(frame.words) < 4 * frame.count:
            frame.words.append(data)
            frame.crc = crc_update(frame.crc, data)
            if len(frame.words) % 4 == 0:
                value = 0
                for word in frame.words[-4:]:
                    value = value << 16 | word
                frame.segments.append(value)
            return
        self.frames[link] = None
        if data != frame.crc:
            self.count_error("crc", cycle)
        elif frame.late:
            self.count_error("late", cycle)
        elif any(segment >> 62 != link // 4 for segment in frame.segments):
            self.count_error("station", cycle)
        else:
            self.committed[link][frame.slot] = (frame.crossing, frame.segments)
            self.count_segments(cycle, link, frame.count)

    def header(self, cycle, link, data):
        count = data & 15
        crossing = data >> 4
        age = (self.crossing - crossing) % ORBIT
        if count > MAX_SEGMENTS:
            self.count_error("count", cycle)
        elif crossing >= ORBIT or age >= self.depth:
            self.count_error("window", cycle)
        elif self.absolute - age in self.committed[link]:
            self.count_error("duplicate", cycle)
        else:
            self.frames[link] = Frame(crossing, self.absolute - age, count, data)
