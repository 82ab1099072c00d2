"""Reference model self-tests."""

import math

import numpy as np
import pytest

import sfs_model as model

RED, GREEN, BLUE = 0, 1, 2
FIRST = 0x20


def short_pass(sequencer, tag, beats=8, word=0x00001000):
    data = np.full((beats, model.LANES), word, dtype=np.uint32)
    return sequencer.run_pass(data, np.zeros(beats, dtype=np.int64), tag)


def full_pass(sequencer, tag, seed=7):
    states = model.xorshift_states(seed, model.BEATS_PER_PASS * model.LANES)
    data = states.reshape(model.BEATS_PER_PASS, model.LANES)
    return sequencer.run_pass(data, np.zeros(model.BEATS_PER_PASS, dtype=np.int64), tag)


def flat_image(value):
    return np.full((model.ROWS, model.COLUMNS), value, dtype=np.int64)


# Arctangent table

def test_atan_table_matches_definition():
    expected = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]
    assert list(model.ATAN_TABLE) == expected


# Alignment and fold

@pytest.mark.parametrize("mantissa, exponent, value, saturated", [
    (32767, 3, 131071, True),
    (-32768, 2, -131071, True),
    (-32768, -1, -16384, False),
    (-1, -5, -1, False),
    (5, -32, 0, False),
    (-5, -32, -1, False),
    (1, 31, 131071, True),
    (-7, 2, -28, False),
])
def test_align(mantissa, exponent, value, saturated):
    result, flag = model.align(mantissa, exponent)
    assert (int(result), bool(flag)) == (value, saturated)


def test_fold_negative_i():
    x, y, z = model.fold(np.array([-100, 100]), np.array([-50, -50]))
    assert x.tolist() == [100, 100]
    assert y.tolist() == [50, -50]
    assert z.tolist() == [0x8000, 0]


# Vectoring CORDIC

def test_vectoring_two_iterations_by_hand():
    # (100, 50): x 150, y -50, z 8192, then x 175, y 25, z 3356
    x, y, z = model.fold(np.array([100, -100]), np.array([50, -50]))
    magnitude, phase = model.vectoring(x, y, z, iterations=2)
    assert magnitude.tolist() == [175, 175]
    assert phase.tolist() == [3356, 0x8000 + 3356]


@pytest.mark.parametrize("sample_i, sample_q, angle", [
    (100000, 0, 0x0000),
    (0, 100000, 0x4000),
    (-100000, 0, 0x8000),
    (0, -100000, 0xC000),
])
def test_vectoring_axis_points(sample_i, sample_q, angle):
    # Use a large input because y has a resolution of 1 / magnitude radians.
    x, y, z = model.fold(np.array([sample_i]), np.array([sample_q]))
    magnitude, phase = model.vectoring(x, y, z)
    assert abs(int(magnitude[0]) - 164676) <= 8
    offset = ((int(phase[0]) - angle + 0x8000) & 0xFFFF) - 0x8000
    assert abs(offset) <= 2


def test_vectoring_zero_sample_takes_every_positive_step():
    magnitude, phase = model.vectoring(np.array([0]), np.array([0]), np.array([0]))
    assert int(magnitude[0]) == 0
    assert int(phase[0]) == sum(model.ATAN_TABLE[:16]) == 18182


# Intensity and root

def test_intensity():
    magnitude16, power = model.intensity(np.array([8000, 524287]))
    assert magnitude16.tolist() == [1000, 65535]
    assert power.tolist() == [15, 65534]


@pytest.mark.parametrize("target, error, root", [
    (0, 0, 0),
    (255, 511, 442),
    (10, -100, 0),
    (1, 0, 16),
    (2, 0, 22),
])
def test_target_root(target, error, root):
    assert int(model.target_root(target, error)) == root


# Gain multiply and output

def test_gain_multiply():
    amplitude, saturated = model.gain_multiply(np.array([442, 442, 16]), np.array([0xFFFF, 256, 0x180]))
    assert amplitude.tolist() == [65535, 442, 24]
    assert saturated.tolist() == [True, False, False]


