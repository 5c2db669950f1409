# hibiscus_prc model self-test

import math
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import seed_table  # noqa: E402
from model.hibiscus_prc import (  # noqa: E402
    Precoder, Registers, clip, coef_word, commit_word, lane, reg_word, round_output,
    update_backoff, vector_word)

LAT = 88

FAILURES = []


def check(condition, message):
    if not condition:
        FAILURES.append(message)
        print(f"  FAIL {message}")


def feed_samples(out):
    samples = []
    for f in range(8):
        beat = out["out_data"] >> (24 * f)
        i, q = beat & 0xFFF, beat >> 12 & 0xFFF
        samples.append((i - (i >> 11 << 12), q - (q >> 11 << 12)))
    return samples


class Bench:
    """Drive the model with beats and keep every output by cycle."""

    def __init__(self):
        self.model = Precoder()
        self.outputs = {}
        self.north = {}
        self.idle(5, rst_n=0)
        self.idle(3)

    def idle(self, cycles, rst_n=1):
        for _ in range(cycles):
            self.beat(rst_n=rst_n)

    def beat(self, **pins):
        cycle = self.model.cycle
        pins.setdefault("north_tlm", self.north.get(cycle, 0))
        self.outputs[cycle] = self.model.step(**pins)
        return cycle

    def vector(self, samples, sof=0):
        return self.beat(in_valid=1, in_sof=sof, in_data=vector_word(samples))

    def config(self, word):
        return self.beat(in_valid=1, in_cfg=1, in_data=word)

    def load_set(self, set_index, precoding, feedback):
        # two idle cycles between writes keep clear of the rate rule
        for matrix, rows in enumerate((precoding, feedback)):
            for feed in range(8):
                for pair in range(4):
                    self.config(coef_word(set_index, matrix, feed, pair,
                                          rows[feed][2 * pair], rows[feed][2 * pair + 1]))
                    self.idle(1)
        self.config(commit_word(set_index))

    def run_to(self, cycle):
        while self.model.cycle <= cycle:
            self.beat()
        return self.outputs[cycle]


def identity(value):
    return [[value if j == f else (0, 0) for j in range(8)] for f in range(8)]


def uniform(value):
    return [[value] * 8 for _ in range(8)]


# Tests

def test_seed_table():
    rows = seed_table.table()
    seed_table.check(rows)
    check(len(rows) == 48, "seed table has 48 entries")
    worst = max(abs(y0 * math.sqrt(idx + 0.5) / 2 ** 17 - 1) for idx, y0, _ in rows)
    check(worst < 1e-4, f"seed table relative error {worst:.2e}")


def test_output_rounding():
    half = 1 << 13
    cases = {half: 0, 3 * half: 2, -half: 0, -3 * half: -2, half + 1: 1,
             (2047 << 14) + half: 2047, -(2049 << 14): -2047, 88 << 25: 2047}
    for v, expected in cases.items():
        check(round_output(v) == expected, f"round_output({v}) = {round_output(v)}")

    # symmetric range at both ends, and a tie that rounds to -2048
    cases = {-(2049 << 14): -2047, -(2048 << 14): -2047, -(2047 << 14): -2047,
             2047 << 14: 2047, 2048 << 14: 2047, -(2047 << 14) - half: -2047,
             -(2047 << 14) - half + 1: -2047, -(2046 << 14) - half: -2046}
    for v, expected in cases.items():
        check(round_output(v) == expected, f"round_output({v}) = {round_output(v)}")


