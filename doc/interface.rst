MAPUTO-FRD interface
====================

This is what the SoC sees of ``frd`` at its ports and registers. ``L`` is
``LANES`` (6). Each port has a ``sg13g2_buf_4`` driver and a 20 fF load
outside the block.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 130 MHz
   * - ``clk_fr``
     - in
     - 1
     -
     - north
     - framer clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core and register reset, active low
   * - ``rst_fr_n``
     - in
     - 1
     - async
     - north
     - framer reset, active low
   * - ``ch_valid``
     - in
     - L
     - ``clk_core``
     - west
     - lane k has a sample this cycle
   * - ``ch_channel``
     - in
     - 8L
     - ``clk_core``
     - west
     - channel number, lane k in bits 8k+7:8k
   * - ``ch_sample``
     - in
     - 16L
     - ``clk_core``
     - west
     - signed sample, lane k in bits 16k+15:16k
   * - ``ch_frame_start``
     - in
     - L
     - ``clk_core``
     - west
     - a ramp frame starts in this cycle on lane k
   * - ``tc_valid``
     - out
     - L
     - ``clk_core``
     - east
     - lane k sends a correction this cycle
   * - ``tc_channel``
     - out
     - 8L
     - ``clk_core``
     - east
     - channel of the correction
   * - ``tc_phase``
     - out
     - 16L
     - ``clk_core``
     - east
     - new channel phase, one flux quantum full scale
   * - ``fr_valid``
     - out
     - 1
     - ``clk_fr``
     - east
     - a result word is offered
   * - ``fr_ready``
     - in
     - 1
     - ``clk_fr``
     - east
     - the reader takes the word
   * - ``fr_data``
     - out
     - 32
     - ``clk_fr``
     - east
     - result word ``{phase, tag, amplitude[14:0]}``
   * - ``fr_lane``
     - out
     - 3
     - ``clk_fr``
     - east
     - lane of the word
   * - ``fr_channel``
     - out
     - 8
     - ``clk_fr``
     - east
     - channel of the word
   * - ``fr_last``
     - out
     - 1
     - ``clk_fr``
     - east
     - last word (channel 255) of a lane's bank
   * - ``axi_aclk``
     - out
     - 1
     -
     - north
     - forwarded register clock, 65 MHz, which clocks the AXI4-Lite master
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``,
       ``axi_awprot[2:0]``
     - in, out, in, in
     -
     - ``axi_aclk``
     - north
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``,
       ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``axi_aclk``
     - north
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``axi_aclk``
     - north
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``,
       ``axi_arprot[2:0]``
     - in, out, in, in
     -
     - ``axi_aclk``
     - north
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``,
       ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``axi_aclk``
     - north
     - read data channel
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - in
     - 1 each
     - ``jtag_tck``
     - north
     - IEEE 1149.1 test access port
   * - ``jtag_tdo``
     - out
     - 1
     - ``jtag_tck``
     - north
     - test data out, changes on the falling edge of ``jtag_tck``
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 1 in scan test: clock gates open, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - 1 to shift the scan chains
   * - ``scan_in``
     - in
     - 16
     - chain's clock
     - north
     - scan chain inputs (chain 15 on ``clk_fr``)
   * - ``scan_out``
     - out
     - 16
     - chain's clock
     - north
     - scan chain outputs

Lane k's west and east pins lie within lane k's slice of the die, in bit
order. ``axi_awprot`` and ``axi_arprot`` are accepted and ignored.

Channelizer port
----------------

In each ``clk_core`` cycle lane k may take one sample (``ch_valid[k]`` high),
with no backpressure. ``ch_frame_start[k]`` marks the first cycle of a ramp
frame, with or without a sample in it. A channel must not return to the same
lane within 23 cycles of its last sample (24 cycles apart or more).

Tone-correction port
--------------------

A sample taken by the port at rising edge ``n`` gives its correction on
``tc_*`` from rising edge ``n + 18`` for one cycle: ``tc_valid[k]`` high,
``tc_channel`` the sample's channel and ``tc_phase`` the channel's new phase.
The latency is 18 cycles for every processed sample. Dropped samples give no
correction. Corrections leave in the order of their samples.

A sample is dropped, and counted, when:

