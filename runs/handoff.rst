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

Shift constraints by corner
---------------------------

Since commit 1b7976d the partition's constraints need the corner in shift.
The top brings the partition's ``core_clk`` later than its ``scan_clk`` by a
window of each corner (``sdc/lrm_quad_shift_window.tcl``), which the
constraints give as a source latency of ``core_clk`` at the window's middle and
as half the window's width added to the uncertainty between the two clocks.
The hand-off read the constraints once a mode without a corner, so the port
budgets stopped at the first shift scene::

    Error: lrm_quad.sdc, 46 can't read "::env(CORNER)": no such element in array

With a corner set, it would have written one shift file with that corner's
window for all three corners.

The port budgets now read the constraints once a scene with its corner, SS
for the slow scene and FF for the fast one, as the flow does. The fast scene
of each mode is read after the slow one, so the sign-off helper ranks each
register at both corners and its answers of that scene stand for the mode.
On the top these are the same registers as with one read a mode. The
partition's shift constraints are written one file a corner
(``lrm_quad_shift_SS.sdc``, ``_TT`` and ``_FF``). Its full and reduced
constraints stay one file a mode and are expanded without a corner, so
constraints that ask for one stop the expansion. The window file must be the
one recorded in the partition's clock tree stamp, and with
``HANDOFF_SDC_COMMIT`` the work tree's copy must also match that commit,
because the constraints source it from the work tree. The read-back times
each corner with its own file and holds each shift file to its corner's
window in the work tree's window file.

The change was run in a copy of the repository with the final layouts of both
levels built from the constraints of commit 1b7976d (final DEF sha256
269e2969 for the partition and 6901f85a for the top, no sign-off run), with
``make handoff THREADS=4``. It wrote 46 files, 386 MB, and the read-back
passed 32 checks. The run took 7 minutes 23 seconds: port budgets 52 s
(partition) and 290 s (top), netlists, SPEF, facts and abstract 4 s, the
top's timing models 15 s a corner, the read-back 12 s and the layout tests
37 s. A second ``make handoff`` rebuilt nothing and took 54 s. The previous
script of the port budgets, run alone on the same top layout, took 106 s and
chose the same registers.

==========================  ===================  ===========================
figure                      one read a mode      one read a scene
==========================  ===================  ===========================
partition port budgets      stops in shift       52 s
top port budgets            106 s                290 s, the same registers
partition shift files       none                 3, one a corner
read-back checks            not reached          32 pass
==========================  ===================  ===========================

The partition's shift files and their timing on the hand-off netlist and
SPEF, in ps, against the flow's final report (setup at SS, hold at SS and
FF):

======  ==========  ===============  ===========  ===========  ============
corner  window      core_clk source  added        setup/hold   flow final
                                     uncertainty  (hand-off)
======  ==========  ===============  ===========  ===========  ============
SS      13 to 157   85               72           562.6/40.6   563.6/37.5
TT      15 to 125   70               55           606.4/25.6
FF      16 to 104   60               44           631.3/13.3   12.4 (hold)
======  ==========  ===============  ===========  ===========  ============

Both stops were seen on that copy. A window file other than the one in the
stamp, with ``HANDOFF_REMAKE=0``::

    sdc/lrm_quad_shift_window.tcl is not the file that built build/quad/ (build/quad/cts.stamp)

and a commit whose window matches while the work tree's does not::

    the constraints source sdc/lrm_quad_shift_window.tcl of the work tree, which did not build build/quad/

With ``HANDOFF_REMAKE=1`` a changed window file rebuilds both layouts first,
as any change of the constraints does.

Checked by the tests
--------------------

``tests/test_handoff.py`` runs the read-back on hand-written views in
``tests/cases/handoff_good`` (8 checks pass) and ``tests/cases/handoff_damaged``:
a netlist whose sha256 differs from the manifest's, an abstract whose M7
stripes are closed, an exception without its reason and a port that the
netlist lacks each fail their own check, and the other checks pass. These two
cases predate the window and are read without it. In
``tests/cases/handoff_window`` the shift constraints come one file a corner
(11 checks pass). A copy whose TT file lacks the window's latency and hold
uncertainty, and whose FF file holds the SS window, fails the window check of
those two corners, and one shift file for every corner fails as well. It
expands ``tests/cases/handoff_source``, where a file that asks for its corner
is written with the TT window and stops when expanded without a corner. On the built views it closes the stripes of
the top's abstract, and it puts the top's SS model of ``full`` in place of the
FF one, whose PHY hold then lies 46 ps from the top's own; the read-back fails
on each. The eight tests without ``build/`` take 8 s, and the three on the
built views 37 s (run of commit 1b7976d's layouts).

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
- The port budgets at TT: the registers that the helper chose at SS and FF
  stand for TT too.
- The window check reads the text of each shift file against the work
  tree's window file and the way the constraints apply it. It does not time
  the window, and a change of that rule in the constraints needs a change of
  the check.
