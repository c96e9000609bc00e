import math

import pytest

import gen_vectors
from convergence import SLEWING_GAINS, TRACKING_GAINS, DEFAULT_REFERENCE, SquidChannel, run_study
from frd_model import (SINE_TABLE, Lane, Reference, apply_gain, cos16, gain_word, lane_update,
                       pack_state_a, pack_state_b, sin16, unpack_state_a, unpack_state_b)

UNIT = gain_word((+1, 0))
OFF = (0, 0, 0, 0)
PEAK = Reference(0, 1024, 4095, 1024, 4095).pack()
FLAT = Reference(0, 0, 4095, 0, 4095).pack()


# SINE

def test_table_ends():
    assert len(SINE_TABLE) == 66
    assert SINE_TABLE[0] == 0
    assert SINE_TABLE[64] == SINE_TABLE[65] == 32767


def test_sine_within_four_lsb():
    worst = 0.0
    for angle in range(65536):
        exact = 32767 * math.sin(2 * math.pi * angle / 65536)
        worst = max(worst, abs(sin16(angle) - exact), abs(cos16(angle) - 32767 * math.cos(
            2 * math.pi * angle / 65536)))
    assert worst <= 4.0


def test_quadrant_edges():
    assert [sin16(a) for a in (0, 16384, 32768, 49152)] == [0, 32767, 0, -32767]
    assert sin16(16383) == sin16(16385)
    assert sin16(65535) == -sin16(1)
    assert cos16(0) == 32767
    assert cos16(32768) == -32767


def test_quadrant_symmetry():
    for angle in range(65536):
        assert sin16(angle) == -sin16(angle + 32768)
        assert sin16(angle) == sin16(32768 - angle)
        assert cos16(angle) == cos16(-angle)
        assert -32767 <= sin16(angle) <= 32767


# GAINS

def test_gain_codes():
    assert apply_gain(0x0000, 1000) == 0
    assert apply_gain(0x8F8F, 1000) == 0                 # 10 is off
    assert apply_gain(gain_word((+1, 3)), 1000) == 125
    assert apply_gain(gain_word((+1, 3)) | 0x30, 1000) == 125   # bits 5:4 ignored
    assert apply_gain(gain_word((-1, 3)), 1000) == -125
    assert apply_gain(gain_word((+1, 3)), -1001) == -126  # rounds toward minus infinity
    assert apply_gain(gain_word((-1, 3)), -1001) == 126
    assert apply_gain(gain_word((+1, 15)), -1) == -1
    assert apply_gain(gain_word((-1, 15)), 32767) == 0
    assert apply_gain(gain_word((+1, 0), (+1, 0)), -32768) == -65536
    assert apply_gain(gain_word((-1, 0), (-1, 0)), -32768) == 65536
    assert apply_gain(gain_word((+1, 1), (-1, 4)), 4096) == 2048 - 256


# SATURATION CORNERS

def terms(reference, phase, integrator, amplitude, offset, sample, ramp=0, gains=(UNIT,) * 4):
    update = lane_update(reference, pack_state_a(phase, integrator), pack_state_b(amplitude, offset),
                         sample & 0xFFFF, ramp, gains)
    return update, update.terms


def test_shape_saturates():
    _, t = terms(FLAT, 0, 0, 32767, 0, 0)
    assert (t["c1"], t["c2"]) == (32767, 32767)
    assert t["g"] == 32767                               # 2 * 4095 * 32767 >> 12 = 65519
    assert t["mdl"] == 32766


def test_error_and_gradient_projection_saturate():
    _, t = terms(PEAK, 0, 0, 0, 32767, -32768)
    assert (t["s1"], t["s2"]) == (32767, 32767)
    assert t["d"] == -32768
    assert t["e"] == -32768
    assert t["pp"] == 32767                              # 2**30 >> 15 = 32768, clamped


def test_amplitude_held_in_range():
    update, t = terms(FLAT, 0, 0, 32000, -32768, 32767)
    assert t["pq"] == 32766 and unpack_state_b(update.state_b)[0] == 32767
    update, t = terms(FLAT, 0, 0, 100, 0, -32768)
    assert t["pq"] == -32767 and unpack_state_b(update.state_b)[0] == 0


def test_offset_saturates():
    update, _ = terms(FLAT, 32768, 0, 0, 32767, 32767)
    assert unpack_state_b(update.state_b)[1] == 32767
    update, _ = terms(FLAT, 0, 0, 0, -32768, -32768)
    assert unpack_state_b(update.state_b)[1] == -32768