- its lane is paused or waiting for a frame start after a resume (drop
  counter)
- its channel was accepted by the lane in one of the 23 cycles before
  (early-return counter)

Framer port
-----------

The framer port is a valid/ready stream on ``clk_fr``. A word moves on a
rising edge where ``fr_valid`` and ``fr_ready`` are both high. Once
``fr_valid`` is high, it and ``fr_data``, ``fr_lane``, ``fr_channel`` and
``fr_last`` hold until the word moves, except when ``rst_fr_n`` asserts.

A lane's bank is sent as 256 words, channels 0 to 255 in order, with
``fr_last`` on channel 255. Banks of different lanes never interleave. The
framer serves waiting lanes in round-robin order after the lane it served
last, starting at lane 0 after ``rst_fr_n``. A lane's banks leave in the order
they are handed over, except that bank 0 may leave first when bank 1 was
handed over in the core cycle before it. An idle framer offers its first
word within 8 ``clk_fr`` cycles of a hand-over. With ``fr_ready`` held high it
sends a word every cycle within a bank and leaves at most four cycles between
banks.

A result word is ``fr_data[31:16]`` the phase, ``fr_data[15]`` the frame tag
and ``fr_data[14:0]`` the amplitude, each after the channel's last sample of
the frame. The tag is bit 1 of the lane's frame count. A word whose tag is
not that of its bank's fresh words belongs to a channel with no sample in the
frame. An old word carries the fresh tag in these cases:

- it is left from four frames before, because the bank's previous frame wrote
  no result for the channel (an overrun, a pause, or no sample of the channel
  in that frame either)
- in frame 1 after BIST, it is the BIST pattern (0, tag 0)
- in frames 1 and 2 after ``rst_core_n``, it was written before the reset
  with the same tag

Frame and bank rules
~~~~~~~~~~~~~~~~~~~~

- A frame's bank is handed over 19 cycles after the frame start that ends it.
- A frame that starts while the framer still holds the lane's other bank is
  an overrun. It is counted, its samples are processed and corrected, and no
  bank of it is sent.
- A lane that is paused during a frame sends nothing of that frame.
- The shortest frame that never overruns, with all lanes' frames starting
  together and ``fr_ready`` held high, is 2,100 core cycles.

AXI4-Lite port
--------------

The port is an AXI4-Lite slave with a 12-bit byte address and 32-bit data,
timed against ``axi_aclk``. It holds one write and one read at a time.

- A write is accepted when both ``axi_awvalid`` and ``axi_wvalid`` are high:
  ``axi_awready`` and ``axi_wready`` rise together for one cycle.
  ``axi_bvalid`` follows one cycle later for registers, and within 8 cycles
  for ``LOAD_DATA``. It holds until ``axi_bready``.
- A read is accepted with ``axi_arready``; ``axi_rvalid`` follows one cycle
  later for registers, and within 8 cycles for ``LOAD_DATA``. It holds until
  ``axi_rready``.
- ``axi_wstrb`` selects the bytes written. Unselected bytes keep their value,
  also in a memory word loaded through ``LOAD_DATA``.
- A read and a write of one register accepted in the same cycle: the read
  returns the value before the write.
- Responses are OKAY (00) or SLVERR (10). An SLVERR write changes nothing, and
  an SLVERR read returns 0. A write to a read-only register answers OKAY and
  changes nothing.
- Ready rises in the cycle after valid is seen. While a ``LOAD_DATA`` access
  is in progress neither channel accepts a transfer. A ``LOAD_DATA`` read is
  taken alone: offered together with a ``LOAD_DATA`` write, the read goes
  first and the write lands at the stepped address.

``axi_aclk`` gives no rising edge from the third ``clk_core`` rising edge
after ``rst_core_n`` falls, and restarts within 4 ``clk_core`` cycles after
``rst_core_n`` rises. While ``rst_core_n`` is low,
and until the second ``axi_aclk`` rising edge after the clock restarts, no
ready signal of the port is high and ``axi_bvalid`` and ``axi_rvalid`` are
low. A transfer offered from the first rising edge on is accepted.

Registers
---------

