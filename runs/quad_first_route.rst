lrm_quad: first route
=====================

From ``build/quad/placed.odb`` to a routed database, GDS, abstract and timing
views with ``make backend-quad`` (about 2 minutes on 6 threads: tree and repair
34 s, route 26 s, fill and final database 28 s, GDS 7 s, views 3 x 11 s), then
sign-off. Three layouts were made; the figures below name the layout and the run.

Cause and fix
-------------

The first detailed route stopped before routing: the router found no access on
any of the 604 pins of the four ``fakeregfile_32x46``. The floorplan put the macro
origins on the row grid (y = 14.04 um), half a track off the M4 tracks that the
pins on the west edge sit on. ``flow/floorplan.tcl`` now puts the origins on
0.432 um in x and 2.16 um in y, the common steps of sites, rows and the 48 nm
M4 and M5 pitch. Placement and everything after it were made again.

The first routed layout (natural trees) failed two timing checks in
``build/signoff/quad_timing``::

    fail port_buffers: 18 ports meet logic with no buffer or pad between: cfg_fail_limit[0], ...
    fail tree/full: lnk_full_clk: drives 2 registers with no tree between

The ports (``cfg_*``, ``phy_rx_valid``, ``rst_por_n``, ``scan_out[0]``) met
registers or gates directly, and the link mux's own enable flops hang on the raw
clock pins. ``flow/cts.tcl`` now buffers each port that meets logic and puts one
buffer of the same size on each of the three mux inputs, so they stay balanced.

The plan asks for about 360 ps of link insertion. A trial with eight buffers
between the mux and the tree's root reached 362 ps, but in shift both pins take
``scan_clk`` at once, so the port budgets count from a mean that sits on the link
tree while the core tree is at 120 ps. The core outputs then needed about 200 ps
of hold delay in shift, which full-rate setup cannot give: after the tree the
trial stood at shift hold -213.7 ps (SS), and repair stopped with setup at
0.1 ps and full-rate hold still -90.8 ps. The link tree is left as built, from the
mux with the strongest buffers (204 ps at SS), and the core tree is raised with
one buffer at its pin to 131 ps, the top of its 60 to 140 ps window. That cut the
spread in shift from 115 to 99 ps, setup on the core outputs rose by 30 ps, and
repair after the tree added 1,721 hold buffers instead of 1,875. The hold margin
went from 10 to 15 ps after the second layout read 2.8 ps at FF in shift on
``phy_rx_data[47]``.

Figures
-------

Setup and hold in ps, worst over the modes at SS (setup) and over SS and FF
(hold), as the run gives them; hold buffers are those that repair added after
the tree. Layout 3's whole run replaced layout 2's in ``quad_full``; layout 2's
figures come from its report, kept before.

===========================  ===========  ======  ======  =========  =========
layout                       run          setup   hold    hold bufs  cell um2
===========================  ===========  ======  ======  =========  =========
placed, ideal clocks, SS     flow         132.6   -8.6    --         --
1, natural trees             quad_timing  51.4    4.1     --         --
2, port and mux buffers      quad_full    46.9    2.8     1,875      1,740.6
3, core tree at 131 ps       quad_full    77.3    7.3     1,721      1,738.7
===========================  ===========  ======  ======  =========  =========

TNS is 0 in every mode and corner of layout 3. Per mode (setup SS / hold SS, TT,
FF): full 77.3 / 40.2, 22.7, 9.7; reduced 77.3 / 40.2, 23.5, 10.9; shift 876.3 /
32.3, 17.8, 7.3. Trees at SS, registers only::

    lnk_full_clk  200.5 to 211.2 ps, mean 204.3, skew 10.7
    lnk_red_clk   204.7 to 215.4 ps, mean 208.5, skew 10.7
    core_clk      121.1 to 136.0 ps, mean 130.6, skew 15.0
    scan_clk      121.1 to 219.9 ps across both trees (shift)

The fakeregfile clock pins sit with their trees: ``wclk`` 208 to 211 ps,
``rclk`` 133 to 140 ps. Global route ended with no overflow, the router with no
violation, and the clock slew at TT is 27.4 ps. Die 89.64 x 44.82 um, core
87.48 x 42.66 um, 58.2% used.

What failed or went unchecked
-----------------------------

The final whole run ``build/signoff/quad_full`` (14 minutes under other load)
passed 19 checks and failed bench, coverage, mutants, gatesim, power and ir
(all through the top's bench, which is still being written), rtl (the design's
JSON calls ``core_rst_sync_n`` synchronous, the netlist uses it asynchronously),
crossings (``rst_lnk_n`` into ``u_link_reset`` is not listed, and the
``u_rate_hold.u_flop`` entry matches nothing left) and record (no row yet). Each
stands in ``tb/pending``. Power and IR drop were therefore not computed. The
partition's own shift timing takes ``core_clk`` and ``scan_clk`` as arriving
together, where at the top the core pin comes about 270 ps later; no flat run
has checked shift across the two levels. The link insertion is 156 ps under the
planned 360 ps, so the top's shift balance has to come from its own
``scan_clk`` route to the partition.
