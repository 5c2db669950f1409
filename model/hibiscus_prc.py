# hibiscus_prc cycle model

from collections import deque
from dataclasses import dataclass, field

from model.seed_table import seed, seed_square

LAT = 88
VECTOR_PERIOD = 24
LOCK_CYCLES = 88
BANK_FREE_DELAY = 12
FEEDS = 8
BEAMS = 8
FRAMES = 32

OP_COEF = 1
OP_COMMIT = 2
OP_REG = 3

REG_GAIN = 0x00
REG_THRESHOLD = 0x08
REG_NEXT_SET = 0x10
REG_HOME_FEED = 0x11
REG_CLIP_BUDGET = 0x12
REG_STEP_DOWN = 0x13
REG_STEP_UP = 0x14
REG_BACKOFF_MIN = 0x15
REG_TELEMETRY = 0x16

EVENT_SPACING = 0
EVENT_NO_SET = 1
EVENT_SET_KEPT = 2
EVENT_START_REFUSED = 3
EVENT_SET_LOCKED = 4
EVENT_RATE = 5
EVENT_STALE = 6
EVENT_LOST = 7


# Arithmetic

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def backoff(b, s):
    return tuple((b * part + (1 << 14)) >> 15 for part in s)


def lane(row, samples):
    real = imag = 0
    for (c_i, c_q), (u_i, u_q) in zip(row, samples):
        real += c_i * u_i - c_q * u_q
        imag += c_i * u_q + c_q * u_i
    return real, imag


def project(g, z):
    return tuple((g * part + (1 << 14)) >> 15 for part in z)