Addresses are byte offsets. Reserved bits read 0 and ignore writes. An
offset that is not a multiple of 4 names no register, also inside a
register's word (0x009 is not ``SCRATCH``). An access to an offset that the
table does not name answers OKAY: a read returns 0 and a write changes
nothing, so that a dump of the whole 4 KB window runs through the gaps. SLVERR comes only where the block refuses an
access (a ``LOAD_DATA`` access that cannot reach its memory, and a ``RUN``
write that would set a bit during BIST), as described below.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x46524402
     - block identifier; the low byte is the register map's revision
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x0000FF06
     - [3:0] lanes, [15:8] channels a lane minus 1
   * - 0x008
     - ``SCRATCH``
     - RW
     - 0
     - free for software
   * - 0x010
     - ``RUN``
     - RW
     - 0
     - [L-1:0] run bit of each lane
   * - 0x014
     - ``STATUS``
     - RO
     - 0x0000003F
     - [L-1:0] lane paused, [13:8] lane waiting for a frame start,
       [16] BIST requested or running, [17] BIST done, [18] BIST failed,
       [24] framer parked
   * - 0x018
     - ``BIST_FAIL``
     - RO
     - 0
     - [23:0] one bit per macro, lane k in bits 4k+3:4k (reference, state A,
       state B, result)
   * - 0x020
     - ``LOAD_ADDR``
     - RW
     - 0
     - [7:0] channel, [8] half (reference only), [10:9] target (0 reference,
       1 state A, 2 state B), [14:12] lane
   * - 0x024
     - ``LOAD_DATA``
     - RW
     - 
     - memory word at ``LOAD_ADDR`` (see below)
   * - 0x100 + 0x20k
     - ``RAMP_STEP``
     - RW
     - 0
     - [15:0] ramp position step of lane k
   * - 0x104 + 0x20k
     - ``GAIN_PI``
     - RW
     - 0
     - [15:0] phase gain ``Gp``, [31:16] integrator gain ``Gi``
   * - 0x108 + 0x20k
     - ``GAIN_AO``
     - RW
     - 0
     - [15:0] amplitude gain ``Ga``, [31:16] offset gain ``Go``
   * - 0x10C + 0x20k
     - ``DROP_COUNT``
     - RW
     - 0
     - [15:0] samples dropped while paused or waiting
   * - 0x110 + 0x20k
     - ``EARLY_COUNT``
     - RW
     - 0
     - [15:0] samples dropped as early returns
   * - 0x114 + 0x20k
     - ``OVERRUN_COUNT``
     - RW
     - 0
     - [15:0] frames that overran

Lane registers exist for k = 0 to L-1. Gain words are laid out as the
specification's gains (two 8-bit terms, each off, plus or minus a shift of 0
to 15).

Run and pause
~~~~~~~~~~~~~

A ``RUN`` write accepted at ``clk_core`` edge ``m`` acts from the sample
taken at edge ``m + 1``: a pause still processes the sample and the frame
start of edge ``m`` (a frame start counts there with or without a sample),
and a resume counts a frame start taken at ``m + 1`` but not one at ``m``.
A ``STATUS`` read accepted at edge ``m`` returns the state just before ``m``.
A lane that takes its frame start at edge ``n`` after a resume still shows
waiting to a read accepted at edge ``n + 1``, and no longer from ``n + 2``.

Writing 1 to a lane's ``RUN`` bit resumes it. It then waits for the next
``ch_frame_start`` and processes from that cycle on. Writing 0 pauses it: it
takes no further sample, finishes those in flight, discards its unfinished
frame and reports paused in ``STATUS`` once its pipeline is empty. A write to
``RUN`` that would set a bit while BIST is requested or running answers
SLVERR and changes nothing.

Loads
~~~~~

``LOAD_ADDR`` and ``LOAD_DATA`` reach the lanes' reference and loop-state
memories one 32-bit word at a time. A reference word is loaded as two halves:
half 0 is bits 31:0, half 1 bits 63:32.

- A write of ``LOAD_DATA`` writes the selected bytes into the word at
  ``LOAD_ADDR``. A read of ``LOAD_DATA`` returns that word.
