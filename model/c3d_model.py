#!/usr/bin/env python3
import argparse
import json
import sys
from collections import deque
from pathlib import Path

import numpy as np

CHANNELS = 16
TILES = 8
LAYERS = 3
TAPS = 27
MAP_HEIGHT = 12
MAP_WIDTH = 16
PIXELS = MAP_HEIGHT * MAP_WIDTH
HISTORY = 2

IN_SIGNATURE = 0x5A3CC3D0
OUT_SIGNATURE = 0xA5C3C3D0
TYPE_FRAME = 0x01
TYPE_WEIGHTS = 0x02
FRAME_BEATS = PIXELS
LAYER_WEIGHT_WORDS = 2 * TAPS
PARAM_BASE = LAYERS * LAYER_WEIGHT_WORDS
WEIGHT_WORDS = PARAM_BASE + LAYERS
WEIGHT_BEATS = 2 * WEIGHT_WORDS * 4
PACKET_LENGTH = {TYPE_FRAME: FRAME_BEATS, TYPE_WEIGHTS: WEIGHT_BEATS}
OUTPUT_PACKET_BEATS = 1 + FRAME_BEATS

ACC_BITS = 24
ACC_MIN = -(1 << (ACC_BITS - 1))
ACC_MAX = (1 << (ACC_BITS - 1)) - 1
MULTIPLIER_MAX = (1 << 16) - 1
SHIFT_MAX = 31

IDENTIFICATION = 0xC3D00100
ERROR_BITS = {
    "packet_error": 8,
    "no_weights_error": 9,
    "disabled_error": 10,
    "overflow_error": 11,
}

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1


def tap_index(dt, dy, dx):
    return 9 * dt + 3 * (dy + 1) + (dx + 1)


def tap_offsets(tap):
    return tap // 9, (tap % 9) // 3 - 1, tap % 3 - 1


def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


# weights and requantization parameters

class Weights:
    def __init__(self, kernel, multiplier, shift):
        self.kernel = np.array(kernel, dtype=np.int64).reshape(LAYERS, CHANNELS, CHANNELS, TAPS)
        self.multiplier = np.array(multiplier, dtype=np.int64).reshape(LAYERS, CHANNELS)
        self.shift = np.array(shift, dtype=np.int64).reshape(LAYERS, CHANNELS)
        if self.kernel.min() < -128 or self.kernel.max() > 127:
            raise ValueError("weights must be signed INT8")
        if self.multiplier.min() < 0 or self.multiplier.max() > MULTIPLIER_MAX:
            raise ValueError("multiplier must be unsigned 16 bits")
        if self.shift.min() < 0 or self.shift.max() > SHIFT_MAX:
            raise ValueError("shift must be 0 to 31")

    def __eq__(self, other):
        return (
            isinstance(other, Weights)
            and np.array_equal(self.kernel, other.kernel)
            and np.array_equal(self.multiplier, other.multiplier)
            and np.array_equal(self.shift, other.shift)
        )


# computation

def check_accumulator(acc):
    acc = np.asarray(acc)
    if acc.size and (acc.min() < ACC_MIN or acc.max() > ACC_MAX):
        raise OverflowError(f"accumulator outside signed {ACC_BITS} bits: {acc.min()} to {acc.max()}")


def accumulate(kernel, inputs):
    """kernel[o][i][t] of one layer, inputs[dt] is frame n-dt of the layer input or None."""
    kernel = np.asarray(kernel, dtype=np.int64)
    acc = np.zeros((CHANNELS, MAP_HEIGHT, MAP_WIDTH), dtype=np.int64)
    for dt, frame in enumerate(inputs):
        if frame is None:
            continue
        padded = np.zeros((CHANNELS, MAP_HEIGHT + 2, MAP_WIDTH + 2), dtype=np.int64)
        padded[:, 1:-1, 1:-1] = frame
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                window = padded[:, 1 + dy:1 + dy + MAP_HEIGHT, 1 + dx:1 + dx + MAP_WIDTH]
                acc += np.tensordot(kernel[:, :, tap_index(dt, dy, dx)], window, axes=(1, 0))
    check_accumulator(acc)
    return acc


