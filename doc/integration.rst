=============================
Salalah-LRM integration notes
=============================

Salalah-LRM is placed once per chip-to-chip link, eight times on the chip.
Each instance is a hard block on the PHY side of its link, with its south edge
facing its four PHY quads, quad q under partition ``u_quad<q>`` and
``u_quad0`` at the west. The output stream leaves on the north edge, and the
register port, resets, schedule input and test pins on the west edge.

The block is 402.57 x 178.74 um (71,955 um2), and each partition 89.64 x
44.82 um (4,018 um2), the outlines of the released layouts (run quad_full_8
and release 1.4). Up to release 1.3 the block was 214.92 um tall
(86,520 um2); release 1.4 takes the 36.18 um out of the band between the
partitions and the release buffer, so the width, the south edge, the
partitions' positions and every north and south pin stay where they were,
and the north edge moves down by 36.18 um. The width follows the partition width W as
4W + 3 x 11.34 + 10 um (Salalah-LRM specification, Floorplan), which gives
402.57 um for W = 89.64 um. The partition's outline is set by its
synthesized area at 54% utilization on a 2:1 die, so a change to the
partition's logic can move W in steps of 1.08 um, and the block's width
with it by 4.32 um.

The block routes on M1 to M7. One third of the M7 tracks across the whole
block, over the partitions too, is left free for chip routes in vertical
stripes, which the block's abstract shows as the only free M7 area. The chip
may also route above M7. The block's supply pins are M7 straps outside the
reserved stripes, and the chip's grid feeds them from above.

Release 1.4 changes the block for chip integration in three ways. The
outline is 36.18 um lower, with the north edge at 178.74 um. The ``out_*``
pins keep their x positions on the new north edge, the south-edge pins do
not move, and the west-edge pins span 53.1 to 173.5 um instead of 53.2 to
209.5 um in the same order. The abstract follows the outline: the M7 supply
straps and the reserved M7 stripes keep their x positions and end at the new
north edge. The output registers now take their clock with the top's other
registers instead of ahead of them (Salalah-LRM specification, Clock trees,
Output register branch), so the timing models' arcs from ``core_clk`` to the
``out_*`` pins are later than in release 1.3 by that difference, and the
output budget, which counts from the mean clock arrival, is unchanged.

Release 1.5 keeps the outline, the pins, the M7 reservation and the
partition of release 1.4, and lays out the top again. For the chip's
register host one rule changes (Salalah-LRM interface, Resets): a request
that the host still holds after its acknowledge is not executed again after
a core reset. The top's timing models, netlist and parasitics are those of
the new layout.

Release 1.6 keeps the outline, the pins, the M7 reservation and the
partition of release 1.5, and lays out the top again. A request that the
host holds through a core reset is acknowledged by the 13th ``reg_clk`` edge
after ``rst_core_n`` rises, also when the reset fell just after its
acknowledge, and the host keeps the plain four-phase handshake without a
time-out (Salalah-LRM interface, Resets). The top's timing models, netlist
and parasitics are those of the new layout.


PHY black-box view
==================

The PHY black-box view describes one PHY quad as the block sees it. It is a
module without logic whose outputs drive the block's south-edge pins of one
quad, in the pin order given below, with the timing that the block's
constraints assume.

=================  ====  =====  ======================================================
View port          Dir   Width  Drives
=================  ====  =====  ======================================================
``rx_data``        out   128    ``phy<q>_rx_data``, lane i in bits 32i+31:32i, bit 0
                                the earliest bit
``rx_valid``       out   4      ``phy<q>_rx_valid``
``lnk_full_clk``   out   1      ``lnk_full_clk_<q>``, 1.0 GHz
``lnk_red_clk``    out   1      ``lnk_red_clk_<q>``, 625 MHz
=================  ====  =====  ======================================================

