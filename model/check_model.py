#!/usr/bin/env python3
# Pilaster-TRB model self-checks

import argparse
import math
import os
import random
import sys

# Keep the checkout free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors
from trb_model import (
    ADDRESS_CTRL, ADDRESS_FRAME_ERR, ADDRESS_GRID, ADDRESS_ID, ADDRESS_LOCK_THRESH, ADDRESS_LOOP, ADDRESS_STATUS,
    ADDRESS_TIMING, ADDRESS_WINDOW, LANES,
    LAST_WORD_AFTER_RAMP, PENDING_AFTER_RAMP, PHASOR_AFTER_RAMP, SLOTS, WORDS, LoopFilter, PinInput,
    TimingRecoveryBank, band_edge_error, band_edge_sum, bit_reverse, check_select_reach, distribute, fft_order,
    grid_value, natural_order, phasor, process_block, quarter_wave_table, ramp, rotate, rotate_block,
    window_valid, window_value)
from trb_stimulus import (CAPTURE_RANGE, LOCK_AMPLITUDE, correlated_block, fft_beats, frame_inputs,
                          quantize, zero_block)


class CheckFailure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailure(message)


def random_block(rng, low=-512, high=511):
    return [[(rng.randint(low, high), rng.randint(low, high)) for _ in range(SLOTS)] for _ in range(WORDS)]


def enable_loops(lanes=range(LANES), cycle=-10):
    return [(cycle, ADDRESS_LOOP + 4 * lane, 1) for lane in lanes]


# Ramp table

def check_table():
    table = quarter_wave_table()
    expect(len(table) == 257, f"table has {len(table)} entries")
    expect(table[0] == 0, f"Q[0] = {table[0]}, expected 0")
    expect(table[256] == 512, f"Q[256] = {table[256]}, expected 512")
    expect(all(a <= b for a, b in zip(table, table[1:])), "table is not monotonic")

    # Keep every entry clear of a rounding tie, so an RTL table built from the same formula agrees
    for index in range(257):
        fraction = (512 * math.sin(2 * math.pi * index / 1024) + 0.5) % 1
        expect(min(fraction, 1 - fraction) > 1e-6, f"Q[{index}] sits on a rounding tie")


def check_quadrants():
    ends = {0: (512, 0), 256: (0, 512), 512: (-512, 0), 768: (0, -512)}
    for index, expected in ends.items():
        expect(phasor(index) == expected, f"phasor({index}) = {phasor(index)}, expected {expected}")

    for index in range(1024):
        cosine, sine = phasor(index)
        angle = 2 * math.pi * index / 1024
        expect(abs(cosine - 512 * math.cos(angle)) <= 0.5 and abs(sine - 512 * math.sin(angle)) <= 0.5,
               f"phasor({index}) = {(cosine, sine)} is off the circle of radius 512")


# Rotator

def check_zero_timing():
    rng = random.Random(10)
    expect(all(value == (512, 0) for word in ramp(0) for value in word), "T = 0 gives a phasor other than (512, 0)")
    words = random_block(rng)
    words[0][0] = (-512, -512)
    words[0][1] = (511, 511)
    words[0][2] = (-512, 511)
    rotated = rotate_block(words, 0)
    expect(rotated == words, "T = 0 changed a bin")


def check_phase_ramp():
    amplitude = 300
    for timing_word in (1, 37, -250, 4000, -32768):
        slope = timing_word / 65536
        words = []
        for word in range(WORDS):
            row = []
            for slot in range(SLOTS):
                angle = 2 * math.pi * slope * (SLOTS * word + slot - 256)
                row.append((quantize(amplitude * math.cos(angle)), quantize(amplitude * math.sin(angle))))
            words.append(row)
        rotated = rotate_block(words, timing_word)
        worst = max(max(abs(real - amplitude), abs(imag)) for word in rotated for real, imag in word)
        expect(worst <= 3, f"T = {timing_word}: a derotated bin is {worst} LSB from ({amplitude}, 0)")

        # The same ramp with the wrong timing word must not flatten
        rotated = rotate_block(words, timing_word + 64)
        worst = max(max(abs(real - amplitude), abs(imag)) for word in rotated for real, imag in word)
        expect(worst > 100, f"T = {timing_word} + 64 still flattens the ramp")


