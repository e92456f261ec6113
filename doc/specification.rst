=========================
Salalah-LRM specification
=========================

Salalah-LRM is the receive-side lane-degradation remapper for one chip-to-chip
link of the inference accelerator. It receives sixteen lanes of 32-bit words
from four PHY quads, locks and checks each lane, deskews the lanes into the
core clock, routes them through a crossbar and packs them into a 512-bit
output stream. Programs are compiled to fixed arrival cycles, so when a lane
fails the block moves to a precompiled fallback striping on a scheduled core
cycle and keeps each word on its compiled cycle at reduced width. The chip
carries eight instances, one per link.

The block is built in ASAP7 for a 1.0 GHz core clock as four lane-group
partitions and a top, with 26 SRAM macros. Setup is signed off at SS (0.63 V,
100 C) and hold at SS and FF, with 5% OCV. The three modes (full rate, reduced
rate and scan shift) are signed off on one routed database per level, with no
mode-specific ECO. Ports, registers, resets, link framing and the scan
protocol are given in Salalah-LRM interface, and the requirements on the chip
in Salalah-LRM integration notes. Where the design departs from its plan, the
reason is given in place, and the findings behind the changes are listed in
Salalah-LRM design review. A figure measured on the design names the run that
made it.

=================================  ==================================================
Item                               Value
=================================  ==================================================
Link lanes                         16, in four partitions of ``LANES`` = 4
Output                             512-bit words of 16 slots of 32 bits, with a
                                   16-bit slot tag
Clocks                             core 1.0 GHz, link 1.0 GHz at full rate and
                                   625 MHz at reduced rate
Throughput                         1 word per core cycle at full rate and full
                                   width, 15/16 with one lane failed, 5/8 at
                                   reduced rate
Latency, PHY pin to ``out_data``   14 core cycles at full rate and 18 at reduced
                                   rate, at most 23 with one lane failed, at zero
                                   deskew and hold (limit 24)
Lane FIFO                          32 entries per lane
Release buffer                     512 words, release delay 1 + hold
Fallback configurations            full width and each single-lane failure, per
                                   rate, in two banks
=================================  ==================================================


Levels and names
================

The lane-group partition ``lrm_quad`` is hardened once and placed four times
(``u_quad0`` to ``u_quad3``) in the top ``salalah_lrm``. Lane i of partition q
is physical lane ``LANES*q + i`` of the link, and lane maps use these numbers.
The sizing parameter ``LANES`` is a constant of the package ``lrm_pkg``,
because the hardened partition is instantiated without a parameter override.
All widths follow it, and the output word stays 512 bits. The figures in this
document are for ``LANES`` = 4, which the first synthesis confirmed (see Cells
and threshold voltage mix).

=================  ======  ====================================================
Constant           Value   Meaning
=================  ======  ====================================================
``LANES``          4       lanes per partition
``QUADS``          4       partitions
``NUM_LANES``      16      link lanes, ``QUADS*LANES``
``SLOTS``          16      32-bit slots in an output word
``PERIOD``         64      link slots per marker period, 2 marker slots and 62
                           data slots
``TAG_W``          12      sequence tag width, {period[5:0], slot[5:0]}
``FIFO_DEPTH``     32      entries per lane FIFO
``READ_WINDOW``    28      largest FIFO fill that a read accepts
``CYCLE_W``        24      width of the cycle count
``MIN_LEAD``       16      minimum lead in core cycles from an arm to its
                           switch
``RELEASE_DEPTH``  512     words in the release buffer
``HOLD_LIMIT``     500     largest hold that the release buffer serves
=================  ======  ====================================================

The kit's simulation models of the three macros cannot be used. The 32x46
model ORs writes into the array and does not compile, and the 128x64 model is
empty. Each macro therefore has the project's own model with plain overwrite,
with two clocks for the 32x46, for RTL and netlist simulation alike.


Clocks and modes
================

=====================  =========================  =======  ==================================
Clock                  Top port                   Period   Domain
=====================  =========================  =======  ==================================
``core_clk``           ``core_clk``               1.0 ns   top logic, registers and the read
                                                           side of each partition
``lnk_full_clk_<q>``   ``lnk_full_clk_0`` to _3   1.0 ns   link side of partition q at full
                                                           rate
``lnk_red_clk_<q>``    ``lnk_red_clk_0`` to _3    1.6 ns   link side of partition q at
                                                           reduced rate
``reg_clk``            ``reg_clk``                4.0 ns   register port front end
``scan_clk``           ``scan_clk``               10.0 ns  shift only, all flops
=====================  =========================  =======  ==================================

The link clocks of a quad come from the quad's source and are asynchronous to
``core_clk``, to ``reg_clk`` and to the other quads. Their average frequency
must nevertheless follow the core clock, as Salalah-LRM integration notes,
Clock requirements, requires.

Clock muxes
-----------

Each partition has one three-input ``lrm_clock_mux`` that drives its whole
link domain. It passes ``lnk_red_clk`` when the rate select says reduced,
otherwise ``lnk_full_clk``, and ``scan_clk`` while ``scan_en`` is high. The top
has two-input muxes of the same design on ``core_clk`` and ``reg_clk``, which
pass ``scan_clk`` while ``scan_en`` is high. Each mux output is the root of one
clock tree that serves all modes with the same buffers.

Each input has an enable synchronizer clocked by that input, two stages on the
rising edge and the enable flop on the falling edge. The enables are
interlocked so that at most one is on. The gating and combining stages are
NAND gates of one kit cell per mux (NAND2x1 in LVT in the top, NAND3x2 in RVT
in the partition), so that the rise and fall delays of the two stages cancel
and the output duty cycle follows the input. The mux output is the combining
stage's output.

Two equal stages cancel only where they switch through the same transistors
and see the same loads and input slews. Each gate therefore takes its clock on
the pin by which the combine takes that gate's output (input 0 on A, input 1
on B, input 2 on C). The combine drives a single buffer beside it, the root of
the clock tree, whose input load is near a gate's. Each gate's clock pin is
driven by a pair of small SLVT inverters beside it (INVx1), which drives that
pin alone, so that the gate receives slews like those that it passes to the
combine. The mux's flops take the input through a buffer of their own, from the node
that feeds that pair, so that the enable still changes well after the gate's
clock pin has fallen (by the flop buffer and clock-to-output less the pair's
delay, over 20 ps at either corner). The gates between the mux's flops (the
request, pulse limiter and scan state logic) are placed with the mux cells,
because a gate's enable pin that drives a long net slows its output, and the
combine's clock arc then carries that slew. The two wires from the scan
clock's root pair to the west and east halves of the partition row have
double width and spacing, so that the halves' first inverters see a short
ramp.
Between each clock port and that pair, the clock path is built of pairs of
equal SLVT inverters (INVx4 at the partition's inputs, INVx8 at the top's
inputs and along the scan clock's route, and INVx2 in the scan clock's delay
chains), because a buffer's two stages differ and each buffer adds its own
error. A pair's first inverter sits by its loads, except on ``reg_clk``, whose
pin is 96 um from the register mux: there the first inverter stands 70.7 um
along the pin's wire, so that the ramps that the wire gives the two
inverters leave +1.4 ps at SS and +1.3 ps at FF on the high phase, which
offsets the register mux's own gate and combine for an ideal edge at the
pin (run record Salalah-LRM: duty-cycle distortion at the clock muxes,
Release 1.7). In layout 15, built with buffers, the error reached 3.6 ps on a
full-rate input and 39 ps on ``scan_clk`` at the register mux, at SS. The
cells were chosen by a sweep of the kit's NAND and inverter cells at SS and FF
(run record Salalah-LRM: duty-cycle distortion at the clock muxes). The
residual duty-cycle error and the shortest phases are measured on the final
netlists by the clock switch simulation (Verification), against half the
faster selected period with no tolerance.