- After each access of ``LOAD_DATA`` with an OKAY response, ``LOAD_ADDR``
  steps on: half first, then channel, for a reference; channel for a loop
  state, whose half bit is ignored and reads 0 after the step. Channel 255
  steps to channel 0 of the same lane and target.
- An access of ``LOAD_DATA`` answers SLVERR, and changes neither the memory
  nor ``LOAD_ADDR``, when the target lane does not report paused, when BIST
  is requested or running, or when the lane or target field is out of range.

Counters
~~~~~~~~

The three counters of each lane stop at 65535. A write of any value to a
counter clears it, whatever the strobes. Times below are ``clk_core`` rising
edges, and an AXI4-Lite transfer is accepted at the edge where its valid and
ready are both high.

- A sample taken at edge ``n`` and dropped is counted at edge ``n + 1``. An
  early return counts the same way, and an overrun at the edge after its
  frame start's sample is taken.
- A read accepted at edge ``m`` returns the count as it stood just before
  ``m``, which holds the samples taken up to edge ``m - 2``.
- A clear accepted at edge ``m`` acts at edge ``m + 1``. The counter then
  holds only what is counted at ``m + 1``: 1 if the sample taken at ``m`` was
  dropped, else 0. This is the sense in which a clear and an event in the same
  cycle leave the counter at 1.

Test access port
----------------

The TAP controller, the 4-bit instruction register (capture value 0001) and
the data-register scans follow IEEE 1149.1. As a TAP inside the SoC it has no
boundary-scan register, and so no SAMPLE/PRELOAD or EXTEST, drives
``jtag_tdo`` in every state and carries no JEDEC maker code. TDO changes on
the falling edge of ``jtag_tck``.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, 0x1FD0_0001; selected after reset
   * - MBIST_START
     - 1000
     - 1 bit, captures 0; Update-DR with a 1 shifted in starts memory BIST
   * - MBIST_STATUS
     - 1001
     - 32 bits captured: [23:0] fail bit per macro, [28:24] 0, [29] running,
       [30] done, [31] failed
   * - BYPASS
     - 1111 and every other code
     - 1 bit, captures 0

``jtag_trst_n`` resets the TAP to Test-Logic-Reset with IDCODE selected.
The TAP leaves reset on the second rising edge of ``jtag_tck`` after
``jtag_trst_n`` rises, so a host holds ``jtag_tms`` high for two cycles after
releasing the reset before it moves the state machine.

Memory BIST
-----------

MBIST_START starts a run unless one is requested or running, in which case it
is ignored; one whose Update-DR comes within three ``jtag_tck`` cycles of a
run's end may be ignored or may start a run. The request reaches the core within 12 ``clk_core`` cycles and one
``jtag_tck`` cycle after Update-DR, and loads and resumes answer SLVERR from
then on. ``jtag_tck`` may stop in Run-Test/Idle during a run. After a run in
which it stood still, the TAP needs about three ``jtag_tck`` cycles to finish
the last handshake; an MBIST_START that comes meanwhile is kept and starts a
run when the handshake ends. A start asked for while the core is in reset
runs once the core leaves reset. A core reset during a run ends it, whether
``jtag_tck`` runs or stands still, and no run starts after it until the next
MBIST_START. A TAP reset does not end a run, and withdraws a start that has
not yet reached the core. From the request on:

- loads and resumes answer SLVERR; a load already accepted finishes
- every lane is paused (its ``RUN`` bit cleared), the framer is parked, and
  the macros are tested with no ``tc_valid`` or ``fr_valid`` raised
- every bank handed over and not fully drained is discarded, and each lane's
  frame count restarts at 0, so the first frame after a resume is frame 1
- ``STATUS`` and MBIST_STATUS show done and the fail bits when the run ends.
  While a run is requested or running, ``STATUS`` bit 16 and MBIST_STATUS
  bit 29 are 1 and done, failed and the fail bits read 0, whatever an earlier
  run left. After a core reset, both show neither running nor done.
  MBIST_STATUS follows the core two or three ``jtag_tck`` cycles late, and a
  capture at a start, an end or a core reset shows the state just before it
  or just after it, never a mix

