=========================
Salalah-LRM specification
=========================

Salalah-LRM is the receive-side lane-degradation remapper for one chip-to-chip
link of the inference accelerator. It receives sixteen lanes of 32-bit words
from four PHY quads, locks and checks each lane, deskews the lanes into the
core clock, routes them through a crossbar and packs them into a 512-bit
output stream. Programs are compiled to fixed arrival cycles. When a lane
fails, the block therefore moves to a precompiled fallback striping on a
scheduled core cycle and keeps each word on its compiled cycle at reduced
width. The chip carries eight instances, one per link.

The block is built in ASAP7 for a 1.0 GHz core clock, with about 105,000
placed cells and 26 SRAM macros. Setup is signed off at SS (0.63 V, 100 C) and
hold at SS and FF, with 5% OCV. All three modes (full rate, reduced rate and
scan shift) are signed off on one routed database per level, with no
mode-specific ECO.

What is seen at the ports and registers, the reset rules, the link framing and
the scan protocol are given in Salalah-LRM interface. Requirements on the chip
around the block are given in Salalah-LRM integration notes. The figures in
this document are derived budgets. None comes from a run.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Link lanes
     - 16, four partitions of ``LANES`` = 4
   * - Output
     - 512-bit words of 16 slots of 32 bits, with a 16-bit slot tag
   * - Core clock
     - 1.0 GHz
   * - Link clock
     - 1.0 GHz at full rate, 625 MHz at reduced rate
   * - Throughput
     - 1 word per core cycle at full rate and full width, 15/16 with one lane
       failed, 5/8 at reduced rate
   * - Latency, PHY pin to ``out_data``
     - at most 24 core cycles at either rate, before programmed deskew and
       hold (one case is open, see Latency)
   * - Lane FIFO
     - 32 entries per lane
   * - Release buffer
     - 512 words
   * - Fallback configurations
     - full width and each single-lane failure, per rate, in two banks


Levels and names
================

The block is one lane-group partition, hardened once and placed four times,
plus the top.

.. list-table::
   :header-rows: 1
   :widths: 22 18 24 36

   * - Level
     - Module
     - Instances
     - Sign-off configuration
   * - Lane-group partition
     - ``lrm_quad``
     - ``u_quad0`` to ``u_quad3``
     - ``signoff/lrm_quad.toml``, design ``designs/lrm_quad.json``
   * - Top
     - ``salalah_lrm``
     - one
     - ``signoff/salalah_lrm.toml``, design ``design.json``

The sizing parameter is ``LANES``, the lanes per partition. It is planned at 4
and 3 is accepted, with throughput scaling by lane count. It is a constant in
the package ``lrm_pkg`` because the hardened partition is instantiated without
a parameter override. All widths follow it, and the output word stays 512
bits. The figures in this document are for ``LANES`` = 4.

.. list-table:: Constants of ``lrm_pkg``
   :header-rows: 1
   :widths: 22 12 66

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 4
     - lanes per partition
   * - ``QUADS``
     - 4
     - partitions
   * - ``NUM_LANES``
     - 16
     - link lanes, ``QUADS*LANES``
   * - ``SLOTS``
     - 16
     - 32-bit slots in an output word
   * - ``PERIOD``
     - 64
     - link slots per marker period, 2 marker slots and 62 data slots
   * - ``TAG_W``
     - 12
     - sequence tag width, {period[5:0], slot[5:0]}
   * - ``FIFO_DEPTH``
     - 32
     - entries per lane FIFO
   * - ``CYCLE_W``
     - 24
     - width of the sequencer cycle count
   * - ``MIN_LEAD``
     - 16
     - minimum lead in core cycles from an arm to its switch
   * - ``RELEASE_DEPTH``
     - 512
     - words in the release buffer

Lane i of partition q is physical lane ``LANES*q + i`` of the link. Lane maps
use these numbers.

.. list-table:: Modules
   :header-rows: 1
   :widths: 28 14 58

   * - Module
     - Level
     - Function
   * - ``lrm_lane_align``
     - partition
     - marker search, lock and bit realignment
   * - ``lrm_lane_descramble``
     - partition
     - self-synchronous descrambler
   * - ``lrm_lane_crc``
     - partition
     - CRC-32 check per marker period
   * - ``lrm_lane_health``
     - partition
     - error counts and lane failed flag
   * - ``lrm_lane_fifo``
     - partition
     - FIFO write side and pointer crossing
   * - ``lrm_fifo_ram``
     - partition
     - wrapper of ``fakeregfile_32x46``
   * - ``lrm_quad_read``
     - partition
     - read side on the core clock
   * - ``lrm_clock_mux``
     - both
     - glitch-free clock mux with scan enable sequencing
   * - ``lrm_rate_latch``
     - partition
     - holds the rate select
   * - ``lrm_reset_sync``, ``lrm_sync``, ``lrm_gray_sync``
     - both
     - reset synchronizer, bit synchronizer, Gray count crossing
   * - ``lrm_clock_gate``
     - both
     - clock gate wrapper, where used
   * - ``lrm_xbar``
     - top
     - 16-lane crossbar at 32-bit granularity
   * - ``lrm_gearbox``
     - top
     - packs surviving lanes into 512-bit words
   * - ``lrm_release``, ``lrm_release_ram``
     - top
     - release buffer and its macro wrapper
   * - ``lrm_sequencer``
     - top
     - cycle count, read schedule, phase index and switchover
   * - ``lrm_tables``, ``lrm_table_ram``
     - top
     - fallback lane maps and phase programs, and their macro wrapper
   * - ``lrm_reg_port``, ``lrm_csr``
     - top
     - register port front end on ``reg_clk`` and register file on
       ``core_clk``
   * - ``lrm_core_reset``
     - top
     - core reset synchronizer and distribution stages