def test_symmetric_range():
    # P = 1 + j on the diagonal and F = 0 give y = (a - b, a + b) exactly
    rounded = [(-2049, -2047), (-2047, -2049), (-2048, -2048), (2048, -2048),
               (2047, 2047), (2047, -2047), (-2047, 2047), (2046, 2048)]
    samples = [((i + q) // 2, (q - i) // 2) for i, q in rounded]
    bench = Bench()
    bench.load_set(0, identity((16384, 16384)), uniform((0, 0)))
    bench.idle(2)
    accept = bench.vector(samples, sof=1)
    bench.idle(23)
    bench.vector([(0, 0)] * 8, sof=1)
    out = bench.run_to(accept + 24 + LAT)

    result = bench.outputs[accept + LAT]
    codes = [(result["out_data"] >> (24 * f) & 0xFFF, result["out_data"] >> (24 * f + 12) & 0xFFF)
             for f in range(8)]
    wanted = [(0x801, 0x801), (0x801, 0x801), (0x801, 0x801), (0x7FF, 0x801),
              (0x7FF, 0x7FF), (0x7FF, 0x801), (0x801, 0x7FF), (0x7FE, 0x7FF)]
    check(result["out_valid"] == 1, "symmetric range: result at a + 88")
    check(codes == wanted, f"symmetric range codes {[(hex(i), hex(q)) for i, q in codes]}")
    check(out["out_valid"] == 1, "symmetric range: second result")

    # the frame power follows the clamped samples
    record = next(record for record in bench.model.records if record["frame"] == 0)
    power = [2 * 2047 ** 2] * 7 + [2046 ** 2 + 2047 ** 2]
    check(record["power"] == power, f"symmetric range power {record['power']}")


def test_overflow():
    precoding = uniform((-32768, 16384))
    feedback = uniform((-32768, 32767))

    # raw sum of x1 and w2 is 88 - 2^-10, past the 32-bit range
    x0 = lane(precoding[0], [(-2048, -2048)] * 8)[0]
    check(x0 == 24 << 25, "overflow case pass 0 real part is 24")
    w = lane(feedback[0], [(-2048, -2048)] * 8)
    check(x0 + 2 * w[0] == (88 << 25) - (1 << 15), "overflow case sum is 88 - 2^-10")
    check(x0 + 2 * w[0] >= 1 << 31, "overflow case needs the 33-bit add")

    for samples, expected, name in (([(-2048, -2048)] * 8, 0x7FF, "positive"),
                                    ([(2047, 2047)] * 8, -2047, "negative")):
        bench = Bench()
        for f in range(8):
            bench.config(reg_word(0x08 + f, 0x4000))
        bench.load_set(0, precoding, feedback)
        bench.idle(2)
        accept = bench.vector(samples, sof=1)
        out = bench.run_to(accept + LAT)
        check(out["out_valid"] == 1 and out["out_sof"] == 1,
              f"overflow case {name}: result at a + 88 with out_sof")
        real = [i for i, _ in feed_samples(out)]
        check(real == [expected] * 8, f"overflow case {name}: Re(y) {real}")


def test_clip_magnitude():
    threshold = 0x2000
    worst = 0.0
    for step in range(64):
        angle = 2 * math.pi * step / 64
        for radius in (0.3, 0.9, 3.0, 20.0):
            x = (round(radius * math.cos(angle) * 2 ** 25),
                 round(radius * math.sin(angle) * 2 ** 25))
            e, clipped = clip(x, threshold)
            check(clipped, f"clip at radius {radius}")
            if radius < 1.0:
                magnitude = math.hypot(x[0] / 2 ** 25 + e[0] / 2 ** 11,
                                       x[1] / 2 ** 25 + e[1] / 2 ** 11)
                worst = max(worst, abs(magnitude - threshold / 2 ** 15))
    check(worst < 1.5 / 2 ** 11, f"clipped magnitude off A by {worst * 2 ** 11:.2f} LSB")

    e, clipped = clip((round(0.24 * 2 ** 25), 0), threshold)
    check(not clipped and e == (0, 0), "no clip below A")

    # end to end, F = 1 so that x1 is the clipped x0
    bench = Bench()
    for f in range(8):
        bench.config(reg_word(0x08 + f, threshold))
    bench.load_set(3, identity((16384, 0)), identity((16384, 0)))
    bench.config(reg_word(0x10, 3))
    samples = [(round(1900 * math.cos(j)), round(1900 * math.sin(j))) for j in range(8)]
    accept = bench.vector(samples, sof=1)
    out = bench.run_to(accept + LAT)
    magnitudes = [math.hypot(i, q) / 2048 for i, q in feed_samples(out)]
    check(all(abs(m - 0.25) < 2 / 2048 for m in magnitudes),
          f"output magnitudes {[round(m, 4) for m in magnitudes]} not about A = 0.25")
    frames = [record["frame"] for record in bench.model.records]
    check(frames == [31], f"only the frame 31 record is closed, not {frames}")


def test_spacing():
    bench = Bench()
    bench.load_set(0, identity((8192, 0)), uniform((0, 0)))
    samples = [(100 * j, -50 * j) for j in range(8)]
    first = bench.vector(samples, sof=1)
    bench.idle(22)
    early = bench.vector(samples)
    second = bench.vector(samples)
    check(early == first + 23 and second == first + 24, "spacing bench cycles")
    bench.run_to(second + LAT + 2)

    valid = sorted(c for c, out in bench.outputs.items() if out["out_valid"])
    check(valid == [first + LAT, second + LAT], f"results at {valid}")
    check(bench.model.events_total[0] == 1, "event 0 counted once")
    check(bench.outputs[first + LAT]["out_sof"] == 1
          and bench.outputs[second + LAT]["out_sof"] == 0, "out_sof on the first only")
    y = feed_samples(bench.outputs[first + LAT])
    check(y == [(50 * j, -25 * j) for j in range(8)], f"P = 0.5 gives {y}")

    # the grid starts at E + 8 and the wait stays within 0 to 23
    for a, start, wait, *_ in bench.model.accepted:
        check((start - 8) % 8 == 0 and 0 <= wait <= 23 and start == a + 6 + wait,
              f"start {start} of vector {a}")


def test_commit_and_stale():
    bench = Bench()
    model = bench.model
    bench.load_set(0, identity((16384, 0)), uniform((0, 0)))
    bench.load_set(1, identity((8192, 0)), uniform((0, 0)))
    samples = [(400, 400)] * 8
    first = bench.vector(samples, sof=1)
    bench.idle(30)

    # a write to the active set is refused and marks its word stale
    bench.config(coef_word(0, 0, 2, 1, (0, 0), (0, 0)))
    bench.idle(1)
    bench.config(commit_word(0))
    check(model.events_total[4] == 1, "write to the active set gives event 4")
    check(model.events_total[6] == 1, "commit with a stale word gives event 6")

    # a start naming set 0 keeps the current set
    bench.idle(1)
    second = bench.vector(samples, sof=1)
    check(model.events_total[2] == 1, "start on a set that is not selectable gives event 2")

    # two writes of one feed on consecutive cycles trip the rate rule
    bench.config(coef_word(5, 0, 3, 0, (1, 1), (1, 1)))
    bench.config(coef_word(5, 1, 3, 2, (1, 1), (1, 1)))
    check(model.events_total[5] == 1, "back-to-back writes of one feed give event 5")

    # switch to set 1, wait out the lock of set 0, then rewrite and commit
    bench.config(reg_word(0x10, 1))
    while model.cycle < first + LAT + 12:
        bench.idle(1)
    third = bench.vector(samples, sof=1)
    check(model.accepted[-1][3] == 1, "third frame runs on set 1")
    while model.cycle < second + 87:
        bench.idle(1)
    bench.config(coef_word(0, 0, 2, 1, (0, 0), (0, 0)))
    check(model.events_total[4] == 2, "set 0 still locked 87 cycles after its last vector")
    bench.idle(1)
    bench.config(coef_word(0, 0, 2, 1, (0, 0), (0, 0)))
    bench.idle(1)
    bench.config(commit_word(0))
    check(model.events_total[4] == 2 and model.events_total[6] == 1,
          "rewrite after the lock is accepted and the commit passes")
    check(model.coefficients.selectable[0], "set 0 selectable again")

    out = bench.run_to(third + LAT)
    check(feed_samples(out)[0] == (200, 200), "set 1 halves the beams")
    check(bench.outputs[first + LAT]["out_valid"] == 1, "first result appears")


def test_frames_and_telemetry():
    bench = Bench()
    model = bench.model
    bench.config(reg_word(0x16, 0x105))
    bench.config(reg_word(0x12, 0))
    for f in range(8):
        bench.config(reg_word(0x08 + f, 0x1000))
    bench.load_set(0, identity((16384, 0)), uniform((0, 0)))
    bench.vector([(1, 1)] * 8)
    bench.idle(30)

    # frames of 4, 4 and 3 vectors, so that the fourth start is refused
    samples = [(1024, 0)] * 8
    starts = []
    for n in range(13):
        starts.append(bench.vector(samples, sof=int(n in (0, 4, 8, 11, 12))))
        bench.idle(23)
    bench.run_to(starts[-1] + LAT + 20)

    check(model.events_total[1] == 1, "vector before any set gives event 1")
    check(model.events_total[3] == 1, "start after a frame of three vectors is refused")
    sofs = [entry[5] for entry in model.accepted]
    check(sofs == [1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1], f"out_sof pattern {sofs}")

    frames = [r["frame"] for r in model.records]
    check(frames == [31, 0, 1, 2], f"records {frames}")
    prologue, frame0, frame1, frame2 = model.records
    check(prologue["events"][1] == 1 and prologue["power"] == [0] * 8,
          "frame 31 record holds the event 1 and no power")
    check(prologue["close"] == starts[0], "frame 31 closes at the first start")
    check(frame0["close"] == starts[3] + LAT, "frame 0 closes 88 cycles after its last vector")
    check(frame2["close"] == starts[11] + LAT, "frame 2 holds the refused start")
    check(frame2["events"][3] == 1, "refusal counted in frame 2")

    # F = 0 leaves y = b s, and every clip of frame 0 backs off frame 2
    check(frame0["clips"] == [8] * 8, f"frame 0 clips {frame0['clips']}")
    check(frame1["power"] == [4 * 1024 ** 2] * 8, f"frame 1 power {frame1['power']}")
    check(frame2["power"] == [4 * 960 ** 2] * 8, f"frame 2 power {frame2['power']}")
    y = feed_samples(bench.outputs[starts[12] + LAT])
    check(y == [(900, 0)] * 8, f"frame 3 backoff output {y[0]}")

    words = model.tlm_words
    check(len(words) == 24 * 4, f"{len(words)} telemetry words")
    word = words[24 + 3 * 2 + 1]
    check(word >> 33 == 1 and word >> 30 & 7 == 5 and word >> 27 & 7 == 2
          and word >> 25 & 3 == 1, "telemetry word header")
    payload = sum((w & ((1 << 25) - 1)) << (25 * k) for k, w in enumerate(words[24:27]))
    check(payload == 8 << 40 | 4 * 1024 ** 2, f"frame 0 feed 0 payload {payload:#x}")
    payload = sum((w & ((1 << 25) - 1)) << (25 * k) for k, w in enumerate(words[72 + 9:72 + 12]))
    check(payload == 2 << 64 | 1 << 56 | 8 << 40 | 4 * 960 ** 2,
          f"frame 2 feed 3 payload {payload:#x}")


def telemetry_bench(copy=5):
    bench = Bench()
    bench.config(reg_word(0x16, 0x100 | copy))
    bench.load_set(0, identity((16384, 0)), uniform((0, 0)))
    bench.idle(2)
    return bench


def one_vector_frames(bench, count, spacing):
    starts = []
    for _ in range(count):
        starts.append(bench.vector([(700, -300)] * 8, sof=1))
        bench.idle(spacing - 1)
    return starts


def test_telemetry_slots():
    # free chain: the record closed in K goes out in K + 18 to K + 41
    bench = telemetry_bench()
    model = bench.model
    starts = one_vector_frames(bench, 3, 100)
    bench.idle(60)
    closes = [record["close"] for record in model.records]
    check(closes == starts[:3], f"closes {closes}, starts {starts}")
    cycles = [cycle for cycle, _ in model.telemetry.sent]
    wanted = [cycle for close in closes for cycle in range(close + 18, close + 42)]
    check(cycles == wanted, f"free chain: words in {cycles[:3]}..., expected from {wanted[0]}")
    check([word for _, word in model.telemetry.sent] == model.tlm_words, "words in record order")
    check(all(bench.outputs[cycle]["south_tlm"] == word for cycle, word in model.telemetry.sent),
          "south_tlm carries each word in its cycle")

    # every other slot taken: words only where north_tlm two cycles earlier is empty
    bench = telemetry_bench()
    model = bench.model
    for cycle in range(2000):
        bench.north[cycle] = (cycle % 2) << 33 | cycle
    starts = one_vector_frames(bench, 3, 100)
    bench.idle(80)
    cycles = [cycle for cycle, _ in model.telemetry.sent]
    check(len(cycles) == 72, f"{len(cycles)} words on a half-busy chain")
    check(all(not bench.north.get(cycle - 2, 0) >> 33 for cycle in cycles), "words only in empty slots")
    first = starts[0] + 18
    check(cycles[:3] == [first + (first % 2), first + (first % 2) + 2, first + (first % 2) + 4],
          f"half-busy chain: first words in {cycles[:3]}")
    passed = all(bench.outputs[cycle]["south_tlm"] == bench.north.get(cycle - 2, 0)
                 for cycle in range(starts[0] + 2, model.cycle) if cycle not in set(cycles))
    check(passed, "every other cycle passes north_tlm through")


def test_slot_use():
    # a bursty chain: from K + 18 of a close every empty slot carries a word
    # until the record is sent, outside the closes that lose a record
    bench = telemetry_bench()
    model = bench.model
    rng = random.Random(7)
    busy = 0
    for cycle in range(80000):
        busy ^= rng.random() < 0.02
        bench.north[cycle] = busy << 33 | 2 << 30 | cycle & 0x3FFFFFFF
    for n in range(3200):
        bench.vector([(700, -300)] * 8, sof=int(n % 4 == 0))
        bench.idle(23)
    bench.idle(400)

    lossy = {close for close, _ in model.telemetry.lost}
    ready = sorted(record["close"] + 18 for record in model.records if record["queued"])
    sent = [cycle for cycle, _ in model.telemetry.sent]
    unused = []
    due = 0
    done = 0
    for cycle in range(ready[0], model.cycle):
        while due < len(ready) and ready[due] <= cycle:
            due += 1
        while done < len(sent) and sent[done] < cycle:
            done += 1
        empty = not bench.north.get(cycle - 2, 0) >> 33
        taken = done < len(sent) and sent[done] == cycle
        excused = any(4 <= cycle - 1 - close <= 6 or 13 <= cycle - 1 - close <= 16 for close in lossy)
        if empty and not taken and done < 24 * due and not excused:
            unused.append(cycle)
    check(len(model.records) == 800, f"{len(model.records)} records")
    check(not unused, f"{len(unused)} empty slots unused with words due, first {unused[:4]}")
    print(f"  {len(model.records)} records, {len(lossy)} lost, {len(sent)} words sent")


def test_record_lost():
    # a full chain for 33 closes, then free: frame 0's record is lost when frame 32 closes
    bench = telemetry_bench()
    model = bench.model
    starts = one_vector_frames(bench, 2, 50)
    for cycle in range(starts[1], starts[1] + 50 * 34):
        bench.north[cycle] = 1 << 33 | cycle
    starts += one_vector_frames(bench, 34, 50)
    bench.idle(1400)

    lost = model.telemetry.lost
    check(len(lost) >= 1 and lost[0][1] == 0, f"lost records {lost}")
    check(model.events_total[7] == len(lost), f"event 7 counted {model.events_total[7]}")
    by_frame = {}
    for record in model.records:
        by_frame.setdefault(record["frame"], []).append(record)
    after = by_frame[1][1] if len(by_frame[1]) > 1 else None
    check(after is not None and after["events"][7] == 1, "the loss counted in frame 33, the next after 32")
    sent = len(model.telemetry.sent)
    check(sent == len(model.tlm_words) - 24 * len(lost), f"{sent} words sent, {len(lost)} records lost")
    check(all(not bench.north.get(cycle - 2, 0) >> 33 for cycle, _ in model.telemetry.sent),
          "words only in empty slots")


def test_record_cut_by_reset():
    # rst_n falls in K + 28: words go out up to r + 1, the rest is lost without a count
    bench = telemetry_bench()
    model = bench.model
    starts = one_vector_frames(bench, 1, 100)
    starts.append(bench.vector([(700, -300)] * 8, sof=1))
    close = model.records[-1]["close"]
    check(close == starts[1], f"frame 0 closes in {close}")
    while model.cycle < close + 28:
        bench.idle(1)
    reset = model.cycle
    bench.idle(4, rst_n=0)
    bench.idle(200)
    cycles = [cycle for cycle, _ in model.telemetry.sent]
    cut = [cycle for cycle in cycles if cycle >= close + 18]
    check(cut == list(range(close + 18, reset + 2)), f"cut record went out in {cut[:1]} to {cut[-1:]}")
    check(len(cut) == 12, f"{len(cut)} words of the cut record sent")

    # after reset the copy sends only records that close after it, none counting the loss
    bench.config(reg_word(0x16, 0x106))
    bench.config(commit_word(0))
    again = one_vector_frames(bench, 2, 100)
    bench.idle(60)
    later = [(cycle, word) for cycle, word in model.telemetry.sent if cycle > reset + 1]
    check([cycle for cycle, _ in later] == [cycle for start in again for cycle in range(start + 18, start + 42)],
          "after reset the frame 31 and frame 0 records go out on a free chain")
    check(all(word >> 30 & 7 == 6 for _, word in later), "copy index written after reset")
    check(model.events_total[7] == 0 and not model.telemetry.lost, "no event 7 for the cut record")


def test_bank_free():
    # frame 0 closes at its vector + 88, and its bank is free 12 cycles later
    for offset, refused in ((LAT + 11, 1), (LAT + 12, 0)):
        bench = Bench()
        bench.load_set(0, identity((16384, 0)), uniform((0, 0)))
        first = bench.vector([(3, 3)] * 8, sof=1)
        bench.idle(49)
        bench.vector([(3, 3)] * 8, sof=1)
        while bench.model.cycle < first + offset:
            bench.idle(1)
        bench.vector([(3, 3)] * 8, sof=1)
        check(bench.model.events_total[3] == refused,
              f"start at K + {offset - LAT}: {bench.model.events_total[3]} refusals")


def test_reset():
    bench = Bench()
    bench.load_set(0, identity((16384, 0)), uniform((0, 0)))
    early = bench.vector([(5, 5)] * 8, sof=1)
    bench.idle(23)
    late = bench.vector([(5, 5)] * 8)
    reset = early + LAT - 3
    while bench.model.cycle < reset:
        bench.idle(1)
    bench.idle(4, rst_n=0)
    bench.run_to(late + LAT + 2)
    check(bench.outputs[early + LAT]["out_valid"] == 1, "result due at r + 3 appears")
    check(bench.outputs[late + LAT]["out_valid"] == 0, "result due after r + 3 is dropped")

    # SRAM words survive reset and the set can be committed again
    bench.idle(3)
    bench.config(commit_word(0))
    accept = bench.vector([(5, 5)] * 8, sof=1)
    out = bench.run_to(accept + LAT)
    check(out["out_valid"] == 1 and feed_samples(out)[0] == (5, 5), "set 0 runs after reset")


def test_unknown_coefficients():
    bench = Bench()
    bench.config(commit_word(7))
    bench.config(reg_word(0x10, 7))
    try:
        bench.vector([(1, 1)] * 8, sof=1)
    except RuntimeError as error:
        check("never written" in str(error), "unknown word message")
    else:
        check(False, "vector on an unwritten set raises")


def closing_frame(clips, clip_budget, backoff_min=0x2000, step_down=0xC000, step_up=0x0400):
    registers = Registers()
    registers.clip_budget = clip_budget
    registers.backoff_min = backoff_min
    registers.step_down = step_down
    registers.step_up = step_up
    frame = registers.frame(0, [0x8000] * 8)
    frame.clips = list(clips)
    return frame


def test_backoff_rule():
    # counts 0, 1, the budget, the budget + 1 and 0xFFFF against a budget of 5
    frame = closing_frame([0, 1, 5, 6, 0xFFFF, 2, 4, 0], 5)
    result = update_backoff(frame, [0x4000] * 8)
    wanted = [0x4400, 0x4000, 0x4000, 0x3000, 0x3000, 0x4000, 0x4000, 0x4400]
    check(result == wanted, f"budget 5: gains {[hex(b) for b in result]}")

    # home feeds route one count to several beams
    frame.home_feed = sum(feed << (3 * j) for j, feed in enumerate((1, 1, 0, 0, 3, 3, 2, 2)))
    result = update_backoff(frame, [0x4000, 0x5000] * 4)
    wanted = [0x4000, 0x5000, 0x4400, 0x5400, 0x3000, 0x3C00, 0x4000, 0x5000]
    check(result == wanted, f"home feeds: gains {[hex(b) for b in result]}")

    # a budget of 0 leaves no hold band, as in release 1.4
    frame = closing_frame([0, 1, 2, 0xFFFF, 0, 1, 0, 1], 0)
    result = update_backoff(frame, [0x4000] * 8)
    wanted = [0x4400, 0x3000, 0x3000, 0x3000, 0x4400, 0x3000, 0x4400, 0x3000]
    check(result == wanted, f"budget 0: gains {[hex(b) for b in result]}")

    # a budget of 0xFFFF never steps down, and holds every count from 1
    frame = closing_frame([0, 1, 0xFFFE, 0xFFFF, 0, 0x100, 0x1000, 0x10], 0xFFFF)
    result = update_backoff(frame, [0x4000] * 8)
    wanted = [0x4400, 0x4000, 0x4000, 0x4000, 0x4400, 0x4000, 0x4000, 0x4000]
    check(result == wanted, f"budget 0xFFFF: gains {[hex(b) for b in result]}")

    # a held gain stays below a raised backoff_min, and a step takes it to the floor
    frame = closing_frame([1, 3, 0, 4, 1, 0, 4, 3], 3, backoff_min=0x3000)
    result = update_backoff(frame, [0x2000] * 8)
    wanted = [0x2000, 0x2000, 0x3000, 0x3000, 0x2000, 0x3000, 0x3000, 0x2000]
    check(result == wanted, f"raised backoff_min: gains {[hex(b) for b in result]}")

    # steps up stop at 0x8000, and a held 0x8000 stays
    frame = closing_frame([0, 0, 0, 2, 0, 0, 2, 0], 2, step_up=0xFFFF)
    result = update_backoff(frame, [0x7FFF, 0x8000, 0x0001, 0x8000, 0x2000, 0x4000, 0x2001, 0x7000])
    wanted = [0x8000, 0x8000, 0x8000, 0x8000, 0x8000, 0x8000, 0x2001, 0x8000]
    check(result == wanted, f"cap at 0x8000: gains {[hex(b) for b in result]}")
    frame = closing_frame([0] * 8, 2, step_up=0x0400)
    result = update_backoff(frame, [0x7C00, 0x7C01, 0x7FFF, 0x8000, 0x7BFF, 0x2000, 0x3000, 0x7000])
    wanted = [0x8000, 0x8000, 0x8000, 0x8000, 0x7FFF, 0x2400, 0x3400, 0x7400]
    check(result == wanted, f"cap at 0x8000 near the top: gains {[hex(b) for b in result]}")


def test_hold_band():
    bench = Bench()
    model = bench.model
    for f in range(8):
        bench.config(reg_word(0x08 + f, 0x1000))
    bench.load_set(0, identity((16384, 0)), uniform((0, 0)))
    bench.idle(2)

    # F = 0 leaves y = b s, and a loud vector clips in both passes
    loud, quiet = [(1024, 0)] * 8, [(200, 0)] * 8
    plan = [(0, [loud] * 4), (8, [loud] * 4), (8, [quiet] * 4), (6, [loud] * 4),
            (8, [loud] + [quiet] * 3), (8, [quiet] * 4), (8, [quiet] * 4), (8, [quiet] * 4)]
    gains = []
    firsts = []
    for budget, frame in plan:
        bench.config(reg_word(0x12, budget))
        for k, samples in enumerate(frame):
            cycle = bench.vector(samples, sof=int(k == 0))
            if k == 0:
                gains.append(model.frame.backoff[0])
                firsts.append(cycle)
            bench.idle(23 if k < 3 else 22)
    bench.run_to(model.cycle + LAT + 20)

    # clips of 8, 8, 0, 8 and 2 step down, hold, step up, step down and hold
    clips = [record["clips"][0] for record in model.records if record["frame"] != 31]
    check(clips[:6] == [8, 8, 0, 8, 2, 0], f"hold band: clips {clips}")
    wanted = [0x8000, 0x8000, 0x7800, 0x7800, 0x7900, 0x7170, 0x7170, 0x7270]
    check(gains == wanted, f"hold band: gains {[hex(b) for b in gains]}")

    # the held gain shows in the results of frame 3
    y = feed_samples(bench.outputs[firsts[3] + LAT])
    check(y == [(960, 0)] * 8, f"hold band: frame 3 output {y[0]}")


def test_speed():
    bench = Bench()
    bench.load_set(0, uniform((3000, -2000)), uniform((1000, 500)))
    begin = time.perf_counter()
    for n in range(200):
        bench.vector([((37 * n + 11 * j) % 4096 - 2048, (53 * n - 7 * j) % 4096 - 2048)
                      for j in range(8)], sof=int(n % 8 == 0))
        bench.idle(23)
    seconds = time.perf_counter() - begin
    check(seconds < 2.0, f"200 vectors in {seconds:.2f} s")
    print(f"  200 vectors, 4800 cycles in {seconds:.2f} s")


def main():
    tests = [test_seed_table, test_output_rounding, test_symmetric_range, test_overflow,
             test_clip_magnitude, test_spacing,
             test_commit_and_stale, test_frames_and_telemetry, test_telemetry_slots, test_slot_use, test_record_lost,
             test_record_cut_by_reset, test_bank_free, test_reset, test_unknown_coefficients,
             test_backoff_rule, test_hold_band, test_speed]
    for test in tests:
        before = len(FAILURES)
        print(f"{test.__name__} ...")
        test()
        print(f"  {'ok' if len(FAILURES) == before else 'failed'}")
    print(f"{len(tests)} tests, {len(FAILURES)} failures")
    return 1 if FAILURES else 0


if __name__ == "__main__":
    sys.exit(main())