def requantize(acc, multiplier, shift):
    """Arrays broadcast against each other, so per-channel parameters need shape (16, 1, 1)."""
    acc = np.asarray(acc, dtype=np.int64)
    multiplier = np.asarray(multiplier, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    rounding = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    product = np.maximum(acc, 0) * multiplier + rounding
    return np.minimum(127, np.right_shift(product, shift))


class FrameHistory:
    def __init__(self):
        self.layers = [deque(maxlen=HISTORY) for _ in range(LAYERS)]

    def copy(self):
        other = FrameHistory()
        for layer in range(LAYERS):
            other.layers[layer].extend(self.layers[layer])
        return other

    def inputs(self, layer, current):
        earlier = list(self.layers[layer])
        return [current] + [earlier[-1 - k] if k < len(earlier) else None for k in range(HISTORY)]


def run_layer(weights, layer, history, activation):
    acc = accumulate(weights.kernel[layer], history.inputs(layer, activation))
    history.layers[layer].append(np.array(activation, dtype=np.int64))
    return acc


def process_frame(weights, history, frame):
    activation = np.array(frame, dtype=np.int64).reshape(CHANNELS, MAP_HEIGHT, MAP_WIDTH)
    for layer in range(LAYERS):
        acc = run_layer(weights, layer, history, activation)
        activation = requantize(acc, weights.multiplier[layer][:, None, None], weights.shift[layer][:, None, None])
    return activation


# beats and packets

def vector_to_beat(values):
    beat = 0
    for channel, value in enumerate(values):
        beat |= (int(value) & 0xFF) << (8 * channel)
    return beat


def beat_to_vector(beat):
    return [to_signed8(beat >> (8 * channel)) for channel in range(CHANNELS)]


def frame_to_beats(frame):
    frame = np.asarray(frame).reshape(CHANNELS, MAP_HEIGHT, MAP_WIDTH)
    return [vector_to_beat(frame[:, p // MAP_WIDTH, p % MAP_WIDTH]) for p in range(PIXELS)]


def beats_to_frame(beats):
    frame = np.zeros((CHANNELS, MAP_HEIGHT, MAP_WIDTH), dtype=np.int64)
    for p, beat in enumerate(beats):
        frame[:, p // MAP_WIDTH, p % MAP_WIDTH] = beat_to_vector(beat)
    return frame


def input_header(packet_type, length=None, signature=IN_SIGNATURE, reserved_low=0, reserved_high=0):
    if length is None:
        length = PACKET_LENGTH[packet_type]
    return (
        (signature & MASK32)
        | (packet_type & 0xFF) << 32
        | (reserved_low & 0xFF) << 40
        | (length & 0xFFFF) << 48
        | (reserved_high & MASK64) << 64
    )


def header_type(beat):
    signature = beat & MASK32
    packet_type = (beat >> 32) & 0xFF
    length = (beat >> 48) & 0xFFFF
    if signature != IN_SIGNATURE or packet_type not in PACKET_LENGTH:
        return None
    if length != PACKET_LENGTH[packet_type]:
        return None
    return packet_type


def with_last(beats):
    return [(beat, int(index == len(beats) - 1)) for index, beat in enumerate(beats)]


def frame_packet(frame, **header_fields):
    return [(input_header(TYPE_FRAME, **header_fields), 0)] + with_last(frame_to_beats(frame))


def weight_memory_words(weights, filler=None):
    """memory[o][word] as 64-bit ints; filler (a numpy Generator) sets the ignored parameter bits."""
    memory = [[0] * WEIGHT_WORDS for _ in range(CHANNELS)]
    for o in range(CHANNELS):
        for layer in range(LAYERS):
            for tap in range(TAPS):
                for half in range(2):
                    inputs = weights.kernel[layer, o, 8 * half:8 * half + 8, tap]
                    memory[o][LAYER_WEIGHT_WORDS * layer + 2 * tap + half] = vector_to_beat(inputs)
            word = int(weights.multiplier[layer, o]) | int(weights.shift[layer, o]) << 16
            if filler is not None:
                word |= int(filler.integers(0, 1 << 43)) << 21
            memory[o][PARAM_BASE + layer] = word
    return memory


def decode_weight_memory(memory):
    kernel = np.zeros((LAYERS, CHANNELS, CHANNELS, TAPS), dtype=np.int64)
    multiplier = np.zeros((LAYERS, CHANNELS), dtype=np.int64)
    shift = np.zeros((LAYERS, CHANNELS), dtype=np.int64)
    for o in range(CHANNELS):
        for layer in range(LAYERS):
            for tap in range(TAPS):
                for half in range(2):
                    word = memory[o][LAYER_WEIGHT_WORDS * layer + 2 * tap + half]
                    kernel[layer, o, 8 * half:8 * half + 8, tap] = beat_to_vector(word)[:8]
            word = memory[o][PARAM_BASE + layer]
            multiplier[layer, o] = word & 0xFFFF
            shift[layer, o] = (word >> 16) & 0x1F
    return Weights(kernel, multiplier, shift)


def weight_beat_address(beat_index):
    """(word, memory, lane) that payload beat b loads in every tile."""
    return beat_index // 8, (beat_index // 4) % 2, beat_index % 4


def weight_payload(memory):
    beats = []
    for index in range(WEIGHT_BEATS):
        word, select, lane = weight_beat_address(index)
        beat = 0
        for tile in range(TILES):
            beat |= ((memory[2 * tile + select][word] >> (16 * lane)) & 0xFFFF) << (16 * tile)
        beats.append(beat)
    return beats


def weight_packet(weights, filler=None, **header_fields):
    payload = weight_payload(weight_memory_words(weights, filler))
    return [(input_header(TYPE_WEIGHTS, **header_fields), 0)] + with_last(payload)


def output_header(frame_number):
    return OUT_SIGNATURE | TYPE_FRAME << 32 | FRAME_BEATS << 48 | (frame_number & MASK32) << 64


def output_packet(frame_number, frame):
    return [(output_header(frame_number), 0)] + with_last(frame_to_beats(frame))


class StreamFormatError(ValueError):
    pass


def parse_output_stream(beats):
    frames = []
    if len(beats) % OUTPUT_PACKET_BEATS:
        raise StreamFormatError(f"{len(beats)} beats is not a whole number of output frames")
    for start in range(0, len(beats), OUTPUT_PACKET_BEATS):
        header, header_last = beats[start]
        expected = output_header(header >> 64)
        if header != expected or header_last:
            raise StreamFormatError(f"beat {start}: bad output header {header:032x} last {header_last}")
        data = beats[start + 1:start + OUTPUT_PACKET_BEATS]
        for offset, (_, last) in enumerate(data):
            if last != int(offset == FRAME_BEATS - 1):
                raise StreamFormatError(f"beat {start + 1 + offset}: out_last is {last}")
        frame = beats_to_frame([beat for beat, _ in data])
        if frame.min() < 0:
            raise StreamFormatError(f"frame at beat {start}: negative output value")
        frames.append(((header >> 64) & MASK32, frame))
    return frames


# stream-level engine

class Engine:
    def __init__(self, enable=True):
        self.enable = bool(enable)
        self.error_clear = False
        self.memory = [[0] * WEIGHT_WORDS for _ in range(CHANNELS)]
        self.output_beats = []
        self.output_frames = []
        self.core_reset()

    def core_reset(self):
        """Weight memory contents survive, but weights_valid falls, so they are never used again."""
        self.weights = None
        self.weights_valid = False
        self.history = FrameHistory()
        self.errors = dict.fromkeys(ERROR_BITS, False)
        self.frame_count = 0
        self.packet_type = None
        self.beat_index = 0
        self.process = False
        self.payload = []
        self.assembly = [0] * TILES

    def set_enable(self, value):
        self.enable = bool(value)

    def set_error_clear(self, value):
        self.error_clear = bool(value)
        if self.error_clear:
            self.errors = dict.fromkeys(ERROR_BITS, False)

    def flag(self, name):
        if not self.error_clear:
            self.errors[name] = True

    def push(self, data, last):
        if self.packet_type is None:
            self.examine_header(data, bool(last))
        else:
            self.payload_beat(data, bool(last))

    def push_all(self, beats):
        for data, last in beats:
            self.push(data, last)

    def examine_header(self, data, last=False):
        # a header beat with in_last set has no payload and is bad, and a dropped frame flags its error
        # at the header even when its payload later turns out bad
        packet_type = header_type(data)
        if packet_type is None or last:
            self.flag("packet_error")
            return
        self.packet_type = packet_type
        self.beat_index = 0
        self.payload = []
        if packet_type == TYPE_WEIGHTS:
            self.weights_valid = False
            return
        self.process = self.weights_valid and self.enable
        if not self.weights_valid:
            self.flag("no_weights_error")
        elif not self.enable:
            self.flag("disabled_error")

    def payload_beat(self, data, last):
        index = self.beat_index
        self.beat_index += 1
        final = index == PACKET_LENGTH[self.packet_type] - 1
        if self.packet_type == TYPE_WEIGHTS:
            self.load_weight_beat(index, data)
        elif self.process:
            self.payload.append(data)

        if last != final:
            self.flag("packet_error")
            self.packet_type = None
            return
        if not final:
            return

        if self.packet_type == TYPE_WEIGHTS:
            self.weights = decode_weight_memory(self.memory)
            self.weights_valid = True
        elif self.process:
            self.run_frame(beats_to_frame(self.payload))
        self.packet_type = None

    def load_weight_beat(self, index, data):
        word, select, lane = weight_beat_address(index)
        for tile in range(TILES):
            lane_data = (data >> (16 * tile)) & 0xFFFF
            mask = 0xFFFF << (16 * lane)
            self.assembly[tile] = (self.assembly[tile] & ~mask) | lane_data << (16 * lane)
            if lane == 3:
                self.memory[2 * tile + select][word] = self.assembly[tile]

    def run_frame(self, frame):
        output = process_frame(self.weights, self.history, frame)
        number = self.frame_count & MASK32
        self.output_beats.extend(output_packet(number, output))
        self.output_frames.append((number, output))
        self.frame_count += 1

    def status_word(self):
        word = int(self.enable) | int(self.error_clear) << 1 | int(self.enable) << 2
        word |= int(self.weights_valid) << 3
        for name, bit in ERROR_BITS.items():
            word |= int(self.errors[name]) << bit
        word |= (self.frame_count & 0xFFFF) << 16
        return word | IDENTIFICATION << 32


def run_stream(beats, enable=True):
    engine = Engine(enable)
    engine.push_all(beats)
    return engine


# tile ring write queues and tile reset

RING_QUEUE_WORDS = 4
LOAD_BEATS_WHILE_NOT_READY = 8
LOAD_EDGES_AFTER_FALL = 16
RING_READ_EDGE = 2
GATHER_EDGE = 3
REQUANT_ENTRY_EDGE = {16: 19, 8: 20}
LOAD_ENTRY_EDGE = 1
STAGING_REGION = 9
REGION_WORDS = PIXELS // 4


def ring_location(region, pixel):
    """(memory, address, lane) of a pixel of a ring region."""
    y, x = divmod(pixel, MAP_WIDTH)
    word = REGION_WORDS * region + 4 * y + x // 4
    return word % 2, word // 2, x % 4


def ring_word_location(word):
    return word % 2, word // 2


class RingQueues:
    """The two ring write queues of one tile and what they have written, stepped at each rising edge of clk."""

    def __init__(self, lanes=16):
        self.requant_edge = REQUANT_ENTRY_EDGE[lanes]
        self.queues = [deque(), deque()]
        self.memory = [{}, {}]
        self.pending = []
        self.edge_number = 0
        self.ld_ready = 0
        self.xg_error = 0
        self.dropped = []
        self.lost = []
        self.most_held = 0
        self.arrivals = []

    def due(self, memory):
        """Requantization words due for a memory at the next edge: captured before it, not yet entered."""
        return sum(1 for _, item in self.pending if item[0] == memory)

    def edge(self, reads=(False, False), result=None, load=None, cleared=False, capture=None):
        """reads[m] is 1 when memory m samples a read address at this edge. result and load are (memory, address,
        word) reaching their queue at this edge, result for a word whose command the queues did not see. capture is
        the (memory, address, word) of a requantization word whose command is captured at this edge, and which
        reaches its queue REQUANT_ENTRY_EDGE edges later. cleared: the tile's registers are cleared."""
        edge = self.edge_number
        self.edge_number += 1
        held = [len(queue) for queue in self.queues]
        due = [self.due(memory) for memory in range(2)]
        for memory, queue in enumerate(self.queues):
            if queue and not reads[memory]:
                address, word = queue.popleft()
                self.memory[memory][address] = word
        dropped = False
        if cleared:
            for queue in self.queues:
                queue.clear()
            self.pending = []
        else:
            arriving = [item for arrival, item in self.pending if arrival == edge]
            self.pending = [(arrival, item) for arrival, item in self.pending if arrival != edge]
            if result is not None:
                arriving.append(result)
            words = [("result", item) for item in arriving] + ([("load", load)] if load is not None else [])
            for kind, item in words:
                memory, address, word = item
                if kind == "result":
                    self.arrivals.append((memory, len(self.queues[memory]), held[memory] + due[memory]))
                if len(self.queues[memory]) < RING_QUEUE_WORDS:
                    self.queues[memory].append((address, word))
                    continue
                dropped = True
                (self.dropped if kind == "result" else self.lost).append(item)
            if capture is not None:
                self.pending.append((edge + self.requant_edge, capture))
        self.most_held = max(self.most_held, *(len(queue) for queue in self.queues))
        self.ld_ready = int(not cleared and all(held[m] + due[m] <= 1 for m in range(2)))
        self.xg_error = int(dropped)
        return self.ld_ready, self.xg_error


class LoadRule:
    """The load source rules of command order: while ld_ready is 0 at most eight beats, each captured within the 16
    edges after the edge after which it first read 0, a cleared edge ending the count, and the four beats of a ring
    word consecutive. present() is called once an edge and tells whether that edge's beat keeps the rules."""

    def __init__(self):
        self.edge_number = 0
        self.count = 0
        self.fall = None
        self.next_lane = 0
        self.word = None
        self.most = 0
        self.latest = 0

    def allows(self, ld_ready, cleared=False):
        """Whether a beat at the next edge keeps the eight-beat rule, ld_ready being its value before that edge."""
        if cleared:
            return False
        if ld_ready:
            return True
        fall = self.edge_number - 1 if self.fall is None else self.fall
        return self.count < LOAD_BEATS_WHILE_NOT_READY and self.edge_number - fall <= LOAD_EDGES_AFTER_FALL

    def present(self, ld_ready, valid, cleared=False, lane=None, word=None):
        """ld_ready as read before this edge; lane and word (any key of the ring word) check the beat order."""
        edge = self.edge_number
        self.edge_number += 1
        kept = True
        if cleared or ld_ready:
            self.count = 0
            self.fall = None
        else:
            if self.fall is None:
                self.fall = edge - 1
            if valid:
                self.count += 1
                self.most = max(self.most, self.count)
                self.latest = max(self.latest, edge - self.fall)
                kept = self.count <= LOAD_BEATS_WHILE_NOT_READY and edge - self.fall <= LOAD_EDGES_AFTER_FALL
        if cleared:
            self.next_lane = 0
        elif valid and lane is not None:
            kept &= lane == self.next_lane and (lane == 0 or word == self.word)
            self.word = word
            self.next_lane = (lane + 1) % 4
        return kept


def cleared_edges(rst_n):
    """rst_n[e] is the value that the tile captures at edge e. Its registers are cleared at edge e when rst_n was
    captured 0 at edge e - 1."""
    return [e > 0 and not rst_n[e - 1] for e in range(len(rst_n))]


def command_steps(capture, cleared, lanes=16):
    """Steps that a command captured at edge capture takes: taken, its ring read at C+2, its lane on xg_data after
    C+3 and its requantization word at C+19 (C+20 with 8 lanes). A step fails once any edge from C to its own, or
    for the read from C to C+1, is cleared."""

    def clear_from(first, last):
        return any(cleared[e] for e in range(first, min(last, len(cleared) - 1) + 1))

    return {
        "taken": not clear_from(capture, capture),
        "read": not clear_from(capture, capture + RING_READ_EDGE - 1),
        "gather": not clear_from(capture, capture + GATHER_EDGE),
        "result": not clear_from(capture, capture + REQUANT_ENTRY_EDGE[lanes]),
    }


def load_word_enters(lane3_capture, cleared):
    """A load word enters its queue at L+1 unless L or L+1 is cleared."""
    return not any(cleared[e] for e in (lane3_capture, lane3_capture + LOAD_ENTRY_EDGE) if e < len(cleared))


# random weights and frames

def random_frames(rng, count, low=-128, high=127):
    return [rng.integers(low, high + 1, size=(CHANNELS, MAP_HEIGHT, MAP_WIDTH)) for _ in range(count)]


def random_kernel(rng, low=-128, high=127):
    return rng.integers(low, high + 1, size=(LAYERS, CHANNELS, CHANNELS, TAPS))


def choose_parameters(positive, rng, target=120, quantile=95):
    """Place the given quantile of the positive sums near the target, so that few outputs saturate."""
    if positive.size == 0:
        return 1, 0
    peak = float(np.percentile(positive, quantile))
    shift = 0
    while shift < SHIFT_MAX and round(target * 2 ** (shift + 1) / peak) <= MULTIPLIER_MAX:
        shift += 1
    shift = max(0, shift - int(rng.integers(0, 4)))
    multiplier = min(MULTIPLIER_MAX, max(1, round(target * 2 ** shift / peak)))
    return multiplier, shift


def calibrate(kernel, frames, rng, history=None, overrides=None):
    """Multipliers and shifts for a kernel, chosen on the frames that will run with it."""
    history = FrameHistory() if history is None else history.copy()
    multiplier = np.ones((LAYERS, CHANNELS), dtype=np.int64)
    shift = np.zeros((LAYERS, CHANNELS), dtype=np.int64)
    activations = [np.asarray(frame, dtype=np.int64) for frame in frames]
    for layer in range(LAYERS):
        partial = Weights(kernel, multiplier, shift)
        sums = np.stack([run_layer(partial, layer, history, activation) for activation in activations])
        for o in range(CHANNELS):
            values = sums[:, o]
            multiplier[layer, o], shift[layer, o] = choose_parameters(values[values > 0], rng)
        for (override_layer, o), (m, s) in (overrides or {}).items():
            if override_layer == layer:
                multiplier[layer, o], shift[layer, o] = m, s
        activations = [
            requantize(acc, multiplier[layer][:, None, None], shift[layer][:, None, None]) for acc in sums
        ]
    return Weights(kernel, multiplier, shift)


def random_beats(rng, count):
    return [int.from_bytes(rng.bytes(16), "little") for _ in range(count)]


# cases

class CaseBuilder:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.engine = Engine()
        self.beats = []
        self.frame_packets = 0

    def add(self, beats):
        self.beats.extend(beats)
        self.engine.push_all(beats)

    def weights(self, kernel, frames, overrides=None, **packet_fields):
        weights = calibrate(kernel, frames, self.rng, self.engine.history, overrides)
        self.add(weight_packet(weights, **packet_fields))
        return weights

    def frame(self, frame, **header_fields):
        self.frame_packets += 1
        self.add(frame_packet(frame, **header_fields))


def build_basic(seed, frames):
    builder = CaseBuilder(seed)
    inputs = random_frames(builder.rng, frames, -16, 16)
    builder.weights(random_kernel(builder.rng, -8, 8), inputs)
    for frame in inputs:
        builder.frame(frame)
    return builder


def build_reload(seed, frames):
    builder = CaseBuilder(seed)
    first = frames // 2
    inputs = random_frames(builder.rng, first) + random_frames(builder.rng, frames - first, -16, 16)
    builder.weights(random_kernel(builder.rng), inputs[:first])
    for frame in inputs[:first]:
        builder.frame(frame)
    builder.weights(random_kernel(builder.rng, -8, 8), inputs[first:])
    for frame in inputs[first:]:
        builder.frame(frame)
    return builder


def build_bad_packets(seed, frames):
    if frames < 3:
        raise ValueError("bad_packets needs at least 3 frames")
    builder = CaseBuilder(seed)
    rng = builder.rng
    inputs = random_frames(rng, frames)
    processed = inputs[:frames - 2]

    # stray beats before any header
    builder.add([(random_beats(rng, 1)[0], 0), (random_beats(rng, 1)[0], 1)])
    builder.weights(random_kernel(rng), processed + inputs[-1:], reserved_low=0x5A, reserved_high=0x0123456789ABCDEF)
    builder.frame(processed[0])

    # short and malformed packets
    builder.add([(input_header(TYPE_FRAME), 0)] + with_last(random_beats(rng, 100)))
    builder.add([(input_header(TYPE_FRAME, length=FRAME_BEATS - 1), 0)] + with_last(random_beats(rng, FRAME_BEATS - 1)))
    builder.add([(input_header(TYPE_WEIGHTS, length=FRAME_BEATS), 0)])
    builder.add([(input_header(TYPE_FRAME, length=WEIGHT_BEATS), 0)])
    builder.add([(input_header(TYPE_FRAME, signature=IN_SIGNATURE ^ 1), 0)] + with_last(random_beats(rng, FRAME_BEATS)))
    builder.add([(input_header(0x03, length=FRAME_BEATS), 0)] + with_last(random_beats(rng, FRAME_BEATS)))

    # header patterns as pixel data
    for index, frame in enumerate(processed[1:]):
        if index == 0:
            frame = beats_to_frame(
                [input_header(TYPE_WEIGHTS), input_header(TYPE_FRAME)] + frame_to_beats(frame)[2:]
            )
        builder.frame(frame)

        # long packets
        if index == 0:
            builder.add([(input_header(TYPE_FRAME), 0)] + with_last(random_beats(rng, FRAME_BEATS + 1)))
            builder.add([(input_header(TYPE_FRAME), 0)] + [(beat, 0) for beat in random_beats(rng, FRAME_BEATS)])

    # truncated weight packet
    truncated = weight_packet(calibrate(random_kernel(rng), inputs[-2:], rng, builder.engine.history))[:301]
    builder.add(truncated[:-1] + [(truncated[-1][0], 1)])
    builder.frame(inputs[-2])
    builder.weights(random_kernel(rng), inputs[-1:])
    builder.frame(inputs[-1])
    return builder


def build_extremes(seed, frames):
    builder = CaseBuilder(seed)
    rng = builder.rng
    inputs = [np.full((CHANNELS, MAP_HEIGHT, MAP_WIDTH), -128)] * min(3, frames)
    if frames > 3:
        inputs.append(np.full((CHANNELS, MAP_HEIGHT, MAP_WIDTH), 127))
    inputs += random_frames(rng, frames - len(inputs))

    # all -128 weights on -128 frames give the largest sum, 27 x 16 x 128 x 128
    kernel = random_kernel(rng)
    kernel[0, 0] = -128
    kernel[0, 1] = 127
    kernel[1, 6] = -128
    kernel[2, 11] = 127

    overrides = {}
    special = [(1, 0), (65535, 31), (0, 5), (3, 1), (65535, 0), (40000, 31)]
    for layer in range(LAYERS):
        for index, parameters in enumerate(special):
            overrides[(layer, (index + 5 * layer) % CHANNELS)] = parameters
    builder.weights(
        kernel, inputs, overrides, filler=rng, reserved_low=0xFF, reserved_high=MASK64
    )
    for frame in inputs:
        builder.frame(frame, reserved_low=0xA5, reserved_high=int(rng.integers(0, 1 << 62)))
    return builder


CASES = {
    "basic": (build_basic, 3),
    "reload": (build_reload, 4),
    "bad_packets": (build_bad_packets, 5),
    "extremes": (build_extremes, 5),
}


# files

def write_beats(path, beats):
    with open(path, "w") as stream:
        for data, last in beats:
            stream.write(f"{data & MASK128:032x} {int(bool(last))}\n")


def read_beats(path):
    beats = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or len(fields[0]) != 32 or fields[1] not in ("0", "1"):
                raise StreamFormatError(f"{path}:{number}: expected 32 hex digits and a last bit")
            beats.append((int(fields[0], 16), int(fields[1])))
    return beats


def write_case(kind, seed, frames, directory):
    build, default_frames = CASES[kind]
    frames = default_frames if frames is None else frames
    builder = build(seed, frames)
    engine = builder.engine
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    write_beats(directory / "input.hex", builder.beats)
    write_beats(directory / "output.hex", engine.output_beats)
    summary = {
        "case": kind,
        "seed": seed,
        "frames": builder.frame_packets,
        "output_frames": len(engine.output_frames),
        "enable": int(engine.enable),
        "errors": {name: int(value) for name, value in engine.errors.items()},
        "weights_valid": int(engine.weights_valid),
        "status": f"{engine.status_word():016x}",
    }
    with open(directory / "case.json", "w") as stream:
        json.dump(summary, stream, indent=2)
        stream.write("\n")
    return summary


def compare_streams(expected, observed, limit=20):
    messages = []
    count = 0

    def note(text):
        nonlocal count
        count += 1
        if len(messages) < limit:
            messages.append(text)

    for index in range(min(len(expected), len(observed))):
        (want, want_last), (got, got_last) = expected[index], observed[index]
        frame, offset = divmod(index, OUTPUT_PACKET_BEATS)
        if want_last != got_last:
            note(f"beat {index} (frame {frame}, beat {offset}): out_last {got_last}, expected {want_last}")
        if want == got:
            continue
        if offset == 0:
            note(f"beat {index} (frame {frame} header): {got:032x}, expected {want:032x}")
            continue
        pixel = offset - 1
        for channel, (a, b) in enumerate(zip(beat_to_vector(want), beat_to_vector(got))):
            if a != b:
                y, x = divmod(pixel, MAP_WIDTH)
                note(f"frame {frame} pixel ({y}, {x}) channel {channel}: {b}, expected {a}")
    if len(expected) != len(observed):
        note(f"{len(observed)} output beats, expected {len(expected)}")
    return count, messages


def main(argv=None):
    parser = argparse.ArgumentParser(prog="c3d_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    generate = commands.add_parser("gen", help="write a case: input.hex, output.hex and case.json")
    generate.add_argument("--seed", type=int, required=True)
    generate.add_argument("--frames", type=int)
    generate.add_argument("--kind", choices=sorted(CASES), default="basic")
    generate.add_argument("--out", required=True)

    check = commands.add_parser("check", help="compare an observed output stream with the model")
    check.add_argument("--input", required=True)
    check.add_argument("--output", required=True)
    check.add_argument("--enable", type=int, choices=(0, 1), default=1)

    run = commands.add_parser("run", help="write the expected output stream of an input stream")
    run.add_argument("--input", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--enable", type=int, choices=(0, 1), default=1)

    arguments = parser.parse_args(argv)

    if arguments.command == "gen":
        summary = write_case(arguments.kind, arguments.seed, arguments.frames, arguments.out)
        print(json.dumps(summary))
        return 0

    engine = run_stream(read_beats(arguments.input), arguments.enable)
    if arguments.command == "run":
        write_beats(arguments.out, engine.output_beats)
        return 0

    observed = read_beats(arguments.output)
    count, messages = compare_streams(engine.output_beats, observed)
    for message in messages:
        print(message)
    frames = len(engine.output_frames)
    if count:
        print(f"check: FAIL, {count} mismatches against {frames} expected frames")
        return 1
    print(f"check: PASS, {frames} frames match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