The mux flops are non-scan and are cleared asynchronously by ``rst_por_n``
alone: both synchronizer stages of every input, the enable flops, the domain
scan enable flop and the pulse limiter's flops. No domain reset reaches them, so the selected clock keeps running
through a domain reset and the synchronous resets behind it get their edges.
In the plan a domain reset cleared them, which stopped the clock that its own
reset needed and could cut a clock phase short.
After ``rst_por_n`` only the selected input is needed to start the output,
within 4 of its rising edges (3 unless the release falls in the recovery
window of the first synchronizer stage), so a stopped input cannot lock a mux.

The mux also sequences its domain's scan enable. Entering shift, the
functional clock is disabled, then the domain scan enable rises, then
``scan_clk`` is passed. Leaving shift, the order is reversed. The flops of a
domain use that scan enable, which is constant 0 in the functional modes. The
partition's link mux takes the raw ``scan_en`` and drives the enable of chain
0. The partition's core-domain flops take the top core mux's scan enable
through the port ``scan_en_core``. The pulse counts that follow are part of
the tester protocol in Salalah-LRM interface, Scan.

Each functional input also has a pulse limiter for scan capture. Two
non-scan flops on the input's rising edge count the pulses that pass while
its enable is on, up to two, and are cleared while the input is not
requested. With ``test_mode`` high, the enable flop loads 0 on the falling
edge after the second pulse, so both pulses are full width and the output
then stays low. Two pulses give a launch and a capture at the functional
period, which serves stuck-at patterns and transition patterns alike, and
more would only lengthen the sequential depth that pattern generation must
follow. A stopped input stays held against the other inputs until its
request is withdrawn, so ``scan_clk`` is passed only after the functional
synchronizer has seen ``scan_en``, as without the limiter. ``test_mode``
enters each functional input through a two-stage synchronizer of its own,
cleared by ``rst_por_n``, since it is a chip pin with no timing to any of the
clocks. With ``test_mode`` low the count has no effect and the mux behaves as
described above. The count reads a copy of the enable flop, because the
constraints hold the enable flop itself by case analysis, which would leave
the count untimed. The limiter's two paths, from the copy to the count flops
and from the count flops to the enable flop, are half-cycle paths on the
input's own clock and are timed in the full and reduced modes. Without the
copy the core mux's count took the enable's change 33 ps after the rising
edge at SS in layout 14, and the clock switch simulation saw 3 capture
pulses there.

Rate select
-----------

The rate is chosen at link training with the link held in reset. Each
partition holds it in ``lrm_rate_hold``, a non-scan kit flop on ``core_clk``
that ``rst_por_n`` clears to full rate. The flop loads ``cfg_rate``
(CTRL.rate) while ``rst_lnk_n``, seen through a two-stage synchronizer on
``core_clk``, is low, and holds its value otherwise. While the partition's
core reset is asserted as well, it loads full rate, the reset value of
CTRL.rate. A core reset alone therefore cannot change the rate of a
running link. The power-on clear is needed because ``core_clk`` reaches the
flop only after ``rst_por_n`` has risen, so without it the link muxes would
start on an unknown select. ``rst_por_n`` also clears the flop's two-stage
link reset synchronizer (``lrm_sync_clear``) to a running link, so the flop
keeps its cleared value until the synchronizer has seen the link reset and a
four-state simulation sees no unknown select. The flop replaces the latch of the plan, which no timing mode
could clock. It drives the link mux select and, registered,
``sts_rate``.

Modes
-----

The modes are ``full`` (``scan_en`` = 0, link muxes on ``lnk_full_clk``, with
``core_clk`` and ``reg_clk``), ``reduced`` (the same on ``lnk_red_clk``) and
``shift`` (``scan_en`` = 1, ``scan_clk`` on all trees). The constraints set
the mode by case analysis on the mux enable flops and on the rate hold flop,
with the reason written beside it.


Resets
======

Resets are active low and asserted asynchronously. Each domain has one reset
synchronizer (``lrm_reset_sync``, non-scan, asynchronous assertion and
synchronous release), and its logic resets synchronously from it, because no
ASAP7 scan flop has an asynchronous reset. ``lrm_core_reset`` holds the core
reset synchronizer and its distribution stages. Levels and Gray counts cross
between domains through two-stage synchronizers (``lrm_sync``,
``lrm_gray_sync``).

=================  ============  ==================================================
Reset              Domain        Structure
=================  ============  ==================================================
``rst_core_n``     core          A 3-stage synchronizer on the core mux output,
                                 then two register stages. The second is copied
                                 once per top unit and once per partition
                                 (``core_rst_sync_n``), so that all core
                                 registers leave reset in the same cycle.
``rst_lnk_n_<q>``  link of       ``rst_lnk_n & core_rst_sync_n`` is synchronized on
                   partition q   the link mux output with 4 stages
                                 (``link_rst_n``), and ``link_rst_n`` on
                                 ``core_clk`` with 3 stages (``read_rst_n``), so
                                 the read side leaves reset after the write side.
``rst_reg_n``      reg           A 3-stage synchronizer on the reg mux output.
``rst_por_n``      clock muxes   Clears the mux enable flops asynchronously.
                                 Power-up only.
=================  ============  ==================================================

A lane FIFO has a joint reset, because a pointer cleared on one side alone
jumps by many Gray bits under the other side's synchronizer. The link reset of
a partition therefore also holds the read side of its FIFOs, and the core
reset also holds their write side, so both pointers restart together. After a
link reset alone the lanes of that partition are not valid until they have
relocked and their read side has been armed again. Because the FIFO is
addressed by sequence tag, the restarted lane is aligned to the other lanes
without further action. What each reset alone does, its minimum length and
the port behaviour during reset are given in Salalah-LRM interface, Resets.


Data path
=========

Lane receive path
-----------------

Each lane is processed on the link clock of its partition. The link pipeline
from the PHY pin to the FIFO write is 4 link cycles.

``lrm_lane_align`` takes the PHY word and valid into a capture register on the
falling edge of the link clock, and ``in_word`` and ``in_valid`` load it on
the next rising edge, so the word keeps its cycle in the link pipeline. The
PHY launches each word beside its clock and may change it at the rising edge
at the pins, before that edge reaches the end of the link tree, while the
falling edge comes inside the word's valid window at both rates and corners
(Timing budgets). Only valid words advance its 64-bit window, which holds the
current word above the previous one. A reset does not clear it, and it is
unknown at power-up, so the first lock after either can take one marker period
more. In SEARCH it looks for the alignment marker at all 32 bit offsets, and
the lowest matching offset wins. A hit moves it to VERIFY with that offset and
a count of one. In VERIFY and LOCKED the next marker is expected 64 valid
words later at the same offset. In VERIFY a good marker increments the count
and the lane locks when the count reaches CTRL.lock_count (values below 2 act
as 2), while a miss returns to SEARCH, which goes on with the next valid word.
In LOCKED each missing marker is a marker loss, and three consecutive losses
return to SEARCH. The word at offset k, window[k+31:k], passes a barrel
shifter with flags for the marker words M0 and M1.

``lrm_lane_descramble`` descrambles data words. Marker words pass unchanged and
stay out of the descrambler history.

``lrm_lane_crc`` accumulates the CRC of the 62 data words of each marker period
and compares it with the M1 word of the next period. A period is judged only
when its opening M1 was written as valid data, so the first period after lock
is not judged. A mismatch gives one error pulse.