def clip(x, threshold):
    """Return the noise e (Q1.11 I and Q) and whether the sample clipped."""
    a_i, a_q = x[0] >> 12, x[1] >> 12
    m = a_i * a_i + a_q * a_q
    if 16 * m <= threshold * threshold:
        return (0, 0), False

    sh = 2 * ((40 - m.bit_length()) // 2)
    mn = m << sh
    idx = mn >> 34
    y0 = seed(idx)
    y0sq = seed_square(y0)

    t = (mn >> 24) * y0sq
    u = 3 * (1 << 29) - t
    q = threshold * y0
    k = ((q >> 15) * (u >> 14)) >> 16

    shift = 21 - sh // 2
    e = tuple(saturate((((a * k) >> shift) - a + 2) >> 2, 12) for a in (a_i, a_q))
    return e, True


def round_output(v):
    """Round half to even, then saturate to the symmetric range -2047 to +2047."""
    quotient, remainder = v >> 14, v & ((1 << 14) - 1)
    if remainder > (1 << 13) or (remainder == (1 << 13) and quotient & 1):
        quotient += 1
    return max(-2047, saturate(quotient, 12))


def precode(symbols, precoding, feedback, gains, thresholds, backoffs):
    """Return the eight output samples and the clip count of each feed."""
    beams = [backoff(b, s) for b, s in zip(backoffs, symbols)]
    gains = [min(g, 0x8000) for g in gains]
    clips = [0] * FEEDS

    # pass 0 and clip 0
    x0 = [project(gains[f], lane(precoding[f], beams)) for f in range(FEEDS)]
    e0 = []
    for f in range(FEEDS):
        e, clipped = clip(x0[f], thresholds[f])
        e0.append(e)
        clips[f] += clipped

    # pass 1 and clip 1
    x1 = []
    e1 = []
    for f in range(FEEDS):
        w1 = lane(feedback[f], e0)
        x = (x0[f][0] + w1[0], x0[f][1] + w1[1])
        e, clipped = clip(x, thresholds[f])
        x1.append(x)
        e1.append(e)
        clips[f] += clipped

    # pass 2 and output
    y = []
    for f in range(FEEDS):
        w2 = lane(feedback[f], e1)
        y.append(tuple(round_output(x + w) for x, w in zip(x1[f], w2)))
    return y, clips


# Beat encoding and decoding

def vector_word(samples):
    word = 0
    for j, (i, q) in enumerate(samples):
        word |= ((i & 0xFFF) | (q & 0xFFF) << 12) << (24 * j)
    return word


def unpack_samples(word):
    samples = []
    for j in range(BEAMS):
        beat = word >> (24 * j)
        samples.append((signed(beat, 12), signed(beat >> 12, 12)))
    return samples


def coef_word(set_index, matrix, feed, pair, c0, c1):
    data = 0
    for n, part in enumerate((c0[0], c0[1], c1[0], c1[1])):
        data |= (part & 0xFFFF) << (16 * n)
    return (OP_COEF << 188 | (set_index & 0xF) << 184 | (matrix & 1) << 183
            | (feed & 7) << 180 | (pair & 3) << 178 | data)


def commit_word(set_index):
    return OP_COMMIT << 188 | (set_index & 0xF) << 184


def reg_word(address, data):
    return OP_REG << 188 | (address & 0xFF) << 180 | (data & 0xFFFFFFFF)


# Coefficient sets

class CoefficientStore:
    """Eight coefficient SRAMs with the selectable, stale and lock state of the 16 sets."""

    SETS = 16

    def __init__(self):
        # SRAM contents survive reset and are unknown at power-up
        self.words = {}
        self.reset()

    def reset(self):
        self.selectable = [False] * self.SETS
        self.stale = [set() for _ in range(self.SETS)]
        self.last_use = [None] * self.SETS
        self.previous_write_feed = None

    def locked(self, set_index, cycle, active):
        last = self.last_use[set_index]
        return set_index == active or (last is not None and cycle - last < LOCK_CYCLES)

    def write(self, cycle, active, set_index, matrix, feed, pair, data):
        """Judge a coefficient write beat and return the event it causes, if any."""
        previous, self.previous_write_feed = self.previous_write_feed, (cycle, feed)
        self.selectable[set_index] = False
        key = (matrix, feed, pair)

        if previous == (cycle - 1, feed):
            event = EVENT_RATE
        elif self.locked(set_index, cycle, active):
            event = EVENT_SET_LOCKED
        else:
            event = None

        if event is not None:
            self.stale[set_index].add(key)
            return event

        self.stale[set_index].discard(key)
        c0 = (signed(data, 16), signed(data >> 16, 16))
        c1 = (signed(data >> 32, 16), signed(data >> 48, 16))
        self.words[(feed, set_index, matrix, pair)] = (c0, c1)
        return None

    def commit(self, set_index):
        if self.stale[set_index]:
            return EVENT_STALE
        self.selectable[set_index] = True
        return None

    def matrices(self, set_index):
        """Return P and F of a set as rows of (I, Q) coefficients."""
        matrices = []
        for matrix in (0, 1):
            rows = []
            for feed in range(FEEDS):
                row = []
                for pair in range(4):
                    word = self.words.get((feed, set_index, matrix, pair))
                    if word is None:
                        name = "PF"[matrix]
                        raise RuntimeError(
                            f"set {set_index} matrix {name} feed {feed} pair {pair} "
                            "was never written; its SRAM word is unknown")
                    row.extend(word)
                rows.append(row)
            matrices.append(rows)
        return matrices


# Frames and banks

@dataclass
class Frame:
    number: int
    parity: int
    gain: list
    threshold: list
    backoff: list
    home_feed: int
    clip_budget: int
    step_down: int
    step_up: int
    backoff_min: int
    prologue: bool = False
    last_accept: int | None = None
    close: int | None = None
    power: list = field(default_factory=lambda: [0] * FEEDS)
    clips: list = field(default_factory=lambda: [0] * FEEDS)
    events: list = field(default_factory=lambda: [0] * FEEDS)

    def free_at(self, cycle):
        return self.close is not None and cycle >= self.close + BANK_FREE_DELAY


class Registers:
    def __init__(self):
        self.gain = [0x8000] * FEEDS
        self.threshold = [0xFFFF] * FEEDS
        self.next_set = 0
        self.home_feed = 0xFAC688
        self.clip_budget = 0xFFFF
        self.step_down = 0xF000
        self.step_up = 0x0100
        self.backoff_min = 0x2000
        self.telemetry = 0

    def write(self, address, data):
        if REG_GAIN <= address < REG_GAIN + FEEDS:
            self.gain[address - REG_GAIN] = data & 0xFFFF
        elif REG_THRESHOLD <= address < REG_THRESHOLD + FEEDS:
            self.threshold[address - REG_THRESHOLD] = data & 0xFFFF
        elif address == REG_NEXT_SET:
            self.next_set = data & 0xF
        elif address == REG_HOME_FEED:
            self.home_feed = data & 0xFFFFFF
        elif address == REG_CLIP_BUDGET:
            self.clip_budget = data & 0xFFFF
        elif address == REG_STEP_DOWN:
            self.step_down = data & 0xFFFF
        elif address == REG_STEP_UP:
            self.step_up = data & 0xFFFF
        elif address == REG_BACKOFF_MIN:
            self.backoff_min = data & 0xFFFF
        elif address == REG_TELEMETRY:
            self.telemetry = data & 0x1FF

    def frame(self, number, backoffs, prologue=False):
        return Frame(number=number, parity=number & 1, gain=list(self.gain),
                     threshold=list(self.threshold), backoff=list(backoffs),
                     home_feed=self.home_feed, clip_budget=self.clip_budget,
                     step_down=self.step_down, step_up=self.step_up,
                     backoff_min=self.backoff_min, prologue=prologue)


# Statistics and backoff

def add_saturating(total, value, bits):
    return min(total + value, (1 << bits) - 1)


def count_event(frame, events_total, event):
    frame.events[event] = add_saturating(frame.events[event], 1, 8)
    events_total[event] += 1


def accumulate(frame, samples, clips):
    for f, (i, q) in enumerate(samples):
        frame.power[f] = add_saturating(frame.power[f], i * i + q * q, 40)
        frame.clips[f] = add_saturating(frame.clips[f], clips[f], 16)


def update_backoff(frame, backoffs):
    """Step each gain down above the budget and up at no clips, and hold it in between.

    A held gain is not bounded again, so a backoff_min raised above it acts
    only at the beam's next step."""
    result = []
    for j, b in enumerate(backoffs):
        home = (frame.home_feed >> (3 * j)) & 7
        count = frame.clips[home]
        if count > frame.clip_budget:
            b = min(0x8000, max(frame.backoff_min, (b * frame.step_down) >> 16))
        elif count == 0:
            b = min(0x8000, max(frame.backoff_min, b + frame.step_up))
        result.append(b)
    return result


# Telemetry

def record_words(frame, copy):
    words = []
    for f in range(FEEDS):
        record = frame.events[f] << 56 | frame.clips[f] << 40 | frame.power[f]
        payload = (frame.number % FRAMES) << 64 | record
        for part in range(3):
            data = (payload >> (25 * part)) & ((1 << 25) - 1)
            words.append(1 << 33 | (copy & 7) << 30 | f << 27 | part << 25 | data)
    return words


@dataclass
class Close:
    cycle: int
    number: int
    queued: bool
    words: list
    counting_frame: Frame


class TelemetrySender:
    """Queue of closed records, feed-word buffer and slot insertion of one copy (Interface, Telemetry)."""

    BUFFER_FEEDS = 5
    CHECK_STEP = 3
    WRITE_STEPS = range(6, 14)
    QUEUE_STEP = 13
    CLOSE_STEPS = 14

    def __init__(self):
        self.starting = {}
        self.sent = []
        self.lost = []
        self.south = 0
        self._clear()

    def _clear(self):
        self.close = None
        self.queue = deque()
        self.read_feed = 0
        self.reading = None
        self.buffer = deque()
        self.part = 0
        self.offer = None
        self.loss = None

    def close_frame(self, close):
        self.starting[close.cycle + 2] = close

    def tick(self, cycle, held, insert_blocked, reset):
        """Advance one cycle and return the frame that counts a lost record now, if any."""
        take = self.offer is not None and not held >> 33 & 1 and not insert_blocked
        self.south = self.offer[1] if take else held
        if take:
            self.sent.append((cycle + 1, self.offer[1]))

        loss, self.loss = self.loss, None
        if reset:
            self.starting = {key: close for key, close in self.starting.items() if key > cycle}
            self._clear()
            return None

        # steps of the close in progress
        close = self.close
        step = cycle - close.cycle if close is not None else None
        check = step == self.CHECK_STEP
        writing = step in self.WRITE_STEPS
        number = close.number if close is not None else None

        # the record of the closing frame's history slot loses its unsent words
        drop_head = check and bool(self.queue) and self.queue[0][0] == number
        drop_reading = check and self.reading is not None and self.reading[0] == number
        drop_entries = 0
        if check:
            drop_entries = sum(1 for entry in self.buffer if entry[0] == number)
        drop_offer = check and self.offer is not None and not take and self.offer[0] == number
        if drop_head or drop_reading or drop_entries or drop_offer:
            self.loss = close.counting_frame
            self.lost.append((close.cycle, number))

        # read one feed word of the oldest record while the buffer has room
        fetch = (bool(self.queue) and not writing and not check
                 and len(self.buffer) + (self.reading is not None) < self.BUFFER_FEEDS)
        head_dropped = check and bool(self.buffer) and self.buffer[0][0] == number
        load = (self.offer is None or take) and bool(self.buffer) and not head_dropped

        # next offer
        if load:
            entry = self.buffer[0]
            self.offer = (entry[0], entry[1][self.part])
        elif take or drop_offer:
            self.offer = None

        # buffer
        if head_dropped:
            self.part = 0
            for _ in range(drop_entries):
                self.buffer.popleft()
        elif load and self.part == 2:
            self.buffer.popleft()
            self.part = 0
        elif load:
            self.part += 1
        if self.reading is not None and not drop_reading:
            self.buffer.append(self.reading)

        # history read and queue
        head = self.queue[0] if self.queue else None
        self.reading = (head[0], head[1][3 * self.read_feed: 3 * self.read_feed + 3]) if fetch else None
        if drop_head:
            self.read_feed = 0
            self.queue.popleft()
        elif fetch:
            if self.read_feed == FEEDS - 1:
                self.queue.popleft()
            self.read_feed = (self.read_feed + 1) % FEEDS
        if step == self.QUEUE_STEP and close.queued:
            self.queue.append((number, close.words))

        # close steps
        if step is not None and step >= self.CLOSE_STEPS - 1:
            self.close = None
        started = self.starting.pop(cycle, None)
        if started is not None:
            self.close = started
        return loss


# Cycle model

class Precoder:
    def __init__(self):
        self.cycle = 0
        self.coefficients = CoefficientStore()
        self.accepted = []
        self.records = []
        self.tlm_words = []
        self.tlm_resets = []
        self.telemetry = TelemetrySender()
        self.outputs = {}
        self.north = deque([(0, 0), (0, 0)], maxlen=2)

        # power-up counts as a reset that ended before cycle 0
        self.reset_pins = deque([0, 0, 0], maxlen=3)
        self.reset_start = -4
        self._reset(-1)

    def _reset(self, cycle):
        """Clear every register; results due by cycle + 3 still appear."""
        self.outputs = {due: out for due, out in self.outputs.items() if due <= cycle + 3}
        self.coefficients.reset()
        self.registers = Registers()
        self.backoffs = [0x8000] * BEAMS
        self.events_total = [0] * 8
        self.active_set = None
        self.last_accept = None
        self.starts = deque(maxlen=2)
        self.grid_base = cycle + 4
        self.frame = self.registers.frame(FRAMES - 1, self.backoffs, prologue=True)
        self.banks = [None, self.frame]
        self.closes = []
        self.frame_count = 0

    # schedule

    def _assign_start(self, accept):
        """Return the first free grid start at or after accept + 6."""
        earliest = accept + 6
        offset = (earliest - self.grid_base) % 8
        start = earliest + (8 - offset) % 8
        start = max(start, self.grid_base + 8)
        taken = {t + k for t in self.starts for k in (0, 24, 48)}
        while start in taken:
            start += 8
        if start - earliest > 23:
            raise AssertionError(f"wait of {start - earliest} cycles at cycle {accept}")
        self.starts.append(start)
        return start

    # frames

    def _start_frame(self, cycle):
        number = self.frame_count % FRAMES
        self.frame_count += 1
        frame = self.registers.frame(number, self.backoffs)
        previous = self.frame
        self._schedule_close(previous, cycle)
        self.frame = frame
        self.banks[frame.parity] = frame

        if self.coefficients.selectable[self.registers.next_set]:
            self.active_set = self.registers.next_set
        else:
            count_event(frame, self.events_total, EVENT_SET_KEPT)

    def _schedule_close(self, frame, next_start):
        close = next_start
        if frame.last_accept is not None:
            close = max(close, frame.last_accept + LAT)
        frame.close = close
        self.closes.append(frame)

    def _close_frames(self, cycle):
        due = [frame for frame in self.closes if frame.close == cycle]
        for frame in due:
            self.closes.remove(frame)
            if not frame.prologue:
                self.backoffs = update_backoff(frame, self.backoffs)
            enabled = bool(self.registers.telemetry >> 8 & 1)
            copy = self.registers.telemetry & 7
            words = record_words(frame, copy)
            if enabled:
                self.tlm_words.extend(words)
            self.telemetry.close_frame(Close(cycle, frame.number, enabled, words, self.frame))
            self.records.append({
                "frame": frame.number, "power": list(frame.power),
                "clips": list(frame.clips), "events": list(frame.events),
                "close": cycle, "queued": enabled, "copy": copy,
            })

    # beats

    def _vector_beat(self, cycle, sof, data):
        if self.last_accept is not None and cycle - self.last_accept < VECTOR_PERIOD:
            count_event(self.frame, self.events_total, EVENT_SPACING)
            return

        startable = sof and self.coefficients.selectable[self.registers.next_set]
        if self.active_set is None and not startable:
            count_event(self.frame, self.events_total, EVENT_NO_SET)
            return

        started = False
        if sof:
            bank = self.banks[(self.frame_count % FRAMES) & 1]
            if bank is None or bank.free_at(cycle):
                self._start_frame(cycle)
                started = True
            else:
                count_event(self.frame, self.events_total, EVENT_START_REFUSED)

        frame = self.frame
        frame.last_accept = cycle
        self.last_accept = cycle
        self.coefficients.last_use[self.active_set] = cycle
        start = self._assign_start(cycle)

        precoding, feedback = self.coefficients.matrices(self.active_set)
        samples, clips = precode(unpack_samples(data), precoding, feedback,
                                 frame.gain, frame.threshold, frame.backoff)
        accumulate(frame, samples, clips)

        self.outputs[cycle + LAT] = (int(started), vector_word(samples))
        self.accepted.append((cycle, start, start - cycle - 6, self.active_set,
                              frame.parity, int(started)))

    def _config_beat(self, cycle, data):
        opcode = data >> 188 & 0xF
        set_index = data >> 184 & 0xF
        event = None

        if opcode == OP_COEF:
            event = self.coefficients.write(
                cycle, self.active_set, set_index, data >> 183 & 1,
                data >> 180 & 7, data >> 178 & 3, data & ((1 << 64) - 1))
        elif opcode == OP_COMMIT:
            event = self.coefficients.commit(set_index)
        elif opcode == OP_REG:
            self.registers.write(data >> 180 & 0xFF, data & 0xFFFFFFFF)

        if event is not None:
            count_event(self.frame, self.events_total, event)

    # pins

    def step(self, rst_n=1, in_valid=0, in_sof=0, in_cfg=0, in_data=0,
             north_tmg=0, north_tlm=0):
        cycle = self.cycle

        south_tmg, south_tlm = self.north[0]
        held = self.north[1][1]
        self.north.append((north_tmg, north_tlm))

        result = self.outputs.pop(cycle, None)
        sof, data = result if result is not None else (0, 0)
        out = {
            "out_valid": int(result is not None),
            "out_sof": sof,
            "out_data": data,
            "south_tmg": south_tmg,
            "south_tlm_passthru": south_tlm,
            "south_tlm": self.telemetry.south,
        }

        if not rst_n:
            if self.reset_pins[-1]:
                self.reset_start = cycle
                self.tlm_resets.append((cycle, len(self.tlm_words)))
            self._reset(cycle)
        elif not self.reset_pins[-1] and cycle - self.reset_start < 4:
            raise ValueError(
                f"reset from cycle {self.reset_start} to {cycle - 1} is shorter than 4 cycles")

        in_reset = not rst_n or not all(self.reset_pins)
        insert_blocked = not self.reset_pins[-1] or not self.reset_pins[0]
        reset_acts = not self.reset_pins[0]
        self.reset_pins.append(rst_n)

        if not in_reset and in_valid:
            if in_cfg:
                self._config_beat(cycle, in_data)
            else:
                self._vector_beat(cycle, in_sof, in_data)
        if not in_reset:
            self._close_frames(cycle)

        # telemetry insertion, and event 7 in the frame after the one that closed
        lost = self.telemetry.tick(cycle, held, insert_blocked, reset_acts)
        if lost is not None and any(lost is bank for bank in self.banks):
            count_event(lost, self.events_total, EVENT_LOST)

        self.cycle += 1
        return out
