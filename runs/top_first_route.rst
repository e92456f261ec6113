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
    final full setup_wns_ps 38.9 setup_tns_ps 0.0 hold_slow_ps 39.6 hold_fast_ps 5.1
    final reduced setup_wns_ps 38.9 setup_tns_ps 0.0 hold_slow_ps 39.6 hold_fast_ps 2.5
    final full_slow core_clk registers 4622 latency_ps 338.2 to 363.0 mean 348.1 skew_ps 24.8
    final full_slow core_clk partitions 4 latency_ps 271.4 to 273.3 mean 272.4 skew_ps 1.9
    final full_slow core_clk ports 530 latency_ps 290.9 to 305.1 mean 296.8 skew_ps 14.2

==================  ============  ============  ===========
stage               setup (ps)    hold (ps)     overflow
==================  ============  ============  ===========
placed, ideal       -130.5        +11.2         --
global route        -6.8          -42.3         10 edges
routed, final       +38.9         +2.5          0
==================  ============  ============  ===========

The ``core_clk`` tree lands the top's registers at 338 to 363 ps and the
partitions' pins at 271 to 273 ps at SS; with the partition's own 121 to
136 ps the partitions' flops sit at about 392 to 409 ps, so the spread across
the hierarchy is about 71 ps. That figure adds two runs and is not a flat
measurement. The ``out_*`` registers are at 291 to 305 ps.

What failed or went unchecked
-----------------------------

The whole sign-off run ``top_full`` on an earlier layout of this flow, made
while the top RTL was being changed, failed its bench (the bench then
expected the old pipeline), and with it gatesim, power, IR drop and the
throughput goals; it also failed electrical on 8 scan-enable pins of
``u_csr.rdata`` over the 320 ps slew limit at SS. Setup, hold, clocks, DRC,
LVS, routing, crossings and equivalence passed. The run on the final layout
is recorded in the table of runs. No flat timing of the top with the
partitions' netlists has been run.
