# Unit cases of the reference model
import mpu_model as m

N = m.BEST_N
CONFIG = (16, 8, 1, 2)


def candidate(quality, phi, eta, station=0, link=0, index=0):
    return m.Candidate(quality, phi, eta, 0, station, 0, link, index)


def slots(candidates):
    """Place (index, candidate) pairs into the 4N candidate vector."""
    vector = [None] * (4 * N)
    for index, value in candidates:
        vector[index] = value
    return vector


def survivors(primitives):
    return [(p >> 43 & 15, p >> 31 & 4095) for p in primitives if p >> 47]


def test_crc_examples():
    assert m.crc16([0x0641, 0x4CC8, 0x5A06, 0x4800, 0x0000]) == 0xF4EF
    assert m.crc16([0x0050]) == 0x47FA
    assert m.frame_words(5, []) == [0x0050, 0x47FA]


def test_package_gives_n():
    assert m.BEST_N == m.package_constants()["BEST_N"]
    assert 4 <= N <= 7


def test_sparse_crossing_keeps_unmatched_candidates():
    # two far-apart candidates have MQ 0, so no MAX by index order alone
    vector = slots([(0, candidate(5, 100, 10)), (N, candidate(5, 900, 10, station=1))])
    assert survivors(m.cancel_and_sort(vector, CONFIG)) == [(5, 100), (5, 900)]


def test_empty_slots_form_no_pairs():
    vector = slots([(N - 1, candidate(3, 200, 20))])
    out = m.cancel_and_sort(vector, CONFIG)
    assert survivors(out) == [(3, 200)]
    assert out[1:] == [0] * 15
    assert m.cancel_and_sort([None] * (4 * N), CONFIG) == [0] * 16


def test_matched_pair_cancels_lower_quality():
    vector = slots([(0, candidate(4, 500, 40)), (N, candidate(9, 502, 41, station=1))])
    assert survivors(m.cancel_and_sort(vector, CONFIG)) == [(9, 502)]


def test_equal_quality_cancels_higher_index():
    vector = slots([(0, candidate(6, 500, 40)), (N, candidate(6, 503, 40, station=1))])
    out = m.cancel_and_sort(vector, CONFIG)
    assert survivors(out) == [(6, 500)]


def test_equal_mq_earlier_pair_wins():
    # pairs (0, N) and (0, 2N) have equal MQ; the earlier one is MAX and (0, 2N) is disabled
    a = candidate(8, 1000, 50)
    b = candidate(3, 1004, 50, station=1)
    c = candidate(2, 996, 50, station=2)
    vector = slots([(0, a), (N, b), (2 * N, c)])
    mq = {}
    for i in range(4 * N):
        for j in range(i + 1, 4 * N):
            mq[(i, j)] = m.match_quality(vector[i], vector[j], *CONFIG)
    assert mq[(0, N)] == mq[(0, 2 * N)] > 0
    pairs, maximum, disabled, paired = m.pair_matrices(mq, 4 * N)
    assert maximum[(0, N)] and not maximum[(0, 2 * N)]
    assert disabled[(0, 2 * N)]
    # (N, 2N) loses to the MAX pair (0, N), which is not disabled, so c keeps its place
    assert paired[(0, N)] and not paired[(N, 2 * N)] and not paired[(0, 2 * N)]
    assert survivors(m.cancel_and_sort(vector, CONFIG)) == [(8, 1000), (2, 996)]


def test_rank_ties_go_to_lower_index():
    vector = slots([(3 * N, candidate(7, 3000, 5)), (N, candidate(7, 100, 200)),
                    (2 * N, candidate(9, 2000, 100))])
    assert survivors(m.cancel_and_sort(vector, CONFIG)) == [(9, 2000), (7, 100), (7, 3000)]


def test_best_n_ties_keep_earlier_segment():
    kept = []
    for index, quality in enumerate([5, 7, 5, 9, 5, 7, 1]):
        m.best_n_insert(kept, candidate(quality, index, 0), N)
    order = [(c.quality, c.phi) for c in kept]
    assert order[:5] == [(9, 3), (7, 1), (7, 5), (5, 0), (5, 2)][:N]


