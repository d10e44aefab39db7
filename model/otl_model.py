#!/usr/bin/env python3
import argparse
import bisect
import json
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# LINE STRUCTURE
OTU4_GBPS = 255 / 227 * 99.5328
FRAME_BYTES = 16320
BLOCK_BYTES = 16
FRAME_BLOCKS = FRAME_BYTES // BLOCK_BYTES
PHY_LANES = 4
STREAMS_PER_PHY = 5
LOGICAL_LANES = PHY_LANES * STREAMS_PER_PHY
ROWS_PER_FRAME = FRAME_BLOCKS // LOGICAL_LANES
PHY_WORD_BITS = 40

# FRAMING
OA1 = 0xF6
OA2 = 0x28
FAS_SEARCH = 0xF6F62828                     # FAS bytes 2 to 5
LLM_MODULUS = 240
LANE_FRAME_BYTES = FRAME_BYTES
LANE_FRAME_BITS = 8 * LANE_FRAME_BYTES
IF_CONFIRM_FRAMES = 2
OOF_MISS_FRAMES = 5
NO_WORD_CYCLES = 64

# DESKEW BUFFER
BUF_WORD_BYTES = 8
BUF_WORD_BITS = 8 * BUF_WORD_BYTES
BUF_ENTRIES = 64
BUF_USED_WORDS = 60
FRAME_WORDS = FRAME_BYTES // LOGICAL_LANES // BUF_WORD_BYTES
POS_MODULUS = LOGICAL_LANES * FRAME_WORDS
AVAIL_MIN_WORDS = 2
OVERRUN_WORDS = 58

# CROSSBAR
SLICE_WIDTH = 32
BLOCK_BITS = 8 * BLOCK_BYTES
MIN_SLICE_WIDTH = 32
MAX_SLICE_WIDTH = 48
LATENCY_LIMIT = 6

# CLOCKS
CORE_PERIOD_NS = 0.8889
RX_PERIOD_NS = 1.4306

# Pipeline depths assumed by the model. They set when flags and writes are seen,
# not what is written, so the RTL may differ by a few cycles without changing the
# rebuilt stream.
WRITE_LATENCY_CYCLES = 8                    # rx word to SRAM write, clock crossing included
FLAG_DELAY_CYCLES = 4                       # lane flag registers and the controller input register
READ_DELAY_CYCLES = 2                       # controller register to SRAM address sample

REPO = Path(__file__).resolve().parent.parent
NEVER = np.int64(1) << 62
HUNTING, ALIGNING, RUNNING = 0, 1, 2


