MAPUTO-FRD specification
========================

MAPUTO-FRD is the tracking flux-ramp demodulator of the SQUID-multiplexer
readout SoC. Six lanes of 256 channels each take one channel-sample per core
cycle from the channelizer. For each sample a lane fits a two-harmonic model of
the SQUID response, updates the channel's phase, amplitude and offset, and
sends the new phase to the tone-tracking loop as a correction. At the end of
each ramp frame every channel's phase and amplitude are available to the
framer, which drains them on its own clock. The block is one flat hardened
level, ``frd``, in IHP SG13G2 with 24 kit SRAMs.

Ports, registers and every ordering rule seen from outside are given in
*MAPUTO-FRD interface* (doc/interface.rst). This document gives the design
behind them: units, number formats, the loop equations, the lane pipeline,
memories, clocks, resets, modes and the floorplan.

Sizing
------

``LANES`` is 6, inside the accepted range of 4 to 6, with 256 channels a lane.
Six lanes at 130 MHz give 780 M channel-samples/s against the 768 M that 1,536
channels need at 500 kS/s.

The kit has no full-adder cell, so products are expensive (a 16x16 product is
about 1,100 cells). Each lane uses twelve products:

- one 16x16 for the frame argument (flux cycles per ramp times ramp position)
- four narrow interpolation products in the sine lookup
- four 12x16 harmonic magnitude products (two for the shape, two for the
  phase gradient)
- one 16x16 amplitude product
- two 16x16 projections

Every gain is two signed powers of two, applied by shift and add.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``frd``
     - top level, lane array, test ports
   * - ``frd_lane``
     - input register, ramp position, early-return check, memory access,
       write-back, result banks, correction output, pause logic, counters
   * - ``frd_lane_datapath``
     - frame argument, sine lookup, model, error, projections, gains and
       updates
   * - ``frd_sine``
     - quarter-wave table with linear interpolation
   * - ``frd_lane_bist``
     - March C- engine for the lane's four macros
   * - ``frd_regs``
     - AXI4-Lite slave, register file, load port, counter reads
   * - ``frd_framer``
     - drains the result banks of all lanes on ``clk_fr``
   * - ``frd_mbist_ctrl``
     - BIST entry and exit sequence, pass and fail collection
   * - ``frd_tap``
     - TAP with IDCODE, BYPASS, MBIST_START and MBIST_STATUS
   * - ``frd_clkrst``
     - register-clock gate, forwarded ``axi_aclk``, reset synchronizers
   * - wrappers
     - ``frd_sram_2p_256x32``, ``frd_sram_1p_256x64``,
       ``frd_sram_2p_512x32``, ``frd_clock_gate``, ``frd_clock_mux``,
       ``frd_sync``, ``frd_reset_sync``

Number formats
--------------

All values are two's complement unless marked unsigned. ``>>>`` is an
arithmetic shift right, which rounds toward minus infinity. ``sat16(v)`` clamps
``v`` to [-32768, 32767]. ``wrap16(v)`` keeps the low 16 bits.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - sample ``x``
     - 16
     - signed, channelizer units
   * - ramp position ``r``
     - 16
     - unsigned 0.16, fraction of one ramp
   * - flux cycles per ramp ``f``
     - 16
     - unsigned 4.12
   * - harmonic magnitude ``m1``, ``m2``
     - 12
     - unsigned 0.12
   * - harmonic phase ``p1``, ``p2``
     - 12
     - unsigned, one turn full scale
   * - channel phase ``phi``
     - 16
     - unsigned, one flux quantum full scale, wrapping
   * - phase integrator ``w``
     - 16
     - signed, phase units per sample, saturating
   * - amplitude ``A``
     - 16
     - signed, held in [0, 32767]
   * - offset ``c``
     - 16
     - signed, channelizer units, saturating
   * - sine and cosine
     - 16
     - signed 1.15, in [-32767, 32767]

Memory words
------------

.. list-table::
   :header-rows: 1

   * - memory
     - bits
     - field
   * - reference (1P 256x64)
     - 15:0
     - ``f``, flux cycles per ramp
   * -
     - 27:16
     - ``p1``, first-harmonic phase
   * -
     - 39:28
     - ``m1``, first-harmonic magnitude
   * -
     - 51:40
     - ``p2``, second-harmonic phase
   * -
     - 63:52
     - ``m2``, second-harmonic magnitude
   * - loop state A (2P 256x32)
     - 15:0
     - ``phi``, channel phase
   * -
     - 31:16
     - ``w``, phase integrator
   * - loop state B (2P 256x32)
     - 15:0
     - ``A``, amplitude
   * -
     - 31:16
     - ``c``, offset
   * - result (2P 512x32)
     - 14:0
     - ``A`` after the update
   * -
     - 15
     - frame tag, bit 1 of the lane's frame count
   * -
     - 31:16
     - ``phi`` after the update

