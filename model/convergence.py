import math
import random
from dataclasses import dataclass

from frd_model import (Reference, gain_word, lane_update, pack_state_a, pack_state_b,
                       unpack_state_a, unpack_state_b)

# GAIN SETS

# Gains are (Gp, Gi, Ga, Go).
TRACKING_GAINS = (
    gain_word((+1, 1)),
    gain_word((+1, 5)),
    gain_word((+1, 2)),
    gain_word((+1, 3)),
)

# A phase gain of 2 and an amplitude gain of 1.5 overshoot, so the loop never settles.
SLEWING_GAINS = (
    gain_word((+1, 0), (+1, 0)),
    gain_word((+1, 1)),
    gain_word((+1, 0), (+1, 1)),
    gain_word((+1, 0)),
)

FRAME_CYCLES = 2100
RAMP_STEP = round(65536 / FRAME_CYCLES)
CHANNEL_PERIOD = 256


# SYNTHETIC SQUID CHANNEL

@dataclass
class SquidChannel:
    reference: Reference
    amplitude: float = 12000.0
    offset: float = 1500.0
    phase: float = 0.30           # flux quanta at sample 0
    drift: float = 2e-4           # flux quanta per sample
    wobble: float = 0.05          # flux quanta, slow sinusoid on top of the drift
    wobble_period: float = 3000.0  # samples
    noise: float = 60.0           # channelizer units, RMS

    def true_phase(self, index):
        return (self.phase + self.drift * index
                + self.wobble * math.sin(2 * math.pi * index / self.wobble_period)) % 1.0

    def sample(self, index, ramp, generator):
        ref = self.reference
        turns = ref.cycles / 4096 * ramp / 65536 + self.true_phase(index)
        angle1 = 2 * math.pi * (turns + ref.phase1 / 4096)
        angle2 = 2 * math.pi * (2 * turns + ref.phase2 / 4096)
        value = self.offset + self.amplitude * (ref.magnitude1 / 4096 * math.cos(angle1)
                                                + ref.magnitude2 / 4096 * math.cos(angle2))
        value += generator.gauss(0.0, self.noise)
        return max(-32768, min(32767, round(value))) & 0xFFFF


DEFAULT_REFERENCE = Reference(cycles=round(2.5 * 4096), phase1=410, magnitude1=2458, phase2=1229,
                              magnitude2=819)


def phase_error(estimate, truth):
    """Wrapped difference in flux quanta, in [-0.5, 0.5)."""
    return (estimate / 65536 - truth + 0.5) % 1.0 - 0.5


@dataclass
class StudyResult:
    phase_errors: list
    amplitudes: list
    offsets: list
    errors: list
    phase_updates: int
    lock_index: int | None

    def rms_phase_error(self, start):
        tail = self.phase_errors[start:]
        return math.sqrt(sum(value * value for value in tail) / len(tail))

    def mean_abs_error(self, start):
        tail = self.errors[start:]
        return sum(abs(value) for value in tail) / len(tail)


def run_study(gains, samples=4000, channel=None, seed=1, start=(0, 0, 0, 0), lock_threshold=0.02):
    """Feed one channel every 256 cycles of a 2,100-cycle frame, from the state (phi, w, A, c).

    The synthetic channel is evaluated at the lane's own ramp position, so the study sees no
    ramp-step rounding. lock_index is the first sample from which the phase error stays within
    lock_threshold flux quanta.
    """
    channel = channel or SquidChannel(DEFAULT_REFERENCE)
    generator = random.Random(seed)
    reference = channel.reference.pack()
    state_a = pack_state_a(start[0], start[1])
    state_b = pack_state_b(start[2], start[3])
    result = StudyResult([], [], [], [], 0, None)
    for index in range(samples):
        cycle = index * CHANNEL_PERIOD
        ramp = (cycle % FRAME_CYCLES) * RAMP_STEP & 0xFFFF
        sample = channel.sample(index, ramp, generator)
        update = lane_update(reference, state_a, state_b, sample, ramp, gains)
        if unpack_state_a(update.state_a)[0] != unpack_state_a(state_a)[0]:
            result.phase_updates += 1
        state_a, state_b = update.state_a, update.state_b
        phase, _ = unpack_state_a(state_a)
        amplitude, offset = unpack_state_b(state_b)
        error = phase_error(phase, channel.true_phase(index))
        result.phase_errors.append(error)
        result.amplitudes.append(amplitude)
        result.offsets.append(offset)
        result.errors.append(update.terms["e"])
        if abs(error) > lock_threshold:
            result.lock_index = None
        elif result.lock_index is None:
            result.lock_index = index
    return result