def test_output_rounding_and_saturation():
    x = np.array([70000, -70000, -3, -2, -1, 1, 2])
    out_i, out_q, saturated = model.output(x, np.zeros_like(x), np.zeros_like(x, dtype=bool))
    assert out_i.tolist() == [32767, -32768, -1, -1, 0, 1, 1]
    assert saturated.tolist() == [True, True, False, False, False, False, False]


def test_rotating_one_iteration_by_hand():
    # A 100 at phase 0: x 100, y 100, so I = Q = (100 + 1) >>> 1 = 50
    x, y, flip = model.rotating(np.array([100, 100]), np.array([0, 0x8000]), iterations=1)
    out_i, out_q, _ = model.output(x, y, flip)
    assert flip.tolist() == [False, True]
    assert out_i.tolist() == [50, -50]
    assert out_q.tolist() == [50, -50]


@pytest.mark.parametrize("phase, expected_i, expected_q", [
    (0x0000, 823, 0),
    (0x4000, 0, 823),
    (0x8000, -823, 0),
    (0xC000, 0, -823),
])
def test_rotating_axis_points(phase, expected_i, expected_q):
    x, y, flip = model.rotating(np.array([1000]), np.array([phase]))
    out_i, out_q, _ = model.output(x, y, flip)
    assert abs(int(out_i[0]) - expected_i) <= 2
    assert abs(int(out_q[0]) - expected_q) <= 2


# New error, gain and scale

def test_new_error():
    error, saturated = model.new_error(np.array([0, 20000, 1000]), np.array([4096, 4096, 2048]),
                                       np.array([500, -512, 10]), np.array([255, 0, 100]))
    assert error.tolist() == [511, -512, -390]
    assert saturated.tolist() == [True, True, False]


@pytest.mark.parametrize("intensity_sum, target_sum, expected", [
    (1000, 1000, (256, 4096)),
    (4000, 1000, (512, 1024)),
    (2 ** 32 - 1, 1, (65535, 0)),
    (1, 2 ** 24 - 1, (0, 65535)),
    (0, 1000, None),
    (1000, 0, None),
])
def test_gain_and_scale(intensity_sum, target_sum, expected):
    assert model.gain_and_scale(intensity_sum, target_sum) == expected


# Noise window

def test_window_distance():
    window = (10, 20, 30, 40)
    distance = model.window_distance(np.array([5, 25, 15]), np.array([35, 45, 35]), window)
    assert distance.tolist() == [5, 5, 0]


def test_blend():
    distance = np.array([0, 1, 3, 4, 9])
    blended = model.blend_amplitude(np.full(5, 1000), np.full(5, 200), distance, 2)
    assert blended.tolist() == [1000, 800, 400, 200, 200]
    assert int(model.blend_amplitude(np.array([1000]), np.array([999]), np.array([1]), 2)[0]) == 999


# Xorshift

def test_xorshift_first_values():
    # 1 ^ 1 << 13 = 8193, >> 17 adds nothing, 8193 ^ 8193 << 5 = 270369
    assert model.xorshift_states(1, 3).tolist() == [270369, 67634689, 2647435461]


def test_xorshift_doubling_matches_stepping():
    state = 0x2545F491
    expected = []
    for _ in range(5000):
        state = int(model.xorshift_step(np.uint32(state)))
        expected.append(state)
    assert model.xorshift_states(0x2545F491, 5000).tolist() == expected


def test_random_phase_seed_zero_loads_one():
    # 270369 is 0x00042021, so the lanes take 0x21, 0x20, 0x04 and 0x00
    assert model.random_phase(0, 1).tolist() == [[33, 32, 4, 0]]
    assert model.random_phase(1, 1).tolist() == [[33, 32, 4, 0]]


# Target buffers

def test_field_before_any_load_has_no_target():
    sequencer = model.SubframeSequencerModel()
    result = short_pass(sequencer, FIRST | 0)
    assert "NO_TARGET" in result.events
    assert not result.east_data.any()