``lrm_lane_health`` counts CRC errors and marker losses in 8-bit saturating
counters and fails the lane when either count reaches CTRL.fail_limit (0 acts
as 1). The failed flag holds until the next link reset of the partition. The
counts cross to the core domain in Gray code. Health only reports, and the
block does not switch by itself, because the far end must switch on the same
cycle.

``lrm_lane_fifo`` writes the lane into its two-clock SRAM
(``fakeregfile_32x46`` behind ``lrm_fifo_ram``). A lane carries valid
data from the first good M0 after lock. From then on each aligned word,
markers included, is written, one entry per valid link word. Each bit of
CTRL.lock_count and CTRL.fail_limit enters the link domain through a two-stage
synchronizer.

======  ===========  ================================================================
Bits    Field        FIFO entry
======  ===========  ================================================================
31:0    word         descrambled data word, or the marker word
43:32   tag          sequence tag {period[5:0], slot[5:0]}
44      ctrl[0]      marker word
45      ctrl[1]      on an M1 entry, the CRC of the period that this marker closes was
                     bad
======  ===========  ================================================================

The write address is tag[4:0]. The write side's tag counter is loaded from
each good M0 with {period[5:0], 6'd0} and increments by one per word. The count
of written entries (tag + 1, low 6 bits) crosses to the core domain in Gray
code through a two-stage synchronizer, together with a ``write_active`` level
that is low while the write side is in reset, unlocked or waiting for its
first M0.

Partition read side
-------------------

On the core clock each partition reads all its lanes on the read strobe
``seq_rd`` with the tag ``seq_tag``, both captured by the partition input
register. The read cycle R of a read is the cycle in which that register holds
the strobe. Each lane reads RAM address seq_tag[4:0] and checks the entry one
cycle later::

    lane_valid = armed & present & (entry.tag == seq_tag) & !entry.ctrl[0]
    present    = 1 <= (wr_count_sync - seq_tag[5:0]) mod 64 <= 28

A lane is armed by a read of slot 0 (seq_tag[5:0] = 0) that finds its entry
present with the right tag, once its synchronized ``write_active`` has been
high for 4 core cycles. An armed lane checks every read. A checked read that
finds the entry not present or with another tag is a FIFO error. It gives a
one-cycle pulse on ``sts_fifo_err``, which is reported as a lane failure, and
disarms the lane. A disarmed lane is checked again at each read of slot 0, so
it re-arms at the first one that finds its entry and gives a FIFO error at
each one that does not. A lane is also disarmed while ``write_active`` is low.
A lane whose synchronized ``write_active`` has not been high for 4 core cycles
is not checked.
A FIFO that runs under or over therefore passes no stale word as data. Marker
slots are read like data slots but give no valid lane word, and the schedule
accounts for them. ``lane_data`` and ``lane_valid`` are registered outputs in
R + 2.

Crossbar
--------

``lrm_xbar`` registers the 16 lane words and valids in the top input register
in R + 3, together with the selects, and routes them to the 16 output slots in
its output register in R + 4. R + 3 is the select stage, and for a switch it is
the cycle S. Output slot j takes lane ``sel[j] = map[(j - p) mod 16]``, where
``map`` is the lane map in use and p is the gearbox phase of that read. The
selects are computed in the cycle before the select stage from the
configuration in use in it, so the selects and the phase program change on
the same edge. They are held in registers replicated per slot and per byte to
bound the fan-out.

Gearbox
-------

``lrm_gearbox`` merges the slots of successive crossbar words into 512-bit
words in one stage, and a word is complete in its output register in
t = R + 5 of the read that completes it. For a data read with phase p and N
lanes in use, slots j >= p complete the current word. If p + N >= 16 the word
{xbar[j] for j >= p, acc[j] for j < p} is emitted, and slots j < p with
j - p + 16 < N start the next word in the accumulator. At full width (N = 16)
p is always 0 and each data read emits one word. A word is released only if
every one of its 16 slots came from a valid lane word. Otherwise it is dropped
and leaves a gap, a cycle without ``out_valid``.

Release buffer
--------------

``lrm_release`` releases each word with ``out_slot`` = t[15:0] at a fixed
release delay D = 1 + hold after t, where hold is SCHED.hold as taken at the
``sched_sync`` that started the reads.

* Hold 0 bypasses the buffer. The word goes from the gearbox to the output
  registers and is on ``out_data`` in t + 1.
* Hold 2 to 500 goes through the time-addressed buffer. The word is written at
  address t mod 512 with a valid flag (512 flag flops). The read side looks up
  address (u + 2 - hold) mod 512 in the cycle with count u, and a word found
  there is cleared from the flags and is on ``out_data`` in t + 1 + hold.
* Hold 1 cannot be served, because the shortest path through the macros takes
  three cycles. Hold 1 and holds above 500 are a schedule error (STATUS[3] and
  its interrupt), and while a schedule error stands no word is released.

Bank is address[0] and row is address[8:1]. Each bank is four
``fakeram_256x128`` side by side behind ``lrm_release_ram``, one per 128-bit
quarter of the word. Successive writes and successive reads alternate banks
whatever the tags and gaps, so a write that meets a read in its bank waits one
cycle in a single staging register, with a bypass to the read side. A write
that could take neither path would be lost and raise the schedule error
interrupt, which the protocol model shows cannot happen at a fixed D. The
output registers ``out_valid``, ``out_data`` and ``out_slot`` follow the read.

The plan's gearbox of two stages and release delay of 3 + hold are shortened
to bring the worst latency with one lane failed within 24 cycles. The plan's
buffer addressed by slot tag is replaced because, with tag gaps, three
successive reads could hit one bank and lose a word.

Tables
------

``lrm_tables`` holds the fallback lane maps and gearbox phase programs in two
``fakeram7_128x64`` behind ``lrm_table_ram``, table 0 for lane maps and table 1
for phase programs. The row address is {bank, rate, config[4:0]}. Config 0 is
full width (N = 16), config c from 1 to 16 means that physical lane c - 1 has
failed (N = 15), and higher configs are invalid.

===================  ==========================================================
Table                Row content, 16 entries of 4 bits (entry k in bits 4k+3:4k)
===================  ==========================================================
0, lane map          Entry k is the physical lane of logical lane k, for k < N.
                     Other entries are unused.
1, phase program     Entry c is the fill level p_c (the gearbox phase) for the
                     c-th data read of a 16-read cycle. The canonical program
                     is p_c = (c*N) mod 16. The programs must be the canonical
                     ones. With another program the words after a switch are
                     undefined.
===================  ==========================================================

Rows are read into shadow registers ahead of a switch. The fetch has priority
over register access to the macros. A register write of a 64-bit row goes
through a holding register, and the write of the high half commits the row.
The tables are not reset. After a core reset the configuration in use is 0
with the identity lane map and all phases 0, so no row is needed to start at
full width.

Sequencer
---------

``lrm_sequencer`` keeps the cycle count, the read schedule, the phase index,
the configuration in use and the armed switch.

``sched_sync`` is registered at its pin inside the block, so that its 500 ps
input delay meets a single register. If c0 is the core cycle in which
``sched_sync`` is high at the pin, the count is 0 in cycle c0 + 1 and
increments from there, wrapping at 2^24, just as if the pin cleared it.
Cycles of the schedule are named by their count value. The chip asserts
``sched_sync`` in the core cycle in which the tag-0 word of a zero-skew lane
is at the PHY pins.

Reads start at the first ``sched_sync`` after a core reset. That
``sched_sync`` also takes SCHED.deskew, SCHED.hold and the rate in use as they
stand in c0, and the schedule keeps them until the next core reset. A write to
SCHED or a change of rate during traffic therefore changes nothing until the
next core reset and ``sched_sync``. This removes the hazard, found by the
pipeline model, of D changing with words in the buffer.

Read r (r = 0, 1, 2 and so on) reads tag r mod 4096. Its read cycle R is
R0 + deskew + cadence(r) core cycles after c0, which is count
R = R0 - 1 + deskew + cadence(r). R0 is 8 at full rate and 11
at reduced rate (see Latency). At full rate cadence(r) = r. At reduced rate
cadence(r) = 8*floor(r/5) + (0, 2, 4, 5, 7)[r mod 5], so reads fall on 5 of
every 8 core cycles. Read r is a data read when r mod 64 >= 2. The phase index
(0 to 15) is 0 for the first data read after ``sched_sync`` and advances by
one on each data read. All partitions must run at the same rate, which the
sequencer takes from ``sts_rate`` of ``u_quad0``. A later ``sched_sync``
clears the cycle count only (see Salalah-LRM interface, Concurrent requests).

=================  ============================================================
Count              Stage of read r
=================  ============================================================
R                  partition input register holds ``seq_rd`` and ``seq_tag``,
                   FIFO read
R + 1              FIFO entry checked
R + 2              ``lane_data`` and ``lane_valid`` at the partition outputs
R + 3              lane words in the top input register, selects registered
                   (select stage, S for a switch)
R + 4              crossbar output register
t = R + 5          gearbox output register, ``out_slot`` = t[15:0]
t + 1              ``out_data`` at hold 0
t + 1 + hold       ``out_data`` at hold 2 to 500
=================  ============================================================

Switchover
----------

A switchover is armed by a write to ARM that names the configuration, the bank
and the cycle S. The fetch of both rows starts at once and sets a shadow-valid
flag when it lands. S must be the select stage of a data read r with phase
index 0. The m-th data read after ``sched_sync`` (m = 0, 1, 2 and so on) is
read r = 2 + m + 2*floor(m/62), and its phase index is 0 when m is a multiple
of 16. Software computes S from::

    S = (R0 + 2 + deskew + cadence(r)) mod 2^24

At full rate with no deskew this is S = 10 + r, and the first valid S is 12.
The formula is given to software so that the host never tells the far end of
a switch that the block will drop.

In cycle S - 3 the sequencer checks that the read that reaches the select
stage in S is such a read and that the rows have landed. If so, the phase
program goes into use in S - 2 and the lane map in S - 1, and the select
stage works with the new configuration from S. Otherwise the switch is
dropped in S - 3 and reported with reason 2 (reason 1 if the rows have not
landed, which the minimum lead excludes), and the far end, which the host has
already told, switches alone. With the canonical phase programs a switch at
phase index 0 leaves no residue in the accumulator in either direction,
because p_0 = 0 and the read before it completes its word. The acceptance
rules, the refusal reasons and the register timing are given in Salalah-LRM
interface, Switchover arming.

Register port
-------------

``lrm_reg_port`` takes requests on ``reg_clk`` and moves each one into the
core domain through a four-phase request and acknowledge handshake. The
request level crosses through a two-stage synchronizer with the address and
data held stable, ``lrm_csr`` executes the access in the core domain, table
rows included, and its done level returns through a synchronizer. The core
reset also crosses to the register side, so that the port acknowledges
nothing while either domain is in reset. A flag set with the acknowledge and
cleared while ``reg_req`` is low is kept through the core reset. Once the
core domain has left reset, a request that the host holds is issued and
acknowledged when the flag is clear, and acknowledged at once without being
issued when the flag is set, so that every held request gets ``reg_ack`` and
one acknowledged before the reset does not run again. Nothing on the
register side records whether the core ran a request whose done level had
not reached the port when the reset fell, so such a request runs again after
the reset, on the registers' reset values. A TABLE_HI write cut there lands
in row 0 of table 0 as well as in its own row.


Latency
=======

Latency is counted from the core cycle in which a data word is at the PHY pins
to the cycle in which it is on ``out_data`` with ``out_valid``, with zero
deskew and hold. The limit is 24 core cycles at either rate. Fractions at
reduced rate come from the link slot phase, and the figures in parentheses
are whole core cycles.

=================================================  ==========  =============
Stage                                              Full rate   Reduced rate
=================================================  ==========  =============
link pipeline, 4 link cycles                       4.0         6.4
write count through the synchronizer               3           3
margin                                             1           1.6
R0, read cycle after the PHY pin                   8           11
wait for the read cadence                          0           0 to 0.8
read to the partition outputs                      2           2
top input register                                 1           1
crossbar                                           1           1
gearbox                                            1           1
output register, hold 0                            1           1
full width                                         14          17.8 (18)
one lane failed, word completed by the next read   15          19.4 (20)
one lane failed, word across the marker slots      17          22.6 (23)
=================================================  ==========  =============

With one lane failed, the lane words that a data read carries into the
accumulator leave with the word that the next data read completes. The word
that straddles the two marker slots of a period waits for its last slot,
because the two marker reads carry no data. That read comes up to 3 reads
later, 3 core cycles at full rate and about 4.8 at reduced rate plus the
cadence wait, so the worst case is 23 cycles at reduced rate with one lane
failed. The testbench measures each row in its switch and reduced runs, with
the PHY words driven inside the PHY's window: 14 cycles at full rate and full
width, 15 and 17 with one lane failed (a word within a marker period and one
across the marker slots), 18 at reduced rate and 20 and 23 at reduced rate
with one lane failed (release runs of commit 4eb41c7: sign-off's bench on
the RTL and its netlist runs, and ``make bench-netlist`` on the final
netlists of layout 24).


Throughput and marker share
===========================

A marker period has 64 link slots per lane, and the markers M0 and M1 take 2
of them (3.125% of the link). The output carries only data slots, so
throughput is counted in steady state over the data slots of whole marker
periods::

    words per cycle = W / (P * 62 * Tlink / Tcore)

W is the count of valid output words in a window of P whole marker periods,
and Tlink / Tcore is 1 at full rate and 1.6 at reduced rate. The phase program
repeats every 8 periods (8 x 62 data reads are a multiple of 16) and the
reduced cadence every 5 periods (5 x 64 reads fill 512 core cycles), so the
output pattern repeats every 40 periods. P is therefore a multiple of 40, and
W is then exact.

===============================  ===================  ===============  ====================
Case                             Ideal, L lanes       Value at L = 16  Words in 40 periods
===============================  ===================  ===============  ====================
full rate, full width            L/16                 1.0              2,480
full rate, one lane failed       (L - 1)/16           0.9375           2,325
reduced rate, full width         5L/128               0.625            2,480
===============================  ===================  ===============  ====================

The workload run prints ``FIGURE lanes`` (``4*LANES``),
``FIGURE full_rate_words_per_cycle``, ``FIGURE degraded_words_per_cycle`` and
``FIGURE reduced_rate_words_per_cycle``. Each divided by its ideal must reach
1.0.


Floorplan
=========

Partition
---------

The partition's outline is set from its own synthesis. The flow takes the
synthesized cell area, with each plain flop at the size of its scan twin, adds
two hold buffers for each macro input, divides by the utilization of 54% and
adds the four macros with their halos. The core is then the 2:1 rectangle of
that area on whole rows and sites, long side east to west. The partition is
routed on M1 to M6 with its supply pins on M6.

==========================================  =========  ===========================
Item                                        Plan       Built (run)
==========================================  =========  ===========================
cells at synthesis                          22,000     8,946 (quad_full_8)
registers                                              2,093 (first_synthesis)
die                                         116 x 58   89.64 x 44.82 um
                                                       (quad_full_8)
core                                                   87.48 x 42.66 um
                                                       (quad_full_8)
utilization at placement                    54%        54.2% (quad_place_1)
area used after route                                  59.4% (quad_full_8)
==========================================  =========  ===========================

The partition is sliced by lane from west to east, four slices of 21.87 um.
Each slice has its PHY pins on the south edge, its lane logic above them, its
``fakeregfile_32x46`` in the middle band and its ``lane_*`` and per-lane status
pins on the north edge. The macro stands at the east side of its slice in
orientation R0, so that its pin edge faces west into the slice's logic, with
its origin on the common step of sites, rows and M4 tracks (0.432 um in x and
2.16 um in y) so that the router reaches its pins. A 3 um strip at 50% density
west of the pin edge keeps room for the macro's hold buffers. The clock mux
and the link reset synchronizer sit at the south centre beside the clock pins,
so that the three mux inputs enter together. ``core_clk`` enters at the centre
of the north edge, with the shared core-side pins on either side. Each
partition output is driven by a register and each partition input is
captured by a register or a synchronizer.

Top
---

The partitions sit in a row along the south edge over their quads, ``u_quad0``
at the west, and the width is 4W + 3C + 2E for a partition width W, channels C
of at most 12 um and an edge margin E of 5 um for the top's power ring. The
first top placement (top_first_place) was made on the plan's outline of the
partition (116.1 x 58.32 um), since no routed partition existed yet. With the
routed partition (W = 89.64 um) and channels of 11.34 um the rule gives
402.57 um on whole sites of 0.054 um.

The height is a stack of bands, 662 rows of 0.27 um in all. The partitions
stand on rows and the memories on the M4 track nearest their row, so a band
between them need not be a whole number of rows. Up to release 1.3 it
was the plan's stack, with a partition row of 58 um and a crossbar band
estimated at 40 um before any routing, which gave 214.92 um (86,520 um2). The
routed partition is 44.82 um tall, and on layout 24 (top_full_18) the band
between the partitions and the release macros was 67.7 um tall and mostly
empty. The bands are now sized from that layout.

===================================================  ==========  ==========
Band, south to north                                 Layout 24   Release 1.4
===================================================  ==========  ==========
power ring and margin for the top's PHY pins         5.67        5.67
partition row                                        44.82       44.82
crossbar and gearbox band                            67.68       31.50
halo and release macros, ``fakeram_256x128``         86.00       86.00
output registers, ``out_*`` pins and north margin    10.75       10.75
height, on whole rows                                214.92      178.74
die area, um2                                        86,520      71,955
===================================================  ==========  ==========

The crossbar band is set by routing. Each output slot can take any lane, so
the 512 lane bits, the valids and the replicated selects run east to west
across the band, while the rest of the data path runs north. On layout 24 the
most horizontal wires crossing any north-south cut line through the band were
747 (x = 188 um, M2, M4 and M6 together), and the mean over the cut lines every
5 um was 357. Each layer's own worst cut held 362 wires on M4, 166 on M6 and
257 on M2 (``flow/top/band_tracks.py`` on the routed DEF). M4 and M6 offer 20.8 and 15.6 tracks per um of band height.
In a band of 31.5 um they offer 1,147 tracks, so the 747 wires would take 65%
of them at that cut if every one kept to M4 and M6, and M2, which the cells'
pins take first, carried up to 257 on layout 24. Over
the release macros, which block M1 to M4 only, M6 offers another 1,310
horizontal tracks, of which layout 24 used at most 595 at one cut line. The
partitions block M1 to M6, and M7 runs north to south, so the top crosses
them only on M7, with a third of those tracks (5.2 per um of width) kept for
chip routes, and nothing of the data path needs to cross them because the lane
pins lie on their north edges. The band is 31.5 um, what the outline of
72,000 um2 leaves once the other bands keep their layout 24 heights, and each
trial's global route judges it: no overflow, and no hot spot in the band on
the congestion map. The crossbar's selects and lane bits also drop to M5 at
each slot's cells, which the router's congestion shows too. Should the band
overflow, the next outlines take rows from the output band and route the
selects on M6 over the macro row.

The top's own cells took 4,472 um2 on layout 24 (top_full_18), with 2,179 hold
buffers. The crossbar band, the gaps of the macro pairs at 50% density and the
free area east and west of the pairs offer about 30,000 um2 of rows, so the
cells stand at about 15% density outside the macros.

The cells follow the data flow. The lane words leave each partition on its
north edge, lanes 4q to 4q + 3 above ``u_quad<q>``, and run up into the band.
Every output slot takes any lane, so the crossbar gathers in the middle of
the band, where the lane bits from the four partitions meet. Laid out as a
column of cells above each slot instead, every lane bit would cross the whole
width to its 16 slots, about 400 um a bit, where the gathered crossbar takes
each lane bit and each slot about 100 um on average, half the wire. The
gearbox merges the crossbar's slots into the 512-bit word and sits north of
the crossbar in the middle of the macro row, between the pairs of the second
and third quarters, and each 128-bit quarter of the word runs from there on
M6 over the macro row to the gap of the pair that stores it. The pair's
write, staging and bypass logic stands in that gap, where the two banks'
write pins face, and its read side and the ``out_*`` registers stand at the
gap's north end and in the band above the macros under the ``out_*`` pins.
The sequencer, the two table macros (orientation MY, pin edge facing east),
the register unit and the register port sit at the west end next to the
west-edge pins, and the sequencer's read strobe runs east along the band to
the partitions. The global placer puts the cells so from the pins and macros
that it is given. The placed spread of each unit, x and y from 10% to 90% of
its cells in um (trial top_outline_1, ``flow/top/band_tracks.py --cells``):

=================  ===============  ===============
Unit               x                y
=================  ===============  ===============
``u_xbar``         131 to 259       64 to 113
``u_gearbox``      111 to 282       102 to 130
``u_release``      67 to 332        96 to 171
``u_sequencer``    55 to 182        54 to 90
``u_csr``          47 to 124        63 to 84
``u_tables``       22 to 86         78 to 105
=================  ===============  ===============

The top's PHY pins lie on the south edge directly under the partition pins
that they feed. The release buffer stands as four pairs of macros, one pair
(bank 0 and bank 1) for each 128-bit quarter of the word, with 14 um between
the two macros of a pair. Bank 0 stands on the west in orientation R180 and
bank 1 on the east in MX, so that both face their read pins north to the
quarter's output registers and ``out_*`` pins and their write pins south to
the gearbox. The gap of each pair holds, at 50% density, the hold buffers of
both banks. The ``core_clk`` mux sits at the middle of the north edge, with
its trunk running down to the block centre.

The top routes to M7. One third of the M7 tracks across the whole block, over
the partitions too, is reserved for chip routes by routing blockages in
vertical stripes between the top's M7 strap pairs (pitch 9.6 um). The
reserved share is measured on every layout (``verify-layout``). The top's
supply pins are M7 straps outside those stripes, which join each partition's
M6 straps.


Clock trees
===========

core_clk
--------

The limits are 350 ps of insertion delay at the top's sinks, 600 ps at
partition flops, 100 ps of skew across the hierarchy and 80 ps inside a
partition. The root is at the middle of the north edge. A trunk runs down to
the block centre and on to the ``core_clk`` pins at the centre of each
partition's north edge, with the inner two partitions balanced to the outer
ones by delay. At about 0.6 ps per um of buffered route at SS, the arrival at
each partition pin is planned at about 270 ps (estimate).

On the outline of release 1.4 the root stands at y = 176 um and the block
centre at 89.4 um, and the partition pins at 50.5 um. The route from the root
to an outer partition's pin is about 277 um (313 um on layout 24) and to an
inner one about 176 um (212 um), so at 0.6 ps per um the trunk alone gives the
pins about 22 ps less than before. The tree stage aims each branch at a
latency on its wire estimate and makes up the rest with delay buffers. With
layout 24's aims the lower outline read the partition pins 5.8 ps later
(252.3 against 246.6 ps at SS), which put partition flops at 384.8 ps, over
the window (trial top_outline_5), so the partition pins are aimed 7 ps lower.
The aims are set on the tree stage's wire estimate, which the extracted
layout reads lower, so they stand above the limits that flat timing judges:

===========================  ============  =====================  =====================
Sinks                        Aim, ps       Layout 24, SS          Release 1.6, SS
===========================  ============  =====================  =====================
partition ``core_clk`` pins  285 (278)     245.2 to 247.8         240.1 to 241.8
top registers                360           291.9 to 321.4         308.9 to 332.6
``out_*`` registers          325 (355)     294.9 to 306.3         321.6 to 332.6
top memories                 leaf          300.3 to 319.4         312.7 to 329.3
partition flops              pin + tree    369.2 to 379.0         364.2 to 373.3
every sink                                 291.9 to 379.0 (87.1)  308.9 to 373.3 (64.5)
===========================  ============  =====================  =====================

The figures are flat timing (``verify-timing``) on the release 1.3 clone and
on the release 1.6 clone (run top_muxlogic_5), and the aims since release 1.4
are in parentheses. At FF release 1.6 reads 190.0 to 224.1 ps over every sink
(34.1 ps of skew). The branch point of the
trunk at the block centre (x = 201 um) falls between the release pairs of
the second and third quarters, where the macro row leaves 52 um free.

Inside the partition the tree is 121 to 136 ps at SS (quad_first_route). It
was raised with one buffer at the pin to bring it nearer the link tree in
shift. The plan placed every core sink between 300 and 400 ps, a window as
wide as the 100 ps skew limit, with partition flops near its top. The built
top reaches the partition pins at 232 to 237 ps (layout 13), so partition
flops sit at 352 to 366 ps and at most 237 + 136 = 373 ps. The window is
therefore moved down to 280 to 380 ps, which keeps that ceiling 7 ps inside
it. The floor of 280 ps leaves the top's register tree 70 ps below its
350 ps limit, against about 55 ps of skew in that tree. The skew limit of
100 ps across the hierarchy and the insertion limits of 350 and 600 ps stand
as they are and are measured on every layout (``verify-timing``).

Output register branch
----------------------

The output stream has an output delay of 500 ps, counted like every port
budget from the mean clock arrival at the top's registers, which the
constraints take at the register nearest that mean at each corner. A word
meets setup at its pin when

    1.05 x L_out + clock-to-output + route <= 1000 - 500 - 30 + 0.95 x L_ref

and hold when

    0.95 x L_out + clock-to-output + route >= 1.05 x L_ref + 10

for the output register's latency L_out and the reference register's L_ref.
On layout 24 the ``out_*`` registers hung on an early branch, aimed 35 ps
ahead of the other registers on the tree stage's estimate, from the time when
the budget counted from the clock port. Flat timing put them 6.5 ps ahead of
the top registers' mean at SS and 7.6 ps at FF (184.5 against 192.1 ps, run
verify on the release 1.3 clone), and with the derates the hold check above
left them short, so the output ports took 594 hold buffers.