The result memory holds two banks of 256 words. The word of channel ``ch`` in
bank ``b`` is at address ``{b, ch}``.

Loop equations
--------------

For one sample ``x`` of channel ``ch`` at ramp position ``r``, with that
channel's reference word and loop state read as above:

Sine table
~~~~~~~~~~

``T[i] = round(32767 * sin(pi/2 * i/64))`` for ``i`` = 0 to 64, and
``T[65] = T[64]``. The quarter wave of ``u`` in [0, 16384] is::

    i = u >> 8
    k = u & 255
    Q(u) = T[i] + (((T[i+1] - T[i]) * k) >> 8)

The result lies within 4 LSB of ``32767 * sin`` at every angle. That is
finer than the 12-bit harmonic magnitudes can use, and a 65-entry table
takes half the logic of a 129-entry one.

For a 16-bit angle ``a`` with quadrant ``q = a[15:14]`` and ``v = a[13:0]``::

    sin16(a) = Q(v), Q(16384 - v), -Q(v), -Q(16384 - v)   for q = 0, 1, 2, 3
    cos16(a) = sin16(wrap16(a + 16384))

Frame argument and harmonic angles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    theta = wrap16(((f * r) >> 12) + phi)
    a1    = wrap16(theta + (p1 << 4))
    a2    = wrap16((theta << 1) + (p2 << 4))
    s1 = sin16(a1)   c1 = cos16(a1)   s2 = sin16(a2)   c2 = cos16(a2)

``f * r`` is the 32-bit unsigned product, so ``(f * r) >> 12`` keeps the
fraction of a flux cycle in its low 16 bits.

Model, error and projections
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    g   = sat16((m1*c1 + m2*c2) >>> 12)          model shape
    d   = sat16((-(m1*s1) - 2*m2*s2) >>> 12)     phase gradient of the shape
    mdl = (A * g) >>> 15
    e   = sat16(x - c - mdl)
    pq  = sat16((e * g) >>> 15)                  projection onto the shape
    pp  = sat16((e * d) >>> 15)                  projection onto the gradient

``d`` carries the sign of the derivative of the model with respect to
``phi``, so a positive gain moves the phase toward the sample. ``A`` is used
as read, as a signed value, and only the update clamps it.

Gains
~~~~~

Each gain is a 16-bit word of two 8-bit terms, ``t0`` in bits 7:0 and ``t1``
in bits 15:8. A term's bits 7:6 select off (00 or 10), plus (01) or minus
(11), and bits 3:0 give the shift ``n``. Bits 5:4 are ignored::

    term(t, v) = 0, v >>> n, -(v >>> n)   for off, plus, minus
    G(v)       = term(t0, v) + term(t1, v)       (18-bit signed)

Gains are meant to be set while the lane is paused. A write accepted at
``clk_core`` edge ``m`` to a running lane applies to ``Gp``, ``Gi`` and ``Ga``
from the sample taken at edge ``m - 13``, and to ``Go`` from the sample taken
at edge ``m - 11``, since the gains act in cycles 13 and 11 of the pipeline.

Updates
~~~~~~~

::

    w'   = sat16(w + Gi(pp))
    phi' = wrap16(phi + Gp(pp) + w')
    A'   = min(max(A + Ga(pq), 0), 32767)
    c'   = sat16(c + Go(e))

The correction sent to the tone-tracking loop is ``phi'``. The result word is
``{phi', tag, A'[14:0]}``. ``Gp``, ``Gi``, ``Ga`` and ``Go`` are the lane's
four gain registers.

Ramp position
~~~~~~~~~~~~~

Each lane keeps a 16-bit ramp counter. In the cycle whose input register
holds ``ch_frame_start`` the sample's ramp position is 0. In every later cycle
it is the previous cycle's position plus the lane's ``ramp_step``, modulo
65536, whether or not that cycle holds a sample. ``ramp_step`` is meant to
be set while the lane is paused. Because the ramp counter runs three cycles
behind the input register, a write accepted at ``clk_core`` edge ``m`` to a
running lane applies to the ramp from the sample taken at edge ``m - 2`` on. A host sets
``ramp_step = round(65536 / frame length in cycles)``.