The kit's simulation models of the three macros cannot be used. The 32x46
model ORs writes into the array and does not compile, and the 128x64 model is
empty. Each wrapper's macro therefore has the project's own model with plain
overwrite, with two clocks for the 32x46. The same models serve RTL and netlist
simulation.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 44

   * - Clock
     - Top port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 1.0 ns
     - sequencer, crossbar, gearbox, release buffer, tables, registers, read
       side of each partition
   * - ``lnk_full_clk_<q>``
     - ``lnk_full_clk_0`` to ``_3``
     - 1.0 ns
     - link side of partition q at full rate
   * - ``lnk_red_clk_<q>``
     - ``lnk_red_clk_0`` to ``_3``
     - 1.6 ns
     - link side of partition q at reduced rate
   * - ``reg_clk``
     - ``reg_clk``
     - 4.0 ns
     - register port front end
   * - ``scan_clk``
     - ``scan_clk``
     - 10.0 ns
     - shift only, all flops

The link clocks of a quad come from the quad's own source and are asynchronous
to ``core_clk``, to ``reg_clk`` and to the other quads. Their average
frequency must nevertheless follow the core clock, as required in Salalah-LRM
integration notes, Clock requirements.

Clock muxes
-----------

Each partition contains one glitch-free clock mux (``lrm_clock_mux``, three
inputs) that drives its whole link domain. It selects ``lnk_red_clk`` when the
rate latch says reduced, otherwise ``lnk_full_clk``, and it selects
``scan_clk`` while ``scan_en`` is high. The top contains two-input muxes of the
same design on ``core_clk`` and ``reg_clk``, which select ``scan_clk`` while
``scan_en`` is high. Each mux output is the root of one clock tree that serves
all modes with the same buffers.

Each switch, into and out of shift included, is made through per-input enable
synchronizers clocked by each input's own clock and capturing on its falling
edge. The enables are interlocked so that at most one is on. The gating and
combining stages are built of inverting pairs of the same kit cells (a NAND2
gate per input and a NAND combining stage), so that rise and fall delays
cancel and the output duty cycle follows the input. No output phase is then
shorter than half the faster selected period.

The enable flops are non-scan and are cleared asynchronously by ``rst_por_n``
alone. No domain reset reaches them. The selected clock therefore keeps running
through a domain reset, and the synchronous resets behind it get their edges.
After ``rst_por_n`` only the selected input's clock is needed to start the
output, about 3 edges of it. A stopped input, or one that has not yet started,
cannot lock a mux, and the power-up state is defined.

The mux also sequences its domain's scan enable. Entering shift, the
functional clock is disabled, then the domain scan enable (``scan_en_dom``)
rises, then ``scan_clk`` is passed. Leaving shift, the order is reversed. The
flops of a domain use ``scan_en_dom``, which is constant 0 in the functional
modes. The partition's link mux takes the raw ``scan_en``. The partition's
core-domain flops take the top core mux's ``scan_en_dom`` through the port
``scan_en_core``. The pulse counts that follow from this sequencing are part of
the tester protocol in Salalah-LRM interface, Scan.

Rate select
-----------

The rate is chosen at link training with the link held in reset. Each
partition holds it in ``lrm_rate_latch``, a kit latch behind the wrapper. The
latch is transparent while ``rst_lnk_n`` is low and the partition's core reset
has ended (``core_rst_sync_n`` high), and also while ``rst_por_n`` is low. Its
data input is ``cfg_rate`` (register CTRL.rate), forced to full rate while
``core_rst_sync_n`` is low. The latch thus holds full rate from power-on reset
until the first core reset ends, so the link mux starts on a defined input, and
a core reset alone cannot change the rate of a running link. For this to hold
before ``core_clk`` runs, the two core reset distribution stages assert
asynchronously together with the core reset synchronizer and release
synchronously.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Mode
     - Case analysis
     - Active clocks
   * - ``full``
     - ``scan_en`` = 0, link mux on ``lnk_full_clk``
     - ``core_clk``, ``reg_clk``, ``lnk_full_clk*``
   * - ``reduced``
     - ``scan_en`` = 0, link mux on ``lnk_red_clk``
     - ``core_clk``, ``reg_clk``, ``lnk_red_clk*``
   * - ``shift``
     - ``scan_en`` = 1
     - ``scan_clk`` on all trees

In the constraints the rate is set by case analysis on the mux enable flops,
with a comment that states the reason.


Resets
======