``rx_data`` and ``rx_valid`` are launched by the quad's selected link clock.
At the block's pins they change no earlier than the clock edge and settle no
later than 40% of the link period after it, 0.40 ns at full rate and 0.64 ns
at reduced rate. The block takes each word on the falling edge of its link
clock, so the link clock's high phase at the pins must be at least 48% of the
period (duty cycle 48 to 52%). That takes 20 ps at full rate and 32 ps at
reduced rate of the PHY setup slack at the falling edge, which is 99.5 ps and
91.0 ps at SS, and the hold slack there is 354 ps and 651 ps at FF
(quad_full_9). ``rst_lnk_n_<q>`` comes from the chip's link training
control, not from the PHY. Physical lane 4q + i is lane i of quad q. The far
end's framing is given in Salalah-LRM interface, Link framing.


Pin order
=========

Partition
---------

Signal pins of ``lrm_quad`` are on M5 and its supply pins on M6. The
partition is 89.64 um wide and is sliced by lane, so each lane owns a quarter
of the core width (21.87 um) and its pins are spread over its slice in bit
order, bit 0 at the west. The positions below are those of the abstract of
run quad_full_8, whose pins lie where those of quad_full_7 did.

=====================  =============================================================
South edge             Pins, west to east
=====================  =============================================================
slices 0 and 1         ``phy_rx_data[32i]`` to ``[32i+31]``, then ``phy_rx_valid[i]``
                       (1.4 to 43.8 um)
centre                 ``rst_lnk_n``, ``lnk_full_clk``, ``scan_clk``,
                       ``lnk_red_clk``, ``rst_por_n`` (44.3 to 45.4 um)
slices 2 and 3         as slices 0 and 1 (45.8 to 88.2 um)
=====================  =============================================================

The three mux inputs lie next to each other at the centre, beside the mux, so
that their paths to it are equal without padding.

=====================  =============================================================
North edge             Pins, west to east
=====================  =============================================================
slices 0 and 1         for each lane i, ``lane_data[32i]`` to ``[32i+31]``,
                       ``lane_valid[i]``, ``sts_locked[i]``, ``sts_failed[i]``,
                       ``sts_fifo_err[i]``, ``sts_crc_count[8i]`` to ``[8i+7]`` and
                       ``sts_loss_count[8i]`` to ``[8i+7]`` (1.3 to 40.8 um)
centre, west           ``cfg_fail_limit``, ``cfg_lock_count``, ``cfg_rate``,
                       ``core_rst_sync_n``, ``scan_en``, ``scan_en_core``,
                       ``scan_in[0]`` (41.1 to 44.3 um)
centre                 ``core_clk`` (44.8 um)
centre, east           ``scan_in[1]``, ``scan_out``, ``seq_rd``, ``seq_tag``,
                       ``sts_rate``, ``test_mode`` (45.3 to 48.6 um)
slices 2 and 3         as slices 0 and 1 (48.8 to 88.3 um)
=====================  =============================================================

Top
---

Signal pins of ``salalah_lrm`` are on M5 on the north and south edges and on
M4 on the west edge. Its supply pins are M7 straps. The partitions sit in a
row about 5.7 um above the south edge, with channels of 11.34 um.

South edge
   Each pin that feeds a single partition pin lies directly under it:
   ``phy<q>_rx_data`` and ``phy<q>_rx_valid`` by lane, and ``rst_lnk_n_<q>``,
   ``lnk_full_clk_<q>`` and ``lnk_red_clk_<q>`` at the partition's centre. The
   partitions' ``scan_clk`` and ``rst_por_n`` are driven from the west edge.

North edge, west to east
   ``out_data[0]`` to ``[127]``, ``[128]`` to ``[255]``, ``[256]`` to
   ``[383]`` and ``[384]`` to ``[511]``, each quarter over its quarter of the
   core width, then ``core_clk`` at the middle and ``out_valid`` and
   ``out_slot[0]`` to ``[15]`` in the 12 um east of it, where the third
   quarter starts.