The tree stage's estimate compressed the branch's 35 ps lead to 7.6 ps at FF,
and with L_out equal to L_ref hold would need
clock-to-output + route >= 0.1 x L_ref + 10, about 29 ps at FF, against about
40 ps of clock-to-output, which leaves too little for the aim's error. The
branch is therefore aimed after the registers, so that L_out lands at or
after L_ref. Aimed 15 ps after them (375 ps), the output registers landed
28 ps after at SS and up to 351.5 ps, over the 350 ps limit (trial
top_outline_5). Aimed at 355 ps, they land 10.3 ps after the top registers'
mean at SS (328.5 against 318.2 ps) and 4.9 ps after at FF, at most 332.6 ps
(release 1.6, run top_muxlogic_5). With L_out = L_ref + 14 at SS, setup leaves
470 - 0.1 x L_ref - 1.05 x 14 - 104, about 320 ps, for the route, where
104 ps is the output register's clock-to-output at SS (``SDFHx1``,
estimate). The ``out_*`` registers keep the 350 ps limit of
the top's sinks. They stand next to their pins on the north edge, held by a
placement group in the band between the release buffer and the edge.

Memory clocks
-------------

The memories' clock pins leave the tree while it is built and are then hung
each on a buffer of its own beside the register tree's nearest leaf buffer, so
that they take their edge with the registers around them (300.3 to 319.4 ps
at SS against 291.9 to 321.4 ps for the top's registers, layout 24, run verify
on the release 1.3 clone). Their views are typical only and are derated by
10% at SS and FF, so their inputs ask about 50 ps of hold at FF, more than a
register's clock-to-output and the write logic give, and on layout 24 they
took 405 hold buffers. Clocking them a tree stage earlier would take that
stage off their hold, but a leaf stage is 40 to 50 ps at SS, which puts the
memories under the 280 ps floor of the window and more than 100 ps before
the latest partition flops (379.0 ps). The memories therefore stay at the
registers' latency, and the removal stage takes out those of their hold
buffers that the routed layout does not need.

