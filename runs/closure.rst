Salalah-LRM: closure with the test mode and pulse limiter
=========================================================

The RTL gained ``test_mode`` and a two-pulse limiter in every clock mux
(review case SR-4), and both levels were built again from synthesis to GDS
and signed off. The first build on the new RTL is layout 14 (quad_full_6 and
top_full_14), the final one layout 15 (quad_full_7 and top_full_15). Runs
were made in a clone of the repository with ``make backend-quad``,
``make backend-top``, ``make signoff`` and the ``verify-*`` targets on 6 or 8
threads; the final run is the clean clone of ``runs/signoff_runs.rst``.

Partition placement
-------------------

Adding ``test_mode`` to the partition's north edge gave the shared core-side
pins an odd count, and the pin step fell short of the pitch in one half of
the window (``114 pins of scan_in[1] need 3.456 um, the span is 3.36``). The
window is now rounded up to an even count, and the step compared within a
rounding tolerance.

The limiter's flops on the unselected mux input have no clock in a mode, and
their outputs reached the selected input's synchronizer through the
interlock, which the placement check reported as unconstrained
(``u_link_mux.g_input[0].g_func.u_sync1/D``). The constraints now hold the
synchronizer of every unselected input low by case analysis, with the reason
beside it.

Partition clock tree
--------------------

The first routed partition on the new RTL had 0.4 ps of setup on its core
outputs and 2,476 hold buffers, against 76.2 ps and 1,865 before the change.
Its link tree was 48 ps later at CTS:

.. code-block:: none

   before  [INFO CTS-0017]     Max level of the clock tree: 3.
           [INFO CTS-0901]  Latency 155.9 - 163.0 ps, skew 7.1 ps
   after   [INFO CTS-0017]     Max level of the clock tree: 4.
           [INFO CTS-0901]  Latency 194.9 - 198.3 ps, skew 3.4 ps

The link mux had been placed at y = 34.8 um, by the north edge, where
``test_mode`` pulls its synchronizers, 24 um from its clock pins at the south
centre (y = 10.3 um before). The tree builder had also kept a tree with skew
on purpose, and each mux input buffer now drove seven flops, which slowed the
gating NAND from 18.8 to 32.9 ps. In shift the link tree and the core tree
take ``scan_clk`` together, so the later link tree cost hold buffers on the
paths between them and on the core outputs, whose shift budget counts from
the mean arrival of both trees. Three fixes went into the next run: the mux
cells are held in a region at the south centre, the mux flops hang on a
second buffer of each input, and the partition's trees are built without
skew on purpose.

=========================  ===========  ===========  ===========  ===========
partition, flow figures    quad_full_5  first build  quad_full_6  quad_full_7
=========================  ===========  ===========  ===========  ===========
link tree at SS, final     195-204 ps   238-247 ps   206-213 ps   211-215 ps
setup, full, SS            +76.2 ps     +0.4 ps      +52.3 ps     +69.0 ps
hold, FF                   +13.1 ps     +13.8 ps     +13.2 ps     +12.1 ps
hold buffers               1,865        2,476        2,069        2,079
=========================  ===========  ===========  ===========  ===========

The first build was not signed off. quad_full_6 carries the three fixes and
was signed off with the top of layout 14; quad_full_7 adds the count's copy
of the enable flop (below).

Sign-off findings
-----------------

The partition's ``sdc`` check failed in shift:
``input_delay/shift: test_mode: no [[timing.port]] gives input_ns``. In shift
``test_mode`` reaches only the synchronizers of stopped inputs, so it gets no
input delay there. The top's ``crossings`` check failed because the power-on
reset now also reaches the limiter's flops, which no reset synchronizer rule
fits (``stage 1 of 2 (u_core_mux.g_input[0].g_func.u_passed2) must feed one
flip-flop of its own clock``). The top lists it into its muxes as static, as
the partition does, and the check then passed (15 of 15).

Capture pulses
--------------

The clock switch simulation with capture windows gave 3 pulses from the core
mux in all 80 windows at SS, and 2 from every other mux and at FF. The
count's input from the falling-edge enable flop changed 33 ps after the
rising edge that should take it. The constraints hold every enable flop's
output by case analysis to set the mode, which had left this half-cycle path
untimed. The count now reads a copy of the enable flop, which is not held,
and on layout 15 every mux gives 2 pulses in every window at SS and FF.

Top timing
----------

Layout 15 came out of routing with a setup miss on a 24-bit compare of the
register unit, launched late and captured early within the register tree's
own skew:

.. code-block:: none

   Startpoint: u_sequencer.restart$_SDFF_PP0_
   Endpoint: u_csr.arm_lead[23]$_DFFE_PP_
    328.97  328.97   clock network delay (propagated)
    293.33 1293.33   clock network delay (propagated)
            -7.75   slack (VIOLATED)

The ECO stage on the routed database now repairs setup as well when it is
under 5 ps, with a 15 ps margin, in the same rounds as hold:

.. code-block:: none

   routed full setup_wns_ps -7.8 setup_tns_ps -7.8 hold_slow_ps 38.2 hold_fast_ps 0.9
   eco_1 full setup_wns_ps 15.2 setup_tns_ps 0.0 hold_slow_ps 38.2 hold_fast_ps 11.1

The flat timing of layout 14 read 378 hold misses of up to 19.8 ps on the
top's outputs in shift at FF. The flat view took the mean ``scan_clk``
arrival over every partition flop as well, 60 ps later than over the top's
own registers, from which the top's timing counts its output budgets. The
flat constraints now count them from the top's own registers, and every flat
target is met on layouts 14 and 15.

Not checked
-----------

The route of ``scan_en`` to the six muxes against its 2 ns margin and the
domain scan enable's arrival before the first capture pulse are not measured
by a timing run (pending ``scan-en-route`` and ``scan-enable-budget``). The
shortest mux phase, 496.4 ps, is under half the 1.0 ns period (pending
``clock-min-phase``).

Pictures
--------

The routed partition of quad_full_7 is ``runs/images/quad_routed.png``, the
top's global-route congestion of layout 15 ``runs/images/top_congestion.png``
(global routing ended 2 tracks short on 2 gcell edges, which detailed routing
resolved with no violation), and the routed top ``runs/images/top_routed.png``.