def test_matching_image_is_swapped_in():
    sequencer = model.SubframeSequencerModel()
    sequencer.load_image(flat_image(100), RED)
    assert not sequencer.tgt_tready
    result = short_pass(sequencer, (RED << 6) | FIRST)
    assert "NO_TARGET" not in result.events
    assert sequencer.tgt_tready
    assert result.east_data.any()


def test_late_image_is_taken_at_third_field_start():
    sequencer = model.SubframeSequencerModel()
    short_pass(sequencer, (RED << 6) | FIRST)
    sequencer.load_image(flat_image(100), RED)
    for color in (GREEN, BLUE):
        result = short_pass(sequencer, (color << 6) | FIRST)
        assert "NO_TARGET" in result.events
        assert "IMAGE_DROPPED" not in result.events
    result = short_pass(sequencer, (RED << 6) | FIRST)
    assert "NO_TARGET" not in result.events
    assert sequencer.front.color == RED and sequencer.back is None


def test_three_mismatches_discard_the_image():
    sequencer = model.SubframeSequencerModel()
    sequencer.load_image(flat_image(100), RED)
    for count, color in enumerate((GREEN, BLUE, GREEN), start=1):
        assert not sequencer.tgt_tready
        result = short_pass(sequencer, (color << 6) | FIRST)
        assert ("IMAGE_DROPPED" in result.events) == (count == 3)
    assert sequencer.tgt_tready
    result = short_pass(sequencer, (RED << 6) | FIRST)
    assert "NO_TARGET" in result.events


def test_front_image_is_kept_for_its_color():
    sequencer = model.SubframeSequencerModel()
    sequencer.load_image(flat_image(100), RED)
    short_pass(sequencer, (RED << 6) | FIRST)
    sequencer.load_image(flat_image(50), GREEN)
    result = short_pass(sequencer, (RED << 6) | FIRST)
    assert "NO_TARGET" not in result.events
    assert sequencer.mismatches == 1


def test_core_reset_empties_buffers():
    sequencer = model.SubframeSequencerModel()
    sequencer.load_image(flat_image(100), RED)
    sequencer.core_reset()
    assert sequencer.tgt_tready
    result = short_pass(sequencer, (RED << 6) | FIRST)
    assert "NO_TARGET" in result.events


# Target loading

def test_early_tlast_discards_and_restarts():
    sequencer = model.SubframeSequencerModel()
    taken, events = sequencer.load_stream(np.zeros(100), np.arange(100) == 99, np.zeros(100))
    assert taken == 100 and events == {"IMAGE_ERR"}
    taken, events = sequencer.load_image(flat_image(3), BLUE)
    assert taken == model.IMAGE_BEATS and not events
    assert sequencer.back.color == BLUE and sequencer.back.total == 3 * 65536


def test_missing_tlast_skips_to_next_tlast():
    sequencer = model.SubframeSequencerModel()
    count = model.IMAGE_BEATS + 5
    taken, events = sequencer.load_stream(np.zeros(count), np.arange(count) == count - 1, np.zeros(count))
    assert taken == count and events == {"IMAGE_ERR"}
    assert sequencer.back is None
    sequencer.load_image(flat_image(1), GREEN)
    assert sequencer.back.color == GREEN


def test_waiting_image_stalls_the_stream():
    sequencer = model.SubframeSequencerModel()
    sequencer.load_image(flat_image(1), RED)
    taken, _ = sequencer.load_image(flat_image(2), GREEN)
    assert taken == 0 and sequencer.back.total == 65536


def test_image_packing():
    pixels = (np.arange(65536) % 251).reshape(256, 256)
    sequencer = model.SubframeSequencerModel()
    sequencer.load_image(pixels, RED)
    assert np.array_equal(sequencer.back.pixels, pixels)


# Pass sequencing

def test_gain_schedule_of_first_subframe():
    sequencer = model.SubframeSequencerModel()
    sequencer.write_register("INIT_GAIN", 0x0180)
    sequencer.load_image(flat_image(100), RED)
    seed = full_pass(sequencer, FIRST | 0)
    assert seed.gain == 0x0180 and sequencer.gain == 0
    first_iteration = full_pass(sequencer, FIRST | 1)
    assert first_iteration.gain == 0x0180 and sequencer.gain != 0
    second_iteration = full_pass(sequencer, FIRST | 2)
    assert second_iteration.gain == model.gain_and_scale(first_iteration.intensity_sum, 100 * 65536)[0]


