# Pilaster-TRB reference model

import math
from dataclasses import dataclass, field

POSITIONS = 32
LANES = 4
SLOTS = 8
WORDS = 64
BINS = SLOTS * WORDS
TABLE_SIZE = 1024

# Pipeline depths in clk edges
RAMP_AFTER_LAST_BEAT = 3
OUTPUT_AFTER_RAMP = 8
TED_AFTER_RAMP = 70
CAPTURE_AFTER_RAMP = 71
LOCK_AFTER_RAMP = 72
LOST_AFTER_RAMP = 73
UPDATE_AFTER_RAMP = 75
PENDING_AFTER_UPDATE = 2
PENDING_AFTER_RAMP = UPDATE_AFTER_RAMP + PENDING_AFTER_UPDATE
LAST_WORD_AFTER_RAMP = 69
PHASOR_AFTER_RAMP = 3

ID_VALUE = 0x54520200


# Integer helpers

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def bit_reverse(value, bits=6):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Bin and word packing

def pack_bin(value):
    real, imag = value
    return (real & 0x3FF) | ((imag & 0x3FF) << 10)


def unpack_bin(raw):
    return (wrap(raw, 10), wrap(raw >> 10, 10))


def pack_word(bins):
    raw = 0
    for slot, value in enumerate(bins):
        raw |= pack_bin(value) << (20 * slot)
    return raw


def unpack_word(raw, count=SLOTS):
    return [unpack_bin(raw >> (20 * slot)) for slot in range(count)]


def check_bin(value):
    real, imag = value
    if not (-512 <= real <= 511 and -512 <= imag <= 511):
        raise ValueError(f"bin {value} is outside the 10-bit range")


# Distributor

def check_select_reach(reach):
    if not isinstance(reach, int) or reach % 2 or not 24 <= reach <= 32:
        raise ValueError(f"SELECT_REACH must be even and from 24 to 32, not {reach}")