Lane pipeline
-------------

A lane takes at most one sample per core cycle and never stalls. Cycle 0 is
the cycle in which the sample sits in the input register. Every stage is one
``clk_core`` cycle. The memory stages (1, 2, 8, 9 and 18) are fixed by the
read-modify-write distance; the work between them may move.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - input register (valid, channel, sample, frame start); ramp position;
       early-return check and pause check
   * - 1
     - read address to loop state A and to the reference memory
   * - 2
     - both read words registered at the macro pins, with no logic ahead of
       the registers
   * - 3
     - frame argument ``theta`` (product ``f * r`` and the phase in one sum)
   * - 4
     - harmonic angles ``a1`` and ``a2``
   * - 5, 6
     - table lookup, then interpolation and sign, for ``s1``, ``c1``,
       ``s2``, ``c2``
   * - 7, 8
     - harmonic magnitude products and sums for ``g`` and ``d``, then their
       saturation; read address to loop state B in cycle 8
   * - 9
     - loop state B word registered at the macro pins
   * - 10, 11
     - amplitude product and error sum, then ``e`` and the offset update
       ``c'``
   * - 12
     - projections ``pq`` and ``pp``
   * - 13, 14
     - gains and the updates ``w'`` and ``A'``, then ``phi'``
   * - 15 to 17
     - the updated state waits for its write-back slot
   * - 18
     - write-back to loop states A and B, result write, correction output
       register

The correction leaves 18 cycles after its sample entered the input register,
for every sample. There is no other path from input to output.

Read-modify-write distance
~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel may come back 24 cycles after its last sample. Its next state A
read is then at cycle 25 and its state B read at cycle 32 of the earlier
sample, against the write at cycle 18, so both reads see the update with 6 and
13 cycles to spare. The two-port macros do not forward a write to a read in
the same cycle, so the write must be sampled by the macro at least one cycle
before the read (write stage no later than read stage plus 23). The testbench
asserts that distance on every write and read of one channel.

Early return
~~~~~~~~~~~~

A sample whose channel equals that of a sample accepted by the same lane in
any of the previous 23 cycles breaks the interface rule. Only accepted samples
open that window, and a sample that arrives while the lane is paused or
waiting counts as a drop, never as an early return. It is dropped before
cycle 1, counted in the lane's early-return counter, and gives no correction.
The earlier sample is unaffected. The check compares the input register with
the channels of the accepted samples in cycles 1 to 23, so the lane keeps the
channel and valid bit of five samples past write-back.

Results and frames
~~~~~~~~~~~~~~~~~~

A frame starts in the cycle whose input register holds ``ch_frame_start``
(with or without a valid sample). A running lane keeps a 2-bit frame count,
incremented at each frame start that it processes, and the new frame takes
the new value, so the first frame after reset is frame 1. Frame starts seen
while the lane is paused or waiting do not count, and a pause keeps the
count. Samples of frame ``n`` write their results to bank ``n[0]`` with tag
``n[1]``. Every processed sample writes its channel's
updated phase and amplitude, so once a frame has ended each word holds that
channel's state after its last sample in the frame.

A channel with no sample in a frame keeps what its word held before, which is
the result of an earlier frame, the BIST pattern after memory BIST, or
unknown after power-up. A word left from two frames before carries the other
tag, so the reader can tell it from the fresh words. An old word carries the
fresh tag, and cannot be told apart, in these cases:

- it is left from four frames before, because the bank's previous frame wrote
  no result for the channel (an overrun, a pause, or no sample of the channel
  in that frame either)
- in frame 1 after BIST, it is the BIST pattern (0, tag 0)
- in frames 1 and 2 after ``rst_core_n``, it was written before the reset
  with the same tag

A bank is handed to the framer when the last sample of its frame has left the
pipeline, 19 cycles after the frame start that ends the frame. At a frame
start the lane needs the other bank to be free. If the framer still holds it,
the new frame is an overrun: the lane counts it, processes and corrects its
samples as usual, writes no results for it and hands nothing over at its end.

The framer drains each lane's banks on its own, in the order their requests
are seen, bank 0 first when both are seen together (section Framer), and ends
each lane's 256 words with ``fr_last``. A lane that is paused hands nothing
over.