def slices_for(width):
    return -(-BLOCK_BITS // width)


def row_spacing_for(width):
    return LOGICAL_LANES + slices_for(width) - 1


def latency_for(width):
    return 2 + slices_for(width)


def width_accepted(width):
    return MIN_SLICE_WIDTH <= width <= MAX_SLICE_WIDTH and latency_for(width) <= LATENCY_LIMIT


SLICES = slices_for(SLICE_WIDTH)
ROW_SPACING = row_spacing_for(SLICE_WIDTH)


def signed_position(value):
    return (value + POS_MODULUS // 2) % POS_MODULUS - POS_MODULUS // 2


def column_lanes(position):
    rotation = position // FRAME_WORDS
    return [(column + rotation) % LOGICAL_LANES for column in range(LOGICAL_LANES)]


# DERIVED FIGURES

def derived_figures(width=SLICE_WIDTH, skew_ns=400.0):
    core_ghz = 1.0 / CORE_PERIOD_NS
    phy_gbps = OTU4_GBPS / PHY_LANES
    logical_gbps = OTU4_GBPS / LOGICAL_LANES
    word_mhz = 1e3 * phy_gbps / PHY_WORD_BITS
    locked_mhz = 1e3 / RX_PERIOD_NS
    locked_gbps = PHY_LANES * PHY_WORD_BITS * locked_mhz / 1e3
    buffer_word_ns = BUF_WORD_BITS / logical_gbps
    out_bits = OTU4_GBPS / core_ghz
    row_bits = LOGICAL_LANES * BLOCK_BITS
    slices = slices_for(width)
    spacing = row_spacing_for(width)
    skew_words = skew_ns / buffer_word_ns
    xbar_gbps = LOGICAL_LANES * width * core_ghz
    return {
        "otu4_gbps": OTU4_GBPS,
        "phy_lane_gbps": phy_gbps,
        "logical_lane_gbps": logical_gbps,
        "phy_word_mhz": word_mhz,
        "locked_word_mhz": locked_mhz,
        "locked_over_nominal_pct": 100 * (locked_mhz / word_mhz - 1),
        "locked_line_gbps": locked_gbps,
        "fifo_pop_pct": 100 * word_mhz / (1e3 * core_ghz),
        "buffer_word_ns": buffer_word_ns,
        "core_cycles_per_buffer_word": buffer_word_ns / CORE_PERIOD_NS,
        "out_bits_per_cycle": out_bits,
        "out_word_pct": 100 * out_bits / BLOCK_BITS,
        "row_cycles_needed": row_bits / out_bits,
        "row_cycles_needed_locked": row_bits / (locked_gbps / core_ghz),
        "frame_us": 8 * FRAME_BYTES / OTU4_GBPS / 1e3,
        "position_span_us": LOGICAL_LANES * 8 * FRAME_BYTES / OTU4_GBPS / 1e3,
        "skew_words": skew_words,
        "buffer_ns": BUF_USED_WORDS * buffer_word_ns,
        "guard_words": BUF_USED_WORDS - math.ceil(skew_words),
        "position_periods_per_buffer": POS_MODULUS / BUF_USED_WORDS,
        "max_skew_ns": (OVERRUN_WORDS - AVAIL_MIN_WORDS - 1) * buffer_word_ns,
        "slice_width": width,
        "slices": slices,
        "row_spacing": spacing,
        "row_word_pct": 100 * LOGICAL_LANES / spacing,
        "row_capacity_gbps": row_bits / spacing * core_ghz,
        "latency_cycles": latency_for(width),
        "xbar_gbps": xbar_gbps,
        "xbar_over_line": xbar_gbps / OTU4_GBPS,
        "width_accepted": width_accepted(width),
        "idle_drain_cycles": latency_for(width) + LOGICAL_LANES + 8,
        "idle_wake_cycles": IDLE_WAKE_CYCLES,
    }


# OTU4 SOURCE

def make_frames(count, seed, first_frame=0):
    rng = np.random.default_rng(seed)
    frames = rng.integers(0, 256, size=(count, FRAME_BYTES), dtype=np.uint8)
    numbers = first_frame + np.arange(count)
    frames[:, 0:3] = OA1
    frames[:, 3:5] = OA2
    frames[:, 5] = numbers % LLM_MODULUS
    frames[:, 6] = numbers % 256
    return frames


def rebuilt_stream(frames):
    restored = frames.copy()
    restored[:, 5] = OA2
    words = restored.reshape(-1, BLOCK_BYTES)
    sof = np.zeros(len(words), dtype=bool)
    sof[::FRAME_BLOCKS] = True
    return words, sof


def distribute(frames, first_frame=0):
    count = len(frames)
    blocks = frames.reshape(count, ROWS_PER_FRAME, LOGICAL_LANES, BLOCK_BYTES)
    numbers = first_frame + np.arange(count)

    # lane L of frame k takes column (L - k) mod 20 of every row
    columns = (np.arange(LOGICAL_LANES)[None, :] - numbers[:, None]) % LOGICAL_LANES
    picked = blocks[np.arange(count)[:, None, None],
                    np.arange(ROWS_PER_FRAME)[None, :, None],
                    columns[:, None, :]]
    return [np.ascontiguousarray(picked[:, :, lane, :]).reshape(-1) for lane in range(LOGICAL_LANES)]


# PHYSICAL LANES

def pack_words(bits):
    packed = np.packbits(bits.reshape(-1, PHY_WORD_BITS), axis=1)
    full = np.zeros((len(packed), 8), dtype=np.uint8)
    full[:, 3:] = packed
    return full.view(">u8").reshape(-1).astype(np.uint64)


def unpack_words(words):
    raw = np.asarray(words, dtype=">u8").view(np.uint8).reshape(-1, 8)[:, 3:]
    return np.unpackbits(raw, axis=1)


def ns_to_phy_bits(ns):
    return int(round(ns / RX_PERIOD_NS * PHY_WORD_BITS))


def ns_to_lane_bits(ns):
    return int(round(ns / RX_PERIOD_NS * PHY_WORD_BITS / STREAMS_PER_PHY))


@dataclass
class LineConfig:
    assignment: list                        # assignment[N][q]: logical lane on line bit q of each group of five
    phy_delay_bits: list                    # start offset plus skew of each physical lane
    lane_delay_bits: list = field(default_factory=lambda: [0] * LOGICAL_LANES)
    first_frame: int = 0

    def to_json(self):
        return {
            "assignment": [list(map(int, group)) for group in self.assignment],
            "phy_delay_bits": list(map(int, self.phy_delay_bits)),
            "lane_delay_bits": list(map(int, self.lane_delay_bits)),
            "first_frame": int(self.first_frame),
        }


def random_line(seed, phy_skew_ns=400.0, lane_skew_ns=0.0):
    rng = np.random.default_rng(seed + 0x5EED)
    order = rng.permutation(LOGICAL_LANES)
    assignment = [list(map(int, order[STREAMS_PER_PHY * n:STREAMS_PER_PHY * (n + 1)])) for n in range(PHY_LANES)]

    # one physical lane early, one late, the others anywhere between
    spread = rng.uniform(0.0, 1.0, PHY_LANES)
    spread[rng.permutation(PHY_LANES)[:2]] = [0.0, 1.0]
    offsets = rng.integers(0, PHY_WORD_BITS, PHY_LANES)
    phy_delay = [int(offsets[n]) + ns_to_phy_bits(spread[n] * phy_skew_ns) for n in range(PHY_LANES)]

    lane_spread = rng.uniform(0.0, 1.0, LOGICAL_LANES)
    lane_delay = [ns_to_lane_bits(lane_spread[lane] * lane_skew_ns) for lane in range(LOGICAL_LANES)]
    first_frame = int(rng.integers(0, LLM_MODULUS))
    return LineConfig(assignment, phy_delay, lane_delay, first_frame)


def to_line(lane_bytes, config, seed=0):
    rng = np.random.default_rng(seed + 0x11E)
    lane_bits = []
    for lane, data in enumerate(lane_bytes):
        junk = rng.integers(0, 2, config.lane_delay_bits[lane], dtype=np.uint8)
        lane_bits.append(np.concatenate([junk, np.unpackbits(data)]))

    lines = []
    for n in range(PHY_LANES):
        group = [lane_bits[lane] for lane in config.assignment[n]]
        length = min(len(bits) for bits in group)
        interleaved = np.stack([bits[:length] for bits in group], axis=1).reshape(-1)
        junk = rng.integers(0, 2, config.phy_delay_bits[n], dtype=np.uint8)
        lines.append(np.concatenate([junk, interleaved]))

    count = min(len(line) for line in lines) // PHY_WORD_BITS
    return [pack_words(line[:count * PHY_WORD_BITS]) for line in lines]


def insert_gaps(words, gaps, seed=0):
    rng = np.random.default_rng(seed + 0x6A9)
    pieces, valid = [], []
    start = 0
    for at, length in sorted(gaps):
        pieces += [words[start:at], rng.integers(0, 1 << 40, length, dtype=np.uint64)]
        valid += [np.ones(at - start, bool), np.zeros(length, bool)]
        start = at
    pieces.append(words[start:])
    valid.append(np.ones(len(words) - start, bool))
    return np.concatenate(pieces).astype(np.uint64), np.concatenate(valid)


def demultiplex(words):
    bits = unpack_words(words)
    return [np.ascontiguousarray(bits[:, s::STREAMS_PER_PHY]).reshape(-1) for s in range(STREAMS_PER_PHY)]


# FRAME ALIGNER

def search_values(bits):
    count = len(bits) - 31
    if count <= 0:
        return np.zeros(0, dtype=np.uint32)
    values = np.zeros(count, dtype=np.uint32)
    for j in range(32):
        values <<= np.uint32(1)
        values |= bits[j:j + count]
    return values


@dataclass
class Segment:
    start: int                              # bit of FAS byte 2 at which the stream went in frame
    end: int                                # first bit after the stream left frame
    lane_id: int
    changes: list = field(default_factory=list)   # (bit of FAS byte 2, new lane ID)
    reason: str = "end"


@dataclass
class Framing:
    segments: list = field(default_factory=list)
    events: list = field(default_factory=list)    # (bit, name, value)
    fas_errors: int = 0
    llm_mismatches: int = 0
    oof_events: int = 0

    @property
    def in_frame(self):
        return bool(self.segments) and self.segments[-1].reason == "end"

    @property
    def lane_id(self):
        if not self.in_frame:
            return None
        segment = self.segments[-1]
        return segment.changes[-1][1] if segment.changes else segment.lane_id


def frame_stream(bits, resets=()):
    values = search_values(bits)
    hits = np.flatnonzero(values == FAS_SEARCH)
    total = len(bits)
    bounds = sorted({int(r) for r in resets if 0 < r <= total})
    starts = [0] + [r for r in bounds if r < total]
    ends = [r for r in bounds if r < total] + [total]
    framing = Framing()
    for a, b in zip(starts, ends):
        by_reset = b in bounds
        _frame_piece(values, hits, a, b, by_reset, framing)
    return framing


def _frame_piece(values, hits, a, b, by_reset, framing):
    state = "oof"
    search = a
    position = None
    segment = None
    found = 0
    misses = 0
    candidate = None
    repeats = 0

    while True:
        if state == "oof":
            k = int(np.searchsorted(hits, search))
            if k == len(hits) or hits[k] + 40 > b:
                return
            position = int(hits[k])
            framing.events.append((position, "candidate", None))
            state = "confirming"
            found = 1
            continue

        # FAS bytes 2 to 6 must arrive before the piece ends
        expected = position + LANE_FRAME_BITS
        if expected + 40 > b:
            if state == "in_frame":
                segment.end = b
                if by_reset:
                    segment.reason = "reset"
                    framing.oof_events += 1
                    framing.events.append((b, "out_of_frame", "reset"))
            return

        present = values[expected] == FAS_SEARCH
        llm = int(values[expected + 8]) & 0xFF

        if state == "confirming":
            if present and llm < LLM_MODULUS:
                found += 1
                if found == IF_CONFIRM_FRAMES:
                    segment = Segment(expected, b, llm % LOGICAL_LANES)
                    framing.segments.append(segment)
                    framing.events.append((expected, "in_frame", segment.lane_id))
                    state = "in_frame"
                    misses = 0
                    candidate = None
            else:
                framing.events.append((expected, "confirm_failed", llm))
                state = "oof"
                search = expected + 1

        elif present:
            misses = 0
            current = segment.changes[-1][1] if segment.changes else segment.lane_id
            if llm < LLM_MODULUS and llm % LOGICAL_LANES == current:
                candidate = None
            else:
                framing.llm_mismatches += 1
                framing.events.append((expected, "llm_mismatch", llm))
                value = llm % LOGICAL_LANES if llm < LLM_MODULUS else None
                if value is None or value != candidate:
                    candidate, repeats = value, 0
                repeats += 1
                if value is not None and repeats == IF_CONFIRM_FRAMES:
                    segment.changes.append((expected, value))
                    framing.events.append((expected, "lane_id", value))
                    candidate = None

        else:
            framing.fas_errors += 1
            misses += 1
            framing.events.append((expected, "fas_error", misses))
            candidate = None
            if misses == OOF_MISS_FRAMES:
                segment.end = expected + 32
                segment.reason = "misses"
                framing.oof_events += 1
                framing.events.append((expected + 32, "out_of_frame", "misses"))
                state = "oof"
                search = expected + 1

        position = expected


# LANE WRITER

@dataclass
class LaneBuffer:
    times: np.ndarray                       # core cycle of each SRAM write
    positions: np.ndarray                   # P of each word, modulo 2040
    data: np.ndarray                        # words, 8 bytes each
    segments: list                          # (first write index, first P, in-frame cycle, out-of-frame cycle)
    status: list                            # (cycle, in frame, lane ID), as the controller sees it


class LaneClock:

    def __init__(self, word_ns, resets):
        self.word_cycle = _core_cycle(word_ns) if len(word_ns) else np.zeros(1, np.int64)
        self.reset_cycle = {8 * w: int(_core_cycle(ns)) for w, ns in resets}

    def bit(self, bit):
        return self.word_cycle[np.minimum(np.asarray(bit) // 8, len(self.word_cycle) - 1)]

    def leave(self, segment):
        if segment.reason == "reset":
            return self.reset_cycle[segment.end]
        if segment.reason == "misses":
            return int(self.bit(segment.end - 1))
        return int(NEVER)


def write_lane(bits, framing, clock):
    times, positions, data, segments, status = [], [], [], [], []
    for segment in framing.segments:
        first_bit = segment.start - 8
        count = (segment.end - first_bit) // BUF_WORD_BITS
        words = np.packbits(bits[first_bit:first_bit + count * BUF_WORD_BITS].reshape(count, BUF_WORD_BITS), axis=1)
        words[::POS_MODULUS, 5] = OA2

        index = np.arange(count)
        position = (segment.lane_id * FRAME_WORDS + index) % POS_MODULUS
        for bit, lane_id in segment.changes:
            k = (bit - segment.start) // BUF_WORD_BITS
            position[k:] = (lane_id * FRAME_WORDS + index[k:] - k) % POS_MODULUS

        last_bits = first_bit + BUF_WORD_BITS * index + BUF_WORD_BITS - 1
        written = sum(len(t) for t in times)
        entered = int(clock.bit(segment.start + 39))
        left = clock.leave(segment)
        segments.append((written, int(position[0]) if count else segment.lane_id * FRAME_WORDS, entered, left))
        times.append(clock.bit(last_bits) if count else np.zeros(0, dtype=np.int64))
        positions.append(position)
        data.append(words)

        status.append((entered + FLAG_DELAY_CYCLES, True, segment.lane_id))
        for bit, lane_id in segment.changes:
            status.append((int(clock.bit(bit + 39)) + FLAG_DELAY_CYCLES, True, lane_id))
        if segment.reason != "end":
            status.append((left + FLAG_DELAY_CYCLES, False, None))

    if not times:
        return LaneBuffer(np.zeros(0, np.int64), np.zeros(0, np.int64), np.zeros((0, 8), np.uint8), [], [])
    return LaneBuffer(np.concatenate(times).astype(np.int64), np.concatenate(positions).astype(np.int64),
                      np.concatenate(data), segments, status)


# RECEIVER FRONT END

@dataclass
class PhyInput:
    words: np.ndarray
    valid: np.ndarray = None
    los: np.ndarray = None
    phase_ns: float = 0.0


def _core_cycle(ns):
    return np.ceil(np.asarray(ns) / CORE_PERIOD_NS).astype(np.int64) + WRITE_LATENCY_CYCLES


def front_end(phy):
    words = np.asarray(phy.words, dtype=np.uint64)
    cycles = len(words)
    valid = np.ones(cycles, bool) if phy.valid is None else np.asarray(phy.valid, bool)
    los = np.zeros(cycles, bool) if phy.los is None else np.asarray(phy.los, bool)
    taken = np.flatnonzero(valid & ~los)
    word_ns = taken * RX_PERIOD_NS + phy.phase_ns
    limit_ns = NO_WORD_CYCLES * CORE_PERIOD_NS

    # forced out of frame by loss of signal or by no word for 64 core cycles,
    # kept as (index of the next word taken, time)
    resets = []
    if len(taken):
        bounds = np.concatenate([taken, [cycles]])
        for g in np.flatnonzero(np.diff(bounds) > 1):
            before, after = int(bounds[g]), int(bounds[g + 1])
            times = []
            if los[before + 1:after].any():
                first_los = before + 1 + int(np.argmax(los[before + 1:after]))
                times.append(first_los * RX_PERIOD_NS + phy.phase_ns)
            if (after - before) * RX_PERIOD_NS > limit_ns:
                times.append(before * RX_PERIOD_NS + phy.phase_ns + limit_ns)
            if times:
                resets.append((int(g) + 1, min(times)))

    streams = demultiplex(words[taken]) if len(taken) else [np.zeros(0, np.uint8)] * STREAMS_PER_PHY
    return streams, word_ns, resets


# DESKEW CONTROLLER AND CROSSBAR

@dataclass
class Row:
    cycle: int
    position: int
    blocks: np.ndarray                      # 20 x 16 bytes in column order
    sof: bool


@dataclass
class Reception:
    framings: list
    buffers: list
    bursts: list = field(default_factory=list)
    loss_of_alignment: int = 0
    overruns: int = 0
    max_lead: int = 0
    attempts: int = 0

    def words(self, burst):
        blocks = np.concatenate([row.blocks for row in burst])
        sof = np.zeros(len(blocks), dtype=bool)
        for k, row in enumerate(burst):
            sof[LOGICAL_LANES * k] = row.sof
        return blocks, sof

    def line_gbps(self):
        rows = cycles = 0
        for burst in self.bursts:
            if len(burst) > 1:
                rows += len(burst) - 1
                cycles += burst[-1].cycle - burst[0].cycle
        if cycles == 0:
            return 0.0
        return rows * LOGICAL_LANES * BLOCK_BITS / (cycles * CORE_PERIOD_NS)


class Controller:

    def __init__(self, buffers, row_spacing):
        self.buffers = buffers
        self.row_spacing = row_spacing
        width = max([len(b.times) for b in buffers] + [0]) + 2 * BUF_ENTRIES
        self.times = np.full((LOGICAL_LANES, width), NEVER, dtype=np.int64)
        self.positions = np.zeros((LOGICAL_LANES, width), dtype=np.int64)
        self.data = np.zeros((LOGICAL_LANES, width, BUF_WORD_BYTES), dtype=np.uint8)
        for i, buffer in enumerate(buffers):
            self.times[i, :len(buffer.times)] = buffer.times
            self.positions[i, :len(buffer.times)] = buffer.positions
            self.data[i, :len(buffer.times)] = buffer.data
        self.flag_times = np.where(self.times < NEVER, self.times + FLAG_DELAY_CYCLES, NEVER)
        self.changes = sorted({entry[0] for b in buffers for entry in b.status})
        self.status_cycles = [[entry[0] for entry in b.status] for b in buffers]
        self.ring = np.zeros((LOGICAL_LANES, BUF_ENTRIES, BUF_WORD_BYTES), dtype=np.uint8)
        self.applied = np.zeros(LOGICAL_LANES, dtype=np.int64)
        self.seen = np.zeros(LOGICAL_LANES, dtype=np.int64)
        self.lanes = np.arange(LOGICAL_LANES)

    def status(self, stream, cycle):
        k = bisect.bisect_right(self.status_cycles[stream], cycle) - 1
        if k < 0:
            return False, None
        _, in_frame, lane_id = self.buffers[stream].status[k]
        return in_frame, lane_id

    def aligned_map(self, cycle):
        ids = []
        for stream in range(LOGICAL_LANES):
            in_frame, lane_id = self.status(stream, cycle)
            if not in_frame:
                return None
            ids.append(lane_id)
        if sorted(ids) != list(range(LOGICAL_LANES)):
            return None
        lane_map = [0] * LOGICAL_LANES
        for stream, lane_id in enumerate(ids):
            lane_map[lane_id] = stream
        return lane_map

    def next_change(self, cycle):
        k = bisect.bisect_right(self.changes, cycle)
        return self.changes[k] if k < len(self.changes) else int(NEVER)

    def written(self, stream, cycle):
        return int(np.searchsorted(self.buffers[stream].times, cycle, side="right"))

    def next_position(self, stream, cycle):
        count = self.written(stream, cycle - FLAG_DELAY_CYCLES)
        buffer = self.buffers[stream]
        first, first_position = 0, 0
        for segment in buffer.segments:
            if segment[2] + FLAG_DELAY_CYCLES <= cycle:
                first, first_position = segment[0], segment[1]
        if count <= first:
            return count, first_position
        return count, int(buffer.positions[count - 1] + 1) % POS_MODULUS

    def apply_writes(self, cycle):
        # skip writes that later writes of the same segment have overwritten
        for stream in np.flatnonzero(self.times[self.lanes, self.applied + BUF_USED_WORDS] < cycle):
            upto = int(np.searchsorted(self.times[stream], cycle, side="left"))
            first = upto - BUF_USED_WORDS
            span = (self.positions[stream, upto - 1] - self.positions[stream, first]) % POS_MODULUS
            if first > self.applied[stream] and span == BUF_USED_WORDS - 1:
                self.applied[stream] = first

        # in write order, so that a lane far ahead overwrites as the SRAM would
        while True:
            due = self.times[self.lanes, self.applied] < cycle
            if not due.any():
                return
            streams = self.lanes[due]
            k = self.applied[due]
            self.ring[streams, self.positions[streams, k] % BUF_USED_WORDS] = self.data[streams, k]
            self.applied[due] += 1

    def run(self, reception):
        cycle = 0
        state = HUNTING
        burst = []
        while True:
            if state == HUNTING:
                lane_map = None
                for candidate in [cycle] + self.changes[bisect.bisect_right(self.changes, cycle):]:
                    lane_map = self.aligned_map(candidate)
                    if lane_map is not None:
                        cycle = max(cycle, candidate)
                        break
                if lane_map is None:
                    break

                # read position: the next frame start that no lane has written yet
                reception.attempts += 1
                counts = np.zeros(LOGICAL_LANES, dtype=np.int64)
                nexts = np.zeros(LOGICAL_LANES, dtype=np.int64)
                for stream in range(LOGICAL_LANES):
                    counts[stream], nexts[stream] = self.next_position(stream, cycle)
                lead = max(signed_position(int(p) - int(nexts[0])) for p in nexts)
                ahead = (int(nexts[0]) + lead) % POS_MODULUS
                position = (-(-ahead // FRAME_WORDS) * FRAME_WORDS) % POS_MODULUS
                index = counts + np.array([signed_position(position - int(p)) for p in nexts])
                self.seen = counts.copy()
                state = ALIGNING
                last_row = None

            if np.any(index + OVERRUN_WORDS >= self.times.shape[1]):
                break
            available = int(self.flag_times[self.lanes, index + AVAIL_MIN_WORDS - 1].max())
            if available >= NEVER:
                break
            start = max(available, cycle + 1)
            if last_row is not None:
                start = max(start, last_row + self.row_spacing)
            overrun = int(self.flag_times[self.lanes, index + OVERRUN_WORDS - 1].min())
            change = self.next_change(cycle)

            if min(overrun, change) <= start:
                if state == RUNNING:
                    reception.loss_of_alignment += 1
                if overrun <= change:
                    reception.overruns += 1
                if burst:
                    reception.bursts.append(burst)
                    burst = []
                cycle = min(overrun, change)
                state = HUNTING
                continue

            # one row, R and R + 1 from every lane
            while True:
                due = self.flag_times[self.lanes, self.seen] <= start
                if not due.any():
                    break
                self.seen[due] += 1
            reception.max_lead = max(reception.max_lead, int((self.seen - index).max()))
            columns = np.array([lane_map[lane] for lane in column_lanes(position)])
            sram_cycle = start + READ_DELAY_CYCLES
            blocks = np.zeros((LOGICAL_LANES, BLOCK_BYTES), dtype=np.uint8)
            self.apply_writes(sram_cycle)
            blocks[:, :BUF_WORD_BYTES] = self.ring[columns, position % BUF_USED_WORDS]
            self.apply_writes(sram_cycle + 1)
            blocks[:, BUF_WORD_BYTES:] = self.ring[columns, (position + 1) % BUF_USED_WORDS]
            burst.append(Row(start, position, blocks, position % FRAME_WORDS == 0))

            position = (position + 2) % POS_MODULUS
            index = index + 2
            last_row = start
            cycle = start
            state = RUNNING

        if burst:
            reception.bursts.append(burst)


def receive(phys, row_spacing=ROW_SPACING):
    framings, buffers = [], []
    for phy in phys:
        streams, word_ns, resets = front_end(phy)
        clock = LaneClock(word_ns, resets)
        for bits in streams:
            framing = frame_stream(bits, [8 * w for w, _ in resets])
            framings.append(framing)
            buffers.append(write_lane(bits, framing, clock))
    reception = Reception(framings, buffers)
    Controller(buffers, row_spacing).run(reception)
    return reception


# IDLE SEQUENCE

# Core cycles of the idle sequence. The drain covers a row's flight from the
# buffer read through the crossbar and 8 cycles for a loss of signal to reach
# the top's registers before the lanes stop.
IDLE_ENTRY_CYCLES = 2
IDLE_DRAIN_CYCLES = latency_for(SLICE_WIDTH) + LOGICAL_LANES + 8
IDLE_WAKE_CYCLES = 16


@dataclass
class IdleSequence:
    idle_first: int                         # first cycle with STATUS.IDLE set
    drain_first: int
    drain_last: int                         # last cycle in which the partitions are clocked
    exit_cycle: int                         # first cycle after the drain without the request
    wake_first: int                         # first cycle of the exit reset
    idle_last: int                          # last cycle of the exit reset and of STATUS.IDLE


def idle_sequence(request_first, request_end, last_word=None):
    """Idle is requested from cycle request_first to request_end - 1 (ENABLE at 0,
    or every lane with loss of signal). last_word is the last cycle with out_valid
    of a row in flight at entry, if there is one."""
    drain_first = request_first + IDLE_ENTRY_CYCLES + 1
    if last_word is not None:
        drain_first = max(drain_first, last_word + 2)
    drain_last = drain_first + IDLE_DRAIN_CYCLES - 1
    exit_cycle = max(drain_last + 1, request_end)
    return IdleSequence(
        idle_first=request_first + 1,
        drain_first=drain_first,
        drain_last=drain_last,
        exit_cycle=exit_cycle,
        wake_first=exit_cycle + 1,
        idle_last=exit_cycle + IDLE_WAKE_CYCLES,
    )


def idle_status(cycle, request_first, request_end, last_word=None):
    sequence = idle_sequence(request_first, request_end, last_word)
    return sequence.idle_first <= cycle <= sequence.idle_last


# CHECKS

def compare(reception, frames):
    expected, expected_sof = rebuilt_stream(frames)
    starts = expected[::FRAME_BLOCKS]
    report = {"bursts": len(reception.bursts), "words": 0, "frames": 0, "errors": []}
    previous_end = -1
    for number, burst in enumerate(reception.bursts):
        words, sof = reception.words(burst)
        if not sof[0]:
            report["errors"].append(f"burst {number} does not start with a FAS word")
            continue
        found = np.flatnonzero((starts == words[0]).all(axis=1))
        if len(found) != 1:
            report["errors"].append(f"burst {number} starts with an unknown FAS word")
            continue
        first = int(found[0]) * FRAME_BLOCKS
        if first < previous_end:
            report["errors"].append(f"burst {number} repeats or reorders words")
        count = min(len(words), len(expected) - first)
        bad_words = np.flatnonzero((words[:count] != expected[first:first + count]).any(axis=1))
        bad_sof = np.flatnonzero(sof[:count] != expected_sof[first:first + count])
        if len(words) > count:
            report["errors"].append(f"burst {number} runs past the source")
        if len(bad_words):
            report["errors"].append(f"burst {number}: {len(bad_words)} words differ, first at {int(bad_words[0])}")
        if len(bad_sof):
            report["errors"].append(f"burst {number}: out_sof differs at {int(bad_sof[0])}")
        report["words"] += count
        report["frames"] += int(sof[:count].sum())
        previous_end = first + count
    report["ok"] = not report["errors"]
    return report


def make_case(frames_count, seed, phy_skew_ns=400.0, lane_skew_ns=0.0, config=None):
    config = config or random_line(seed, phy_skew_ns, lane_skew_ns)
    frames = make_frames(frames_count, seed, config.first_frame)
    words = to_line(distribute(frames, config.first_frame), config, seed)
    return frames, config, words


def run_case(frames_count, seed, phy_skew_ns=400.0, lane_skew_ns=0.0, config=None, row_spacing=ROW_SPACING):
    frames, config, words = make_case(frames_count, seed, phy_skew_ns, lane_skew_ns, config)
    reception = receive([PhyInput(w) for w in words], row_spacing)
    return frames, config, reception, compare(reception, frames)


# FILES

def write_case(directory, frames, config, words, seed):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for n, lane_words in enumerate(words):
        text = "".join(f"{int(w):010x}\n" for w in lane_words)
        (directory / f"rx_lane{n}.hex").write_text(text)
    expected, sof = rebuilt_stream(frames)
    lines = [f"{int(s):x}{row.tobytes().hex()}\n" for row, s in zip(expected, sof)]
    (directory / "expected.hex").write_text("".join(lines))
    info = config.to_json()
    info.update(seed=seed, frames=len(frames), words_per_lane=len(words[0]))
    (directory / "case.json").write_text(json.dumps(info, indent=2) + "\n")


def read_lane_file(path):
    return np.array([int(line, 16) for line in Path(path).read_text().split()], dtype=np.uint64)


# COMMAND LINE

def _print_figures(width):
    for name, value in derived_figures(width).items():
        text = f"{value:.4f}" if isinstance(value, float) else str(value)
        print(f"{name:32s} {text}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="otl_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    figures = commands.add_parser("figures", help="print the derived rates and sizes")
    figures.add_argument("--width", type=int, default=SLICE_WIDTH)

    for name in ("generate", "check"):
        command = commands.add_parser(name)
        command.add_argument("--frames", type=int, default=48)
        command.add_argument("--seed", type=int, default=1)
        command.add_argument("--skew-ns", type=float, default=400.0, help="skew between physical lanes")
        command.add_argument("--lane-skew-ns", type=float, default=0.0, help="skew between logical lanes")
        if name == "generate":
            command.add_argument("--out", default=str(REPO / "build" / "model" / "case"))

    args = parser.parse_args(argv)
    if args.command == "figures":
        _print_figures(args.width)
        return 0

    if args.command == "generate":
        frames, config, words = make_case(args.frames, args.seed, args.skew_ns, args.lane_skew_ns)
        write_case(args.out, frames, config, words, args.seed)
        print(f"wrote {len(words[0])} words per lane and {len(frames) * FRAME_BLOCKS} expected words to {args.out}")
        return 0

    frames, config, reception, report = run_case(args.frames, args.seed, args.skew_ns, args.lane_skew_ns)
    print(f"bursts {report['bursts']}  words {report['words']}  frames {report['frames']}")
    print(f"overruns {reception.overruns}  loss of alignment {reception.loss_of_alignment}  "
          f"largest lead {reception.max_lead} words  rate {reception.line_gbps():.3f} Gb/s")
    for error in report["errors"]:
        print(f"error: {error}")
    ok = report["ok"] and report["frames"] > 0
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