def check_rotator():
    cases = [
        ((1, 0), (256, 0), (1, 0)),
        ((-1, 0), (256, 0), (0, 0)),
        ((3, 0), (256, 0), (2, 0)),
        ((-3, 0), (256, 0), (-1, 0)),
        ((100, 50), (0, 512), (-50, 100)),
        ((-512, 0), (-512, 0), (511, 0)),
        ((-512, -512), (0, 512), (511, -512)),
        ((511, 511), (362, 362), (0, 511)),
        ((-512, 511), (362, 362), (-512, -1)),
    ]
    for value, rotation, expected in cases:
        result = rotate(value, rotation)
        expect(result == expected, f"rotate({value}, {rotation}) = {result}, expected {expected}")


# Block buffer order

def check_bit_reverse():
    expect([bit_reverse(t) for t in (1, 2, 3, 63)] == [32, 16, 48, 63], "r(1), r(2), r(3), r(63) are wrong")
    for beat in range(WORDS):
        expect(bit_reverse(bit_reverse(beat)) == beat, f"r(r({beat})) != {beat}")

    # Beat t carries natural word r(t)
    beats = [[(bit_reverse(beat), 0)] for beat in range(WORDS)]
    words = natural_order(beats)
    expect(all(words[word][0] == (word, 0) for word in range(WORDS)), "natural_order does not undo r")
    expect(fft_order(words) == beats, "fft_order is not the inverse of natural_order")


# Band-edge correlator

def check_band_edge_sign():
    rng = random.Random(20)
    start, gap = 0, 56
    for residual in (-40, -10, -2, 2, 10, 40):
        words = correlated_block(rng, 0, window=(start, gap))
        error = process_block(words, residual, start, gap)[2]
        expect((error > 0) == (residual > 0) and error != 0,
               f"residual tau of {residual} LSB gives e = {error}, expected the sign of the residual")

    # An input slope with tau matched gives a small error
    words = correlated_block(rng, 25, window=(start, gap))
    error = process_block(words, 25, start, gap)[2]
    expect(abs(error) < 20, f"matched tau gives e = {error}")

    # Full-scale band edges a quarter turn apart saturate e both ways
    for direction, expected in ((-1, 32767), (1, -32768)):
        words = random_block(rng)
        for word in range(start, start + 4):
            for slot in range(SLOTS):
                real, imag = rng.choice((-512, 511)), rng.choice((-512, 511))
                words[word][slot] = (real, imag)
                words[word + gap][slot] = (max(-512, min(511, -direction * imag)), direction * real)
        _, total, error = process_block(words, 0, start, gap)
        expect(error == expected, f"quarter turn {direction}: e = {error} (sum {total}), expected {expected}")
        expect(abs(total) < (1 << 25), f"sum {total} does not fit 26 bits")

    # One pair worked by hand: Im{(0, 100) * conj((50, 0))} = 5000
    words = [[(0, 0)] * SLOTS for _ in range(WORDS)]
    words[3][0] = (0, 100)
    words[4][0] = (50, 0)
    expect(band_edge_sum(words, 3, 1) == 5000, "band-edge sum of one pair is not 5000")
    expect(band_edge_error(words, 3, 1) == 19, "5000 >> 8 is not 19")


def check_window():
    valid = [(0, 56), (55, 1), (0, 1), (27, 29), (56 - 20, 20)]
    invalid = [(0, 57), (56, 1), (0, 0), (20, 0), (63, 63), (40, 17)]
    for start, gap in valid:
        expect(window_valid(start, gap), f"a={start} g={gap} should be valid")
    for start, gap in invalid:
        expect(not window_valid(start, gap), f"a={start} g={gap} should be refused")

    bank = TimingRecoveryBank()
    bank._reset()
    expect(bank.write(0, ADDRESS_WINDOW + 4, window_value(55, 1)), "valid window write refused")
    expect(not bank.write(1, ADDRESS_WINDOW + 4, window_value(56, 1)), "invalid window write accepted")
    expect(not bank.write(2, ADDRESS_WINDOW + 4, window_value(3, 0)), "window with g = 0 accepted")
    value, _ = bank.read(ADDRESS_WINDOW + 4)
    expect(value == window_value(55, 1), f"refused write changed WINDOW_1 to {value:#x}")


