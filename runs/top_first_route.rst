salalah_lrm: first route
========================

From the top's synthesis on the routed partition views to a routed database, GDS
and pictures with ``make top`` and ``make backend-top`` (under 7 minutes on 6
threads for layout 7: synthesis, floorplan and placement 17 s, trees and repair
90 s, global route and repair 61 s, detailed route 55 s, fill and final
database 51 s, GDS 110 s, congestion map 26 s, picture 10 s), then the whole
sign-off, ``signoff run signoff/salalah_lrm.toml --out build/signoff/top_full``
(38 minutes on 6 threads). The die is 402.6 x 214.9 um, since its width follows
the routed partitions (four of 89.6 um, three channels of 11.0 to 11.4 um and
edge margins of about 5 um). Seven layouts were made; the figures name the
layout and the run.

Cause and fix
-------------

``make top`` stopped at detailed placement with 19,644 pins "unconstrained",
such as ``u_quad0/cfg_fail_limit[0]``. The pins were timed: the partition's
merged view marks as clocks only the clock inputs of its first mode (``core_clk``
and ``lnk_full_clk``), so the flow's check did not count ``lnk_red_clk`` and
``scan_clk`` as held clock pins and listed every pin checked against them.
``flow/top/checks.tcl`` takes a partition pin with a setup slack as constrained.
The constraints were still short of the partition's asynchronous inputs: the
lock count, fail limit and synchronized core reset cross from ``core_clk`` into
the link tree, and were timed as synchronous paths (1 ns in full mode, 200 ps in
reduced). ``sdc/salalah_lrm.sdc`` now bounds them by ``set_max_delay 1000
-ignore_clock_latency`` with ``set_false_path -hold``, and the link and
power-on resets at the partition pins likewise; ``signoff --early`` passed
constrained (26 items) and exceptions on the real views.

The first detailed route found no access to 2,412 pins of the memories. Their
pins sit on M4, and the floorplan put their origins on the rows only; the banks
are flipped about x, so their pins need a further half track.
``flow/top/floorplan.tcl`` shifts each memory onto its pin layer's tracks.

The core tree follows the plan: the mux under ``core_clk`` at the middle of the
north edge (the placer had drawn it to the west edge), a small buffer at its
NAND, an early branch for the 529 output-stream registers and the
``sched_sync`` register, and a trunk to the block centre for the partitions'
pins and the other registers, each branch built by the tree builder and brought
to its latency by delay buffers at its root. RVT cells gave 406 to 496 ps at SS
before any delay, so the clock cells are SLVT. The memories' clock pins hang on
the register tree after it is built. In shift the register mux's scan input is
delayed to the core registers, and the partitions' scan pins to their core pins
less the 73 ps by which their link tree is longer.

Sign-off then found what the flow did not: the mux enable flops hung on the raw
clock pins (clocks, layout 1), and slew on the nets that the mux move lengthened
(0.77 ns, layout 1) and on scan enable nets (0.38 ns in layout 4, 0.33 in
layout 6). The timer carries no slew on nets that case analysis holds, so the
flow's own check read 111 ps where sign-off read 332; the global-route stage now
repairs them once with the case analysis lifted. IR drop failed at 2.49% on VDD
and 2.54% on VSS at ``u_quad2`` (layout 6): the analysis takes each
partition's 30.9 mW at its centre, and ``u_quad2`` had four M7 strap pairs over
it where the others had five. A floorplan trial read 1.48% with pairs every
14.4 um and 0.90% every 9.6 um; the top now uses 9.6 um, with 41 reserved
stripes of 52 tracks (33.9% of M7).

Report lines, layout 7's route and layout 6's failures::

    [INFO GRT-9011] Tightest area (271.3, 144.8) (273.6, 147.1) um: 120% of what detailed routing can fill; 0.5% of the die is above 100%.
    M7             1176596         74915            6.37%             0 /  0 /  0
    detailed route violations 0
    fail drop/VDD: 2.4904 % (at most 1.5), 17.4 mV at u_quad2 (251.748, 28.074)
    fail slew/full/SS: 14 pins over; worst u_release.stage_data[116]$_DFFE_PP_/SE 0.3324 ns (at most 0.32)

Global route ends with no overflow in any layout. The tightest gcells lie over
the release memories' pin edges; ``build/top/congestion.png`` (openroad's own
route of the same layout, whose map reads the partitions and memories as full
because their layers are blocked) shows the crossbar band between the
partitions and the memories at 60 to 80% and no hot spot outside the macros.

Figures
-------

Setup at SS and hold over SS and FF in ps, worst over the modes; latencies at SS
on extracted wires; partition flops are their pins plus the partitions' own
121 to 136 ps (quad_full). Flow figures are from ``final_timing.txt``.