def select_source(output, code, reach):
    if code >= reach:
        return None
    return (output - reach // 2 + code) % POSITIONS


def distribute(positions, codes, reach):
    check_select_reach(reach)
    outputs = []
    for output, code in enumerate(codes):
        source = select_source(output, code, reach)
        outputs.append((0, 0) if source is None else positions[source])
    return outputs


# Block buffer order

def natural_order(beats):
    return [beats[bit_reverse(word)] for word in range(WORDS)]


def fft_order(words):
    return [words[bit_reverse(beat)] for beat in range(WORDS)]


# Ramp generator

def quarter_wave_table():
    return [math.floor(512 * math.sin(2 * math.pi * i / TABLE_SIZE) + 0.5) for i in range(257)]


QUARTER_WAVE = quarter_wave_table()


def phasor(index, table=None):
    table = QUARTER_WAVE if table is None else table
    quadrant = (index >> 8) & 3
    fraction = index & 255
    rising = table[fraction]
    falling = table[256 - fraction]
    if quadrant == 0:
        return (falling, rising)
    if quadrant == 1:
        return (-rising, falling)
    if quadrant == 2:
        return (-falling, -rising)
    return (rising, -falling)


def base_phase(timing_word, word):
    return (8 * timing_word * (word - 32)) % 65536


def bin_phase(timing_word, word, slot):
    return -(base_phase(timing_word, word) + slot * timing_word) % 65536


def table_index(phase):
    return ((phase + 32) % 65536) >> 6


def ramp(timing_word):
    return [[phasor(table_index(bin_phase(timing_word, word, slot))) for slot in range(SLOTS)]
            for word in range(WORDS)]


# Rotator

def rotate_exact(value, rotation):
    real, imag = value
    cosine, sine = rotation
    return ((real * cosine - imag * sine + 256) >> 9,
            (real * sine + imag * cosine + 256) >> 9)


def rotate(value, rotation):
    real, imag = rotate_exact(value, rotation)
    return (saturate(real, 10), saturate(imag, 10))


def rotate_block(words, timing_word):
    phasors = ramp(timing_word)
    return [[rotate(words[word][slot], phasors[word][slot]) for slot in range(SLOTS)]
            for word in range(WORDS)]


# Band-edge correlator

def window_valid(start, gap):
    return 0 <= start <= 63 and 1 <= gap <= 63 and start + gap + 3 <= 59


def band_edge_sum(words, start, gap):
    if not window_valid(start, gap):
        raise ValueError(f"window a={start} g={gap} is not valid")
    total = 0
    for word in range(start, start + 4):
        for slot in range(SLOTS):
            low_real, low_imag = words[word][slot]
            high_real, high_imag = words[word + gap][slot]
            total += low_imag * high_real - low_real * high_imag
    if not -(1 << 25) <= total < (1 << 25):
        raise AssertionError(f"band-edge sum {total} exceeds 26 bits")
    return total


def band_edge_error(words, start, gap):
    return saturate(band_edge_sum(words, start, gap) >> 8, 16)


def process_block(words, timing_word, start, gap):
    rotated = rotate_block(words, timing_word)
    total = band_edge_sum(rotated, start, gap)
    return rotated, total, saturate(total >> 8, 16)


# Loop filter

class LoopFilter:

    def __init__(self):
        self.integrator = 0
        self.accumulator = 0
        self.lock_count = 0
        self.lost = False

    @property
    def timing_word(self):
        return wrap(self.accumulator >> 8, 16)

    @property
    def locked(self):
        return self.lock_count >= 8

    def write_timing(self, value):
        self.accumulator = (value & 0xFFFF) << 8
        self.integrator = 0

    def update(self, error, kp, ki):
        proportional = (kp * error) >> 6
        integral = (ki * error) >> 12
        self.integrator = saturate(self.integrator + integral, 24)
        output = saturate(proportional + self.integrator, 24)
        self.accumulator = (self.accumulator - output) % (1 << 24)

    # An error above the threshold while locked ends the lock
    def count_lock(self, error, threshold):
        self.lost = self.locked and abs(error) > threshold
        if abs(error) <= threshold:
            self.lock_count = min(self.lock_count + 1, 15)
        else:
            self.lock_count = 0

    def step(self, error, kp, ki, enable, threshold, write=None):
        if write is not None:
            self.write_timing(write)
        if not enable:
            self.lock_count = 0
            self.lost = False
            return
        self.count_lock(error, threshold)
        if write is None:
            self.update(error, kp, ki)


# Register map

ADDRESS_ID = 0x00
ADDRESS_CTRL = 0x04
ADDRESS_STATUS = 0x08
ADDRESS_FRAME_ERR = 0x0C
ADDRESS_GRID = 0x10
ADDRESS_WINDOW = 0x30
ADDRESS_LOOP = 0x40
ADDRESS_GAIN = 0x50
ADDRESS_LOCK_THRESH = 0x60
ADDRESS_TIMING = 0x70
ADDRESS_ERROR = 0x80

FLAG_BITS = {"cut": 0, "long": 1, "early": 2}


def grid_value(codes):
    value = 0
    for slot, code in enumerate(codes):
        value |= (code & 0x1F) << (8 * slot)
    return value


def window_value(start, gap):
    return (start & 0x3F) | ((gap & 0x3F) << 8)


def gain_value(kp, ki):
    return (kp & 0xFFF) | ((ki & 0xFFF) << 16)


# Cycle-rule simulator

@dataclass
class PinInput:
    valid: bool
    start: bool = False
    data: object = None


@dataclass
class OutputWord:
    cycle: int
    block: int
    word: int
    bins: list
    start: bool


@dataclass
class Block:
    lane: int
    index: int
    first_cycle: int
    last_cycle: int
    ramp_start: int
    timing_word: int
    timing_source: tuple
    window: tuple
    codes: tuple
    input_words: list
    output_words: list
    error_sum: int
    error: int
    error_cycle: int
    update_cycle: object = None
    pending_cycle: object = None
    lock_count: object = None


@dataclass
class FrameFlag:
    cycle: int
    lane: int
    kind: str


@dataclass
class LaneResult:
    words: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    timing: list = field(default_factory=list)


@dataclass
class Result:
    lanes: list
    flags: list
    reads: list
    write_errors: list
    order_free: list
    losses: list
    registers: dict


@dataclass
class _Frame:
    first_cycle: int
    codes: tuple
    windows: tuple
    beats: list


class TimingRecoveryBank:

    def __init__(self, select_reach=32):
        check_select_reach(select_reach)
        self.reach = select_reach

    # Reset state

    def _reset(self):
        identity = self.reach // 2
        self.staging_codes = [identity] * POSITIONS
        self.staging_windows = [(0, 56)] * LANES
        self.commits = [(None, tuple(self.staging_codes), tuple(self.staging_windows))]
        self.loop_enable = [False] * LANES
        self.gains = [(64, 4)] * LANES
        self.lock_threshold = 256
        self.frame_err = 0
        self.lost = 0
        self.lost_now = 0
        self.error_register = [0] * LANES
        self.filters = [LoopFilter() for _ in range(LANES)]
        self.timing_written = [None] * LANES
        self.in_flight = [[] for _ in range(LANES)]
        self.frame = None
        self.seen_start = False
        self.block_count = 0
        self.events = {}
        self.lanes = [LaneResult() for _ in range(LANES)]
        for lane in range(LANES):
            self.lanes[lane].timing.append((None, 0, ("reset",)))
        self.flags = []
        self.reads = []
        self.write_errors = []
        self.order_free = []
        self.losses = []

    def _schedule(self, cycle, kind, payload):
        self.events.setdefault(cycle, []).append((kind, payload))

    def _committed(self, edge):
        chosen = self.commits[0]
        for commit in self.commits[1:]:
            if commit[0] <= edge:
                chosen = commit
        return chosen[1], chosen[2]

    def _timing_at(self, lane, edge):
        chosen = self.lanes[lane].timing[0]
        for entry in self.lanes[lane].timing[1:]:
            if entry[0] <= edge:
                chosen = entry
        return chosen

    def _record_timing(self, lane, cycle, source):
        value = self.filters[lane].timing_word
        self.lanes[lane].timing.append((cycle, value, source))

    def _note_order_free(self, cycle, lane, register):
        for capture, update, block in self.in_flight[lane]:
            # A TIMING write one edge before the accumulator update meets the integrator update
            if register == "TIMING":
                meets = cycle == update - 1
            else:
                meets = capture <= cycle <= update
            if meets:
                self.order_free.append((cycle, lane, register, block))

    # Register file

    def write(self, cycle, address, value):
        address &= 0xFC
        value &= 0xFFFFFFFF
        if address == ADDRESS_ID or ADDRESS_ERROR <= address < ADDRESS_ERROR + 16:
            return True
        if address == ADDRESS_STATUS:
            # A loss at this edge stays set
            self.lost &= ~((value >> 4) & 0xF & ~self.lost_now)
            return True
        if address == ADDRESS_CTRL:
            if value & 1:
                self.commits.append((cycle, tuple(self.staging_codes), tuple(self.staging_windows)))
            return True
        if address == ADDRESS_FRAME_ERR:
            self.frame_err &= ~value & 0xFFFF
            return True
        if ADDRESS_GRID <= address < ADDRESS_WINDOW:
            first = (address - ADDRESS_GRID) // 4 * 4
            for slot in range(4):
                self.staging_codes[first + slot] = (value >> (8 * slot)) & 0x1F
            return True
        if ADDRESS_WINDOW <= address < ADDRESS_WINDOW + 16:
            lane = (address - ADDRESS_WINDOW) // 4
            start = value & 0x3F
            gap = (value >> 8) & 0x3F
            if not window_valid(start, gap):
                return False
            self.staging_windows[lane] = (start, gap)
            return True
        if ADDRESS_LOOP <= address < ADDRESS_LOOP + 16:
            lane = (address - ADDRESS_LOOP) // 4
            self._note_order_free(cycle, lane, "LOOP")
            self.loop_enable[lane] = bool(value & 1)
            if not self.loop_enable[lane]:
                self.filters[lane].lock_count = 0
            return True
        if ADDRESS_GAIN <= address < ADDRESS_GAIN + 16:
            lane = (address - ADDRESS_GAIN) // 4
            self._note_order_free(cycle, lane, "GAIN")
            self.gains[lane] = (value & 0xFFF, (value >> 16) & 0xFFF)
            return True
        if address == ADDRESS_LOCK_THRESH:
            for lane in range(LANES):
                self._note_order_free(cycle, lane, "LOCK_THRESH")
            self.lock_threshold = value & 0xFFFF
            return True
        if ADDRESS_TIMING <= address < ADDRESS_TIMING + 16:
            lane = (address - ADDRESS_TIMING) // 4
            self._note_order_free(cycle, lane, "TIMING")
            self.filters[lane].write_timing(value)
            self.timing_written[lane] = cycle
            self._record_timing(lane, cycle, ("write", cycle))
            return True
        return False

    def read(self, address):
        address &= 0xFC
        if address == ADDRESS_ID:
            return ID_VALUE | self.reach, True
        if address == ADDRESS_CTRL:
            return 0, True
        if address == ADDRESS_STATUS:
            locked = sum(1 << lane for lane in range(LANES) if self.filters[lane].locked)
            return locked | (self.lost << 4), True
        if address == ADDRESS_FRAME_ERR:
            return self.frame_err, True
        if ADDRESS_GRID <= address < ADDRESS_WINDOW:
            first = (address - ADDRESS_GRID) // 4 * 4
            return grid_value(self.staging_codes[first:first + 4]), True
        if ADDRESS_WINDOW <= address < ADDRESS_WINDOW + 16:
            return window_value(*self.staging_windows[(address - ADDRESS_WINDOW) // 4]), True
        if ADDRESS_LOOP <= address < ADDRESS_LOOP + 16:
            return int(self.loop_enable[(address - ADDRESS_LOOP) // 4]), True
        if ADDRESS_GAIN <= address < ADDRESS_GAIN + 16:
            return gain_value(*self.gains[(address - ADDRESS_GAIN) // 4]), True
        if address == ADDRESS_LOCK_THRESH:
            return self.lock_threshold, True
        if ADDRESS_TIMING <= address < ADDRESS_TIMING + 16:
            return self.filters[(address - ADDRESS_TIMING) // 4].timing_word & 0xFFFF, True
        if ADDRESS_ERROR <= address < ADDRESS_ERROR + 16:
            return self.error_register[(address - ADDRESS_ERROR) // 4] & 0xFFFFFFFF, True
        return 0, False

    # Loop filter events

    def _capture(self, cycle, block):
        lane = block.lane
        self.error_register[lane] = block.error
        kp, ki = self.gains[lane]
        setting = (self.loop_enable[lane], kp, ki, self.lock_threshold)
        self.in_flight[lane].append((cycle, cycle + UPDATE_AFTER_RAMP - CAPTURE_AFTER_RAMP, block.index))
        self._schedule(cycle + LOCK_AFTER_RAMP - CAPTURE_AFTER_RAMP, "lock", (block, setting))
        self._schedule(cycle + UPDATE_AFTER_RAMP - CAPTURE_AFTER_RAMP, "update", (block, setting))

    # Lock count and LOCKED, with the enable and threshold held before this edge's writes
    def _lock(self, cycle, block, setting):
        lane = block.lane
        loop = self.filters[lane]
        if not (setting[0] and self.loop_enable[lane]):
            return
        loop.count_lock(block.error, self.lock_threshold)
        block.lock_count = loop.lock_count
        if loop.lost:
            self._schedule(cycle + LOST_AFTER_RAMP - LOCK_AFTER_RAMP, "lost", lane)
            self.losses.append((cycle + LOST_AFTER_RAMP - LOCK_AFTER_RAMP, lane))

    # LOST one edge after the loss, ahead of this edge's writes
    def _lost(self, lane):
        self.lost |= 1 << lane
        self.lost_now |= 1 << lane

    def _update(self, cycle, block, setting):
        lane = block.lane
        enable, kp, ki, threshold = setting
        loop = self.filters[lane]
        self.in_flight[lane] = [entry for entry in self.in_flight[lane] if entry[1] != cycle]
        if not enable:
            return
        if self.timing_written[lane] == cycle:
            return
        loop.update(block.error, kp, ki)
        block.update_cycle = cycle
        block.pending_cycle = cycle + PENDING_AFTER_UPDATE
        self._record_timing(lane, cycle, ("update", block.index))

    # Datapath events

    def _beat(self, cycle, pin):
        if pin is None or not pin.valid:
            return
        data = pin.data
        if data is None:
            data = [(0, 0)] * POSITIONS
        elif isinstance(data, int):
            data = unpack_word(data, POSITIONS)
        if len(data) != POSITIONS:
            raise ValueError(f"cycle {cycle}: {len(data)} positions instead of {POSITIONS}")
        for value in data:
            check_bin(value)

        if pin.start:
            if self.frame is not None:
                self._flag(cycle, "cut")
                codes, windows = self.frame.codes, self.frame.windows
            else:
                codes, windows = self._committed(cycle - 2)
            self.frame = _Frame(cycle, codes, windows, [])
            self.seen_start = True
        elif self.frame is None:
            self._flag(cycle, "long" if self.seen_start else "early")
            return

        self.frame.beats.append(distribute(data, self.frame.codes, self.reach))
        if len(self.frame.beats) == WORDS:
            self._schedule(cycle + RAMP_AFTER_LAST_BEAT, "ramp", (self.frame, cycle, self.block_count))
            self.block_count += 1
            self.frame = None

    def _flag(self, cycle, kind):
        for lane in range(LANES):
            self.flags.append(FrameFlag(cycle, lane, kind))
            self.frame_err |= 1 << (4 * lane + FLAG_BITS[kind])

    def _ramp(self, cycle, frame, last_cycle, index):
        for lane in range(LANES):
            beats = [outputs[SLOTS * lane:SLOTS * (lane + 1)] for outputs in frame.beats]
            words = natural_order(beats)
            start, gap = frame.windows[lane]
            source = self._timing_at(lane, cycle - RAMP_AFTER_LAST_BEAT)
            timing_word = source[1]
            rotated, total, error = process_block(words, timing_word, start, gap)
            block = Block(lane=lane, index=index, first_cycle=frame.first_cycle, last_cycle=last_cycle,
                          ramp_start=cycle, timing_word=timing_word, timing_source=source[2],
                          window=(start, gap), codes=tuple(frame.codes[SLOTS * lane:SLOTS * (lane + 1)]),
                          input_words=words, output_words=rotated, error_sum=total, error=error,
                          error_cycle=cycle + TED_AFTER_RAMP)
            self.lanes[lane].blocks.append(block)
            for word in range(WORDS):
                self.lanes[lane].words.append(
                    OutputWord(cycle + OUTPUT_AFTER_RAMP + word, index, word, rotated[word], word == 0))
            self._schedule(cycle + CAPTURE_AFTER_RAMP, "capture", block)

    # Run

    def run(self, inputs, writes=(), reads=()):
        self._reset()
        writes_at = {}
        for cycle, address, value in writes:
            writes_at.setdefault(cycle, []).append((address, value))
        reads_at = {}
        for cycle, address in reads:
            reads_at.setdefault(cycle, []).append(address)

        cycle = min([0] + list(writes_at) + list(reads_at))
        horizon = max([len(inputs)] + [c + 1 for c in writes_at] + [c + 1 for c in reads_at])
        while cycle < horizon or any(c >= cycle for c in self.events):
            events = self.events.pop(cycle, [])
            self.lost_now = 0
            for kind, payload in events:
                if kind == "capture":
                    self._capture(cycle, payload)
            for kind, payload in events:
                if kind == "lost":
                    self._lost(payload)
                elif kind == "lock":
                    self._lock(cycle, *payload)
            for address, value in writes_at.get(cycle, []):
                if not self.write(cycle, address, value):
                    self.write_errors.append((cycle, address, value))
            for kind, payload in events:
                if kind == "update":
                    self._update(cycle, *payload)
            self._beat(cycle, inputs[cycle] if 0 <= cycle < len(inputs) else None)
            for kind, payload in events:
                if kind == "ramp":
                    self._ramp(cycle, *payload)
            for address in reads_at.get(cycle, []):
                value, ok = self.read(address)
                self.reads.append((cycle, address, value, ok))
            cycle += 1

        registers = {
            "STATUS": self.read(ADDRESS_STATUS)[0],
            "FRAME_ERR": self.frame_err,
            "TIMING": [loop.timing_word for loop in self.filters],
            "ERROR": list(self.error_register),
            "ACCUMULATOR": [loop.accumulator for loop in self.filters],
            "INTEGRATOR": [loop.integrator for loop in self.filters],
            "LOCK_COUNT": [loop.lock_count for loop in self.filters],
        }
        return Result(self.lanes, self.flags, self.reads, self.write_errors, self.order_free, self.losses, registers)
