Salalah-LRM: hand-off views
===========================

The hand-off views of both levels were built with ``make handoff`` into
``build/handoff`` and read back by ``make handoff-check`` (part of the target),
on 3 threads. They are of the layouts in ``build/``: the partition's final
layout (final DEF sha256 40ae40bf, judged by sign-off run quad_full, PASS) and
the top's layout 13 (c297c2a5, top_full, PASS). The folder holds 42 files, 386
MB, with ``manifest.csv`` and ``README.rst``. The whole run took 2 minutes 51
seconds: the sign-off helper's port budgets on each layout 22 s (partition)
and 89 s (top), netlists, SPEF and the top's facts and abstract 3 s, the top's
timing models 15 s a corner, the manifest 1 s and the read-back 11 s.

Both layouts were built before commit 017940a, which added ``test_mode`` to the
RTL and the constraints, so their rules would rebuild both levels from
synthesis. The run therefore took the layouts as they stand, with the
constraints of commit 892fdb5::

    make handoff HANDOFF_REMAKE=0 HANDOFF_SDC_COMMIT=892fdb5 THREADS=3

With the constraints of the work tree the target stops at once, because their
sha256 differs from the one that each layout's clock tree stage recorded::

    sdc/lrm_quad.sdc is not the file that built build/quad/ (build/quad/cts.stamp)

The target's ordinary path was run in a copy of commit 892fdb5 with copies of
``build/quad`` and ``build/top``. The partition was not rebuilt. The top was
rebuilt from its floorplan to the hold ECO, because its stamps name copies of
``flow/top`` in ``/tmp/dbgflow``, which have the same content. The ECO
database came out byte for byte the same, so the final database, DEF and GDS
were kept. That run took 8 minutes 20 seconds, and a second and third
``make handoff`` rebuilt nothing and took 16 and 14 seconds, the read-back
included.

Cause and fix
-------------

The first read-back timed the four PHY views driving the top's model with
ideal clocks, and read a hold slack at the PHY pins of 262 ps at SS where the
top's own timing on its netlist and SPEF read 55 ps. The timing tool takes a
model's clock tree latency off every check when the clock is ideal:
``u_top/phy0_rx_data[94]`` showed a clock network delay of -207 ps, the
model's latency of ``lnk_full_clk_0``, on the hold check and -20 ps, its early
latency, on the setup check. The constraints propagate every clock, so the
read-back now takes ``set_propagated_clock`` from them, and the two agree
within 8 ps at every corner. The read-back fails where they differ by more
than 25 ps. The folder's readme and the integration notes say that the models
are timed with propagated clocks.

The constraints were first expanded with each comment turned into a call at
its place. A comment then stood above every command that followed it until the
next comment, so an exception whose reason had been deleted took the reason of
the paragraph before it and passed. The expansion now takes each command's
line in its file from the interpreter and writes above it the comments of its
own paragraph in the source, those of a branch not taken left out. The case
``tests/cases/handoff_source/unreasoned.sdc`` stops it.

Figures
-------

PHY inputs of the top, worst over the 528 pins, in ps, timed through the top's
model with the four PHY views, and in the top's own timing on the hand-off
netlist, SPEF and constraints:

=======  ======  ======  =====================  =====================  =============
mode     corner  check   model, ideal clocks    model, propagated      top's own
=======  ======  ======  =====================  =====================  =============
full     SS      setup   190.4                  210.0                  208.5
full     SS      hold    262.3                  55.5                   54.5
full     FF      setup   387.9                  398.8                  406.4
full     FF      hold    125.0                  14.2                   9.2
reduced  FF      hold    124.9                  11.6                   6.6
=======  ======  ======  =====================  =====================  =============

The hand-off constraints on the hand-off netlist and SPEF, against the flow's
own final report and sign-off, in ps:

===========  =========================  ========  ==========  ==================
level        figure                     hand-off  flow final  sign-off
===========  =========================  ========  ==========  ==================
partition    setup, full, SS            70.8      76.2        83.9 (quad_full)
partition    hold, shift, FF            14.1      13.1        10.4 (quad_full)
top          setup, full, SS            77.5      77.7        79.1 (top_full)
top          hold, reduced, FF          6.6       7.1         8.3 (top_full)
===========  =========================  ========  ==========  ==================

The port budgets count from a register that the sign-off helper chooses near
the mean clock arrival. The hand-off chose it on the extracted layout at SS
and FF, the flow before extraction, so the partition's ``core_clk`` budget
counts from a register at 142.0 ps where the flow's final report used one at
146.9 ps, and its output paths lose about 5 ps.

Report lines of the read-back::

    pins signal 1181 supply 2
    obstructions M7 42 free_um2 29325.404
    stripes 41 29325.404 um2
    spef salalah_lrm_rc0.spef unannotated_with_loads 0
    sdc reduced setup_ps 314.9 hold_ps 6.6 clocks 6
    phy full inputs 528 setup_ps 398.8 hold_ps 14.2
    hand-off check: 27 passed, 0 failed

Checked by the tests
--------------------

``tests/test_handoff.py`` runs the read-back on hand-written views in
``tests/cases/handoff_good`` (8 checks pass) and ``tests/cases/handoff_damaged``:
a netlist whose sha256 differs from the manifest's, an abstract whose M7
stripes are closed, an exception without its reason and a port that the
netlist lacks each fail their own check, and the other checks pass. It expands
``tests/cases/handoff_source``. On the built views it closes the stripes of
the top's abstract, and it puts the top's SS model of ``full`` in place of the
FF one, whose PHY hold then lies 46 ps from the top's own; the read-back fails
on each. The five tests without ``build/`` take 3 s, and all eight 34 s.

Not checked
-----------

- The views of the work tree's RTL, which no layout has been built from.
- The abstract in a chip's router, and the partition's copied abstract and
  timing models, which the top's flow and sign-off read.
- The GDS copies and the netlists with physical-only cells, which are the
  flow's own files, unread by the read-back.
- The top's models beyond their pins and the PHY pins: no other port's arcs
  are timed against the top's own, and the ``shift`` models not at all.
- The PHY Verilog module beyond its port order, and the PHY view's outputs at
  other loads than the top's pins.
- ``tests/test_handoff.py`` is not yet a step of ``scripts/ci.sh``.