Link clocks
-----------

The limit is 420 ps from the partition pin through the mux, at both rates and
in shift, with 80 ps of skew in each partition domain. The three mux inputs
enter together at the south centre, so the modes differ only in the short
path from each pin to the mux. The tree is built at about 234 ps at SS
(quad_full_8, flow figures), from the mux's root buffer with the strongest
buffers. The mux cells are held in a region at the south centre, and the
clock path from each pin to the mux is built as Clock muxes describes.

==================  =====================  ======  =====
Tree at SS          Registers              Mean    Skew
==================  =====================  ======  =====
``lnk_full_clk``    230.4 to 236.9 ps      233.5   6.5
``lnk_red_clk``     237.6 to 244.1 ps      240.7   6.5
``core_clk``        125.5 to 134.3 ps      129.3   8.9
``scan_clk``        125.5 to 252.6 ps
==================  =====================  ======  =====

In shift ``scan_clk`` reaches the registers of both trees. The plan's 360 ps
is not used, because in shift both partition clock pins take
``scan_clk`` at once and a 360 ps link tree left the core outputs about 200 ps
short of hold in shift (quad_first_route). The link tree, behind its mux, is
about 100 ps longer than the core tree at SS, 73 ps at TT and 58 ps at FF
(layout 22, sign-off extraction). The top therefore brings ``scan_clk`` to each
partition's ``core_clk`` pin later than to its ``scan_clk`` pin, through the
delay chains on its routes to the scan pins, which are aimed on the tree
stage's estimate.