West edge, south to north, from above the partitions (53.1 to 173.5 um, 53.2 to 209.5 um up to release 1.3)
   ``scan_out[0]`` to ``[9]``, ``scan_in[0]`` to ``[9]``, ``scan_en``,
   ``test_mode``, ``scan_clk``, ``rst_por_n``, ``sched_sync``, ``rst_core_n``, ``reg_irq``,
   ``reg_rdata[0]`` to ``[31]``, ``reg_ack``, ``reg_wdata[0]`` to ``[31]``,
   ``reg_addr[0]`` to ``[15]``, ``reg_we``, ``reg_req``, ``rst_reg_n``,
   ``reg_clk``.


Clock requirements
==================

====================  =========  ============================================================
Clock                 Frequency  Requirement
====================  =========  ============================================================
``core_clk``          1.0 GHz    From the core PLL. Runs whenever the block is out of
                                 power-on reset.
``lnk_full_clk_<q>``  1.0 GHz    From quad q's source. Runs whenever the link runs at full
                                 rate and through each rate change.
``lnk_red_clk_<q>``   625 MHz    From the same source as ``lnk_full_clk_<q>``. Runs whenever
                                 the link runs at reduced rate and through each rate change.
``reg_clk``           250 MHz    Asynchronous to the others. Runs whenever the block is out
                                 of power-on reset.
``scan_clk``          100 MHz    Shift only. Pulsed as the scan protocol requires.
====================  =========  ============================================================

Each clock reaches its port with 50% duty. The clock muxes keep the duty of
their inputs, so a source's duty error passes into the block and adds to the
block's own residual error, which the clock switch simulation measures from
each port to its mux output (at most 2.7 ps on a functional input and 5.1 ps
on ``scan_clk`` in the layout of the matched clock path, run record
Salalah-LRM: duty-cycle distortion at the clock muxes). The simulation
drives each port with an ideal edge. ``reg_clk``'s input pair is placed so
that the ramps of its pin's wire offset the register mux's own error for
that edge (Salalah-LRM specification, Clock muxes); a source whose edge
reaches the pin more slowly lengthens the high phase at the register mux,
by an amount that was not simulated.

Common frequency reference
--------------------------

The lane FIFOs are written on the link clocks and read on a fixed cadence of
``core_clk``, and nothing absorbs a difference in rate. A 100 ppm offset would
slip one FIFO entry every 10,000 cycles and, with no deskew to spare, let the
reads overtake the writes within tens of thousands of cycles. The chip must
therefore meet these rules:

* ``core_clk`` and all link clocks are derived from one frequency reference,
  so that each link clock's average frequency is 1.0 or 0.625 times that of
  ``core_clk``. Asynchronous here means an unknown and wandering phase, not a
  frequency offset.
* The phase of each link clock against ``core_clk`` stays within 2 ns either
  way of its phase at the end of the link reset, at both rates.
* The lane-to-lane skew at the PHY pins is at most 16 core cycles.
* SCHED.deskew is set to the largest lane skew in core cycles, rounded up,
  plus 4 for the wander of the latest lane and of the zero-skew lane that
  times ``sched_sync``, so it lies between 4 and 20.

These rules keep each read inside the FIFO window of 1 to 28 entries. At full
rate, where the window is tightest, a zero-skew lane at zero deskew leads the
read by about 1 entry (R0 = 8 against 7 cycles of link pipeline and
crossing). The wander counts twice, because the zero-skew lane that times
``sched_sync`` wanders too and moves the read schedule with it. With deskew
d = s + 4 for a largest skew s, and 2 ns of wander (2 entries at full rate)
on each of these lanes, the earliest lane leads by at most about
1 + d + 4 = s + 9 entries, 25 at s = 16, and the latest by at least
1 + d - s - 4 = 1 entry. At reduced rate one entry spans 1.6 core cycles, so
the same settings leave more room. A read outside the window is a FIFO error,
reported as a lane failure (LANE_FAIL and IRQ_STATUS.lane_failed), and no
stale word reaches the output.