def test_integrator_saturates_and_phase_wraps():
    update, t = terms(PEAK, 65535, 32767, 0, 32767, -32768)
    phase, integrator = unpack_state_a(update.state_a)
    assert t["pp"] == 32767
    assert integrator == 32767
    assert phase == (65535 + 32767 + 32767) & 0xFFFF
    assert update.correction == phase
    assert update.result >> 16 == phase and update.result & 0x8000 == 0


def test_zero_gains_keep_state():
    update, _ = terms(Reference(10240, 410, 2458, 1229, 819).pack(), 1234, -5, 9000, -700, 4000, 777, OFF)
    assert unpack_state_a(update.state_a) == (1234 - 5 & 0xFFFF, -5)
    assert unpack_state_b(update.state_b) == (9000, -700)


# CONVERGENCE

@pytest.mark.parametrize("phase", [0.0, 0.3, 0.5, 0.8])
def test_tracking_gains_lock(phase):
    result = run_study(TRACKING_GAINS, samples=1500, channel=SquidChannel(DEFAULT_REFERENCE, phase=phase))
    assert result.lock_index is not None and result.lock_index < 300
    assert result.rms_phase_error(500) < 0.005
    assert abs(result.amplitudes[-1] - 12000) < 360
    assert abs(result.offsets[-1] - 1500) < 50


def test_tracking_from_a_wrong_state():
    result = run_study(TRACKING_GAINS, samples=1500, start=(30000, 0, 20000, -3000))
    assert result.lock_index is not None and result.lock_index < 300


def test_negative_gains_do_not_lock():
    negative = (gain_word((-1, 1)), gain_word((-1, 5)), TRACKING_GAINS[2], TRACKING_GAINS[3])
    assert run_study(negative, samples=1500).rms_phase_error(500) > 0.1


def test_slewing_gains_stay_active():
    result = run_study(SLEWING_GAINS, samples=1500)
    assert result.mean_abs_error(500) > 2000
    assert result.phase_updates > 0.95 * 1500
    assert result.rms_phase_error(500) > 0.05


# LANE

def lane_with(references=None, **options):
    references = references or [Reference(10240, 410, 2458, 1229, 819).pack()] * 256
    return Lane(1000, TRACKING_GAINS, references, [0] * 256, [pack_state_b(9000, 0)] * 256, **options)


def test_latency_and_start_at_frame():
    lane = lane_with()
    out = [lane.step(True, True, 5, 100, False), lane.step(True, True, 6, 100, True)]
    out += [lane.step(True) for _ in range(20)]
    assert out[0].drop_count == 1 and out[0].waiting
    assert [o.cycle for o in out if o.tc_valid] == [19]
    assert out[19].tc_channel == 6


def test_early_return_window():
    lane = lane_with()
    lane.step(True, False, 0, 0, True)
    lane.step(True, True, 7, 0)                    # cycle 1, accepted
    for _ in range(21):
        lane.step(True)
    early = lane.step(True, True, 7, 0)            # cycle 23, 22 later
    later = lane.step(True, True, 7, 0)            # cycle 24, 23 later
    lawful = lane.step(True, True, 7, 0)           # cycle 25, 24 later
    assert early.early_count == 1 and not early.accepted
    assert later.early_count == 2 and not later.accepted
    assert lawful.accepted


def test_banks_tags_and_overrun():
    lane = lane_with(bank_hold=100)
    for t in range(400):
        lane.step(True, t % 40 == 1, t % 256, 0, t % 50 == 0)
    # frames at 100, 150, 300 and 350 find their bank held
    assert [h.cycle for h in lane.handovers] == [69, 119, 269, 319]
    assert [h.bank for h in lane.handovers] == [1, 0, 1, 0]
    assert lane.overrun_count == 4
    fresh = lane.handovers[0]
    assert fresh.words[1] >> 15 & 1 == 0 and fresh.words[2] is None
    assert lane.handovers[1].words[81] >> 15 & 1 == 1
    order = fresh.stream(3)
    assert [entry[1] for entry in order] == list(range(256))
    assert [entry[3] for entry in order] == [False] * 255 + [True]


def test_pause_discards_frame():
    lane = lane_with()
    lane.step(True, True, 1, 0, True)
    for _ in range(10):
        lane.step(True)
    outputs = [lane.step(False, True, 2, 0) for _ in range(30)]
    assert outputs[0].drop_count == 1
    assert not outputs[12].paused and outputs[13].paused
    outputs = [lane.step(True, False, 0, 0, t == 5) for t in range(60)]
    assert outputs[4].waiting and not outputs[5].waiting
    assert lane.handovers == []
    assert outputs[-1].frame_count == 2


# GOLDEN VECTORS

def test_committed_vectors_are_current():
    for name, text in gen_vectors.render().items():
        assert (gen_vectors.CASES / name).read_text() == text, name