The two routes split at the top's ``scan_clk`` port and share no stage below
it, so the 5% derates on each route spread the offset between the pins by
about 65 ps each way at SS and 38 ps at FF. The partition's constraints state
the offset that the top delivers as the shift window, by corner:

======  =========================================================
Corner  ``scan_clk`` at ``core_clk`` after ``scan_clk`` at the scan pin
======  =========================================================
SS      3 to 175 ps
TT      7 to 148 ps
FF      12 to 122 ps
======  =========================================================

In shift the partition names the core pin's clock ``core_clk`` (10 ns),
gives it the window's middle as source latency and puts the window's half
width on the uncertainty between ``core_clk`` and ``scan_clk``, so that hold
between the two trees is met at both ends of the window while paths within
one tree carry no share of it. Flat timing (``verify-timing``) measures the
offset at every partition copy at SS and FF, the early arrival at one pin
against the late one at the other, and fails when it leaves the window.

Hold buffers
------------

The hold buffers of the released layouts, each counted at the endpoint whose
hold it repairs (run record Salalah-LRM: hold buffers by cause, on the flow's
extraction): the partition of layout 23, the top of layout 24 (release 1.3)
and the top of release 1.6 (run top_muxlogic_5).

=======================================  =========  ===========  ===========
Class                                    Partition  Top, 1.3     Top, 1.6
=======================================  =========  ===========  ===========
PHY words                                0          0            0
into a synchronizer, in shift            602        19           9
macro data and mask                      244        372          252
macro address and enable                 37         33           11
within one tree                          128        151          0
between trees, in shift                  0          367          65
scan path                                60         267          86
other input ports                        0          358          158
output ports                             0          594          12
partition core-side pins                 29         18           0
total                                    1,100      2,179        593
=======================================  =========  ===========  ===========