Resets are active low and asserted asynchronously. Each domain has one reset
synchronizer (``lrm_reset_sync``, non-scan, asynchronous assertion and
synchronous release), and its logic resets synchronously from it, because no
ASAP7 scan flop has an asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Domain
     - Structure
   * - ``rst_core_n``
     - core
     - One 3-stage synchronizer on the core mux output, then two equal
       register stages to the top's units and to each partition's
       ``core_rst_sync_n``, so that all core registers leave reset in the same
       cycle. The stages assert asynchronously and release synchronously.
   * - ``rst_lnk_n_<q>``
     - link of partition q
     - In the partition, ``rst_lnk_n & core_rst_sync_n`` is synchronized on
       the link mux output with 4 stages (``link_rst_n``) and on ``core_clk``
       with 3 stages (``read_rst_n``).
   * - ``rst_reg_n``
     - reg
     - One 3-stage synchronizer on the reg mux output.
   * - ``rst_por_n``
     - clock muxes
     - Clears the mux enable flops asynchronously. Power-up only.

A lane FIFO has a joint reset, because a pointer cleared on one side alone
jumps by many Gray bits under the other side's synchronizer. The link reset of
a partition therefore also holds the read side of its FIFOs, and the core reset
also holds their write side. Both pointers restart together. After a link
reset alone the lanes of that partition report not locked until they have
relocked and their read side has been armed again by the first marker after
lock. Because the FIFO is addressed by sequence tag, the restarted lane is
aligned to the other lanes without further action.

What each reset alone does, each reset's minimum length and the behaviour of
every port during reset are given in Salalah-LRM interface, Resets.


Data path
=========

Lane receive path
-----------------

Each lane is processed on the link clock of its partition. The link pipeline
from the PHY pin to the FIFO write is 4 link cycles.

``lrm_lane_align`` registers the PHY word and valid. Only valid words advance
its 64-bit window, which holds the current word above the previous word
(previous word in bits 31:0). It has three states. In SEARCH it looks for the
alignment marker at all 32 bit offsets of the window, and the lowest offset
that matches wins. A hit moves it to VERIFY with that offset and a count of
one. In VERIFY and LOCKED the next marker is expected 64 valid words later at
the same offset. In VERIFY a good marker increments the count, and the lane
locks when the count reaches CTRL.lock_count (values below 2 act as 2). A miss
in VERIFY returns to SEARCH. In LOCKED each missing marker is a marker loss,
and three consecutive losses return to SEARCH. The word at offset k,
window[k+31:k], passes a barrel-shifter register with flags for the marker
words M0 and M1.

``lrm_lane_descramble`` descrambles data words. Marker words pass unchanged
and stay out of the descrambler history.

``lrm_lane_crc`` accumulates the CRC of the 62 data words of each marker
period and compares it with the M1 word of the next period. The first period
after lock is not judged. A mismatch gives one error pulse.

``lrm_lane_health`` counts CRC errors and marker losses in 8-bit saturating
counters and fails the lane when either count reaches CTRL.fail_limit (0 acts
as 1). The failed flag holds until the next link reset of the partition. The
counts cross to the core domain in Gray code. Health only reports. The block
does not switch by itself, because the far end must switch on the same cycle.

``lrm_lane_fifo`` writes the lane into its two-clock SRAM (``fakeregfile_32x46``
behind ``lrm_fifo_ram``). A lane carries valid data from the first M0 after
lock. From then on each aligned word, markers included, is written, one entry
per valid link word.

.. list-table:: FIFO entry
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - word
     - descrambled data word, or the marker word
   * - 43:32
     - tag
     - sequence tag {period[5:0], slot[5:0]}
   * - 44
     - ctrl[0]
     - marker word
   * - 45
     - ctrl[1]
     - on an M1 entry, the CRC of the period that this marker closes was bad