Bank hand-over
~~~~~~~~~~~~~~

Each lane has a request bit per bank (``bank_req``, on ``clk_core``) and the
framer an acknowledge bit per bank and lane (``bank_ack``, on ``clk_fr``),
each taken through a two-flop synchronizer on the other side. The framer also
shows, per lane, that it is draining that lane (``fr_busy``).

1. The lane raises ``bank_req[b]`` once bank ``b`` is complete.
2. The framer sees the request, reads the bank's 256 words and sends them.
3. The framer raises ``bank_ack[b]``.
4. The lane drops ``bank_req[b]``; the framer then drops ``bank_ack[b]``.

Bank ``b`` is free to the lane while ``bank_req[b]`` and the synchronized
``bank_ack[b]`` are both low and no hand-over of it is still to come. A
drained bank is free again more than 3 core cycles plus 2 ``clk_fr`` cycles,
and at most 6 core cycles plus 3 ``clk_fr`` cycles, after the ``clk_fr`` edge
that moves its last word. A frame of 19 cycles or fewer finds the other bank
still owned by the frame before it, and is an overrun. The framer reads a bank
only while its synchronized request is high and the lane writes it only while
free, so the memory never has a writer and a reader on one bank.

Pause
~~~~~

A lane leaves reset paused. The host resumes it by setting its ``run`` bit.
From then on the lane drops and counts samples until the next
``ch_frame_start``, and processes samples from that cycle on, with the ramp
position cleared there. Starting at a frame start keeps every model argument
right.

Clearing ``run`` stops the acceptance of samples from the next cycle on.
Samples already accepted go through the pipeline, with their corrections and
writes. The bank of the unfinished frame is discarded: it is not handed over,
and it is free again at the next resume. The lane reports paused from the
first cycle with no accepted sample in the 23 cycles before, once the last
sample has left both the pipeline and the early-return window, and its
pipeline clock gate then stops. A frame start in that window ends its frame
with a hand-over, and the lane reports paused from that hand-over, or later
where the 23-cycle rule above asks it. A resume while the pipeline is still
draining goes straight to waiting for a frame start. ``run`` at 0 wins over a
frame start in the same cycle. Samples that arrive while a lane is paused or
waiting for a frame start are dropped and counted, one count per sample,
since the channelizer has no backpressure.

Reference and loop-state loads use the lane's memory ports and are accepted
only while the lane reports paused and no memory BIST is requested or
running.

Counters
~~~~~~~~

Each lane counts dropped samples, early returns and overruns in 16-bit
counters on ``clk_core``, which stop at 65535. The register block reads them
directly, since ``clk_reg`` is a synchronous division of ``clk_core``.

Framer
------

The framer serves lanes that have a bank waiting in round-robin order,
starting after the lane it served last, and sends a whole bank before turning
to another lane. A lane's two banks go in the order their requests were seen,
bank 0 first when both are seen together. Reads of the result memory take
three ``clk_fr`` cycles, so the framer keeps a five-entry output buffer and
paces its reads by the free entries. With ``fr_ready`` held high it sends one
word per cycle and leaves at most four cycles between banks. It acknowledges
a bank when the word of channel 255 has been taken, and starts the next drain
once its buffer is empty.

Shortest frame without overrun
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst case is all six lanes handing over in the same cycle. The last bank
is then free again after:

- 19 core cycles to the hand-over
- 3 ``clk_fr`` cycles to see the request
- 1,536 words and at most 6 x 4 cycles between banks, at one word a
  ``clk_fr`` cycle
- 3 core cycles for the acknowledge to come back
- 3 core cycles for the request to fall and 3 ``clk_fr`` cycles for the
  acknowledge to fall, which frees the bank

That is 19 + 3 + 3 + (3 + 1,536 + 24 + 3) x 1.3 = 2,061 core cycles. The
shortest frame that never overruns with ``fr_ready`` held high is therefore 2,100 core cycles,
which leaves about 2% margin. The testbench runs at that length.

In the 140 MHz grade (section Clocks) the framer clock stays at 100 MHz, so
the same sum with a ratio of 1.4 gives 2,217 core cycles, and the frame must
be at least 2,240 core cycles (16.0 us) to keep the same margin. A frame of
2,100 core cycles lasts 15.0 us at 140 MHz, in which the framer port can move
at most 1,500 of the 1,536 words, so such frames overrun whatever the framer
does.

Memory BIST
-----------