Rate and shift
--------------

The rate changes only while the link resets and the core reset are asserted,
with both link clocks of the quad running, as given in Salalah-LRM interface,
Rate change. A link clock that is not selected may stop at other times,
because a mux needs only its selected input. Scan entry and exit follow
Salalah-LRM interface, Scan, with all functional clocks running.

Test
----

``test_mode`` is held low in the field. For a manufacturing test the tester
raises it during the first load, with ``scan_en`` high and the muxes passing
``scan_clk``, and every clock mux then gives exactly 2 functional pulses after
each exit from shift, a launch and a capture at the functional period. The
sequence, its times and the masked flops are given in Salalah-LRM interface,
Scan. During a test ``rst_por_n``, ``rst_core_n``, ``rst_reg_n`` and every
``rst_lnk_n_<q>`` stay high, and ``scan_en`` changes only in the middle of a
``scan_clk`` low phase. The test's ten chains are listed in Salalah-LRM
interface, Top ports.


Power and IR drop
=================

The static IR-drop limit of 2.5% per rail is shared between the levels: 1.0%
inside a partition, from its M6 supply pins, and 1.5% at the top, from the
ends of its M7 straps. The chip's grid must hold its own share so that the
three add up within its budget. The released layouts drop 0.77% in the
partition (quad_full_8) and 0.90% at the top (top_full_16), with the
workload's activity at TT: 31.0 mW for each partition and 196.7 mW for the
block with its four partitions.

These figures, the hold margins at macro inputs, and every arc to or from a
macro pin in the timing models rest on the macros' typical-only timing views,
derated by 10% for the corners, and on their power as the Liberty files state
it, so they are estimates.


Reset requirements
==================

The chip drives four kinds of reset, all active low and asynchronous.

* ``rst_por_n`` is asserted at power-up only. Asserting it later stops all
  clocks in the block at once, can cut a clock phase short and returns every
  partition to full rate, so ``lnk_full_clk_<q>`` must run through it.
* ``rst_core_n``, ``rst_reg_n`` and each ``rst_lnk_n_<q>`` may be asserted at
  any time, alone or together, and each is held for at least its minimum
  length.
* At power-up the resets follow the sequence of Salalah-LRM interface,
  Power-up, with ``scan_en`` low.
* ``sched_sync`` is asserted in the core cycle in which the tag-0 word of a
  zero-skew lane is at the PHY pins, once after each core reset. The block
  registers it at the pin, and the schedule is defined from that cycle.
* A rate change is made under the core reset and the link resets together.

What each reset alone does, the minimum lengths and the port behaviour during
reset are given in Salalah-LRM interface, Resets.


Hand-off views
==============

``make handoff`` builds every hand-off view into one folder, ``build/handoff``,
from a clean checkout and the routed layouts, which it takes through the
flow's own rules, so a layout is rebuilt only where its sources have changed.
It then reads each new view back with the tool that consumes it
(``make handoff-check``), and it fails on any problem. No view is kept in the
repository. ``manifest.csv`` in the folder names each file with its level,
view, mode and corner, the layout and the commit that made it, and its
sha256. The folder's ``README.rst`` says how the views were made.

===================  =========================  ==========================================================
View                 Levels                     Files
===================  =========================  ==========================================================
GDS                  partition, top with the    ``<level>.gds``, the flow's own
                     partitions merged
abstract (LEF)       partition, top             ``<level>.lef``; the top's has its signal pins as placed,
                                                its supply pins on the M7 straps, M1 to M7 blocked and the
                                                reserved M7 stripes free