The plan allowed about 1,700 in the partition and 1,250 at the top; release
1.1 held 2,220 and 5,841. The PHY words need none, since the falling edge
captures them inside their window. The partition's core-side outputs, which
took 1,211 in release 1.1, need none either, since in shift their budgets
count from the core tree that launches them. What remains in the partition is
mostly the synchronizers' first stages in shift, which pay for the spread of
the shift window. At the top the memories' typical-only views, derated by 10%,
ask 50 ps of hold at FF on every input, and in shift the register port's
inputs and the paths between the register tree and the core tree count from
``scan_clk`` arrivals taken early against registers clocked late. On layout 24
the output registers stood ahead of the reference of their budget, so
``out_data`` took hold buffers too (Output register branch). Over half of the
top's buffers (1,229 of 2,179) sit on paths whose hold slack exceeds the
buffer's own delay.

The top's hold is repaired at the global route, then on the routed wires in
the ECO stage, and a last stage on the routed database removes every hold
buffer whose paths still meet hold without it at SS and FF in every mode.
Each step keeps a hold margin made of the differences measured between the
estimates that it reads and the sign-off figures:

======================================================  =====  ==============================
Difference                                              ps     Measured on
======================================================  =====  ==============================
global route estimate against the routed wires          2      layouts 21 to 24, worst
                                                               endpoint
flow's extraction against sign-off's, worst endpoint    8.8    trial top_outline_3, shift at
                                                               FF, into the table and
                                                               register units (median 0.4)
top timed alone against flat timing                     2.7    layout 24 (13.3 against
                                                               10.6 ps at FF)
removal's estimate against the routed result            6.6    trial top_outline_4, a round
                                                               of 1,169 buffers
======================================================  =====  ==============================

The third difference arises at other endpoints than the second, which covers
it. The global route's repair keeps 11 ps (2 + 8.8) and the ECO stage 9 ps on
the routed wires. The removal stage keeps 12 ps, 3 ps more for its own
estimate, which leaves out the change of load and slew at the joined net's
driver: at 10 ps its routed result read 3.4 ps at worst and the repair round
put back 674 buffers (top_outline_4), at 12 ps it read 11.1 ps and no round
ran (top_outline_5). Up to release 1.3 the global route and the ECO stage kept 10 ps on
an assumed flow-to-sign-off difference of 1 ps (release 1.1), and the
difference of up to 8.8 ps, found on the trial outline, shows why that
margin was needed. The removal stage routes the nets that it joins again and
times the routed result before it is kept. Where hold then falls under 8 ps,
each endpoint under the ECO margin gets one hold buffer at its own pin, in up
to 3 passes and while there are at most 20, because the general hold repair
buffers far beyond them (595 buffers for 2 endpoints on run top_regport_1).
A repair round runs only for more endpoints or for a setup loss of more
than 5 ps at SS, and in it the setup repair runs only for a setup loss and
the hold repair only where hold falls under 8 ps, since the hold repair also
pads endpoints that meet hold narrowly (680 buffers for a setup loss alone
on run top_muxlogic_4).

The partition's own margins are unchanged, and the partition of release 1.6
is that of layout 23.

reg_clk and scan_clk
--------------------

The reg mux sits at the west end next to the register port and drives only the
front end. ``scan_clk`` reaches all muxes. In a partition its pin is at the
south centre beside the link clock pins, so the shift tree is the link tree.


Timing budgets
==============

==================================  ==================================================
Item                                Budget
==================================  ==================================================
setup uncertainty                   3% of each period, which is 30 ps for 1.0 ns
                                    clocks, 48 ps for ``lnk_red_clk``, 120 ps for
                                    ``reg_clk`` and 300 ps for ``scan_clk``
hold uncertainty                    10 ps
PHY inputs at the top's pins        0 to 40% of the active link period (0.40 ns at full
                                    rate, 0.64 ns at reduced rate), from the link clock
                                    at the pin
PHY inputs at the partition pins    0 to 50% of the active link period, from the link
                                    clock at the pin; in shift 40% of ``scan_clk``
partition shift window              ``scan_clk`` at ``core_clk`` after ``scan_clk`` at
                                    the scan pin, by corner (Link clocks)
partition core-side ports           60% of the core cycle outside the partition,
                                    40% inside
output stream                       500 ps output delay on ``core_clk``
``sched_sync``                      500 ps input delay on ``core_clk``
register port                       1.8 ns input and output delay on ``reg_clk``
skew                                80 ps in any partition domain, 100 ps for
                                    ``core_clk`` across the hierarchy
insertion                           ``core_clk`` 350 ps at the top and 600 ps at
                                    partition flops, link clocks 420 ps from the
                                    partition pin through the mux
==================================  ==================================================