BIST is started by the TAP instruction MBIST_START and runs March C- on all 24
macros at once at the core rate. Each lane's engine tests its four macros.
Writes go through the macro's A-side BIST port and reads through the B side
(the single-port reference memory uses its one BIST port for both). Word
backgrounds are all zeros and all ones.

Entry and exit run in ``frd_mbist_ctrl``:

1. Refuse new loads and resumes (SLVERR) from the request on, and let a load
   already accepted finish.
2. Clear every lane's ``run`` bit and wait until all lanes report paused.
3. Request the framer to park, through a synchronized request, and wait for
   its synchronized acknowledge. A parking framer abandons its drain, stops
   reading the result memories, drops the words it has buffered except the
   one on its port, and acknowledges once no read is in flight. The word on the port stays
   until it is taken, as the stream protocol requires; no new word is
   offered while parked.
4. Switch each result memory's port B clock to ``clk_core``, wait two cycles,
   raise the macros' BIST enables, wait two cycles, and start the engines.
5. When every engine is done, wait two cycles, drop the BIST enables, wait two
   cycles, and switch the port B clocks back to ``clk_fr``.
6. Discard every bank that was handed over and not drained: the lanes clear
   their bank requests and restart their frame counts at 0, and the framer, seeing them fall, abandons any drain
   and drops its acknowledges. Wait until every lane sees its banks free.
7. Release the framer park and record done and the pass or fail of each macro.
   The fail bits of a run hold until the next run records its own, through a
   core reset as well; they are read only while done is high.

No ``tc_valid`` or ``fr_valid`` is raised during BIST.
The framer abandons a drain whenever the synchronized request of the bank
that it is draining falls, which serves BIST exit and the core reset alike. The lanes stay paused
after it, because every word of every memory then holds zero, the
background on which March C- ends.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - use
   * - ``clk_core``
     - port ``clk_core``
     - 7.6923
     - lanes, BIST, result memories' port A
   * - ``clk_reg``
     - clock gate on ``clk_core``, enabled every second cycle
     - 15.3846
     - register block
   * - ``axi_aclk``
     - ``clk_reg`` forwarded on output ``axi_aclk``
     - 15.3846
     - the SoC's AXI4-Lite master
   * - ``clk_fr``
     - port ``clk_fr``
     - 10.0
     - framer, result memories' port B
   * - ``jtag_tck``
     - port ``jtag_tck``
     - 40.0
     - TAP

The block is also built and timed as a 140 MHz grade, with ``clk_core`` at
7.1429 ns and ``clk_reg`` and ``axi_aclk`` at 14.2857 ns. ``clk_fr`` and
``jtag_tck`` keep their periods, the port budgets keep their times in ns, and
every cycle count at the ports is the same. One layout serves both grades.
The framer's bandwidth then bounds the frame length (section Shortest frame
without overrun).

``clk_reg`` is a gated branch of the ``clk_core`` tree, enabled by a phase
register together with the synchronized reset, so paths between the two are
timed as synchronous. The toggle
starts when the core reset synchronizer releases, so the phase of ``clk_reg``
is not known outside. The block therefore forwards it on ``axi_aclk``, and
the AXI4-Lite port is timed against that pin.

The macros' clock pins are clocked ahead of the registers that drive their
inputs, by a shorter branch of the tree: their clock pins are left off the
tree while it is built and then hang on early taps. In the first routed
layout the lead is 0.88 to 1.14 ns at the slow corner on the ``clk_core``
pins and 0.27 to 0.47 ns on the result memories' port B, behind the clock
mux. The lead covers most of their input hold (about 0.85 ns on addresses
and 1.03 ns on data at the slow corner, 0.35 to 0.45 ns at the fast corner),
leaves the rest to a few hundred hold buffers, and gives the read paths the
same time. Each result memory's port B clock comes
from ``frd_clock_mux``: ``clk_fr`` in functional use, ``clk_core`` during
BIST. Its read takes 7.0 ns at the slow corner, and the registers that take
the read data hang on the same multiplexer, so since revision 4 a delay cell
between the multiplexer and their branch of the tree delays them by about
0.33 ns. Port B then leads them by 0.38 ns, which the BIST read needs at
140 MHz.