======  =========================  ==========  =====  =====  =======  =========  =====  ======
layout  change                     run         setup  hold   outputs  registers  quad   cell
                                                                                 pins   um2
======  =========================  ==========  =====  =====  =======  =========  =====  ======
placed  ideal clocks               flow        -55.1  -93.1  --       --         --     4152.0
1       first route                top_timing  87.5   1.5    277-284  298-318    218    4745.6
2       latency aims raised        flow        69.2   4.5    305-311  326-345    259    --
3       repair after the mux move  flow        89.5   3.1    304-311  322-363    259    --
4       mux input buffers          top_full    44.0   2.3    304-311  321-357    257    4930.5
6       slew margin, aims reset    top_full    64.8   3.7    305-318  323-350    248    4810.8
7       scan enables, M7 at 9.6    top_full    50.5   2.0    321-332  328-356    249    4858.2
======  =========================  ==========  =====  =====  =======  =========  =====  ======

Layout 5 (slew margin, on the RTL of b9204f7) put the partitions' flops at 409
ps and the outputs at 291, a spread of 118 ps, and was not signed off; layout 6
reset the aims. Layout 1's run was ``--only slack,electrical,clocks,crossings``
into ``build/signoff/top_timing``; layouts 4 and 6 each had a whole run, which
layout 7's replaced in ``top_full``.

Layout 7 per mode in ``top_full`` (setup SS, TT, FF / hold SS, TT, FF): full
50.5, 272.3, 335.9 / 38.1, 24.1, 4.8; reduced 50.5, 272.3, 335.9 / 38.1, 22.2,
2.0; shift 470.0, 632.5, 726.4 / 26.7, 14.2, 5.2. TNS is 0 everywhere. IR drop
0.90% (6.3 mV at ``u_quad2``), power 196.3 mW, clock slew at TT 23.6 ps, port
skew 73 ps, wire 579,206 um. Trees at SS from the flow's extraction::

    core_clk outputs     321.3 to 332.4 ps, skew 11.1 (530 registers)
    core_clk registers   327.5 to 356.3 ps, skew 28.8 (4,622)
    core_clk memories    340.2 to 356.2 ps
    partition pins       246.9 to 251.2 ps, flops about 368 to 387
    reg_clk              198 ps mean in top_full (96 registers)
    scan_clk, shift      top registers 534, register port 530 to 538,
                         partition scan pins 309, core pins 366

Every core sink lies between 321 and 387 ps, a spread of 66 ps across the
hierarchy. At FF the same groups read 196 to 208, 206 to 233 and 159 to 162
ps. 36,396 placed cells (6,623 hold buffers, 556 of them on the PHY inputs in
the margin below the partitions), 2.2% SLVT, 0 router violations.

What failed or went unchecked
-----------------------------

``top_full`` passed 26 checks, bench, gatesim, coverage, mutants, equiv, rtl,
crossings, slack, clocks, power, goals, grid, DRC, LVS and routing among them,
and ended FAIL only on three pending rows left from layout 6 under which
nothing failed any more (``electrical`` slew, ``ir`` drop on VDD and VSS); the
rows were removed after it. ``levels`` stays open (``quad_full`` says FAIL) and
``record`` has no row in ``runs/signoff.csv``; both stand in ``tb/pending``.
The whole run was not repeated with the shortened list, so its verdict as
recorded is FAIL.

The chip's output budget is not met. The plan asks for 1.05 x (insertion +
clock-to-output + route) under 470 ps; at SS ``out_data[232]`` reaches its pin
680 ps after the ``core_clk`` edge (350 ps of late clock, 80 ps in the
register, 250 ps to the pin), though sign-off, which counts the 500 ps from
the registers' mean arrival, leaves it 113 ps of slack. The placer spreads the
output registers down to 90 um below their pins on the north edge; they need
to stand under their pins, or the chip's budget to count from the tree.

The output registers came out at 321 to 332 ps against the plan's 320. The
delay buffers are set on the tree stage's wire estimate, which extraction reads
7 to 12% lower from one layout to the next, so a 20 ps window is not held. The
partitions' core pins stand at 249 ps,
below the planned 270, to keep the hierarchy within 100 ps. Hold took 6,623
buffers against a plan of 1,250: the largest share ends on the crossbar input
registers behind the partitions' ``lane_data``, on the memories' data inputs
(typical views derated by 10%) and on the PHY inputs, whose partition hold arcs
(58 ps at FF, 102 at SS) count from the partition's own link tree.

Not judged: flat timing across the two levels. In shift the partitions' scan
pins arrive 57 ps before their core pins where 73 was aimed at, so inside a
partition the link tree runs about 16 ps behind its core tree; the partition's
own shift run took both at once. The shift view also gives ``lane_data`` an
arc from the partition's ``scan_clk`` pin, although those registers sit on its
core tree.
