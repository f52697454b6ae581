import json
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

import c3d_model as model

MODEL = Path(__file__).resolve().parent / "c3d_model.py"
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# direct computation with plain loops

def direct_layer(kernel, multiplier, shift, sequence, n):
    """Layer output for frame n, where sequence[k] is the layer input of the k-th processed frame."""
    height, width = 12, 16
    planes = [frame.tolist() for frame in sequence]
    weights = kernel.tolist()
    output = [[[0] * width for _ in range(height)] for _ in range(16)]
    for o in range(16):
        for y in range(height):
            for x in range(width):
                acc = 0
                for i in range(16):
                    for dt in range(3):
                        if n - dt < 0:
                            continue
                        plane = planes[n - dt][i]
                        for dy in (-1, 0, 1):
                            if not 0 <= y + dy < height:
                                continue
                            row = plane[y + dy]
                            for dx in (-1, 0, 1):
                                if not 0 <= x + dx < width:
                                    continue
                                acc += weights[o][i][9 * dt + 3 * (dy + 1) + (dx + 1)] * row[x + dx]
                assert -(2 ** 23) <= acc < 2 ** 23
                m = int(multiplier[o])
                s = int(shift[o])
                rounding = 2 ** (s - 1) if s > 0 else 0
                output[o][y][x] = min(127, (max(acc, 0) * m + rounding) // 2 ** s)
    return np.array(output)


def direct_outputs(weights, frames):
    sequence = list(frames)
    for layer in range(3):
        sequence = [
            direct_layer(weights.kernel[layer], weights.multiplier[layer], weights.shift[layer], sequence, n)
            for n in range(len(sequence))
        ]
    return sequence


@pytest.mark.parametrize("low, high, kernel_low, kernel_high, seed", [
    (-128, 127, -128, 127, 11),
    (-12, 12, -6, 6, 12),
])
def test_engine_matches_direct_computation(low, high, kernel_low, kernel_high, seed):
    rng = np.random.default_rng(seed)
    frames = model.random_frames(rng, 3, low, high)
    weights = model.calibrate(model.random_kernel(rng, kernel_low, kernel_high), frames, rng)

    stream = model.weight_packet(weights)
    for frame in frames:
        stream += model.frame_packet(frame)
    engine = model.run_stream(stream)
    observed = model.parse_output_stream(engine.output_beats)

    expected = direct_outputs(weights, frames)
    assert [number for number, _ in observed] == [0, 1, 2]
    for (_, frame), want in zip(observed, expected):
        assert np.array_equal(frame, want)
    assert len(np.unique(expected[-1])) > 40
    assert (expected[-1] == 127).mean() < 0.2


def test_tap_numbering():
    assert model.tap_index(0, -1, -1) == 0
    assert model.tap_index(0, -1, 1) == 2
    assert model.tap_index(0, 1, -1) == 6
    assert model.tap_index(1, 0, 0) == 13
    assert model.tap_index(2, 1, 1) == 26
    assert [model.tap_index(*model.tap_offsets(t)) for t in range(27)] == list(range(27))


def test_single_tap_shifts_the_map():
    kernel = np.zeros((16, 16, 27), dtype=np.int64)
    kernel[0, 0, model.tap_index(0, 1, -1)] = 1
    frame = np.zeros((16, 12, 16), dtype=np.int64)
    frame[0, 5, 7] = 9
    acc = model.accumulate(kernel, [frame, None, None])
    assert acc[0, 4, 8] == 9
    assert np.count_nonzero(acc) == 1


# requantization

@pytest.mark.parametrize("acc, multiplier, shift, expected", [
    (5, 1, 0, 5),
    (127, 1, 0, 127),
    (128, 1, 0, 127),
    (-5, 1, 0, 0),
    (3, 40, 0, 120),
    (4, 40, 0, 127),
    (1, 1, 1, 1),
    (2, 1, 1, 1),
    (3, 1, 1, 2),
    (5, 1, 1, 3),
    (-1, 3, 1, 0),
    (0, 65535, 31, 0),
    (16384, 65536 - 1, 31, 0),
    (16385, 65535, 31, 1),
    (1000000, 65535, 31, 31),
    (1073741824, 1, 31, 1),
    (1073741823, 1, 31, 0),
    (3221225472, 1, 31, 2),
    (7077888, 65535, 31, 127),
    (7077888, 65535, 24, 127),
    (7077888, 1, 16, 108),
    (7077888, 0, 5, 0),
])
def test_requantize(acc, multiplier, shift, expected):
    assert model.requantize(acc, multiplier, shift) == expected


def test_requantize_per_channel():
    acc = np.full((16, 12, 16), 300, dtype=np.int64)
    multiplier = np.arange(16)[:, None, None]
    shift = np.full((16, 1, 1), 4)
    output = model.requantize(acc, multiplier, shift)
    assert [int(output[o, 0, 0]) for o in range(16)] == [
        min(127, (300 * o + 8) >> 4) for o in range(16)
    ]


# accumulator bound

def test_accumulator_worst_case():
    kernel = np.full((16, 16, 27), -128)
    frame = np.full((16, 12, 16), -128)
    acc = model.accumulate(kernel, [frame, frame, frame])
    assert acc.max() == 27 * 16 * 128 * 128 == 7077888
    assert acc[0, 0, 0] == 3 * 4 * 16 * 128 * 128

    acc = model.accumulate(kernel, [frame + 255, frame + 255, frame + 255])
    assert acc.min() == -27 * 16 * 128 * 127


def test_accumulator_limit():
    model.check_accumulator(np.array([2 ** 23 - 1, -(2 ** 23)]))
    with pytest.raises(OverflowError):
        model.check_accumulator(np.array([2 ** 23]))
    with pytest.raises(OverflowError):
        model.check_accumulator(np.array([-(2 ** 23) - 1]))

    kernel = np.full((16, 16, 27), -128)
    frame = np.full((16, 12, 16), -200)
    with pytest.raises(OverflowError):
        model.accumulate(kernel, [frame, frame, frame])


# packet formats

def test_frame_packet_format():
    rng = np.random.default_rng(3)
    frame = model.random_frames(rng, 1)[0]
    packet = model.frame_packet(frame)
    assert len(packet) == 193
    header, last = packet[0]
    assert last == 0
    assert header & 0xFFFFFFFF == 0x5A3CC3D0
    assert (header >> 32) & 0xFF == 1
    assert (header >> 48) & 0xFFFF == 192
    assert [last for _, last in packet[1:]] == [0] * 191 + [1]
    for p in (0, 15, 16, 100, 191):
        y, x = p // 16, p % 16
        data = packet[1 + p][0]
        for c in range(16):
            byte = (data >> (8 * c)) & 0xFF
            assert byte == frame[c, y, x] & 0xFF
    assert np.array_equal(model.beats_to_frame([beat for beat, _ in packet[1:]]), frame)


def test_weight_packet_layout():
    rng = np.random.default_rng(4)
    kernel = model.random_kernel(rng)
    multiplier = rng.integers(0, 65536, size=(3, 16))
    shift = rng.integers(0, 32, size=(3, 16))
    weights = model.Weights(kernel, multiplier, shift)
    packet = model.weight_packet(weights)
    header, _ = packet[0]
    assert header == 0x5A3CC3D0 | 2 << 32 | 1320 << 48
    assert len(packet) == 1321
    assert [last for _, last in packet[1:]] == [0] * 1319 + [1]

    for b in range(1320):
        data = packet[1 + b][0]
        word = b // 8
        lane = b % 4
        for k in range(8):
            o = 2 * k + (b // 4) % 2
            if word < 162:
                layer, tap, half = word // 54, (word % 54) // 2, word % 2
                low = kernel[layer, o, 8 * half + 2 * lane, tap] & 0xFF
                high = kernel[layer, o, 8 * half + 2 * lane + 1, tap] & 0xFF
                want = low | high << 8
            else:
                layer = word - 162
                want = [multiplier[layer, o], shift[layer, o], 0, 0][lane]
            assert (data >> (16 * k)) & 0xFFFF == want, (b, k)


def test_weight_packet_round_trip_ignores_spare_bits():
    rng = np.random.default_rng(5)
    frames = model.random_frames(rng, 2)
    weights = model.calibrate(model.random_kernel(rng), frames, rng)
    packet = model.weight_packet(weights, filler=rng, reserved_low=0xFF, reserved_high=2 ** 64 - 1)
    assert any((beat >> 16) & 0xFFE0 for beat, _ in packet[1 + 8 * 162:])

    engine = model.run_stream(packet)
    assert engine.weights_valid
    assert engine.weights == weights
    assert not any(engine.errors.values())


def test_output_packet_round_trip():
    rng = np.random.default_rng(6)
    frames = [rng.integers(0, 128, size=(16, 12, 16)) for _ in range(2)]
    beats = model.output_packet(7, frames[0]) + model.output_packet(2 ** 32 - 1, frames[1])
    header, last = beats[0]
    assert last == 0
    assert header == 0xA5C3C3D0 | 1 << 32 | 192 << 48 | 7 << 64
    assert beats[193][0] >> 64 == 0xFFFFFFFF
    assert [last for _, last in beats[:193]] == [0] * 192 + [1]
    parsed = model.parse_output_stream(beats)
    assert [number for number, _ in parsed] == [7, 2 ** 32 - 1]
    assert all(np.array_equal(a, b) for (_, a), b in zip(parsed, frames))

    broken = list(beats)
    broken[5] = (broken[5][0], 1)
    with pytest.raises(model.StreamFormatError):
        model.parse_output_stream(broken)
    broken = list(beats)
    broken[0] = (broken[0][0] ^ 1, 0)
    with pytest.raises(model.StreamFormatError):
        model.parse_output_stream(broken)


def test_hex_file_round_trip(tmp_path):
    beats = [(2 ** 128 - 1, 1), (0, 0), (0x5A3CC3D0, 0)]
    path = tmp_path / "beats.hex"
    model.write_beats(path, beats)
    assert path.read_text().splitlines()[0] == "f" * 32 + " 1"
    assert model.read_beats(path) == beats


# packet handling

@pytest.fixture(scope="module")
def setup():
    rng = np.random.default_rng(21)
    frames = model.random_frames(rng, 4)
    weights = model.calibrate(model.random_kernel(rng), frames, rng)
    other = model.calibrate(model.random_kernel(rng), frames, rng)
    return weights, other, frames


def outputs_of(weights, frames):
    """Outputs of frames processed in order right after a core reset."""
    stream = model.weight_packet(weights)
    for frame in frames:
        stream += model.frame_packet(frame)
    return [frame for _, frame in model.run_stream(stream).output_frames]


def same_frames(left, right):
    return len(left) == len(right) and all(np.array_equal(a, b) for a, b in zip(left, right))


def error_names(engine):
    return {name for name, value in engine.errors.items() if value}


def test_good_stream_sets_no_error(setup):
    weights, _, frames = setup
    engine = model.Engine()
    engine.push_all(model.weight_packet(weights))
    assert engine.weights_valid
    for frame in frames[:2]:
        engine.push_all(model.frame_packet(frame))
    assert error_names(engine) == set()
    assert engine.frame_count == 2
    assert engine.status_word() == 0xC3D00100_0002_000D


def test_stray_beats_are_discarded_one_by_one(setup):
    weights, _, frames = setup
    engine = model.run_stream(model.weight_packet(weights))
    stray = [
        model.input_header(model.TYPE_FRAME, signature=0x5A3CC3D1),
        model.input_header(model.TYPE_WEIGHTS, length=192),
        model.input_header(model.TYPE_WEIGHTS, length=1321),
        model.input_header(model.TYPE_FRAME, length=1320),
        model.input_header(0x03, length=192),
        model.input_header(0x00, length=192),
    ]
    for beat in stray:
        engine.push(beat, 0)
        assert engine.packet_type is None
        assert engine.weights_valid
    assert error_names(engine) == {"packet_error"}
    engine.push_all(model.frame_packet(frames[0]))
    assert same_frames([f for _, f in engine.output_frames], outputs_of(weights, frames[:1]))


def test_header_with_last_is_bad(setup):
    weights, _, frames = setup
    engine = model.run_stream(model.weight_packet(weights))
    engine.push(model.input_header(model.TYPE_FRAME), 1)
    assert engine.packet_type is None
    assert error_names(engine) == {"packet_error"}
    engine.push(model.input_header(model.TYPE_WEIGHTS), 1)
    assert engine.weights_valid
    engine.push_all(model.frame_packet(frames[0]))
    assert same_frames([f for _, f in engine.output_frames], outputs_of(weights, frames[:1]))


def test_frame_without_weights_is_dropped(setup):
    weights, _, frames = setup
    engine = model.Engine()
    engine.push_all(model.frame_packet(frames[0]))
    assert error_names(engine) == {"no_weights_error"}
    assert engine.output_frames == []
    engine.push_all(model.weight_packet(weights) + model.frame_packet(frames[1]))
    assert same_frames([f for _, f in engine.output_frames], outputs_of(weights, frames[1:2]))
    assert engine.output_frames[0][0] == 0


def test_short_frame_is_forgotten(setup):
    weights, _, frames = setup
    short = model.frame_packet(frames[1])[:101]
    short[-1] = (short[-1][0], 1)
    stream = model.weight_packet(weights) + model.frame_packet(frames[0]) + short + model.frame_packet(frames[2])
    engine = model.run_stream(stream)
    assert error_names(engine) == {"packet_error"}
    assert same_frames([f for _, f in engine.output_frames], outputs_of(weights, [frames[0], frames[2]]))
    assert [n for n, _ in engine.output_frames] == [0, 1]


def test_long_frame_ends_at_its_last_payload_beat(setup):
    weights, _, frames = setup

    # the beat after the 192nd payload beat is examined as a header
    long_packet = model.frame_packet(frames[1])
    long_packet[-1] = (long_packet[-1][0], 0)
    stream = model.weight_packet(weights) + long_packet + model.frame_packet(frames[2])
    engine = model.run_stream(stream)
    assert error_names(engine) == {"packet_error"}
    assert same_frames([f for _, f in engine.output_frames], outputs_of(weights, [frames[2]]))

    extra = model.frame_packet(frames[1])
    extra[-1] = (extra[-1][0], 0)
    extra.append((123, 1))
    engine = model.run_stream(model.weight_packet(weights) + extra + model.frame_packet(frames[2]))
    assert error_names(engine) == {"packet_error"}
    assert len(engine.output_frames) == 1


def test_header_pattern_inside_payload_is_data(setup):
    weights, _, frames = setup
    beats = model.frame_to_beats(frames[0])
    beats[0] = model.input_header(model.TYPE_WEIGHTS)
    beats[1] = model.input_header(model.TYPE_FRAME)
    frame = model.beats_to_frame(beats)
    engine = model.run_stream(model.weight_packet(weights) + model.frame_packet(frame))
    assert error_names(engine) == set()
    assert engine.weights_valid
    assert same_frames([f for _, f in engine.output_frames], outputs_of(weights, [frame]))


def test_payload_of_discarded_header_is_hunted(setup):
    weights, _, frames = setup
    corrupt = model.frame_packet(frames[0], signature=0x5A3CC3D1)
    beats = [beat for beat, _ in corrupt]
    beats[50] = model.input_header(model.TYPE_FRAME)
    stream = model.weight_packet(weights) + list(zip(beats[:51], [0] * 51))
    stream += model.frame_packet(frames[1])[1:]
    engine = model.run_stream(stream)
    assert error_names(engine) == {"packet_error"}
    assert same_frames([f for _, f in engine.output_frames], outputs_of(weights, [frames[1]]))


def test_truncated_weight_packet_invalidates_weights(setup):
    weights, other, frames = setup
    truncated = model.weight_packet(other)[:301]
    truncated[-1] = (truncated[-1][0], 1)
    engine = model.Engine()
    engine.push_all(model.weight_packet(weights) + model.frame_packet(frames[0]) + truncated)
    assert not engine.weights_valid
    assert error_names(engine) == {"packet_error"}
    engine.push_all(model.frame_packet(frames[1]))
    assert error_names(engine) == {"packet_error", "no_weights_error"}
    assert len(engine.output_frames) == 1

    long_weights = model.weight_packet(weights)
    long_weights[-1] = (long_weights[-1][0], 0)
    engine.push_all(long_weights)
    assert not engine.weights_valid
    engine.push_all(model.weight_packet(other) + model.frame_packet(frames[2]))
    assert engine.weights_valid
    assert engine.weights == other
    assert [n for n, _ in engine.output_frames] == [0, 1]


def test_weight_header_clears_weights_valid(setup):
    weights, _, _ = setup
    engine = model.run_stream(model.weight_packet(weights))
    assert engine.weights_valid
    engine.push(model.input_header(model.TYPE_WEIGHTS), 0)
    assert not engine.weights_valid


def test_weight_reload_keeps_history(setup):
    weights, other, frames = setup
    stream = model.weight_packet(weights) + model.frame_packet(frames[0]) + model.frame_packet(frames[1])
    stream += model.weight_packet(other) + model.frame_packet(frames[2])
    engine = model.run_stream(stream)

    history = model.FrameHistory()
    model.process_frame(weights, history, frames[0])
    model.process_frame(weights, history, frames[1])
    expected = model.process_frame(other, history, frames[2])
    assert np.array_equal(engine.output_frames[2][1], expected)
    assert not np.array_equal(expected, outputs_of(other, [frames[2]])[0])


def test_disabled_engine_drops_frames(setup):
    weights, _, frames = setup
    engine = model.Engine(enable=False)
    engine.push_all(model.frame_packet(frames[0]))
    assert error_names(engine) == {"no_weights_error"}
    engine.push_all(model.weight_packet(weights) + model.frame_packet(frames[0]))
    assert error_names(engine) == {"no_weights_error", "disabled_error"}
    assert engine.output_frames == []

    engine.push(model.input_header(model.TYPE_FRAME), 0)
    engine.set_enable(True)
    engine.push_all(model.frame_packet(frames[1])[1:])
    assert engine.output_frames == []

    engine.push_all(model.frame_packet(frames[2]))
    engine.set_enable(False)
    assert same_frames([f for _, f in engine.output_frames], outputs_of(weights, [frames[2]]))


def test_error_clear_holds_errors_at_zero(setup):
    _, _, frames = setup
    engine = model.Engine()
    engine.push(0, 0)
    assert engine.errors["packet_error"]
    engine.set_error_clear(True)
    assert error_names(engine) == set()
    engine.push(0, 0)
    engine.push_all(model.frame_packet(frames[0]))
    assert error_names(engine) == set()
    engine.set_error_clear(False)
    engine.push(0, 0)
    assert error_names(engine) == {"packet_error"}


def test_core_reset(setup):
    weights, _, frames = setup
    engine = model.Engine()
    engine.push_all(model.weight_packet(weights) + model.frame_packet(frames[0]) + model.frame_packet(frames[1]))
    engine.push(0, 0)
    engine.push_all(model.frame_packet(frames[2])[:50])
    engine.core_reset()
    assert not engine.weights_valid
    assert error_names(engine) == set()
    assert engine.frame_count == 0
    assert engine.status_word() == 0xC3D00100_0000_0005

    engine.push_all(model.frame_packet(frames[2]))
    assert error_names(engine) == {"no_weights_error"}
    engine.push_all(model.weight_packet(weights) + model.frame_packet(frames[3]))
    number, frame = engine.output_frames[-1]
    assert number == 0
    assert np.array_equal(frame, outputs_of(weights, [frames[3]])[0])


def test_status_word_layout(setup):
    weights, _, frames = setup
    engine = model.Engine()
    engine.frame_count = 0x12345
    engine.set_error_clear(True)
    assert engine.status_word() == 0xC3D00100_2345_0007
    engine.set_error_clear(False)
    engine.set_enable(False)
    engine.push(0, 0)
    engine.push_all(model.frame_packet(frames[0]))
    assert engine.status_word() == 0xC3D00100_2345_0300


# generator and command line

def output_values(directory):
    return np.stack([f for _, f in model.parse_output_stream(model.read_beats(directory / "output.hex"))])


@pytest.mark.parametrize("kind", ["basic", "reload", "bad_packets", "extremes"])
def test_committed_case_is_reproduced(kind, tmp_path):
    summary = json.loads((CASES / kind / "case.json").read_text())
    model.write_case(kind, summary["seed"], summary["frames"], tmp_path)
    for name in ("input.hex", "output.hex", "case.json"):
        assert (tmp_path / name).read_bytes() == (CASES / kind / name).read_bytes(), name


def test_case_contents():
    bad = json.loads((CASES / "bad_packets" / "case.json").read_text())
    assert bad["errors"] == {"packet_error": 1, "no_weights_error": 1, "disabled_error": 0, "overflow_error": 0}
    assert bad["output_frames"] == bad["frames"] - 1
    for kind in ("basic", "reload", "extremes"):
        summary = json.loads((CASES / kind / "case.json").read_text())
        assert not any(summary["errors"].values())
        assert summary["output_frames"] == summary["frames"]

    values = output_values(CASES / "basic")
    assert len(np.unique(values)) > 100
    assert (values == 127).mean() < 0.1

    engine = model.run_stream(model.read_beats(CASES / "extremes" / "input.hex"))
    shifts = set(engine.weights.shift.ravel().tolist())
    assert {0, 1, 31} <= shifts
    assert (output_values(CASES / "extremes") == 127).mean() > 0.05


def run_command(*arguments):
    return subprocess.run([sys.executable, str(MODEL), *arguments], capture_output=True, text=True)


def test_check_command(tmp_path):
    result = run_command("gen", "--seed", "9", "--frames", "2", "--out", str(tmp_path))
    assert result.returncode == 0, result.stderr
    input_file = str(tmp_path / "input.hex")
    output_file = tmp_path / "output.hex"

    result = run_command("check", "--input", input_file, "--output", str(output_file))
    assert result.returncode == 0, result.stdout
    assert "PASS, 2 frames" in result.stdout

    lines = output_file.read_text().splitlines()
    data, last = lines[200].split()
    lines[200] = f"{int(data, 16) ^ (1 << 77):032x} {last}"
    broken = tmp_path / "broken.hex"
    broken.write_text("\n".join(lines) + "\n")
    result = run_command("check", "--input", input_file, "--output", str(broken))
    assert result.returncode == 1
    assert "frame 1 pixel (0, 6) channel 9" in result.stdout

    broken.write_text("\n".join(lines[:193]) + "\n")
    result = run_command("check", "--input", input_file, "--output", str(broken))
    assert result.returncode == 1
    assert "193 output beats, expected 386" in result.stdout

    result = run_command("check", "--input", input_file, "--output", str(output_file), "--enable", "0")
    assert result.returncode == 1


# tile ring write queues

def word_beats(memory, address, word):
    """The four beats of a ring word, lanes 0 to 3: (memory, address, word, lane, data)."""
    return [(memory, address, word, lane, (word >> (16 * lane)) & 0xFFFF) for lane in range(4)]


class QueueBench:
    """Drives RingQueues edge by edge as the tile's ports would: one beat a cycle from a source that keeps the
    eight-beat rule unless told otherwise."""

    def __init__(self, beats, obey=True, lanes=16):
        self.queues = model.RingQueues(lanes)
        self.rule = model.LoadRule()
        self.beats = list(beats)
        self.obey = obey
        self.previous = None
        self.edge_count = 0
        self.ready = []
        self.error = []
        self.rule_kept = True
        self.entered = {}

    def edge(self, reads=(False, False), result=None, cleared=False, capture=None):
        ready_before = self.queues.ld_ready
        beat = None
        if self.beats and (not self.obey or self.rule.allows(ready_before)):
            beat = self.beats.pop(0)
        self.rule_kept &= self.rule.present(ready_before, beat is not None, cleared, *(beat[3:4] + beat[2:3] if beat else ()))
        load = None
        if self.previous is not None and self.previous[3] == 3:
            memory, address, word, _, _ = self.previous
            load = (memory, address, word)
            self.entered[word] = self.edge_count
        self.previous = None if cleared else beat
        self.queues.edge(reads, result, load, cleared, capture)
        self.ready.append(self.queues.ld_ready)
        self.error.append(self.queues.xg_error)
        self.edge_count += 1


def test_loads_fill_a_queue_held_by_reads():
    words = [0x1111_0000_0000_0000 * (n + 1) + n for n in range(6)]
    bench = QueueBench([beat for n, word in enumerate(words) for beat in word_beats(0, 2 * n, word)])
    for _ in range(40):
        bench.edge(reads=(True, False))
    assert bench.queues.most_held == model.RING_QUEUE_WORDS
    assert bench.queues.lost == []
    assert bench.rule_kept

    # ld_ready falls one edge after the second word entered and stays low while the queue is full
    second = bench.entered[words[1]]
    assert bench.ready[second - 1] == 1 and bench.ready[second] == 1 and bench.ready[second + 1] == 0
    assert not any(bench.ready[second + 1:40])
    # two words and two beats went before the fall, then the eight allowed
    assert bench.rule.count == model.LOAD_BEATS_WHILE_NOT_READY
    assert len(bench.beats) == 24 - 2 * 4 - 2 - model.LOAD_BEATS_WHILE_NOT_READY

    # the reads end, the queue drains one word an edge in order, and loading resumes
    for _ in range(30):
        bench.edge()
    assert bench.queues.memory[0] == {2 * n: word for n, word in enumerate(words)}
    assert bench.queues.lost == [] and bench.beats == []
    assert sum(bench.error) == 0


def test_beat_beyond_eight_loses_a_word():
    words = list(range(101, 106))
    bench = QueueBench([beat for n, word in enumerate(words) for beat in word_beats(0, n, word)], obey=False)
    for _ in range(30):
        bench.edge(reads=(True, False))
    assert not bench.rule_kept
    assert bench.queues.lost == [(0, 4, 105)]
    assert sum(bench.error) == 1


def test_requantization_word_dropped_at_full_queue():
    words = [11, 12, 13, 14]
    bench = QueueBench([beat for n, word in enumerate(words) for beat in word_beats(0, n, word)])
    bench.queues.memory[0][40] = 0xAAAA
    for _ in range(20):
        bench.edge(reads=(True, False))
    assert len(bench.queues.queues[0]) == 4
    bench.edge(reads=(True, False), result=(0, 40, 0xBBBB))
    assert bench.error[-2:] == [0, 1]
    bench.edge(reads=(True, False))
    assert bench.error[-1] == 0
    assert bench.queues.dropped == [(0, 40, 0xBBBB)]

    # the same word with the memory free at that edge finds room, since one word leaves as it arrives
    bench.edge(result=(0, 41, 0xCCCC))
    assert bench.error[-1] == 0
    for _ in range(10):
        bench.edge()
    assert bench.queues.memory[0][40] == 0xAAAA and bench.queues.memory[0][41] == 0xCCCC


def test_requantization_word_enters_ahead_of_load_word():
    queues = model.RingQueues()
    queues.edge(result=(1, 7, 1), load=(1, 7, 2))
    assert list(queues.queues[1]) == [(7, 1), (7, 2)]
    queues.edge()
    assert queues.memory[1][7] == 1
    queues.edge()
    assert queues.memory[1][7] == 2


def test_load_word_lost_behind_requantization_word():
    queues = model.RingQueues()
    for n in range(3):
        queues.edge(reads=(True, False), load=(0, n, n))
    assert queues.ld_ready == 0
    queues.edge(reads=(True, False), result=(0, 50, 50), load=(0, 3, 3))
    assert queues.xg_error == 1
    assert queues.lost == [(0, 3, 3)]
    assert [address for address, _ in queues.queues[0]] == [0, 1, 2, 50]


def test_ld_ready_follows_the_queues_one_edge_late():
    queues = model.RingQueues()
    assert queues.edge() == (1, 0)
    queues.edge(reads=(False, True), load=(1, 0, 0))
    assert queues.ld_ready == 1
    queues.edge(reads=(False, True), load=(1, 1, 1))
    assert queues.ld_ready == 1
    queues.edge(reads=(False, True))
    assert queues.ld_ready == 0
    queues.edge()
    assert queues.ld_ready == 0 and len(queues.queues[1]) == 1
    queues.edge()
    assert queues.ld_ready == 1


def test_tile_reset():
    # rst_n captured 0 at edges 10 to 13, so edges 11 to 14 are cleared
    rst_n = [1] * 10 + [0] * 4 + [1] * 10
    cleared = model.cleared_edges(rst_n)
    assert [e for e, value in enumerate(cleared) if value] == [11, 12, 13, 14]

    queues = model.RingQueues()
    for n in range(3):
        queues.edge(reads=(True, False), load=(0, n, n))
    queues.edge(reads=(True, False))
    ready = []
    for e in range(11, 17):
        queues.edge(cleared=cleared[e], load=(0, 9, 9) if e == 11 else None)
        ready.append(queues.ld_ready)
    assert queues.memory[0] == {0: 0}
    assert ready == [0, 0, 0, 0, 1, 1]

    steps = {capture: model.command_steps(capture, cleared) for capture in (8, 9, 10, 11, 14, 15)}
    assert steps[8] == {"taken": True, "read": True, "gather": False, "result": False}
    assert steps[9] == {"taken": True, "read": True, "gather": False, "result": False}
    assert steps[10] == {"taken": True, "read": False, "gather": False, "result": False}
    assert not steps[11]["taken"] and not steps[14]["taken"]
    assert all(steps[15].values())
    assert not model.load_word_enters(10, cleared) and model.load_word_enters(15, cleared)

    # a one-cycle reset clears exactly one edge
    assert [e for e, value in enumerate(model.cleared_edges([1, 1, 0, 1, 1])) if value] == [3]


def last_pass_reads(pixel, dx=1, dy=1):
    y, x = divmod(pixel, model.MAP_WIDTH)
    column, row = x + dx, y + dy
    if not (0 <= column < model.MAP_WIDTH and 0 <= row < model.MAP_HEIGHT):
        return None
    return (column // 4) % 2


@pytest.mark.parametrize("dx", [-1, 0, 1])
def test_top_schedule_never_fills_a_queue(dx):
    # a pass at one command a cycle with the next frame loading at full rate from each starting offset
    start = 100
    for offset in range(8):
        beats = []
        for pixel in range(model.PIXELS):
            word = model.REGION_WORDS + pixel // 4
            beats.append((word % 2, word // 2, word, pixel % 4, 0))
        bench = QueueBench([])
        for _ in range(offset):
            bench.edge()
        bench.beats = beats
        results = {}
        for pixel in range(3, model.PIXELS, 4):
            results[start + pixel + model.REQUANT_ENTRY_EDGE[16]] = ((pixel // 4) % 2, pixel // 8, pixel)
        for e in range(start + model.PIXELS + 40):
            reads = [False, False]
            pixel = e - model.RING_READ_EDGE - start
            if 0 <= pixel < model.PIXELS:
                memory = last_pass_reads(pixel, dx, 0 if dx != 1 else 1)
                if memory is not None:
                    reads[memory] = True
            bench.edge(tuple(reads), results.get(e) if dx == 1 else None)
        assert bench.queues.most_held <= 2, offset
        assert bench.queues.dropped == [] and bench.queues.lost == []
        assert bench.rule_kept


# release 1.1 rules, design review rows 15 to 21

def staged_beats(memory, words, first=0):
    return [beat for n in range(words) for beat in word_beats(memory, first + n, 1000 + first + n)]


@pytest.mark.parametrize("lanes", [16, 8])
def test_due_word_meets_loads_in_a_held_memory(lanes):
    # row 15: memory 0 held by reads, a requantization word due, the source at one beat a cycle within the rules
    states = set()
    for start in range(-8, 22):
        for words in (3, 5):
            bench = QueueBench([], lanes=lanes)
            for _ in range(30):
                bench.edge()
            command = 40
            for e in range(30, 120):
                if e == command + start:
                    bench.beats = staged_beats(0, words)
                bench.edge(reads=(command + 3 <= e < command + 60, False), capture=(0, 99, 99) if e == command else None)
            assert bench.rule_kept
            assert bench.queues.lost == [], (start, words)
            assert bench.queues.memory[0] == {n: 1000 + n for n in range(words)} | {99: 99}
            states |= {state for _, state, _ in bench.queues.arrivals}
    assert states == {0, 1, 2, 3}


@pytest.mark.parametrize("lanes", [16, 8])
def test_owed_beats_at_the_deadline(lanes):
    # row 16: ld_ready falls after e0 + 1 because group g's word is due beside group g-2's, and the three owed
    # words end with a lane 3 at the 16th edge after that edge
    def run(late, held):
        queues = model.RingQueues(lanes)
        rule = model.LoadRule()
        step = 16 // lanes
        e0 = 40
        captures = {e0 - 8 * step: (0, 50, 50), e0: (0, 51, 51)}
        beats = {}
        for n, edges in enumerate(((e0 - 2, e0 - 1, e0, e0 + 1), (e0 + 10, e0 + 11, e0 + 12, e0 + 13),
                                   (e0 + 14, e0 + 15, e0 + 16, e0 + 17))):
            for lane, e in enumerate(edges):
                beats[e + (late if n == 2 else 0)] = (0, n, 7 + n, lane)
        ready = []
        kept = True
        previous = None
        for e in range(e0 + 40):
            beat = beats.get(e)
            kept &= rule.present(queues.ld_ready, beat is not None, lane=beat and beat[3], word=beat and beat[1])
            load = previous[:3] if previous and previous[3] == 3 else None
            previous = beat
            queues.edge(reads=(e0 + 3 <= e and (held or e != e0 + 19), False), load=load, capture=captures.get(e))
            ready.append(queues.ld_ready)
        return ready, kept, queues, rule

    ready, kept, queues, rule = run(0, False)
    assert ready[38:42] == [1, 1, 1, 0]
    assert kept and rule.most == 8 and rule.latest == 16
    assert queues.lost == [] and queues.dropped == [] and queues.most_held == 4

    # one edge later the last beat breaks the rule, and with 16 lanes its word meets g's word in a full queue and is
    # lost, where with 8 lanes the margin of two edges still takes it
    ready, kept, queues, rule = run(1, True)
    assert not kept and rule.latest == 17
    if lanes == 16:
        assert queues.lost == [(0, 2, 9)] and queues.dropped == []
    else:
        assert queues.lost == [] and queues.dropped == [(0, 51, 51)]


def test_interleaved_lanes_break_the_rule():
    # row 17: lanes 0 to 2 of two words before their lanes 3
    rule = model.LoadRule()
    order = [(0, 10), (1, 10), (0, 11), (1, 11), (2, 10), (3, 10), (2, 11), (3, 11)]
    kept = [rule.present(1, True, lane=lane, word=word) for lane, word in order]
    assert kept[:2] == [True, True] and not all(kept)
    rule = model.LoadRule()
    assert all(rule.present(1, True, lane=n % 4, word=n // 4) for n in range(8))


def test_long_reset_ends_the_count():
    # row 18: five beats after the fall, a reset of 20 cleared edges with beats at them, then the word again
    rule = model.LoadRule()
    assert all(rule.present(1, False) for _ in range(10))
    assert all(rule.present(0, True, lane=n % 4, word=n // 4) for n in range(5))
    assert all(rule.present(0, True, cleared=True, lane=n % 4, word=9) for n in range(20))
    assert all(rule.present(0, True, lane=n, word=5) for n in range(1))
    assert rule.present(1, True, lane=1, word=5)

    # without the reset the same beat at that edge is outside the 16 edges
    rule = model.LoadRule()
    assert all(rule.present(1, False) for _ in range(10))
    assert all(rule.present(0, n < 5, lane=n % 4, word=n // 4) for n in range(25))
    assert not rule.present(0, True, lane=0, word=5)


def test_ld_ready_at_the_ends_of_a_reset():
    # row 19: 0 after every cleared edge, from N + D after E1 + 1; a command abandoned by the reset is not due,
    # and a command captured at E1 + 1 is
    rst_n = [1] * 10 + [0] * 3 + [1] * 10
    cleared = model.cleared_edges(rst_n)
    queues = model.RingQueues()
    ready = []
    for e in range(len(rst_n)):
        capture = (0, 1, 1) if e in (9, 14) else None
        load = (0, 2, 2) if e == 15 else None
        queues.edge(reads=(e >= 15, False), load=load, cleared=cleared[e], capture=capture)
        ready.append(queues.ld_ready)
    assert [e for e, value in enumerate(cleared) if value] == [11, 12, 13]
    assert ready[9:18] == [1, 1, 0, 0, 0, 1, 1, 0, 0]


def test_dropped_load_word_sets_xg_error_once():
    # row 20: one cycle for a load word alone, one for a load and a requantization word at one edge
    bench = QueueBench(staged_beats(0, 5), obey=False)
    for _ in range(30):
        bench.edge(reads=(True, False))
    assert bench.queues.lost == [(0, 4, 1004)] and sum(bench.error) == 1
    assert not bench.rule_kept

    queues = model.RingQueues()
    for n in range(4):
        queues.edge(reads=(False, True), load=(1, n, n))
    queues.edge(reads=(False, True), result=(1, 8, 8), load=(1, 9, 9))
    assert queues.xg_error == 1 and queues.dropped == [(1, 8, 8)] and queues.lost == [(1, 9, 9)]
    queues.edge(reads=(False, True))
    assert queues.xg_error == 0


@pytest.mark.parametrize("lanes, longest", [(16, (180, 200)), (8, (1, 8))])
def test_last_pass_lowers_ld_ready(lanes, longest):
    # row 21: a last pass of the top's schedule, the next frame loading at one beat a cycle, the memories read as
    # at dx = +1; no word is lost and the source keeps the rules
    step = 16 // lanes
    start = 100
    beats = []
    for pixel in range(model.PIXELS):
        word = model.REGION_WORDS + pixel // 4
        beats.append((word % 2, word // 2, word, pixel % 4, 0))
    bench = QueueBench(beats, lanes=lanes)
    for e in range(start + step * model.PIXELS + 60):
        reads = [False, False]
        pixel, phase = divmod(e - model.RING_READ_EDGE - start, step)
        if 0 <= pixel < model.PIXELS and phase == 0:
            memory = last_pass_reads(pixel)
            if memory is not None:
                reads[memory] = True
        capture = None
        pixel, phase = divmod(e - start, step)
        if 0 <= pixel < model.PIXELS and phase == 0 and pixel % 4 == 3:
            capture = ((pixel // 4) % 2, pixel // 8, pixel)
        bench.edge(tuple(reads), capture=capture)
    runs = "".join(str(value) for value in bench.ready[start:start + step * model.PIXELS + 30]).split("1")
    low = max(len(run) for run in runs)
    assert longest[0] <= low <= longest[1], low
    assert bench.queues.dropped == [] and bench.queues.lost == []
    assert bench.rule_kept and bench.queues.most_held <= 2