Every clock gate is ``frd_clock_gate``, with its test enable tied to
``test_mode``, so that scan shift and capture clock every register. Outside
test mode a gate's enable is the condition under which its registers take a
new value, or a wider one, so that each register holds the value in every
cycle that it would hold on the gate's source clock. A gated register with a
synchronous clear has the clear in its enable.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - gate
     - source
     - enable
     - registers
   * - ``u_clkrst.u_reg_gate``
     - ``clk_core``
     - every second cycle, with the synchronized core reset released
     - register block (``clk_reg``, forwarded on ``axi_aclk``)
   * - ``u_regs.u_cfg_gate``
     - ``clk_reg``
     - a write to a lane's ramp step or gains
     - lane configuration registers
   * - lane ``u_pipe_gate``
     - ``clk_core``
     - lane not paused or pipeline not empty, a load request or the load's
       first phase, or the synchronized core reset asserted (registered)
     - lane stage registers, datapath, memory pin registers and correction
       outputs
   * - lane ``u_mask_gate``
     - ``clk_core``
     - the pipeline gate's enable, and the reset asserted, a load issuing
       or the state write mask not all ones
     - state write mask (``state_write_mask_q``)
   * - lane ``u_read_gate``
     - ``clk_core``
     - load phase 4
     - load read data (``ld_rdata``)
   * - lane ``u_drop_gate``, ``u_early_gate``, ``u_overrun_gate``
     - ``clk_core``
     - the counter's clear request or its event
     - ``cnt_drop``, ``cnt_early``, ``cnt_overrun``
   * - lane ``u_bist.u_engine_gate``
     - ``clk_core``
     - BIST start, engine active or its last reads in flight
     - BIST sequence and completion registers
   * - lane ``u_bist.u_gate``
     - ``clk_core``
     - BIST start, engine active or its last reads in flight, or the
       synchronized core reset asserted (registered)
     - BIST pin and compare registers
   * - framer ``gen_entry[i].u_gate``
     - ``clk_fr``
     - a capture into entry i
     - framer buffer entry i

The state write mask, the load read data, the counters, the BIST sequence
and the framer buffer hold their values in most cycles of normal operation, and their
clocks were taken off the free-running branches in revision 3 to reduce
power (run record *Register activity and clock-pin power*).

Crossings
~~~~~~~~~

Only these signals cross between asynchronous clocks, each through a
two-flop synchronizer:

- bank requests (core to framer), bank acknowledges and busy bits (framer to
  core); the framer's memory reads are qualified by the synchronized request
- BIST park request (core to framer) and acknowledge (framer to core)
- the framer's status bits into the register block
- the BIST start request (TAP to core) and its acknowledge (core to TAP),
  the three BIST status levels (core to TAP), and the TAP reset (into the
  core, where it clears the status levels); the pass and fail bits are
  qualified by the done that the TAP reads from the levels

The BIST start is a four-phase handshake on ``jtag_tck``. The TAP raises the
request at Update-DR and holds it until it sees the acknowledge, then drops
it, and raises the next request only after the acknowledge has fallen. The
acknowledge is the core's seen copy of its synchronized request. The copy
follows the request while the core is out of reset. During a core reset it
falls with the request but does not rise, and neither it nor the request's
synchronizer is cleared by the reset. The core starts a run when the
synchronized request is high and the copy low while it is idle; a request
that comes while a run goes on is acknowledged and ignored. A request that a
run has taken therefore stays taken through a core reset while the TAP still
holds it. Once the TAP drops it, the acknowledge falls even during the reset,
so the TAP can finish the last handshake, and a request raised during the
reset is taken when the reset ends. A run needs no ``jtag_tck`` edge while it
goes on, and a host may stop the clock in Run-Test/Idle.

The TAP ignores an Update-DR while its request is up, and while the
acknowledge is up and the status shows running. One that comes while the
acknowledge is up and the status shows done or neither, which follows a run
during which ``jtag_tck`` stood still, is kept until the acknowledge falls
and then raised. Any other Update-DR raises the request at once.

The status crosses as three levels, of which one changes at each change of
the core's started and done: the first when started changes alone, the second
when done changes alone, and the third when both change, which a core reset
after a finished run does. The TAP reads started as the first level xor the
third and done as the second xor the third, and shows running as started and
not done. Started rises at the first run after a core reset and stays high,
done falls at each start and rises at each end, and both clear on the
synchronized core reset. The levels follow them one core cycle later. While
the TAP is in reset the levels are held at zero, and they take the core's
state again within four core cycles of its release. The fail bits and failed
change only while done is low, and a core reset leaves them. A capture
therefore shows either the state before a change or the state after it: it
never reads neither running nor done once a run has started, never reads
running after a core reset that follows a finished run, and a capture that
shows done shows the fail bits of the run that ended.

