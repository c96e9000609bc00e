import math
from dataclasses import dataclass

# NUMBER FORMATS

def wrap16(value):
    return value & 0xFFFF


def signed(value, bits=16):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


# SINE TABLE

SINE_TABLE = tuple(math.floor(32767 * math.sin(math.pi / 2 * i / 64) + 0.5) for i in range(65))
SINE_TABLE += (SINE_TABLE[64],)


def quarter(u):
    i = u >> 8
    k = u & 255
    return SINE_TABLE[i] + (((SINE_TABLE[i + 1] - SINE_TABLE[i]) * k) >> 8)


def sin16(angle):
    angle = wrap16(angle)
    quadrant = angle >> 14
    v = angle & 0x3FFF
    if quadrant == 0:
        return quarter(v)
    if quadrant == 1:
        return quarter(16384 - v)
    if quadrant == 2:
        return -quarter(v)
    return -quarter(16384 - v)


def cos16(angle):
    return sin16(wrap16(angle + 16384))


# GAINS

GAIN_OFF, GAIN_PLUS, GAIN_MINUS = 0, 1, 3


def gain_term(term, value):
    mode = (term >> 6) & 3
    shift = term & 15
    if mode == GAIN_PLUS:
        return value >> shift
    if mode == GAIN_MINUS:
        return -(value >> shift)
    return 0


def apply_gain(word, value):
    return gain_term(word & 0xFF, value) + gain_term((word >> 8) & 0xFF, value)


def gain_word(*terms):
    # Each term is (sign, shift) with sign +1 or -1; at most two terms.
    word = 0
    for position, (sign, shift) in enumerate(terms):
        mode = GAIN_PLUS if sign > 0 else GAIN_MINUS
        word |= ((mode << 6) | shift) << (8 * position)
    return word


# MEMORY WORDS

@dataclass(frozen=True)
class Reference:
    cycles: int      # f, unsigned 4.12
    phase1: int      # p1
    magnitude1: int  # m1, unsigned 0.12
    phase2: int      # p2
    magnitude2: int  # m2, unsigned 0.12

    @classmethod
    def unpack(cls, word):
        return cls(word & 0xFFFF, (word >> 16) & 0xFFF, (word >> 28) & 0xFFF,
                   (word >> 40) & 0xFFF, (word >> 52) & 0xFFF)

    def pack(self):
        return (self.cycles | self.phase1 << 16 | self.magnitude1 << 28
                | self.phase2 << 40 | self.magnitude2 << 52)


def pack_state_a(phase, integrator):
    return wrap16(phase) | wrap16(integrator) << 16


def unpack_state_a(word):
    return word & 0xFFFF, signed(word >> 16)


def pack_state_b(amplitude, offset):
    return wrap16(amplitude) | wrap16(offset) << 16


def unpack_state_b(word):
    return signed(word), signed(word >> 16)


def result_word(phase, tag, amplitude):
    return wrap16(phase) << 16 | (tag & 1) << 15 | amplitude & 0x7FFF


# LOOP EQUATIONS

@dataclass
class Update:
    state_a: int
    state_b: int
    correction: int
    result: int      # tag bit clear
    terms: dict


def lane_update(reference, state_a, state_b, sample, ramp, gains):
    """One sample of one channel. gains is (Gp, Gi, Ga, Go) as 16-bit words."""
    ref = Reference.unpack(reference)
    phase, integrator = unpack_state_a(state_a)
    amplitude, offset = unpack_state_b(state_b)
    x = signed(sample)
    gain_phase, gain_integrator, gain_amplitude, gain_offset = gains

    # frame argument and harmonic angles
    theta = wrap16(((ref.cycles * (ramp & 0xFFFF)) >> 12) + phase)
    a1 = wrap16(theta + (ref.phase1 << 4))
    a2 = wrap16((theta << 1) + (ref.phase2 << 4))
    s1, c1 = sin16(a1), cos16(a1)
    s2, c2 = sin16(a2), cos16(a2)

    # model, error and projections
    m1, m2 = ref.magnitude1, ref.magnitude2
    shape = sat16((m1 * c1 + m2 * c2) >> 12)
    gradient = sat16((-(m1 * s1) - 2 * m2 * s2) >> 12)
    model = (amplitude * shape) >> 15
    error = sat16(x - offset - model)
    project_shape = sat16((error * shape) >> 15)
    project_gradient = sat16((error * gradient) >> 15)

    # updates
    integrator_new = sat16(integrator + apply_gain(gain_integrator, project_gradient))
    phase_new = wrap16(phase + apply_gain(gain_phase, project_gradient) + integrator_new)
    amplitude_new = min(max(amplitude + apply_gain(gain_amplitude, project_shape), 0), 32767)
    offset_new = sat16(offset + apply_gain(gain_offset, error))

    terms = dict(theta=theta, a1=a1, a2=a2, s1=s1, c1=c1, s2=s2, c2=c2, g=shape, d=gradient,
                 mdl=model, e=error, pq=project_shape, pp=project_gradient, w=integrator_new,
                 phi=phase_new, A=amplitude_new, c=offset_new)
    return Update(pack_state_a(phase_new, integrator_new), pack_state_b(amplitude_new, offset_new),
                  phase_new, result_word(phase_new, 0, amplitude_new), terms)


# LANE

LATENCY = 18
HANDOVER_DELAY = 19
RETURN_WINDOW = 23
CHANNELS = 256
COUNTER_MAX = 65535