The chip gives 40% of the link period at the top's PHY pins. The partition's
constraints take 50% at its own pins, so the top keeps 10% for its port buffer
and the wire to the partition. In the plan both levels took 40%, which left
the top nothing for them (top_first_place). The PHY launches each word beside
its clock, so both levels count these delays from the link clock at the pin.
The capture register takes the word on the falling edge, half a period after
the launching edge at the pin plus the link tree's latency, which lies inside
the window from 50% of the period (with the top's share) to the next rising
edge at both rates and corners, so no hold buffer is needed on a PHY bit at
either level. Every timing exception carries a written reason in the
constraints.


Power grid and IR drop
======================

The static IR-drop limit is 2.5% per rail. The drops of the two levels add, so
the limit is shared out as 1.0% inside a partition and 1.5% at the top. The
top takes the larger share because it carries the current of all four
partitions to its straps and holds most of the macro power over the longest
runs.

=======================  ================  ====================
Macro                    Power, estimate   Per level
=======================  ================  ====================
``fakeram_256x128``      3 mW each         24 mW at the top
``fakeram7_128x64``      1 mW each         2 mW at the top
``fakeregfile_32x46``    1 mW each         4 mW per partition
=======================  ================  ====================

Cell power comes from the activity of the workload run. A partition's analysis
feeds it at its M6 supply pins, and the top's at the ends of its M7 straps on
the north and south edges. The partition drops 0.77% (VSS, 0.66% on VDD) at
31.0 mW (quad_full_8), and the top 0.90% at 196.7 mW with its four
partitions (top_full_16), both estimates since the macros' power is only what
their Liberty files state.


Cells and threshold voltage mix
===============================

SLVT cells may make up at most 25% of the cells of each level, hold buffers
included, and are used only where timing repair needs them. Hold buffers are
not SLVT, since they are added for delay.

===================================  ================  ============================
Item                                 Plan              Built (run)
===================================  ================  ============================
partition cells at synthesis         22,000            8,947 (first_synthesis)
partition cells placed                                 about 9,250 (first_synthesis)
hold buffers added after the tree    1,700, estimate   1,100 (quad_full_9)
partition cells after route                            about 11,000
                                                       (first_synthesis)
partition SLVT share, placed                           0.1% (quad_place_1)
top cells at synthesis               17,000            22,801, 5,754 registers
                                                       (first_synthesis)
top cells placed, before the tree                      about 28,000 (first_synthesis)
top SLVT share, placed                                 5.2% (top_place_1)
block, placed before the trees       105,000           about 65,000 (first_synthesis)
block, placed cells after route      105,000           74,730: 4 x 11,155 and
                                                       30,110 (quad_record and
                                                       top_record, release 1.6)
===================================  ================  ============================

The partition came out well under its plan because every lane unit was
smaller than estimated. With three lanes it would lose a quarter of the
link's throughput, so ``LANES`` stays at 4. The top is over its plan mostly in
the crossbar (about 9,800 cells with the replicated selects) and in the
release buffer's valid bits and read mux (about 7,300). The hold buffers on
macro inputs rest on the macros' typical-only timing views derated by 10%, so
their counts and margins are estimates.


Verification
============

The self-checking top-level testbench is written from this specification and
Salalah-LRM interface, independently of the RTL. It takes its stimulus and
expected words from the test cases of the reference model or from its own far
end, and checks each output word, its cycle and its slot tag. Each
counterexample of the protocol model check becomes a test of its own. The
runs are described in Testbench, Runs, and those whose checks do not yet all
pass are listed with the testbench.

=======================  ==============================================================
Run                      Main checks
=======================  ==============================================================
``workload``             both rates, bit offsets, skew, wraps, a switch and a rate
                         change, the FIGURE lines and the activity for power
``switch``               switches on their cycles at both rates and in both banks, and
                         the worst latency at reduced rate with one lane failed
``reduced``              reduced rate with skews, lock count 3, deskew and odd hold
``resets``, seeds 1, 2   each reset alone and together at its minimum length, at full
                         rate (seed 1) and reduced rate (seed 2)
``errors``               register map, table rows, lane errors and failures, no_row,
                         arm refusals with each reason and ``reg_irq``
``wraps``, seeds 1, 2    release buffer and FIFO wraps, hold 500, schedule errors of
                         hold 1 and 501 before the start, a SCHED write in traffic
``lanes``                every bit offset on every lane, a CRC error, a valid gap and a
                         lock loss on every lane, lock count 5 with missing markers,
                         a bad CRC in the first period after lock, register decode
``wander``               link clock wander of 2 ns both ways at both rates, every word
                         on its cycle
``wander_beyond``        wander past the bound, the lanes that fail with their status and
                         interrupts, and the return of the words
``scan``                 scan tests in traffic at both rates, with the edges that reach
                         the core, reg and link domains in each phase of a load, a
                         capture with ``test_mode`` high, a ``scan_en`` pulse and a
                         return with ``test_mode`` low, and ``test_mode`` changes in
                         traffic
=======================  ==============================================================

The ``scan`` run is made by ``make bench-scan`` on the RTL alone, seeds 1 to 3,
since sign-off also runs each of its bench runs on the final netlist, whose
stitched chains shift chain data where the RTL clocks its logic. The
``errors`` run also takes lock counts 9 and 1. Still planned in the
testbench are lock counts 0 and 15, CTRL writes during traffic, switches to
every single-lane configuration and power-up with late clocks. A table access cannot
meet a fetch at the ports, so that case rests on the protocol model.

The flow adds these checks. The protocol models (``switchover`` and
``pipeline``) run outside CI, and their findings are recorded with the models.
CI runs the floorplan and scan check on the placed partition (aspect,
utilization, macro pin edges and grid, keep-outs, pin sides and lane order,
pin and supply layers, and each scan chain closed on one clock with no
synchronizer in it) and the equivalence step. The whole sign-off runs are
quad_full and top_full. After them ``make signoff`` runs the project's own
measurements on the final layouts of both levels.

=========================  ===================================================================
Target                     What it measures
=========================  ===================================================================
``verify-layout``          SLVT share, partition outline and utilization, top width, channels
                           and edge margins, M7 reservation and the wires in it, pin sides
                           and lane order, macro orientation, grid and pin tracks
``verify-timing``          flat timing of the top with its four partition copies in every
                           mode at SS and FF, insertion and skew of every clock tree
                           against Clock trees, and the offset between each copy's two
                           clock pins in shift against the shift window
``verify-lane-capture``    the link pipeline on the RTL with the PHY words changed 1% of a
                           period after the rising edge at the pins, at both rates: each
                           word in ``in_word`` one link cycle after its launch and in the
                           FIFO 4 cycles after
``verify-scan``            every scan chain traced through both netlists and flushed without
                           delays, then a random load, a capture with ``test_mode`` high and
                           an unload entering shift at a random phase, at full and at reduced
                           rate, from X without delays and with SDF at SS and FF (three seeds
                           each). The loads hold the resets from other domains inactive, which
                           the capture model proves. Each mux output must give exactly 2
                           pulses one period of its input apart, and every unloaded bit must
                           equal a reference with 2 pulses per domain, but for the flops that
                           a crossing between domains masks
``verify-scan-enable``     ``scan_en`` from its pin to the first synchronizer stage of the six
                           muxes against the interface's 2 ns window, and each domain scan
                           enable to every scan flop of its domain against the first capture
                           pulse and the last shift edge, in flat timing at SS and FF
``verify-clock-switch``    200 switches of the six clock muxes at random phase between rates
                           and into and out of shift, with stopped inputs and resets at
                           random phase, and scan tests in which every capture with
                           ``test_mode`` high must give exactly 2 pulses at each mux output,
                           on the final netlists with SDF at SS and FF. Every phase is judged
                           against half the faster selected period with no tolerance, and
                           the run reports the shortest phases, glitches, unknowns and the
                           duty-cycle error, in the capture windows too, with each stage's
                           share of that error
``verify-power-up``        four-state simulation from power-up with SDF at SS and
                           ``test_mode`` low, in which no control output, mux output, mux
                           enable, test mode synchronizer or pulse count flop may stay
                           unknown
``verify-tests``           each of these checks on damaged copies of the final layouts
=========================  ===================================================================

The flat timing reads the top's constraints with the partitions' own
exceptions for each copy, and the top's exceptions at the partition pins are
taken through the pins, since a pin inside the hierarchy ends no path. Each
check's description lies beside it in ``verify/``, and CI runs each check's
tests on hand-written inputs.

The equivalence step proves the placed partition netlist, after scan swap and
stitching, equal to the RTL from the power-on, link and core resets with scan
off. In that proof the scan enable of chain 0 is taken from the held port
``scan_en_core`` rather than from the link mux's scan state flop. A separate
proof on the clock mux alone shows that this flop stays low after the
power-on reset while ``scan_en`` is low, which makes the substitution sound.
The tools notes give the detail and name the tool that runs each step.


Open items
==========

Clock mux duty errors
   Every mux output has phases under its floor, half the faster selected
   period: 497.9 ps at the core mux and 499.2 ps at the link muxes against
   500 ps, and 1,998.9 ps at the register mux against 2,000 ps. Against
   release 1.4 the duty error is worse at FF on ``core_clk`` and
   ``scan_clk`` at ``u_core_mux`` (-0.6 and -0.5 ps) and on ``scan_clk`` at
   ``u_reg_mux`` (-0.3 ps) (run record Salalah-LRM: duty-cycle distortion
   at the clock muxes, Release 1.7).

Testbench in the four-state simulator
   The run ``wander_beyond`` fails there, with no lane failing past the
   wander bound, while it passes in sign-off's simulator (``tb/pending``).
