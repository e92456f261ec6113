salalah_lrm: first route
========================

The top was placed again on the routed partition's abstract and timing views
(run ``quad_first_route``), then taken through its clock tree, global and
detailed routing, fill and the GDS merge with ``make backend-top``. The die
shrank from the plan's 508.4 um to 402.6 x 214.9 um, because the width follows
the routed partition (four of 89.6 um, three channels of 11.3 um and two edge
margins of about 5 um).

Cause and fix
-------------

With the real views, placement stopped on 19,644 unconstrained endpoints at
the partitions' asynchronous inputs (``cfg_lock_count``, ``cfg_fail_limit``).
The top's constraints now bound every path into them with a maximum delay of
one core cycle and no hold check, with the reason written above each.

The first pass of global routing overflowed on 15,647 gcell edges; after the
router's own rip-up passes 10 edges stayed short by one track each, and
detailed routing finished with no violation. Where those edges lie was not
read from the congestion map (``build/top/congestion.png``), which is left
for the next run.

Timing at global route was -6.8 ps at SS (full and reduced) and -42.3 ps of
hold in shift at SS; repair after the tree and the routed parasitics brought
both in. Lines from the flow's reports::

    global full setup_wns_ps -6.8 setup_tns_ps -6.8 hold_slow_ps 39.5 hold_fast_ps 0.4
    global shift setup_wns_ps 423.1 setup_tns_ps 0.0 hold_slow_ps -42.3 hold_fast_ps -27.0
    layout 5  final full setup_wns_ps 38.9 setup_tns_ps 0.0 hold_slow_ps 39.6 hold_fast_ps 5.1
    layout 5  final full_slow core_clk registers 4622 latency_ps 338.2 to 363.0 mean 348.1 skew_ps 24.8
    layout 6  final full setup_wns_ps 58.9 setup_tns_ps 0.0 hold_slow_ps 39.7 hold_fast_ps 6.0
    layout 6  final reduced setup_wns_ps 58.9 setup_tns_ps 0.0 hold_slow_ps 39.7 hold_fast_ps 3.4
    layout 6  final full_slow core_clk registers 4622 latency_ps 323.4 to 349.9 mean 333.7 skew_ps 26.5
    layout 6  final full_slow core_clk partitions 4 latency_ps 245.1 to 249.7 mean 247.6 skew_ps 4.6
    layout 6  final full_slow core_clk ports 530 latency_ps 304.8 to 318.0 mean 310.6 skew_ps 13.2

============================  ============  ============  ===========
stage                         setup (ps)    hold (ps)     overflow
============================  ============  ============  ===========
placed, ideal clocks          -130.5        +11.2         --
global route                  -6.8          -42.3         10 edges
layout 5, flow report         +38.9         +2.5          0
layout 6, flow report         +58.9         +3.4          0
layout 6, sign-off top_full   +64.8         +3.7          0
============================  ============  ============  ===========

Layout 5 put the top's registers at 338 to 363 ps, over the 350 ps cap. The
tree aims of layout 6 (``flow/top/backend.mk``) were set from layout 5's
extracted figures, which read about 10% below the tree stage's estimate. In
layout 6 the top's registers sit at 323 to 350 ps and the partitions' pins at
245 to 250 ps at SS; with the partition's own 121 to 136 ps its flops sit at
about 366 to 386 ps, so the spread across the hierarchy is about 63 ps. That
figure adds two runs and is not a flat measurement. The ``out_*`` registers
are at 305 to 318 ps.

What failed or went unchecked
-----------------------------

The whole sign-off run ``top_full`` on layout 6 passed bench, gatesim,
coverage, mutants, power, the throughput goals, setup, hold, clocks, DRC, LVS,
routing, crossings and equivalence, and failed four checks::

    fail drop/VDD 2.4904 % (at most 1.5), 17.4 mV at u_quad2 (251.748, 28.074)
    fail drop/VSS 2.5384 % (at most 1.5), 17.8 mV at u_quad2 (251.748, 27.69)
    fail slew/full/SS 14 pins over; worst u_release.stage_data[116]$_DFFE_PP_/SE 0.3324 ns (at most 0.32)
    fail lrm_quad build/signoff/quad_full/report.json says FAIL

and ``record``, which has no row yet. The scan enables are held constant by
case analysis in every mode, so the timer carries no slew on their nets and
repair passes them by; the next layout repairs them once with the case
analysis lifted. The drop gathers under the partitions, far from the M7
pins that feed the grid. An earlier whole run on layout 5, made while the top
RTL was changing, failed its bench for that reason. No flat timing of the top
with the partitions' netlists has been run.