def test_more_survivors_than_slots():
    vector = slots([(k, candidate(15 - k % 16, 200 * k, 0)) for k in range(4 * N)])
    out = m.cancel_and_sort(vector, CONFIG)
    assert all(p >> 47 for p in out)
    assert len(survivors(out)) == 16


LUT = {}
for station in range(4):
    for entry in range(256):
        LUT[station << 8 | entry] = (entry & 15) * 16 << 12 | (entry >> 4) * 256 << 20


def run_crossing(frames_by_link, crossing=20):
    """Lock at cycle 1 and send each link's frame at phase 0 of its crossing, after the holdoff."""
    model = m.Mpu(lut=LUT)
    start = 1 + crossing * m.PHASES
    words = {}
    for link, words_of_link in frames_by_link.items():
        for offset, word in enumerate(words_of_link):
            words.setdefault(start + offset, []).append((link, offset == 0, word))
    for cycle in range(1, start + 4 * m.PHASES):
        model.step(cycle, words.get(cycle, ()), bc0=(cycle == 1))
    return model


def test_two_segments_one_chamber_differ_in_wire_group():
    # wire groups 8 and 44 sit in LUT bands 1 and 5, so their eta differs by far more than the window
    first = m.pack_segment(0, 2, 100, 8, 0, 9)
    second = m.pack_segment(0, 2, 100, 44, 0, 9)
    model = run_crossing({0: m.frame_words(20, [first, second])})
    live = [pulse for pulse in model.pulses if pulse[1] == 20]
    assert len(live) == 1
    prims = [p for p in live[0][2] if p >> 47]
    assert len(prims) == 2
    assert sorted(p >> 23 & 255 for p in prims) == [16, 84]


def test_frame_at_phase_zero_commits_at_depth_one():
    segment = m.pack_segment(1, 0, 7, 0, 0, 3)
    model = m.Mpu(lut=LUT)
    frame = m.frame_words(20, [segment])
    start = 1 + 20 * m.PHASES
    for cycle in range(1, start + 3 * m.PHASES):
        words = [(4, cycle == start, frame[cycle - start])] if 0 <= cycle - start < len(frame) else []
        writes = [(m.DEPTH, 1)] if cycle == 2 else []
        model.step(cycle, words, bc0=(cycle == 1), writes=writes)
    assert model.segments[4] == 1
    assert sum(model.errors) == 0


def test_late_frame_stays_late_after_depth_raise():
    # the frame of crossing 20 is still open when its age reaches 2, then the depth goes to 6
    segment = m.pack_segment(1, 0, 7, 0, 0, 3)
    frame = m.frame_words(20, [segment])
    start = 1 + 21 * m.PHASES + 30
    cycles = {start + k: word for k, word in enumerate(frame[:-1])}
    cycles[1 + 23 * m.PHASES + 10] = frame[-1]
    model = m.Mpu(lut=LUT)
    for cycle in range(1, 1 + 25 * m.PHASES):
        words = [(4, cycle == start, cycles[cycle])] if cycle in cycles else []
        writes = [(m.DEPTH, 6)] if cycle == 1 + 22 * m.PHASES + 3 else []
        model.step(cycle, words, bc0=(cycle == 1), writes=writes)
    assert model.errors[m.ERR["late"]] == 1
    assert model.segments[4] == 0


def test_relock_sighting_is_not_counted():
    model = m.Mpu(lut=LUT)
    early = m.ORBIT * m.PHASES - 40
    sightings = {1, 1 + early, 1 + early + m.ORBIT * m.PHASES}
    for cycle in range(1, 3 + early + m.ORBIT * m.PHASES):
        model.step(cycle, bc0=cycle in sightings)
    assert model.errors[m.ERR["bc0"]] == 1
    assert (model.crossing, model.phase) == (0, 1)