Resets
------

Resets are active low, asserted asynchronously and released through a
two-flop synchronizer in each domain. ``test_mode`` bypasses the
synchronizers.

.. list-table::
   :header-rows: 1

   * - reset
     - domains
     - minimum length
     - ends at the ports
   * - ``rst_core_n``
     - ``clk_core``, ``clk_reg``
     - 16 ``clk_core`` cycles with ``clk_core`` running
     - ``axi_aclk`` gives no rising edge from the third ``clk_core`` edge
       after ``rst_core_n`` falls, and restarts within 4 ``clk_core`` cycles after
       ``rst_core_n`` rises; the AXI4-Lite port may accept a transfer from
       the second ``axi_aclk`` rising edge after it restarts
   * - ``rst_fr_n``
     - ``clk_fr``
     - 8 ``clk_fr`` cycles with ``clk_fr`` running
     - the framer may raise ``fr_valid`` from the third ``clk_fr`` rising
       edge after ``rst_fr_n`` rises
   * - ``jtag_trst_n``
     - ``jtag_tck``
     - 2 ``jtag_tck`` cycles
     - the TAP leaves Test-Logic-Reset no earlier than the second
       ``jtag_tck`` rising edge after ``jtag_trst_n`` rises

The registers that drive SRAM pins, and the enables of the gates in front of
``clk_reg``, the lane pipelines and the BIST pin registers, have no
asynchronous reset. They take their reset value synchronously from a
synchronized copy of their domain's reset (a lane's pipeline gate is held
open, so that its pin registers see the clear), so an asynchronous reset edge
can neither cut a clock pulse short (on ``axi_aclk`` in particular) nor change
a macro input inside its setup and hold window. The minimum lengths include
the two cycles that this synchronized copy needs. The enables of the
configuration, state write mask, load read, counter, BIST sequence and framer
entry gates are decoded from registers that the reset clears at once. A pulse
that a reset edge cuts short there reaches only registers that the same reset
clears, registers whose value is written again before it is read, or the
state write mask. That register's output changes with the registers' clock,
about 1 ns after the macros' early clock, so outside their setup and hold
window.

What each reset does alone:

- ``rst_core_n`` clears the lanes (paused, counters zero, frame counts zero,
  bank requests low), the register block, the BIST sequencer and engines.
  A BIST run stops. Started and done clear on the synchronized reset. The
  BIST start request's synchronizer and the fail bits are kept, and the seen
  copy of the request can only fall during the reset (section Crossings), so
  a request that a run has taken does not start another run after the reset. ``axi_aclk`` stops while it is low. The lanes' bank requests fall with
  the reset. The framer sees them fall through its synchronizers, finishes
  the word on its port, abandons the drain and drops its acknowledges. Its
  busy bit for the lane falls once the abandoned drain's reads have landed.
  The word still on the port is then held in the framer's buffer and holds no
  bank. A lane uses no bank after a core reset until it has seen the framer's
  busy bit for it low. Memory contents are kept.
- ``rst_fr_n`` clears the framer: ``fr_valid`` falls at once and the words of
  an unfinished drain are lost. Every bank that a lane still requests is
  drained again from its first word once the framer leaves reset. Lanes keep
  running and a frame that ends meanwhile may overrun.
- ``jtag_trst_n`` clears the TAP to Test-Logic-Reset with IDCODE selected,
  and withdraws a BIST start request that the core has not yet taken. A
  BIST run that has started goes on, and its result stays readable through
  the register block.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - func
     - all five
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 0, port B clocks on
       ``clk_fr``
   * - shift
     - ``clk_core``, ``clk_fr``, ``jtag_tck`` at 40 ns
     - ``test_mode`` 1, ``scan_en`` 1
   * - bist
     - as func
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 1, port B clocks on
       ``clk_core``

Scan is full scan of every core and framer register, with clock gating, in
16 chains: 15 on the ``clk_core`` root (``clk_reg`` registers with them) and
one on ``clk_fr``, balanced within each clock. The TAP registers are left out
of scan, because they drive test control. No chain ends on a synchronizer's
first stage. The scan ports stand in the RTL, with ``scan_out`` tied low, and
the chains are stitched by location after placement. Once the clock tree is
built, each chain is ordered again along the tree within short stretches,
keeping its registers and its last register, so that a shift seldom crosses
between clock branches.