timing model         partition, top             ``<level>_<mode>_<corner>.lib`` for ``full``, ``reduced``
(Liberty)                                       and ``shift``, and ``<level>_<corner>.lib`` with the arcs
                                                of all modes, at SS, TT and FF
netlist (Verilog)    partition, top with the    ``<level>.v`` without fillers, taps and antenna cells,
                     partitions as instances    ``<level>_physical.v`` with them
parasitics (SPEF)    partition, top             ``<level>_rc<n>.spef`` for each model of the extraction
                                                rules; the kit's rules hold one, which serves all corners
constraints (SDC)    partition, top             ``<level>_<mode>.sdc``, one file a mode that stands alone,
                                                and for the partition's shift mode one file a corner,
                                                ``lrm_quad_shift_<corner>.sdc``, each with its corner's
                                                shift window
PHY black-box view   PHY quad                   ``phy_quad.v``, a module without logic with the ports of
                                                PHY black-box view above, and ``phy_quad.lib``, the timing
                                                of its outputs at both rates
run record           block                      the runs table and the records, in the repository
===================  =========================  ==========================================================

The partition's GDS, abstract and timing models are copies of the flow's own.
The top's timing models are written one corner a session from the top's
hand-off constraints without their driving cells, on the partition's merged
view of the same corner. They hold the port checks, the arcs to the outputs
and the clock tree latencies of each clock port, and they are timed with
propagated clocks, as the constraints are. With ideal clocks the timing tool
takes the clock tree latency off every check of a model: the hold slack at
the PHY pins then read 262 ps at SS against the top's own 55 ps (run
handoff). The top's sign-off uses the partition view that holds the arcs of
all modes. The per-mode models are for chip timing, which runs one mode at a
time.

The hand-off constraints are expanded from ``sdc/`` by the flow. Each file
holds one mode with every variable, loop and branch resolved and every
sourced file read in place, and each command stands under the comments above
it in the source, so every exception keeps its written reason. Where the
constraints ask the sign-off helper for a port budget against the mean clock
arrival, the register that it chose on the extracted final layout at SS and
FF is written as the ``-reference_pin``, and the clocks are propagated.

The PHY view takes its timing from the top's constraints: its data outputs
change no earlier than the early input delay and settle no later than the late
one after the selected link clock, and they are driven like the constraints'
driving cell.

The read-back loads the top's abstract into an empty database and checks its
pins against the layout's ports, M1 to M7 closed and each reserved stripe free.
It reads each level's constraints of every mode on the hand-off netlist with
its SPEF at SS, TT and FF, and fails on any name that matches nothing, on a
driver with loads and no parasitics, and on an exception without a reason. It
reads each of the top's timing models, compares its pins with the layout's
ports, and times the four PHY views driving it in ``full`` and ``reduced``,
whose slack at the PHY pins must lie within 25 ps of the top's own. It also
checks the manifest against the files. The stitched chip's own timing and
routing over the abstract are not checked here.

The macros have typical-only timing views, derated by 10% for the corners.
Arcs to and from macro pins in the timing models of both levels, the clock
latencies at macro clock pins and the hold margins on macro inputs rest on
those views and are estimates, as the folder's ``README.rst`` also states.

A layout that its rules would rebuild, because its sources have moved on, can
still be handed off as it stands: ``HANDOFF_REMAKE=0`` takes the layouts and
the partition's views without their rules, and ``HANDOFF_SDC_COMMIT`` names
the commit of the constraints that built them. The constraints must equal
those recorded by the layout's clock tree stage, or the target stops.

Run record
==========

The run record keeps one table of the runs, with the stage reached, WNS, TNS,
hold, overflow, DRC count and area of each, and a short record of each run
that decided something, failed runs included. A record gives the failing paths
or the sign-off report's lines, the diagnosis, the fix that followed and the
figures before and after, and it says what was not run or not checked. A
figure that the specification takes from a run names that run. A target that
is still missed stands in the pending list with its best figure, and the
README says whether the block is signed off.
