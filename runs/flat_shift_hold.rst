Salalah-LRM: flat hold in shift
===============================

In release 1.1 (layout 20, the layouts of commit 52bc942) the flat timing of
the top with its four partition copies misses hold in shift at FF by up to
1.8 ps on 18 endpoints inside the partitions, while each level's own sign-off
meets hold. This record gives the cause from a run of
``verify-timing`` on layout 20 with the shift window measurement, and judges
the cause that the release listed as likely.

The run used a clean clone of commit f11b5aa, the final databases and
netlists of both levels from its release build, and the ``verify/timing``
files of this change, with ``make verify-timing THREADS=4 BACKEND_THREADS=1``
and the layouts passed as ``QUAD_ODB``, ``TOP_ODB``, ``QUAD_NETLIST`` and
``TOP_NETLIST``. The check extracted both levels itself, as in every run, and
its window file held the provisional values (80 to 110 ps at SS, 45 to 75 ps
at FF). Its slack figures equal those of the release run to 0.01 ps. Short
shift-only sessions on the same netlists gave the early and late arrivals at
every tree sink and the figures with the sign-off parasitics (What was run).

Cause
-----

In shift ``scan_clk`` reaches each copy by two routes that part at the top's
``scan_clk`` port. One runs through the top's scan H (16 inverter pairs with
the delay chain) to the copy's ``scan_clk`` pin and on through the link clock
mux into the link tree. The other runs through the core mux and the core
trunk to the copy's ``core_clk`` pin and into the core tree. The two routes
share no stage below the port, so the flat hold check of a path from a link
flop to a core flop pairs the early arrival on the first route with the late
arrival on the second. Each route is about 300 ps long at FF, and its late
arrival lies about 20% after its early one (67 ps at the link flops and 54 ps
at the core flops of ``u_quad2``). The constraints' derates of 5% give about
half of that. With the derates set to 1.0 in the shift-only session the
arrival at ``u_quad2``'s scan pin still spreads from 189.4 to 214.0 ps, from
the early and late delays of the router's timing itself.

The partition's own constraints take both pins at one instant. Its link tree
is about 100 ps longer than its core tree (234 and 130 ps at SS, Salalah-LRM
specification, Link clocks), so its link to core paths keep a wide margin
there, and these carry no hold buffer. In the flat view the late arrival at
``core_clk`` follows the early arrival at ``scan_clk`` by 56 to 68 ps at FF,
and that takes up the link tree's lead. In ``u_quad2`` the late clock of the
core flops (mean 319.5 ps) comes 21.5 ps after the early clock of the link
flops (mean 298.0 ps), and a path of one flop and one inverter (44 ps) cannot
cover that with the hold time of 13.4 ps and the 10 ps uncertainty. At SS the
same lag is 7.5 ps and the paths are slower, and hold is met.

The two east copies take ``scan_clk`` about 11 ps earlier at their scan pins
than the west copies, from the east half of the H, while the four core pins
are reached within 2 ps of each other. The east copies therefore have the
largest offset (66.1 and 67.5 ps at FF against 56.1 ps), and 17 of the 18
endpoints lie in ``u_quad2`` and one in ``u_quad3``. The worst one, from
``paths_FF.txt`` of the run:

.. code-block:: none

   Startpoint: u_quad2/g_lane[0].u_health.loss_count_gray[3]$_SDFF_PP0_
   Endpoint: u_quad2/g_lane[0].u_loss_count_sync.u_sync.g_bit[3].g_stage[0].u_flop
     10.30   10.30 ^ scan_clk (in)
      4.70   64.52 v delay_scan_partitions_106563_first/Y (INVx2_ASAP7_75t_SL)
      7.17  139.18 ^ delay_scan_partitions_06553_second/Y (INVx2_ASAP7_75t_SL)
      8.32  175.99 ^ clkbuf_scan_east6525_second/Y (INVx8_ASAP7_75t_SL)
     13.44  217.60 ^ u_quad2/u_link_mux.g_three.u_combine/Y (NAND3x2_ASAP7_75t_R)
      0.44  299.15 ^ u_quad2/g_lane[0].u_health.loss_count_gray[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     37.82  336.97 ^ u_quad2/g_lane[0].u_health.loss_count_gray[3]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
      6.15  343.11 v u_quad2/_09916_/Y (INVx1_ASAP7_75t_R)
            343.12   data arrival time
     12.92   12.92 ^ scan_clk (in)
      7.59  117.36 ^ u_core_mux.g_two.u_combine/Y (NAND2x1_ASAP7_75t_L)
     12.90  244.77 ^ clkbuf_leaf_2_clkbuf_core_partitions6483/Y (BUFx16f_ASAP7_75t_SL)
     16.08  260.85 ^ u_quad2/clkdelay_core896/Y (BUFx6f_ASAP7_75t_R)
      1.04  321.48 ^ u_quad2/g_lane[0].u_loss_count_sync.u_sync.g_bit[3].g_stage[0].u_flop/CLK (DFFHQNx1_ASAP7_75t_R)
     10.00  331.48   clock uncertainty
     13.43  344.91   library hold time
             -1.79   slack (VIOLATED)

All 18 have this form. Each starts at a gray count or level flop of the link
domain and ends at the first stage of its synchronizer into the core domain:
eight ``loss_count_gray`` bits (six of lane 0 and one of lane 3 in
``u_quad2``, one of lane 0 in ``u_quad3``), six ``crc_count_gray`` bits,
three ``write_active`` levels and one ``written_gray`` bit. The launch clock
reaches the start flop at 297.6 to 300.1 ps, the capture clock reaches the
end flop at 319.1 to 322.4 ps, the data take 43.9 to 45.6 ps and the hold
time is 12.9 to 13.5 ps.

Arrivals
--------

``scan_clk`` in shift at the first cell input behind each pin
(``clkdelay_core896/A`` and ``clkbuf_scan_clk880_first/A``), in ps. The
earliest offset is the early arrival at ``core_clk`` less the late arrival at
``scan_clk``, and the latest is the late arrival at ``core_clk`` less the early
arrival at ``scan_clk``. The differences are those of the two early and of the
two late arrivals.

======  =======  ========  ========  ========  ========  ==========  ==========  ========  ======
corner  copy     core_clk  core_clk  scan_clk  scan_clk  difference  difference  earliest  latest
                 early     late      early     late      early       late
======  =======  ========  ========  ========  ========  ==========  ==========  ========  ======
SS      u_quad0  313.8     379.6     305.0     384.5     8.8         -4.9        -70.7     74.6
SS      u_quad1  313.8     379.6     304.6     384.1     9.2         -4.5        -70.2     74.9
SS      u_quad2  315.7     381.6     294.1     371.5     21.6        10.1        -55.8     87.5
SS      u_quad3  315.2     381.0     295.0     372.6     20.1        8.4         -57.4     86.0
FF      u_quad0  205.4     246.3     190.3     237.2     15.1        9.1         -31.8     56.1
FF      u_quad1  205.3     246.1     189.9     236.8     15.3        9.2         -31.6     56.1
FF      u_quad2  206.3     247.4     179.9     224.7     26.4        22.6        -18.4     67.5
FF      u_quad3  205.9     246.8     180.7     225.7     25.2        21.1        -19.8     66.1
======  =======  ========  ========  ========  ========  ==========  ==========  ========  ======

The tree sinks of each copy from the port, in ps: the mean and range midway
between early and late (1,520 link tree and 575 core tree sinks, from the
check's report), and the mean early arrival at the link registers and mean
late arrival at the core registers (shift-only session).

======  =======  =======================  =======================  ==========  =========
corner  copy     link tree, midway        core tree, midway        link early  core late
======  =======  =======================  =======================  ==========  =========
SS      u_quad0  579.7 (576.7 to 583.5)   466.2 (462.5 to 470.5)   518.1       511.4
SS      u_quad1  579.3 (576.2 to 583.1)   466.7 (463.0 to 470.9)   517.7       511.9
SS      u_quad2  567.0 (564.0 to 570.8)   468.7 (465.0 to 472.9)   506.5       514.0
SS      u_quad3  568.1 (565.1 to 571.9)   467.8 (464.1 to 472.1)   507.5       513.1
FF      u_quad0  343.7 (341.5 to 346.4)   291.4 (287.8 to 294.4)   308.8       318.2
FF      u_quad1  343.3 (341.1 to 346.0)   291.6 (287.9 to 294.5)   308.4       318.2
FF      u_quad2  331.8 (329.6 to 334.5)   292.7 (289.0 to 295.7)   298.0       319.5
FF      u_quad3  332.8 (330.6 to 335.5)   292.0 (288.4 to 295.0)   298.9       318.8
======  =======  =======================  =======================  ==========  =========

Midway, the core flops of every copy lie 39 to 114 ps before its link flops,
which is why the balance of the trees looked sufficient.

The cause listed with the release
---------------------------------

The release named as likely that the top's delay chains to the scan pins
were sized at SS with buffers and then split into inverter pairs, so that at
FF the scan pins would be reached earlier than aimed. The top's clock tree
step aims the scan pins at the mean latency of the core pins less
``TOP_PARTITION_TREE_GAP`` (35 ps), midway between early and late, on the
placement's parasitics. Its own figures for layout 20 (the ``tree`` lines,
after the split, and the ``repaired`` lines of ``build/top/cts.log``) and the
routed flat offsets at the same hierarchical pins, core pins less scan pins,
in ps:

======  ===  ===========  ============  ==================
corner  aim  after split  after repair  routed, four copies
======  ===  ===========  ============  ==================
SS      35   43.3         26.9          -0.3 to 13.4
FF           37.3         29.2          9.7 to 22.1
======  ===  ===========  ============  ==================

The split left the FF offset 6 ps under the SS one, and after the route the
scan pins are reached later than aimed at both corners, not earlier. The
routed offset does grow by about 10 ps from SS to FF, because the scan route
(mostly delay inverters) shortens more at FF than the core route (mostly wire
and large buffers), but that is a quarter of the 43 ps that the pairing of
early and late arrivals adds at FF. The cause listed with the release
therefore does not hold. Hold is missed because flat timing pairs early and
late arrivals on two long routes without a common stage, which neither the
midway aim of the tree step nor the partition's own timing sees.

Sign-off parasitics
-------------------

The check extracts both levels itself with the kit's rules. With the sign-off
parasitics of layout 20 (runs quad_full and top_full) in the same shift-only
session, flat hold in shift is -7.0 ps at FF on 161 endpoints (87 in
``u_quad2`` and 74 in ``u_quad3``, -441 ps in total), and +36.8 ps at SS.
These parasitics reach every pin 14 to 20 ps later, and the offsets are wider:
earliest -72.9 to -54.3 ps and latest 79.0 to 95.1 ps at SS, earliest -36.3
to -19.3 ps and latest 57.9 to 72.9 ps at FF. The check's own extraction
therefore reads this miss optimistically. The difference between the two
extractions is not analysed.

The check before and after
--------------------------

``verify-timing`` now takes the arrivals at both pins of every copy in shift
and judges the offsets against the partition's window. On layout 20:

=============================  ===============================  ===============================
item                           release run (commit f11b5aa)     this run
=============================  ===============================  ===============================
flat hold, shift FF            -1.79 ps, 18 endpoints, missed   -1.79 ps, 18 endpoints, missed
core_clk after scan_clk        not measured                     earliest missed at every copy at
                                                                SS and FF, latest met
result line                    ``Result: PASS, 1 targets        ``Result: FAIL, 9 targets
                               missed``                         missed``
exit of the check              0                                1, and the make target fails
=============================  ===============================  ===============================

The provisional window is missed on its earliest end by 136 to 151 ps at SS
and by 63 to 77 ps at FF, because the window starts after zero while the
flat view can bring ``core_clk`` before ``scan_clk``. A window that covers
layout 20 must span at least the earliest and latest columns above, or those
of the sign-off parasitics. Its latest ends (110 ps at SS and 75 ps at FF)
already cover the latest offsets, also those of the sign-off parasitics.

What was run
------------

============================================  =========================================  ========
run                                           content                                    time
============================================  =========================================  ========
``verify-timing`` on layout 20                four extractions (1 to 8 s), flat SS and   3 min 19 s
                                              FF side by side on one thread each
                                              (183 and 188 s)
shift-only session at SS and at FF            early and late arrival at every tree       15 s each
                                              sink and both pairings of the worst
                                              path, on the check's parasitics
shift-only session at FF                      the pin arrivals with derates of 1.0, on   15 s
                                              the check's parasitics
shift-only session at SS and at FF            slack and pin arrivals with the sign-off   19 s each
                                              parasitics
============================================  =========================================  ========

The shift-only sessions read the same netlists and the flat constraints in
shift alone, and reproduce the check's slack at FF (-1.79 ps, 18 endpoints,
-12.44 ps). They are not kept in the repository. No layout was built and no
fix was tried. The window file keeps its provisional values, TT was not
measured, and the scan simulations with SDF were not run again.