Floorplan
---------

The core holds six horizontal lane slices, lane 0 at the south, so that each
lane's data flows from its west pins to its east pins inside its own slice.
The macros stand in three columns, each stacked by lane in the order the data
needs them:

- west: reference memory at the slice's south edge facing north (FS), loop
  state A at its north edge facing south (N), with the input stage in the
  channel between their pin edges
- middle: loop state B, facing its slice's channel
- east: result memory, facing its slice's channel

Macros of adjacent lanes stand back to back, with no pins between them. The
register block, TAP, BIST sequencer and clock logic sit at the north edge by
their pins, the framer along the east edge by the ``fr_*`` pins.

Sizes
~~~~~

Utilization is standard-cell area plus macro area over core area. The macros
take 12 x 702.83 x 136.97 + 6 x 784.48 x 118.78 + 6 x 685.49 x 219.77 =
2.62 mm2. With about 1.9 mm2 of cells (to be measured at the first
synthesis), 62% gives a core of (1.9 + 2.62) / 0.62 = 7.29 mm2. A die 1.3
times as wide as tall with a 30 um margin then gives a die of about 3,150 x
2,420 um. Each lane slice is a sixth of the core height, about 393 um, and the
west channel between a slice's two macros is 393 - 119 - 137 - 10 = 127 um.
The outline is fixed at RTL freeze from the measured cell area.

Power
-----

The grid is on Metal5 and TopMetal1, with Metal5 straps across every macro's
Metal4 supply pins. TopMetal2 belongs to the chip and holds nothing of the
block. Supply enters from five TopMetal2 taps per rail, evenly spaced along
the die's horizontal centre line, VDD and VSS taps one strap pitch apart.

The peak workload is every lane at one sample per cycle with loops slewing
while the framer drains. From the kit's typical energies the memories take
about 170 mW, the clock about 90 mW and data switching about 50 mW, about
310 mW or 260 mA, 52 mA a tap. These are estimates from typical-only data.
The static drop limit is 2% per rail at 1.25 times that power, so the drop at
the workload's power must stay under 1.6%.

Decap of at least 4% of the standard-cell area is inserted before detailed
routing. Spare-cell groups of 2% of the cell area stand on a 250 um grid, with
extra groups in the middle of the east column's double macro stacks, so that
no point of the core is farther than 250 um from one.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - release
     - change
   * - 1
     - 1.0
     - first tapeout layout
   * - 2
     - 1.1, 1.1.1
     - an access to an offset that the register table does not name answers
       OKAY, and ``ID`` reads 0x46524402; made as a metal-only ECO on
       release 1.0's layout
   * - 3
     - 1.2, 1.2.1
     - revision 2's function in the RTL, with a new layout of every layer on
       the same outline, pins and supply taps; 1.2.1 is a second layout that
       replaces 1.2's
   * - 3
     - 1.3
     - clock gates on the state write mask, the load read data, the event
       counters, the BIST sequence and the framer buffer entries (section
       Clocks), with the
       input port buffers at their pins, on the same outline, pins and
       supply taps
   * - 4
     - 2.0
     - the RTL of release 1.3 laid out for the 140 MHz grade and signed off
       at 130 MHz, with a shallower clock tree and an earlier port B clock on
       the result memories, on the same outline, pins and supply taps
   * - 5
     - 2.1
     - four RTL repairs (bank order of two requests seen together, ``RUN``
       refusal during BIST, the BIST start handshake and the BIST status
       crossing), with a new layout on the same outline, pins and supply
       taps
   * - 6
     - 2.2
     - three RTL repairs in the BIST start and status logic (a start that
       comes during a run, a core reset while ``jtag_tck`` stands still, the
       status at a core reset), with a new layout on the same outline, pins
       and supply taps

Revision 3 differs from revision 2 in the layout and the clock gates alone. Its RTL is revision
2's change folded into the source, with every indexed read bounded to its
array. A read past an array's end could happen only in states that no
access or sample produces, so no register and no port behaves otherwise. The
clock gates of release 1.3 change no register's value in any cycle. Revision
4 changes no RTL. Revision 5 changes the framer, the register block, the TAP
and the BIST sequencer where they broke a rule of this specification or of the
interface, and nothing else. Revision 6 changes the TAP and the BIST
sequencer in the same way. The interface's Revisions section gives the
differences that software sees.