The write address is tag[4:0]. The write side's tag counter is loaded from
each M0 with {period[5:0], 6'd0} and increments by one per word. The count of
written entries (tag + 1, low 6 bits) crosses to the core domain in Gray code
through a two-stage synchronizer, together with a ``write_active`` level that
is low while the write side is in reset, unlocked or waiting for its first M0.

Partition read side
-------------------

On the core clock, each partition reads all its lanes on the read strobe
``seq_rd`` with the tag ``seq_tag``, both captured by the partition input
register. The read cycle of a read is the cycle in which that register holds
the strobe. Each lane reads RAM address seq_tag[4:0] and checks the entry one
cycle later::

    lane_valid = armed & present & (entry.tag == seq_tag) & !entry.ctrl[0]
    present    = 1 <= (wr_count_sync - seq_tag[5:0]) mod 64 <= 28

A lane is armed once its synchronized ``write_active`` has been high for at
least 4 core cycles. It is disarmed when ``write_active`` falls or on a FIFO
error, and after a FIFO error it stays disarmed until ``write_active`` has
fallen and risen again, that is, until the lane has relocked. A FIFO error is a
read of an armed lane that finds the entry not present or with another tag. It
gives a one-cycle pulse on ``sts_fifo_err`` and is reported as a lane failure.
A FIFO that runs under or over therefore passes no stale word as data.
``lane_data`` and ``lane_valid`` are registered outputs, 2 core cycles after
the read cycle. Marker slots are read like data slots but give no valid lane
word, and the schedule accounts for them.

Crossbar
--------

``lrm_xbar`` registers the 16 lane words and valids from the partitions in the
top input register and routes them to 16 output slots in exactly one cycle.
Output slot j takes lane word ``sel[j] = map[(j - p) mod 16]``, where ``map``
is the lane map in use and p is the gearbox phase of that read. The selects are
computed one cycle ahead from the configuration that will be in use in the next
cycle, so the selects and the phase program change on the same edge. They are
held in registers replicated per slot and per byte to bound the fan-out. One
crossbar traversal is fixed to one cycle so that a switchover lands on its
scheduled cycle.

Gearbox
-------

``lrm_gearbox`` merges the slots of successive crossbar words into full 512-bit
words in two core cycles. For a data read with phase p and N lanes in use,
slots j >= p complete the current word. If p + N >= 16 the word
{xbar[j] for j >= p, acc[j] for j < p} is emitted, and slots j < p with
j - p + 16 < N start the next word in the accumulator. At full width (N = 16)
p is always 0 and each data read emits one word. An emitted word is valid
only if all its lane words were valid. An invalid word is not written to the
release buffer and leaves a gap in the output.

Release buffer
--------------

``lrm_release`` is a time-addressed buffer of 512 words. The word that the
gearbox completes in the cycle with count t is written at address t mod 512
with a valid flag (512 flag flops). In the cycle with count t the read side
reads address (t - D) mod 512, where D = 3 + SCHED.hold, and if the flag is set
it releases the word with ``out_slot`` = (t - D)[15:0] and clears the flag.
Bank is address[0] and row is address[8:1]. Each bank is four
``fakeram_256x128`` side by side behind ``lrm_release_ram``, one per 128-bit
quarter of the word. Successive writes and successive reads alternate banks
whatever the tags and gaps, so a write that meets a read in the same bank waits
one cycle in a single staging register, with a bypass to the read side.
A hold above 500 is reported as a schedule error. The output registers
``out_valid``, ``out_data`` and ``out_slot`` follow the read.

Tables
------

``lrm_tables`` holds the fallback lane maps and gearbox phase programs in two
``fakeram7_128x64`` behind ``lrm_table_ram``, table 0 for lane maps and table 1
for phase programs. The row address is {bank, rate, config[4:0]}. Config 0 is
full width (N = 16). Config c from 1 to 16 means that physical lane c - 1 has
failed (N = 15). Higher configs are invalid.

.. list-table:: Table rows
   :header-rows: 1
   :widths: 24 76

   * - Table
     - Row content
   * - 0, lane map
     - 16 entries of 4 bits. Entry k (bits 4k+3:4k) is the physical lane of
       logical lane k, for k < N. Other entries are unused.
   * - 1, phase program
     - 16 entries of 4 bits. Entry c is the fill level p_c (the gearbox
       phase) for the c-th data read of a 16-read cycle. The canonical program
       is p_c = (c*N) mod 16.

Rows are read into shadow registers ahead of a switch, off the cycle-critical
path. The fetch has priority over register access to the macros. A register
write of a 64-bit row goes through a holding register, and the write of the
high half commits the row. The tables are not reset. After a core reset the
configuration in use is 0 with the identity lane map and all phases 0, so no
row is needed to start at full width.

Sequencer
---------

``lrm_sequencer`` keeps the cycle count, the read schedule, the phase index,
the configuration in use and the armed switch.

The cycle count is cleared when ``sched_sync`` is high and otherwise
increments, wrapping at 2^24. If c0 is the core cycle in which ``sched_sync``
is high, the count is 0 in cycle c0 + 1. Cycles of the schedule are named by
their count value. The chip asserts ``sched_sync`` in the core cycle in which
the tag-0 word of a zero-skew lane is at the PHY pins.

Reads start at the first ``sched_sync`` after a core reset. Read r (r = 0, 1, 2
and so on) reads tag r mod 4096, and its read cycle is core cycle c0 + R0 +
deskew + cadence(r). R0 is 8 at full rate and 11 at reduced rate. At full rate
cadence(r) = r. At reduced rate cadence(r) is the r-th cycle k, counted from 0
at the read start, with (5k mod 8) < 5, so reads fall on k = 0, 2, 4, 5 and 7
of every 8 cycles. Read r is a data read when r mod 64 >= 2. The phase index c
(0 to 15) is 0 for the first data read after ``sched_sync`` and advances by one
on each data read. The sequencer runs at the rate that ``u_quad0`` reports on
``sts_rate``. All partitions must run at the same rate, and the rate changes
only under link and core reset, so it stays constant while the schedule runs. A
later ``sched_sync`` clears the cycle count only (see Salalah-LRM interface,
Concurrent requests).

Switchover
----------

A switchover is armed by a register write that names the configuration, the
bank and the cycle S (register ARM). The table fetch of both rows starts at
once and sets a shadow-valid flag when it lands. The selects for the crossbar
word of cycle S are computed in cycle S - 1 from the shadow, and in cycle S
the shadow lane map and phase program go into use. S must be the cycle in
which the lane words of a data read with phase index 0 stand in the crossbar
input register, which is 3 cycles after that read's read cycle. For a data
read r with phase index 0 this is the count value
S = R0 + deskew + cadence(r) + 2. With the
canonical phase programs a switch at phase index 0 leaves no residue in the
accumulator in either direction, because p_0 = 0 and the read before it
completes its word. The acceptance rules, the minimum lead and the refusal
reasons are given in Salalah-LRM interface, Switchover arming.

Register port
-------------

``lrm_reg_port`` takes requests on ``reg_clk`` and moves each one into the core
domain through a four-phase request and acknowledge handshake. The request
level crosses through a two-stage synchronizer with the address and data held
stable, ``lrm_csr`` executes the access in the core domain, table rows
included, and its done level returns through a synchronizer. The core domain's
reset state also crosses to the register side, so that the port acknowledges
nothing while either domain is in reset.


Latency
=======

Latency is counted from the core cycle in which a data word is at the PHY pins
to the cycle in which it is on ``out_data`` with ``out_valid``, with zero
programmed deskew and hold. The limit is 24 core cycles at either rate.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Full rate
     - Reduced rate
   * - link pipeline, 4 link cycles
     - 4.0
     - 6.4
   * - write count through the synchronizer
     - 3
     - 3
   * - margin in R0
     - 1
     - 1.6
   * - wait for the read cadence
     - 0
     - 0 to 0.8
   * - read cycle after the PHY pin, R0 + cadence wait
     - 8
     - 11 to 11.8
   * - read at the partition
     - 2
     - 2
   * - top input register
     - 1
     - 1
   * - crossbar
     - 1
     - 1
   * - gearbox
     - 2
     - 2
   * - release buffer and output register, hold 0
     - 3
     - 3
   * - worst case, full width
     - 17
     - 20.8
   * - worst case, one lane failed, word completed by the next data read
     - 18
     - 22.4
   * - worst case, one lane failed, word completed across the two marker
       slots
     - 20
     - 25.6

With one lane failed, the lane words that a data read carries into the
accumulator leave with the word that the next data read completes. Across the
end of a marker period that read comes three read slots later, because the two
marker slots are read but carry no data. At reduced rate the completing read
cycle then falls at most R0 + 4.8 + 0.8 cycles after the carried word was at
the pins (three link slots of 1.6 cycles and the cadence wait), and 9 cycles
lead from a read cycle to ``out_data``, 25.6 cycles in all. This exceeds the
limit and is an open item (see Open items). At full rate the same wait gives 20
cycles, a margin of 4, and a stage added for timing comes out of that margin.
The testbench measures the worst case at reduced rate with one lane failed,
the marker slots included.


Throughput and marker share
===========================

A marker period has 64 link slots per lane. Two of them carry the markers M0
and M1 and 62 carry data, so the markers take 3.125% of the link. The output
carries only data slots. Throughput is therefore counted in steady state over
the data slots of whole marker periods::

    words per cycle = W / (P * 62 * Tlink / Tcore)

where W is the count of valid output words in a window of P whole marker
periods and Tlink / Tcore is 1 at full rate and 1.6 at reduced rate. The output
pattern repeats every 40 periods at each rate and configuration. The phase
program repeats every 8 periods (8 x 62 data reads are a multiple of 16), and
the reduced cadence every 5 periods (5 x 64 reads fill 512 core cycles). P is
therefore a multiple of 40, and W is then exact.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Case
     - Ideal, L lanes in use
     - Value at L = 16
     - Words in 40 periods
   * - full rate, full width
     - L/16
     - 1.0
     - 2,480
   * - full rate, one lane failed
     - (L - 1)/16
     - 0.9375
     - 2,325
   * - reduced rate, full width
     - 5L/128
     - 0.625
     - 2,480

The workload run prints ``FIGURE lanes`` (``4*LANES``),
``FIGURE full_rate_words_per_cycle``, ``FIGURE degraded_words_per_cycle`` and
``FIGURE reduced_rate_words_per_cycle``. Each divided by its ideal must reach
1.0.


Floorplan
=========

Partition
---------

A partition is a 2:1 rectangle, long side east to west, at 54% utilization,
routed on M1 to M6 with its supply pins on M6. Utilization counts standard
cells and macros over the core area. The outline follows from the cell
estimate with the hold buffers included.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Partition
   * - cells, estimate
     - 22,000
   * - hold buffers on macro inputs, estimate
     - 1,700
   * - cells in all
     - 23,700
   * - average cell area, estimate
     - 0.136 um2
   * - standard-cell area
     - 3,223 um2
   * - macros, 4 x ``fakeregfile_32x46`` of 6.08 x 16.80 um
     - 409 um2
   * - placed area
     - 3,632 um2
   * - core area at 54%
     - 6,726 um2
   * - 2:1 outline
     - 116 x 58 um

The average cell area of 0.136 um2 is about 9 placement sites of 0.054 um on
the 0.27 um row. It assumes about one cell in four a scan flop (SDFHx1,
0.36 um2) and the rest small gates and hold buffers. The hold buffers serve
the 424 inputs of the partition's four macros at FF. Their count rests on the
macros' typical-only timing views derated by 10% and is an estimate. The first
synthesis sets the outline.

The partition is sliced by lane from west to east, four slices of 29 um. Each
slice has its PHY pins on the south edge, the lane logic above them, its
``fakeregfile_32x46`` in the middle band, and the read registers and ``lane_*``
pins above, on the north edge. The macro stands at the west side of its slice
in orientation MY, so that its pin edge (pins on M4) faces east into the
slice's logic. The clock mux and the link reset synchronizer sit at the south
centre next to the clock pins, so that the three mux inputs enter together.
``core_clk`` enters at the centre of the north edge. Each partition output is
driven by a register and each partition input is captured by a register or a
synchronizer.

Top
---

The top is 510 um by 215 um. The partitions sit in a row along the south edge
over their quads, ``u_quad0`` at the west.

.. list-table:: Top width
   :header-rows: 1
   :widths: 60 40

   * - Item
     - um
   * - four partitions, 4W
     - 464
   * - three channels of at most 12 um, 3C
     - 36
   * - edge margin for the top's power ring, 2E
     - 10
   * - width, 4W + 3C + 2E
     - 510

.. list-table:: Top height, south to north
   :header-rows: 1
   :widths: 60 40

   * - Band
     - um
   * - margin for the top's PHY pins
     - 5
   * - partition row
     - 58
   * - crossbar input registers
     - 12
   * - crossbar and gearbox, estimate
     - 40
   * - halo and hold buffers below the release macros
     - 5
   * - release macros, ``fakeram_256x128`` of 16.72 x 84.0 um
     - 84
   * - output registers, ``out_*`` pins and north margin
     - 11
   * - height
     - 215

The crossbar band is set by routing, not by cell area. Each output slot can
take any lane, so the 512 lane bits run east to west across the whole band. M4
and M6 give about 36 horizontal tracks per um (pitches 0.048 and 0.064 um),
and with half of them for this bus the bits need about 28 um. The select
registers and the gearbox accumulator bring the band to about 40 um. The
estimate is judged at global route.

The top's PHY pins lie on the south edge directly under the partition pins.
Above the partitions lie the crossbar input registers, next to the partition
that feeds them. In the crossbar and gearbox band output slot j sits above lane
j, which it takes at full width. Above that the release buffer stands as four
pairs of macros, one pair (bank 0 and bank 1) for each 128-bit quarter of the
word, so that quarter i stands over partition i. The two macros of a pair face
each other (MY on the west, R0 on the east) with the quarter's write, staging
and read logic between them, and the quarter's output registers and ``out_*``
pins are above them on the north edge. The sequencer, the two table macros and
the register port sit at the west end next to the west-edge pins, the table
macros in orientation MY with their pin edge facing the sequencer. The
``core_clk`` mux sits at the middle of the north edge, with its trunk running
down to the block centre. All macros lie on the manufacturing grid with room
for hold buffers on their pins.

The top's own cells (17,000 and about 1,250 hold buffers) are small against
the area that the partition row and the release macros set, so its cell
density is low and the free area serves the crossbar's routes.

The top routes to M7. One third of the M7 tracks across the whole block, over
the partitions too, is reserved for chip routes by M7 routing blockages in
vertical stripes. Across 510 um at the 0.064 um M7 pitch that is about 2,660
of about 7,970 tracks, or about 170 um of width. The top's supply pins are M7
straps outside those stripes, which join each partition's M6 straps.


Clock trees
===========

core_clk
--------

The limits are 350 ps of insertion delay at the top's sinks, 600 ps at
partition flops, 100 ps of skew across the hierarchy and 80 ps inside a
partition. All core sinks are planned between 300 and 400 ps at SS.

The root is at the middle of the north edge (x = 255 um). A trunk runs 107.5 um
down to the block centre. From there to the ``core_clk`` pins at the centre of
each partition's north edge (y = 63 um) it is 236.5 um to ``u_quad0`` and
``u_quad3`` and 108.5 um to the inner two, which are balanced to the outer
ones by delay. At about 0.6 ps per um of buffered route at SS (estimate), the
344 um from the root to an outer partition pin take about 205 ps, and the mux
and root stages bring the arrival at each partition pin to about 270 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Sinks
     - Insertion at SS
     - Limit
   * - partition pin
     - about 270 ps
     -
   * - inside the partition, from the pin
     - 60 to 130 ps
     - skew 80 ps
   * - partition flops
     - 330 to 400 ps
     - 600 ps
   * - top sinks
     - 300 to 350 ps
     - 350 ps
   * - ``out_*`` registers, early branch
     - 300 to 320 ps
     - 320 ps
   * - all core sinks
     - 300 to 400 ps
     - skew 100 ps

Output register branch
----------------------

The output stream has an output delay of 500 ps on ``core_clk`` and a setup
uncertainty of 30 ps, so a word must reach its pin within 470 ps of the clock
edge at the ``core_clk`` port. With 5% OCV on the launch path this requires
1.05 x (insertion + clock-to-output + route) <= 470 ps. At the 350 ps cap and
about 104 ps clock-to-output at SS the left side is already 477 ps with no
route. The ``out_*`` registers therefore hang on an early branch at no more
than 320 ps, which leaves 1.05 x (320 + 104) = 445 ps and about 23 ps for the
route to the pin. The registers stand next to their pins on the north edge.

Link clocks
-----------

The limit is 420 ps from the partition pin through the mux, at both rates and
in shift, with 80 ps of skew in each partition domain. The tree is planned at
360 ps at SS. The three mux inputs enter together at the south centre, so each
mode differs only in the short path from its pin to the mux, and the same tree
after the mux serves all three modes.

The 60 ps margin is kept for OCV and for PHY-input hold. A PHY input may change
at the port right at the clock edge (minimum input delay 0), while its capture
flop sees the clock 360 ps later, or 378 ps with 5% OCV. With 10 ps of hold
uncertainty each PHY input path therefore needs at least about 390 ps of delay
at SS. At full rate the input delay of 400 ps still allows about 0.9 ns of
input path for setup, so the hold buffers placed in the lane slices cost no
setup. Both figures are estimates. At the 420 ps limit the hold requirement
would grow by about 60 ps.

reg_clk and scan_clk
--------------------

The reg mux sits at the west end next to the register port and drives only the
front end. ``scan_clk`` reaches all muxes. In a partition its pin is at the
south centre beside the link clock pins, so the shift tree is the link tree.


Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Budget
   * - setup uncertainty
     - 3% of each period: 30 ps for 1.0 ns clocks, 48 ps for
       ``lnk_red_clk``, 120 ps for ``reg_clk``, 300 ps for ``scan_clk``
   * - hold uncertainty
     - 10 ps
   * - PHY input delay
     - 0 to 40% of the active link period: 0.40 ns at full rate, 0.64 ns at
       reduced rate
   * - output stream
     - 500 ps output delay on ``core_clk``
   * - register port
     - 1.8 ns input and output delay on ``reg_clk``
   * - skew
     - 80 ps in any partition domain, 100 ps for ``core_clk`` across the
       hierarchy
   * - insertion
     - ``core_clk`` 350 ps at the top and 600 ps at partition flops, link
       clocks 420 ps from the partition pin through the mux

Every timing exception carries a written reason in the constraints.


Power grid and IR drop
======================

The static IR-drop limit is 2.5% per rail. The drops of the two levels add, so
the limit is shared out as 1.0% inside a partition and 1.5% at the top. The top
takes the larger share because it carries the current of all four partitions to
its straps and holds most of the macro power over the longest runs, while a
partition spreads a small load under M6 straps that the top's M7 straps feed
from directly above.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - Power, assumed
     - Per level
   * - ``fakeram_256x128``
     - 3 mW each
     - 24 mW at the top
   * - ``fakeram7_128x64``
     - 1 mW each
     - 2 mW at the top
   * - ``fakeregfile_32x46``
     - 1 mW each
     - 4 mW per partition

Cell power comes from the activity of the workload run. A partition's analysis
feeds it at its M6 supply pins. The top's analysis feeds it at the ends of its
M7 straps on the north and south edges. Neither level is fed at every strap.


Cells and threshold voltage mix
===============================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Cells, estimate
     - Hold buffers, estimate
     - SLVT at most
   * - partition, each
     - 22,000
     - 1,700
     - 5,925
   * - top
     - 17,000
     - 1,250
     - 4,562

SLVT cells may make up at most 25% of the cells of each level, hold buffers
included. They are used only where timing repair needs them. Hold buffers are
not SLVT, since they are added for delay. The four partitions and the top
come to about 105,000 cells, and the hold buffers on about 2,950 macro inputs
add about 8,050.


Changes since the first review
==============================

The plan was changed after its first review as recorded in Salalah-LRM design
review. The following points were changed later, for the reasons given.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - The clock mux enables are cleared by a new power-on reset,
       ``rst_por_n``, instead of the raw domain reset. The selected clock runs
       through a domain reset.
     - A domain reset stopped the clock that its own synchronous reset needed
       and could cut a clock phase short (SR-1, SR-2).
   * - The rate is held in a latch in each partition that is open only under
       link reset, instead of a core register.
     - A core reset alone changed the rate of a running link (SR-3).
   * - The release buffer is addressed by the write cycle, with a fixed delay
       D = 3 + hold, instead of by slot tag in slot-parity banks. The schedule
       error is now a hold above 500.
     - With tag gaps, three successive reads could hit one bank and lose a
       word (SR-5).
   * - Link and core clocks must share a frequency reference with bounded
       wander, and a FIFO under- or overrun is reported as a lane failure.
     - Fixed-cadence reads have no room for a frequency offset (SR-6).
   * - The arm names its configuration. A second lane failure is reported
       (STATUS.no_row) rather than refused.
     - Health only reports and the host decides, since the far end must switch
       on the same cycle.
   * - New ports: ``rst_por_n`` at the top and in each partition,
       ``scan_en_core`` in each partition.
     - Power-on reset of the muxes, and the core scan enable sequenced by the
       top's core mux.
   * - ``core_clk`` inside a partition is planned at 60 to 130 ps instead of
       60 to 140 ps.
     - With the pin at 270 ps the window must close at 400 ps.


Open items
==========

Scan capture
   Between leaving and entering shift the functional clocks run free, and on
   entering shift each mux passes functional edges until its enable
   synchronizer has seen ``scan_en``. The number of capture edges therefore
   depends on the phase between the clocks and differs between domains (SR-4).
   The rule is: after ``scan_en`` falls, each domain receives exactly one
   functional clock pulse and no further edge until ``scan_clk`` is selected
   again, for example through a test-mode input and a pulse limiter in each
   mux. It is not built. Until it is, only chain shift tests are defined, and
   the test ``scan_capture_pulse_count`` is planned.

Latency across the marker slots
   At reduced rate with one lane failed, lane words carried across the end of
   a marker period leave after up to 25.6 core cycles, over the limit of 24
   (see Latency). The path from the read cycle to ``out_data`` must lose two
   cycles at reduced rate, or R0 must fall together with one cycle of that
   path. Until this is settled the test ``latency_worst`` is expected to fail
   in that case.


Test plan
=========

The self-checking top-level testbench is written from this specification and
Salalah-LRM interface, independently of the RTL. It reads its PHY stimulus,
parameters, table rows and expected output words from test cases that the
reference model writes, and it checks each output word, its cycle and its slot
tag. It runs on the RTL and on the netlists. Each counterexample of the
protocol model check becomes a test of its own. The tests are:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Test
     - What it does and checks
   * - ``workload``
     - Sustained traffic on all lanes for at least 40 marker periods at full
       rate, then a switch to one lane failed, then a rate change and the same
       at reduced rate. It prints the four FIGURE lines, checks them against
       their ideals and gives the activity for power. All lane FIFOs wrap
       and the release buffer wraps.
   * - ``latency_worst``
     - Measures the latency of each word at both rates, with full width and
       with one lane failed, the words carried across the marker slots
       included, and checks the limit.
   * - ``lock_sequence``
     - Training from an unknown bit offset with lock counts 0, 1, 2 and 15.
       No CRC error or marker loss may be counted, and lanes carry data from
       the first M0 after lock.
   * - ``bit_offsets``
     - Each lane at each of the 32 bit offsets.
   * - ``crc_and_marker_errors``
     - Injected data and marker errors: each counted once, the lane failed at
       the fail limit (0 acting as 1), three missed markers returning to
       search, ctrl[1] on the M1 entry.
   * - ``lane_skew``
     - Lane skews up to 16 core cycles with deskew set as required, at both
       rates.
   * - ``clock_wander``
     - Link clocks wandering against ``core_clk`` within the allowed range
       with the required deskew: no FIFO error. Beyond it: a FIFO error
       reported as a lane failure and no stale word on the output.
   * - ``switchover_schedule``
     - Switches from full width to every single-lane configuration and back,
       at both rates and in both banks. Each word is checked on its
       scheduled cycle, the first word of the new configuration included.
   * - ``arm_lead_window``
     - An arm in every cycle from S - MIN_LEAD - 4 to S, S in the past, S not
       on a phase-0 read, an invalid config. Each refusal reason and
       interrupt is checked.
   * - ``arm_collisions``
     - A second arm while one is armed, an arm executed in cycle S of a
       running switch and one in the cycle after.
   * - ``second_failure``
     - A second lane fails. STATUS.no_row and its interrupt are set and the
       armed configuration is still executed.
   * - ``table_rows``
     - Write and read back both halves of rows in both tables, checking that
       the holding register leaves the other half alone.
   * - ``table_fetch_collision``
     - Table reads and writes issued in every cycle of a fetch, the fetched
       row included. The fetch gets the old row and the access completes after
       it.
   * - ``register_map``
     - Reset value, access type and reserved bits of every register, undefined
       and unaligned addresses, and a W1C clear in the cycle of a new event.
   * - ``register_collisions``
     - CTRL and SCHED written during traffic, status and count reads in the
       cycle of an update.
   * - ``release_schedule``
     - Hold values 0, 1, 2, 3 and 500 (both parities), tag gaps from invalid
       words, more than 512 words, and a hold of 501 reported as a schedule
       error.
   * - ``reset_core_alone``
     - ``rst_core_n`` at its minimum length in mid-traffic, at both rates.
       ``out_valid`` falls by the third edge and stays low, the link rate is
       unchanged, all lanes relock, a register access and a ``sched_sync``
       made in the first cycle after the reset ends are handled as
       specified, and traffic resumes.
   * - ``reset_link_alone``
     - Each ``rst_lnk_n_<q>`` alone at its minimum length in mid-traffic. The
       other partitions are undisturbed, the lanes of q relock and their data
       and alignment are checked after recovery.
   * - ``reset_reg_alone``
     - ``rst_reg_n`` at its minimum length in each phase of a read and a
       write. No acknowledge during the reset, and an access in the first
       cycle after it completes.
   * - ``reset_min_length``
     - Each reset at its minimum length, alone and together, from a random
       start state, with its assertion placed in each cycle of a pointer
       crossing and of a register handshake. Data, pointers and handshake are
       checked after recovery.
   * - ``rate_change``
     - Full to reduced and back under link and core reset with both clocks
       running, the CTRL write made after the core reset ends. The rate in use
       is checked on STATUS and by traffic.
   * - ``power_up``
     - ``rst_por_n`` and all domain resets from power-up, with clocks that
       start late. Each mux starts on its selected input and the block then
       runs traffic.
   * - ``scan_capture_pulse_count``
     - Planned with the open item on scan capture. Counts the functional edges
       that each domain receives between ``scan_en`` falling and rising, at
       random phase.

The rest is covered by runs of the project's own scripts and by the sign-off
command. The README's tools section names the tool that runs each step.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it checks
   * - switch simulation
     - On the final netlist, 200 switches at random phase between rates and
       into and out of shift, domain resets asserted at random phase, stopped
       inputs and power-up from an unknown state. It reports the shortest high
       and low phase at each mux output, none under half the faster selected
       period, and the residual duty-cycle error.
   * - four-state simulation
     - After reset no control output is unknown.
   * - scan shift simulation
     - A flush through all chains, entering shift at random phase, with the
       pulse counts of the tester protocol.
   * - clock tree check
     - Skew and insertion per clock and mode, flat across the hierarchy, at
       both corners.
   * - flat timing
     - Timing across the hierarchy in all modes.
   * - floorplan check
     - In CI: utilization, outline, channel widths, keep-outs, pin sides,
       macro orientation, M7 reservation, chains and routing layers.
   * - SLVT share
     - Per level, on each placed run.
   * - protocol model check
     - The protocol models, run outside CI. Their findings and what they
       leave out are recorded with the models.