The lanes stay paused after BIST, because every word of every memory then
holds zero, the background on which March C- ends. A run takes about 6,000
core cycles from the request. While ``rst_fr_n`` is low, a run waits at its
park step for the framer to leave reset and park.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI4-Lite read and write of one register in the same cycle
     - the read returns the value before the write
   * - load to a running lane, or during BIST
     - SLVERR, nothing changes
   * - resume during BIST
     - SLVERR, nothing changes
   * - counter read in the cycle of an increment
     - the read misses it; the next read shows it
   * - counter clear in the cycle of an increment
     - the counter is 1
   * - frame start while the framer holds the lane's other bank
     - overrun: counted, no results written or sent for the frame
   * - BIST start during traffic
     - lanes pause, in-flight samples finish, undrained banks are discarded
   * - channel back within 23 cycles
     - dropped and counted as an early return
   * - channel with no sample in a frame
     - its word keeps its older content (section Framer port gives its tag)
   * - resume in mid-frame
     - samples dropped and counted until the next frame start
   * - ``rst_core_n`` during a drain
     - the framer finishes the word on its port and abandons that drain
   * - ``rst_fr_n`` during a drain
     - the drain is lost and the bank is drained again from channel 0

Revisions
---------

Revision 2 (releases 1.1 and 1.1.1) was a metal-only change on the layout
of release 1.0 (revision 1). Revision 3 (releases 1.2, 1.2.1 and 1.3) has
revision 2's function and register map exactly, with a new layout of every
layer, so its ``ID`` reads 0x46524402 as well. Release 1.3 adds clock gates
that change no register's value and nothing that software sees. Software tells revision 1 from the later
ones by the low byte of ``ID``. Ports, timing, the other registers, the
lanes, the framer, BIST and the TAP are the same in all three.

.. list-table::
   :header-rows: 1

   * - behaviour
     - revision 1 (release 1.0)
     - revisions 2 and 3
   * - ``ID``
     - 0x46524401
     - 0x46524402
   * - read of an offset that the table does not name
     - SLVERR, data 0
     - OKAY, data 0
   * - write to an offset that the table does not name
     - SLVERR, nothing changes
     - OKAY, nothing changes

Revision 5 (release 2.1) has the register map and ``ID`` of revisions 2 to
4. It corrects four cases in which earlier revisions broke a rule above.

.. list-table::
   :header-rows: 1

   * - case
     - revisions 1 to 4
     - revision 5
   * - a lane's two banks handed over within one ``clk_fr`` cycle, after a
       frame drained from bank 1
     - bank 1 can go first
     - bank 0 first
   * - ``RUN`` write with byte 0 unselected, accepted in the cycle in which a
       BIST request lands
     - SLVERR
     - OKAY
   * - MBIST_START after a run during which ``jtag_tck`` stood still
     - ignored until ``jtag_trst_n``
     - starts a run
   * - MBIST_STATUS captured as a run ends
     - can read neither running nor done
     - reads running or done

Revision 6 (release 2.2) has the register map and ``ID`` of revisions 2 to
5. It corrects three cases of the BIST start and status in which earlier
revisions broke a rule above.

.. list-table::
   :header-rows: 1

   * - case
     - earlier revisions
     - revision 6
   * - a second MBIST_START Update-DR a few ``jtag_tck`` cycles after the
       first, ``jtag_tck`` then stopped until the run has ended
     - revision 5 starts a second run once ``jtag_tck`` runs again;
       revisions 1 to 4 run once
     - one run
   * - core reset during a run with ``jtag_tck`` stopped since its
       MBIST_START
     - the run starts again after the reset (revisions 1 to 5)
     - no run until the next MBIST_START
   * - MBIST_STATUS captured as a core reset follows a finished run
     - revision 5 can read running; revisions 1 to 4 read done or neither
     - reads done or neither

Revision 7 (release 2.3) has the register map and ``ID`` of revisions 2 to
6. It corrects one case of the BIST start, brought in by revision 6, in which
that revision broke a rule above.

.. list-table::
   :header-rows: 1

   * - case
     - revision 6
     - revision 7
   * - MBIST_START during a core reset that follows a run during which
       ``jtag_tck`` stood still, with ``jtag_tck`` stopped again after its
       Update-DR
     - the run starts only once ``jtag_tck`` runs again
     - the run starts once the core leaves reset