# Distributor

def check_select_reach_values():
    for reach in (23, 25, 31, 22, 34, 33):
        try:
            check_select_reach(reach)
        except ValueError:
            pass
        else:
            raise CheckFailure(f"SELECT_REACH = {reach} was accepted")
        try:
            TimingRecoveryBank(reach)
        except ValueError:
            pass
        else:
            raise CheckFailure(f"the simulator elaborated with SELECT_REACH = {reach}")
    for reach in range(24, 33, 2):
        check_select_reach(reach)

    positions = [(position, -position) for position in range(32)]
    for reach in range(24, 33, 2):
        outputs = distribute(positions, [reach // 2] * 32, reach)
        expect(outputs == positions, f"R = {reach}: code R/2 is not the identity")
        outputs = distribute(positions, [reach] * 32, reach) if reach < 32 else [(0, 0)] * 32
        expect(outputs == [(0, 0)] * 32, f"R = {reach}: code R does not give zero bins")

    # Cases worked by hand for R = 24, output 0
    for code, source in ((12, 0), (0, 20), (23, 11), (13, 1)):
        codes = [12] * 32
        codes[0] = code
        expect(distribute(positions, codes, 24)[0] == positions[source],
               f"R = 24, code {code} does not take position {source}")
    codes = [12] * 32
    codes[0] = 31
    expect(distribute(positions, codes, 24)[0] == (0, 0), "R = 24, code 31 is not a zero bin")


def check_frames():
    rng = random.Random(30)
    frame_a = fft_beats([random_block(rng) for _ in range(LANES)])
    frame_b = fft_beats([random_block(rng) for _ in range(LANES)])
    frame_c = fft_beats([random_block(rng) for _ in range(LANES)])
    inputs = [PinInput(True, False, frame_a[5])]
    inputs += frame_inputs(frame_a[:30])
    inputs += frame_inputs(frame_b)
    inputs += [PinInput(True, False, frame_c[0])]
    inputs += [PinInput(False)] * 4
    inputs += frame_inputs(frame_c)
    result = TimingRecoveryBank().run(inputs)

    seen = sorted({(flag.cycle, flag.kind) for flag in result.flags})
    expect(seen == [(0, "early"), (31, "cut"), (95, "long")], f"frame flags {seen}")
    expect(len(result.flags) == 3 * LANES, "every lane must flag every offending beat")
    flags = result.registers["FRAME_ERR"]
    expect(flags == 0x7777, f"FRAME_ERR is {flags:#x}, expected 0x7777")

    blocks = result.lanes[0].blocks
    expect(len(blocks) == 2, f"{len(blocks)} blocks leave, expected 2 (the cut frame is discarded)")
    expected_b = natural_order([beat[:SLOTS] for beat in frame_b])
    expect(blocks[0].input_words == expected_b, "block 0 does not hold the frame that cut the first")
    expect(blocks[0].ramp_start == 94 + 3, f"block 0 ramp starts at {blocks[0].ramp_start}, expected 97")
    first_words = [word for word in result.lanes[0].words if word.block == 0]
    expect([word.cycle for word in first_words] == [94 + 11 + m for m in range(WORDS)],
           "block 0 words do not leave on edges c+11 to c+74")
    expect(first_words[0].start and not any(word.start for word in first_words[1:]), "start flag not on word 0")

    # Clearing FRAME_ERR in the cycle of a new flag keeps that flag
    writes = [(95, ADDRESS_FRAME_ERR, 0xFFFF)]
    result = TimingRecoveryBank().run(inputs, writes)
    expect(result.registers["FRAME_ERR"] == 0x2222, f"FRAME_ERR after W1C is {result.registers['FRAME_ERR']:#x}")


def check_commit():
    positions = [(position, position) for position in range(32)]
    frame = [positions] * WORDS
    moved = [17] + [16] * 3

    # Commit two cycles before the start beat applies, one cycle before does not
    for commit_cycle, expected in ((98, positions[1]), (99, positions[0])):
        writes = [(50, ADDRESS_GRID, grid_value(moved)), (commit_cycle, ADDRESS_CTRL, 1)]
        inputs = frame_inputs(frame) + [PinInput(False)] * 36 + frame_inputs(frame)
        result = TimingRecoveryBank().run(inputs, writes)
        bins = result.lanes[0].blocks[1].input_words[0][0]
        expect(bins == expected, f"commit at {commit_cycle}, frame starting at 100 takes {bins}, expected {expected}")

    # A frame that cuts keeps the map and window of the frame that it cut
    writes = [(0, ADDRESS_GRID, grid_value(moved)), (0, ADDRESS_WINDOW, window_value(10, 20)), (5, ADDRESS_CTRL, 1)]
    inputs = frame_inputs(frame[:20]) + frame_inputs(frame) + frame_inputs(frame)
    result = TimingRecoveryBank().run(inputs, writes)
    blocks = result.lanes[0].blocks
    expect(blocks[0].codes[0] == 16 and blocks[0].window == (0, 56), "the cutting frame took the new commit")
    expect(blocks[1].codes[0] == 17 and blocks[1].window == (10, 20), "the next frame did not take the commit")
    expect(blocks[1].input_words[0][0] == positions[1], "slot 0 of lane 0 does not take position 1 with code 17")


# Loop filter

def check_loop_filter():
    loop = LoopFilter()
    loop.update(1000, 64, 4)
    state = (loop.integrator, loop.accumulator)
    expect(state == (0, (1 << 24) - 1000), f"e = 1000: I, A = {state}")
    loop.update(-1, 64, 4)
    state = (loop.integrator, loop.accumulator)
    expect(state == (-1, (1 << 24) - 1000 + 2), f"e = -1: I, A = {state}")
    loop.write_timing(0x8000)
    expect((loop.integrator, loop.accumulator, loop.timing_word) == (0, 0x800000, -32768), "TIMING write of 0x8000")

    # Integrator saturation and accumulator wrap
    loop = LoopFilter()
    for _ in range(300):
        loop.update(32767, 4095, 4095)
    expect(loop.integrator == (1 << 23) - 1, f"I = {loop.integrator}, expected 2^23 - 1")
    loop = LoopFilter()
    for _ in range(300):
        loop.update(-32768, 4095, 4095)
    expect(loop.integrator == -(1 << 23), f"I = {loop.integrator}, expected -2^23")
    loop = LoopFilter()
    loop.write_timing(0x7FFF)
    loop.update(-1024, 64, 0)
    expect(loop.accumulator == 0x7FFF00 + 1024 and loop.timing_word == -32765,
           f"A did not wrap: {loop.accumulator:#x}")

    # Lock count
    loop = LoopFilter()
    for step in range(20):
        loop.step(256, 64, 0, True, 256)
        expect(loop.lock_count == min(step + 1, 15) and loop.locked == (step >= 7),
               f"lock count {loop.lock_count} at step {step}")
    loop.step(257, 64, 0, True, 256)
    expect(loop.lock_count == 0, "|e| above threshold did not clear the count")
    loop.step(0, 64, 0, True, 256)
    loop.step(0, 64, 0, False, 256)
    expect(loop.lock_count == 0, "disabling did not clear the count")


def check_timing_write():
    rng = random.Random(40)
    beats = fft_beats([correlated_block(rng, 40), zero_block(), zero_block(), zero_block()])
    inputs = frame_inputs(beats)
    update = 63 + 3 + 75
    outcomes = {}
    for write_cycle in (update - 1, update, update + 1):
        writes = enable_loops([0]) + [(write_cycle, ADDRESS_TIMING, 100)]
        result = TimingRecoveryBank().run(inputs, writes)
        block = result.lanes[0].blocks[0]
        outcomes[write_cycle] = (result.registers["TIMING"][0], block.update_cycle)
    expect(outcomes[update] == (100, None), f"write in the update cycle: {outcomes[update]}, expected (100, None)")
    expect(outcomes[update + 1] == (100, update), f"write after the update: {outcomes[update + 1]}")
    expect(outcomes[update - 1][0] != 100 and outcomes[update - 1][1] == update,
           f"write before the update: {outcomes[update - 1]}, expected the update on top")


def check_closed_loop():
    rng = random.Random(50)
    slopes = [40, -40, 12, -60]
    inputs = []
    for _ in range(50):
        inputs += frame_inputs(fft_beats([correlated_block(rng, slope) for slope in slopes]))
    result = TimingRecoveryBank().run(inputs, enable_loops())
    print(f"    amplitude {LOCK_AMPLITUDE}, Kp 64, Ki 4, threshold 256, capture range +-{CAPTURE_RANGE:.0f} LSB")
    for lane, slope in enumerate(slopes):
        blocks = result.lanes[lane].blocks
        first_lock = next((block.index for block in blocks if block.lock_count and block.lock_count >= 8), None)
        print(f"    lane {lane}: slope {slope:4d}, e {blocks[0].error:6d} -> {blocks[-1].error:4d}, "
              f"T {blocks[-1].timing_word:4d}, locked from block {first_lock}")
        expect(abs(blocks[0].error) > 256, f"lane {lane} starts already inside the threshold")
        expect(first_lock is not None and first_lock <= 30, f"lane {lane} did not lock within 30 blocks")
        expect(all(block.lock_count >= 8 for block in blocks[first_lock:]), f"lane {lane} lost lock")
        expect(abs(blocks[-1].timing_word - slope) <= 1, f"lane {lane} settled at T = {blocks[-1].timing_word}")
    expect(result.registers["STATUS"] == 0xF, f"STATUS = {result.registers['STATUS']:#x}")


def check_wrap():
    rng = random.Random(60)
    drift = 0.5
    start = [32740, -32740]
    inputs = []
    for block in range(100):
        slopes = [start[0] + drift * block, start[1] - drift * block]
        lanes = [correlated_block(rng, slope) for slope in slopes] + [zero_block(), zero_block()]
        inputs += frame_inputs(fft_beats(lanes))
    writes = enable_loops([0, 1])
    writes += [(-10, ADDRESS_TIMING + 4 * lane, start[lane] & 0xFFFF) for lane in (0, 1)]
    result = TimingRecoveryBank().run(inputs, writes)
    for lane, sign in ((0, 1), (1, -1)):
        blocks = result.lanes[lane].blocks
        words = [block.timing_word for block in blocks]
        crossing = [n for n in range(1, len(words)) if abs(words[n] - words[n - 1]) > 32768]
        expect(len(crossing) == 1, f"lane {lane}: T crossed +-0.5 turn {len(crossing)} times")
        expect(sign * words[crossing[0] - 1] > 0 and sign * words[crossing[0]] < 0,
               f"lane {lane}: T wrapped the wrong way ({words[crossing[0] - 1]} to {words[crossing[0]]})")
        expect(all(block.lock_count >= 8 for block in blocks[10:]), f"lane {lane} lost lock while tracking")
        final = start[lane] + sign * drift * (len(blocks) - 1)
        final = (final + 32768) % 65536 - 32768
        expect(abs(words[-1] - final) <= 3, f"lane {lane}: T = {words[-1]}, slope {final}")
        print(f"    lane {lane}: drift {sign * drift:+.1f} LSB a block, T {words[0]} -> {words[-1]}, "
              f"wrapped at block {crossing[0]}, lock held from block 10")


def check_latency():
    rng = random.Random(70)
    lanes = [correlated_block(rng, 40), zero_block(), zero_block(), zero_block()]
    beats = fft_beats(lanes)
    uses = {}
    for gap in range(0, 21):
        inputs = frame_inputs(beats) + frame_inputs(beats, {63: gap})
        result = TimingRecoveryBank().run(inputs, enable_loops())
        first, second = result.lanes[0].blocks
        distance = second.ramp_start - first.ramp_start
        expect(distance == 64 + gap, f"G = {gap}: S1 - S0 = {distance}")
        pending = first.pending_cycle - first.ramp_start
        expect(pending == PENDING_AFTER_RAMP, f"update reaches the pending register at S + {pending}")
        uses[gap] = second.timing_source == ("update", 0)
        expect(uses[gap] == (second.timing_word != 0),
               f"G = {gap}: timing word {second.timing_word} and its source disagree")
    smallest = min(gap for gap, used in uses.items() if used)
    expect(all(uses[gap] == (gap >= smallest) for gap in uses), "the update is used at some G below G_min")
    latency = (64 + smallest) - LAST_WORD_AFTER_RAMP + PHASOR_AFTER_RAMP
    print(f"    G_min {smallest}, loop latency {latency} cycles")
    expect(smallest == 14, f"G_min = {smallest}, expected 14")
    expect(latency == 12 and latency <= 18, f"latency = {latency}, expected 12")

    # Back to back, the error of block n reaches block n+2
    inputs = frame_inputs(beats) * 3
    blocks = TimingRecoveryBank().run(inputs, enable_loops()).lanes[0].blocks
    sources = [block.timing_source for block in blocks]
    expect(sources == [("reset",), ("reset",), ("update", 0)], f"back-to-back sources {sources}")


# Loss-of-lock flag

def quarter_turn_block(rng, start=0, gap=56):
    words = random_block(rng)
    for word in range(start, start + 4):
        for slot in range(SLOTS):
            real, imag = rng.choice((-512, 511)), rng.choice((-512, 511))
            words[word][slot] = (real, imag)
            words[word + gap][slot] = (max(-512, min(511, -imag)), real)
    return words


def lost_run(losing, frames=20, loss_frame=10, writes=(), reads=()):
    rng = random.Random(80)
    inputs = []
    for frame in range(frames):
        lanes = [zero_block() for _ in range(LANES)]
        if frame == loss_frame:
            for lane in losing:
                lanes[lane] = quarter_turn_block(rng)
        inputs += frame_inputs(fft_beats(lanes))
    return TimingRecoveryBank().run(inputs, enable_loops() + list(writes), reads)


def check_lost():
    # Lanes 0 and 2 lose lock at block 10 and relock by block 18
    result = lost_run([0, 2])
    block = result.lanes[0].blocks[10]
    edge = block.ramp_start + 73
    expect(abs(block.error) > 256, f"the loss block gives e = {block.error}, inside the threshold")
    expect(result.losses == [(edge, 0), (edge, 2)], f"losses {result.losses}, expected lanes 0 and 2 at S + 73 = {edge}")
    result = lost_run([0, 2], reads=[(edge - 2, ADDRESS_STATUS), (edge - 1, ADDRESS_STATUS), (edge, ADDRESS_STATUS)])
    values = [value for _, _, value, _ in result.reads]
    expect(values == [0x0F, 0x0A, 0x5A], f"STATUS around the loss {[hex(v) for v in values]}, expected 0xf, 0xa, 0x5a")
    expect(result.registers["STATUS"] == 0x5F, f"STATUS after the relock {result.registers['STATUS']:#x}, expected 0x5f")
    print(f"    lanes 0 and 2: LOCKED falls at edge {edge - 1} (S + 72) and LOST sets at {edge}, "
          "STATUS 0x0f -> 0x0a -> 0x5a, 0x5f after the relock")

    # A clear takes only the bits written 1, and bits 3:0 and 31:8 ignore writes
    end = 20 * 64 + 200
    written = [0xFFFFFF1F, 0x0, 0xA0, 0x40]
    writes = [(end + n, ADDRESS_STATUS, value) for n, value in enumerate(written)]
    reads = [(end + n, ADDRESS_STATUS) for n in range(len(written))]
    values = [value for _, _, value, _ in lost_run([0, 2], writes=writes, reads=reads).reads]
    expect(values == [0x4F, 0x4F, 0x4F, 0x0F], f"STATUS after the clears {[hex(v) for v in values]}, "
                                                "expected 0x4f 0x4f 0x4f 0xf")

    # A clear at the edge of the loss leaves the flag set, one edge later clears it
    for offset, expected in ((-1, 0x5F), (0, 0x5F), (1, 0x0F)):
        result = lost_run([0, 2], writes=[(edge + offset, ADDRESS_STATUS, 0x50)])
        value = result.registers["STATUS"]
        expect(value == expected, f"clear at loss edge {offset:+d}: STATUS {value:#x}, expected {expected:#x}")

    # Disabling a locked loop drops LOCKED and leaves LOST
    writes = [(edge - 20, ADDRESS_LOOP + 4, 0)]
    result = lost_run([0, 2], writes=writes, reads=[(edge - 19, ADDRESS_STATUS)])
    expect(result.reads[0][2] == 0x0D, f"STATUS after disabling lane 1 is {result.reads[0][2]:#x}, expected 0xd")
    expect(result.registers["STATUS"] == 0x5D, f"STATUS {result.registers['STATUS']:#x}, expected 0x5d")

    # An error above the threshold with the count below 8 sets nothing
    result = lost_run([0, 1, 2, 3], loss_frame=5)
    expect(not result.losses and result.registers["STATUS"] == 0x0F,
           f"a large error at count 5 gave losses {result.losses}, STATUS {result.registers['STATUS']:#x}")

    # LOCK_THRESH and LOOP_n written as the error reaches the lock count, a disable after the loss is too late
    for address, value in ((ADDRESS_LOCK_THRESH, 0xFFFF), (ADDRESS_LOOP, 0)):
        outcome = []
        for offset in (-2, -1, 0):
            result = lost_run([0], writes=[(edge + offset, address, value)])
            outcome.append(result.registers["STATUS"] >> 4 & 1)
        expect(outcome == [0, 1, 1], f"write of {address:#x} at S + 71 to S + 73 leaves LOST {outcome}, "
                                     "expected 0, 1, 1")

    bank = TimingRecoveryBank(28)
    bank._reset()
    expect(bank.read(ADDRESS_ID) == (0x5452021C, True), f"ID reads {bank.read(ADDRESS_ID)[0]:#x}, expected 0x5452021c")


def check_vectors():
    for name, lines in gen_vectors.all_files().items():
        path = os.path.join(gen_vectors.VECTOR_DIR, name)
        expect(os.path.exists(path), f"{path} is missing, run make vectors")
        with open(path) as handle:
            stored = handle.read()
        expect(stored == lines, f"{path} differs from the model, run make vectors")
    counts = gen_vectors.check_files()
    print(f"    {counts}")


CHECKS = [
    ("table", "quarter-wave table has 257 entries with Q[0] = 0 and Q[256] = 512", check_table),
    ("quadrants", "phasor is exact at quadrant ends and within 0.5 LSB elsewhere", check_quadrants),
    ("zero_timing", "zero timing word passes every bin unchanged (DR-10)", check_zero_timing),
    ("phase_ramp", "matching timing word flattens a known phase ramp", check_phase_ramp),
    ("rotator", "rotator rounding and saturation on worked cases", check_rotator),
    ("bit_reverse", "bit reversal is an involution and the buffer undoes it", check_bit_reverse),
    ("band_edge", "band-edge error sign, sum and saturation (DR-3)", check_band_edge_sign),
    ("window", "window validity at its limits and refused writes", check_window),
    ("select_reach", "odd or out-of-range SELECT_REACH refused, select mapping (DR-11)", check_select_reach_values),
    ("frames", "frame cut, long and early handling", check_frames),
    ("commit", "map and window commit at frame boundaries", check_commit),
    ("loop_filter", "loop filter arithmetic, saturation, wrap and lock count", check_loop_filter),
    ("timing_write", "TIMING write in the update cycle wins", check_timing_write),
    ("closed_loop", "closed loop converges from a timing offset and locks", check_closed_loop),
    ("wrap", "tau wraps across +-0.5 turn per bin while tracking a drift", check_wrap),
    ("latency", "loop latency rule, G_min = 14 and 12 cycles", check_latency),
    ("lost", "sticky loss of lock, its clear and the register map version", check_lost),
    ("vectors", "vector files agree with the model", check_vectors),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of the checks to run")
    arguments = parser.parse_args()
    names = [name for name, _, _ in CHECKS]
    for name in arguments.only or []:
        if name not in names:
            parser.error(f"no check named {name}, choose from {' '.join(names)}")

    failures = []
    for name, description, function in CHECKS:
        if arguments.only and name not in arguments.only:
            continue
        print(f"check {name}: {description}", flush=True)
        try:
            function()
        except Exception as error:
            failures.append(name)
            print(f"    FAIL {name}: {type(error).__name__}: {error}", flush=True)
        else:
            print(f"    pass {name}", flush=True)

    if failures:
        print(f"MODEL CHECKS FAILED: {' '.join(failures)}")
        return 1
    print("model checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