def test_gain_hold_without_target():
    sequencer = model.SubframeSequencerModel()
    full_pass(sequencer, FIRST | 0)
    result = full_pass(sequencer, FIRST | 1)
    assert "GAIN_HOLD" in result.events
    assert (sequencer.gain, sequencer.scale) == (0, 0)


def test_store_invalid_forces_first_subframe():
    sequencer = model.SubframeSequencerModel()
    sequencer.load_image(flat_image(100), RED)
    short_pass(sequencer, FIRST | 0)
    result = short_pass(sequencer, 1)
    assert result.first_subframe and "STORE_INVALID" in result.events
    assert result.gain == 0x0100


def test_measure_pass_validates_store_and_seeds_phase():
    sequencer = model.SubframeSequencerModel()
    sequencer.load_image(flat_image(100), RED)
    for pass_index in range(22):
        result = full_pass(sequencer, FIRST | pass_index, seed=pass_index + 1)
    assert "SUBFRAME_DONE" in result.events and sequencer.store_valid

    # Check the seed pass rebuilds from the stored phase
    seed = full_pass(sequencer, 0, seed=99)
    assert not seed.first_subframe and "STORE_INVALID" not in seed.events
    out_i, out_q = model.unpack_samples(seed.east_data)
    angle = np.round(np.arctan2(out_q, out_i) / (2 * np.pi) * 64).astype(np.int64) & 63
    stored = sequencer.store_phase[0, :model.COLUMNS].reshape(model.BEATS_PER_ROW, model.LANES)
    large = np.abs(out_i[:model.BEATS_PER_ROW]) + np.abs(out_q[:model.BEATS_PER_ROW]) > 64
    assert large.sum() > model.COLUMNS // 2
    assert np.array_equal(angle[:model.BEATS_PER_ROW][large], stored[large])


def test_sequence_and_length_errors():
    sequencer = model.SubframeSequencerModel()
    short_pass(sequencer, 0)
    result = short_pass(sequencer, 2)
    assert {"PROTO_ERR", "SEQ_ERR"} <= result.events
    result = sequencer.run_pass(np.zeros((1, 4)), np.zeros(1), 3, idle_cycles=20)
    assert "GAP_ERR" in result.events and "SEQ_ERR" not in result.events


# Revision B

def test_revision_a_ignores_noise_registers():
    sequencer = model.SubframeSequencerModel(revision="a")
    sequencer.write_register("CTRL", 1)
    sequencer.write_register("NW_FACTOR", 0x0200)
    assert sequencer.read_register("CTRL") == 0
    assert sequencer.read_register("NW_FACTOR") == 0


def test_revision_b_window_of_one_column():
    # Column 10 is slice 2 at slice column 2, so only lane 2 of beat 2 in
    # each row keeps its amplitude when the factor is 0.
    sequencer = model.SubframeSequencerModel(revision="b")
    sequencer.write_register("CTRL", 1)
    sequencer.write_register("NW_FACTOR", 0)
    sequencer.write_register("NW_WIN_RED", 0xFF000A0A)
    sequencer.load_image(flat_image(100), RED)
    result = full_pass(sequencer, (RED << 6) | FIRST)
    nonzero = np.argwhere(result.east_data != 0)
    assert len(nonzero) == model.ROWS
    assert set(map(tuple, nonzero % [model.BEATS_PER_ROW, model.LANES])) == {(2, 2)}


def test_revision_b_full_window_matches_revision_a():
    outputs = []
    for revision in ("a", "b"):
        sequencer = model.SubframeSequencerModel(revision=revision)
        sequencer.write_register("CTRL", 1)
        sequencer.write_register("NW_BAND", 3)
        sequencer.load_image(flat_image(100), RED)
        outputs.append(full_pass(sequencer, (RED << 6) | FIRST).crc())
    assert outputs[0] == outputs[1]