PAUSED, WAITING, RUNNING = "paused", "waiting", "running"


@dataclass
class Frame:
    number: int
    bank: int | None  # None for an overrun frame


@dataclass
class Handover:
    cycle: int
    bank: int
    number: int
    words: list  # 256 entries, None where never written

    def stream(self, lane=0):
        """Framer order: (lane, channel, word, last) for channels 0 to 255."""
        return [(lane, channel, word, channel == CHANNELS - 1) for channel, word in enumerate(self.words)]


@dataclass
class CycleOutput:
    cycle: int
    tc_valid: bool
    tc_channel: int
    tc_phase: int
    drop_count: int
    early_count: int
    overrun_count: int
    frame_count: int
    handover: int | None  # bank handed over in this cycle
    paused: bool
    waiting: bool
    accepted: bool


class Lane:
    """Cycle model of one lane after reset.

    Each call of step() gives the input register of one cycle and the run bit that the cycle-0 check uses
    in that cycle. The framer is modelled only by when it frees a bank: bank_hold is either a number of
    cycles from hand-over to free, or a function (cycle, bank) giving the first free cycle.
    """

    def __init__(self, ramp_step=0, gains=(0, 0, 0, 0), references=None, state_a=None, state_b=None,
                 bank_hold=360):
        self.ramp_step = ramp_step & 0xFFFF
        self.gains = tuple(gains)
        self.references = list(references) if references else [0] * CHANNELS
        self.state_a = list(state_a) if state_a else [0] * CHANNELS
        self.state_b = list(state_b) if state_b else [0] * CHANNELS
        self.bank_hold = bank_hold
        self.results = [[None] * CHANNELS, [None] * CHANNELS]
        self.handovers = []
        self.cycle = 0
        self.ramp = 0
        self.mode = PAUSED
        self.frame = None
        self.frame_count = 0
        self.bank_free_from = [0, 0]
        self.drop_count = 0
        self.early_count = 0
        self.overrun_count = 0
        self.recent = []  # (cycle, channel) of accepted samples
        self.last_accept = None
        self.corrections = {}
        self.writes = {}
        self.pending_handovers = {}

    def _release(self, cycle, bank):
        if callable(self.bank_hold):
            return self.bank_hold(cycle, bank)
        return cycle + self.bank_hold

    def _count(self, name):
        setattr(self, name, min(getattr(self, name) + 1, COUNTER_MAX))

    def step(self, run, valid=False, channel=0, sample=0, frame_start=False):
        t = self.cycle
        self.ramp = 0 if frame_start else wrap16(self.ramp + self.ramp_step)

        # run bit
        if not run and self.mode != PAUSED:
            self.mode = PAUSED
            self.frame = None
        elif run and self.mode == PAUSED:
            self.mode = WAITING
        if self.mode == WAITING and frame_start:
            self.mode = RUNNING

        # frame start
        if self.mode == RUNNING and frame_start:
            if self.frame is not None and self.frame.bank is not None:
                handover_cycle = t + HANDOVER_DELAY
                self.pending_handovers[handover_cycle] = self.frame
                self.bank_free_from[self.frame.bank] = self._release(handover_cycle, self.frame.bank)
            self.frame_count = (self.frame_count + 1) & 3
            bank = self.frame_count & 1
            if t >= self.bank_free_from[bank]:
                self.frame = Frame(self.frame_count, bank)
            else:
                self._count("overrun_count")
                self.frame = Frame(self.frame_count, None)

        # sample
        self.recent = [(cycle, number) for cycle, number in self.recent if cycle >= t - RETURN_WINDOW]
        accepted = False
        if valid:
            channel &= 0xFF
            if self.mode != RUNNING:
                self._count("drop_count")
            elif any(number == channel for _, number in self.recent):
                self._count("early_count")
            else:
                accepted = True
                self._accept(t, channel, sample)

        # pipeline outputs in this cycle
        for bank, number, word in self.writes.pop(t, []):
            self.results[bank][number] = word
        correction = self.corrections.pop(t, None)
        handover = None
        frame = self.pending_handovers.pop(t, None)
        if frame is not None:
            handover = frame.bank
            self.handovers.append(Handover(t, frame.bank, frame.number, list(self.results[frame.bank])))

        empty = self.last_accept is None or self.last_accept < t - RETURN_WINDOW
        output = CycleOutput(
            cycle=t,
            tc_valid=correction is not None,
            tc_channel=correction[0] if correction else 0,
            tc_phase=correction[1] if correction else 0,
            drop_count=self.drop_count,
            early_count=self.early_count,
            overrun_count=self.overrun_count,
            frame_count=self.frame_count,
            handover=handover,
            paused=self.mode == PAUSED and empty,
            waiting=self.mode == WAITING,
            accepted=accepted,
        )
        self.cycle += 1
        return output

    def _accept(self, t, channel, sample):
        update = lane_update(self.references[channel], self.state_a[channel], self.state_b[channel],
                             sample, self.ramp, self.gains)
        self.state_a[channel] = update.state_a
        self.state_b[channel] = update.state_b
        self.recent.append((t, channel))
        self.last_accept = t
        self.corrections[t + LATENCY] = (channel, update.correction)
        if self.frame.bank is not None:
            word = update.result | (self.frame.number >> 1) << 15
            self.writes.setdefault(t + LATENCY, []).append((self.frame.bank, channel, word))
