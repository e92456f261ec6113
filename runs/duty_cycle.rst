Salalah-LRM: duty-cycle distortion at the clock muxes
=====================================================

The plan allows no phase at a mux output under half the faster selected
period. With the floor judged exactly (``verify-clock-switch`` from commit
ea19200, run on layout 15 rebuilt from commit 3670a1d), layout 15 fails at
every mux output at SS and FF, with 9,148 to 33,323 phases under the floor
per output and corner and a shortest full-rate phase of 496.4 ps:

.. code-block:: none

   FAIL SS: u_quad0.u_link_mux phases under half the faster selected period: 26249,
     first: SHORT name=u_quad0.u_link_mux time=36619.613 level=0 phase=496.412 floor=499.987
   FAIL SS: u_reg_mux phases under half the faster selected period: 9195,
     first: SHORT name=u_reg_mux time=47929.217 level=0 phase=1996.028 floor=2000.011
   clock switch: FAIL

This record gives the cause, three attempts at the structure of the clock
path, each judged on a layout by the clock switch simulation at SS and FF, and
what still limits the result.

Each attempt's layout was built to GDS in a working copy of its own with
``make THREADS=4 backend-quad abstract-quad backend-top`` and simulated with
``make verify-clock-switch`` (seed 1, 200 switch events). The stage sums come
from ``verify/clocks/duty_paths.py`` on the SDF of the same runs, and their
totals equal the simulated errors to 0.1 ps in every case. The cell sweep is
``runs/duty_sweep/sweep.py`` (a static timing session with an ideal port and
no wires). The release layouts are built again from the committed files; their
figures are in the run record Salalah-LRM: whole sign-off and the project's
measurements.

Cause
-----

The simulation's sources are ideal, so each input's duty error is the
difference of the falling and rising edges' delays from the port to the mux
output, and one phase falls short by exactly that. In layout 15 the gate and
the combine nearly cancel each other, and every buffer adds its own error of
the same sign at SS, since a buffer's two stages differ:

.. code-block:: none

   u_core_mux from core_clk: high phase +2.33 ps (SS)
     clkbuf_core_clk_input6295          BUFx16f_ASAP7_75t_SL  A-Y  16.08  17.57  +1.49
     u_core_mux.g_two.g_gate[0].u_gate  NAND2x1_ASAP7_75t_R   A-Y  15.14  21.21  +6.07
     u_core_mux.g_two.u_combine         NAND2x1_ASAP7_75t_R   A-Y  23.92  18.70  -5.23
   u_reg_mux from scan_clk: high phase +39.15 ps (SS)
     delay_scan_registers_*             24 x BUFx4f_ASAP7_75t_SL    +1.36 to +1.47 each

On the partition's reduced-rate and scan inputs the gate switches on pin A
and the combine on pin B or C, which are different transistors of the stack
(``lnk_red_clk`` gate +5.74, combine -7.78 ps). At FF the buffers add almost
nothing, so the error changes sign between the corners and no fixed offset
can cancel it.

Attempt 1: the gate and combine matched
---------------------------------------

Each gate takes its clock on the pin by which the combine takes its output,
the combine drives one buffer of a gate's load beside it (BUFx6f RVT in the
partition, the top's BUFx4f SLVT already was), and the mux flops take the
input through a buffer of their own so that the gate's driver sees the gate
alone. Cells and places are otherwise those of layout 15.

The errors rose on the partition's inputs. With the light root buffer the
combine's fall became faster than the gate's (``lnk_full_clk`` gate +5.76,
combine -3.73 ps), so the heavy tree root of layout 15 had partly made up for
the gate's faster input slew. Equal loads alone do not cancel two stages whose
input slews differ.

Attempt 2: inverter pairs in place of buffers
---------------------------------------------

Every buffer from a clock port to a mux (the input buffers, the scan clock's
repeaters and delay chains) is placed as before and then split into two equal
SLVT inverters (``flow/pairs.tcl``): INVx8 at the top's inputs and repeaters,
INVx2 in the delay chains and at the partition's inputs. A repeater's second
inverter goes halfway to the next, so that both drive equal wires. The mux is
that of layout 15.

The scan clock's error at the register mux fell from +39.1 to +0.4 ps at SS:
in the delay chains the two inverters of a pair now give +0.79 and -0.80 ps.
Where the second inverter of a pair drives a longer wire or a larger load
than the first, the pair leaves an error of its own (a chain's last pair -2.37
and +0.79, the H to the partitions -4.74 and +5.64 ps), and the partitions'
scan input went to -8.4 ps. The first layout of this attempt stopped in the
tree stage: its partition inputs carried 3.1 fF, the top's placement had put
repeaters on ``scan_clk``, and the tree stage could not take those loads over.

Attempt 3: matched drivers, cells from a sweep
----------------------------------------------

From the first two: the gate must see input slews like those that it passes
to the combine, and every pair must drive equal loads. The sweep ranked NAND3x2
RVT in the partition and NAND2x1 LVT in the top, each driven by an SLVT
inverter pair, under 0.5 ps with an ideal port. Each gate pin now has a pair
of its own beside it, which drives that pin alone; the partition's root buffer
is a BUFx16f SLVT, whose input is as heavy as a NAND3x2 pin. A first layout
with INVx1 pairs (3a in the table) showed the pairs' unequal loads as the
largest term (+1.15 and -2.83 ps for the gate pair, which drives a 2.2 fF pin
from a 0.6 fF one). The pairs were then taken to the gate pin's size (INVx4
ahead of a NAND3x2, 2.33 against 2.21 to 2.46 fF, and INVx2 ahead of the top's
NAND2x1), the partition's input pair to INVx4, and its flops' buffer, which the input
pair's second inverter drives beside the gate pair, to a BUFx2, so that both
inverters of that pair drive about one INVx4 input. The gate pair now gives
+1.05 and -1.05 ps.

The layout of 3a also read -25.2 ps on the core mux's half-cycle path from
the synchronizer to the enable flop, the top's worst path in layout 15
(+0.5 ps). The mux's own gates, which synthesis names apart from the mux, had
been placed away from it: in 3a a gate of the enable's logic sat 180 um west
and 120 um south of the flops, and in layouts 15 and 3a the enable's last
driver 40 to 55 um south of the flop.
The tree stage now places them with the mux's cells. A second build of 3a
with that change read +41.1 ps in the flow's final timing, and attempt 3
+83.8 ps. The top's tree stage also removes any repeaters that the placement
left on ``scan_clk`` before it builds that clock's distribution.

Result
------

Duty error in ps at SS / FF, worst sample of the steady windows
(``u_quad<q>`` gives quad 0; quads 2 and 3 differ on ``scan_clk`` only):

====================  ============  ============  ============  ===========  ===========  ===========
mux output            input         layout 15     attempt 1     attempt 2    attempt 3a   attempt 3
====================  ============  ============  ============  ===========  ===========  ===========
u_quad<q>.u_link_mux  lnk_full_clk  +3.6 / -1.3   +4.9 / -0.5   -0.8 / -1.9  -1.7 / -0.9  +0.8 / -0.8
u_quad<q>.u_link_mux  lnk_red_clk   +0.8 / -2.5   +2.7 / -0.8   -3.9 / -3.2  -4.4 / -0.7  -1.9 / -1.3
u_quad<q>.u_link_mux  scan_clk      +24.9 / +3.9  +29.2 / +8.0  -8.4 / -2.2  -8.2 / +1.6  -3.9 / +2.8
u_core_mux            core_clk      +2.3 / +0.5   -1.8 / +0.2   -4.0 / +0.1  -1.5 / -0.4  -1.6 / -0.5
u_core_mux            scan_clk      +12.8 / +6.9  +14.4 / +5.3  +2.9 / +2.1  +1.3 / +0.5  -1.2 / +0.2
u_reg_mux             reg_clk       +4.0 / +3.0   +4.3 / +3.2   +3.3 / +4.2  +1.9 / +3.9  +1.0 / +2.7
u_reg_mux             scan_clk      +39.1 / +2.3  +41.6 / +0.8  +0.4 / +1.6  -1.3 / -0.1  -0.6 / -0.5
====================  ============  ============  ============  ===========  ===========  ===========

Shortest phase in ps over the whole run, and the worst margin to the floor of
any mux output (a ``scan_clk`` input at SS in every layout):

=============================  =========  =========  =========  ==========  =========
figure                         layout 15  attempt 1  attempt 2  attempt 3a  attempt 3
=============================  =========  =========  =========  ==========  =========
link muxes at full rate, SS    496.4      495.1      499.2      498.3       499.2
link muxes at full rate, FF    498.7      499.5      498.1      499.0       499.2
``u_core_mux``, SS             497.7      498.3      496.0      498.6       498.5
``u_core_mux``, FF             499.5      499.8      499.9      499.6       499.6
``u_reg_mux``, SS              1996.0     1995.7     1996.7     1998.1      1999.0
``u_reg_mux``, FF              1997.0     1996.8     1995.8     1996.1      1997.4
worst margin to the floor      -39.1      -41.6      -8.7       -8.2        -5.1
=============================  =========  =========  =========  ==========  =========

Attempt 3 is the structure taken. Every functional input's error is at most
2.7 ps at either corner and every ``scan_clk`` input's 5.1 ps, from 4.0 and
39.1 ps in layout 15, but the floor is still missed at every mux output, and
``clock-min-phase`` stays open with these figures.

What limits it
--------------

The stage sums of attempt 3 name the remaining terms:

- The first NAND stage sees an inverter's slews, the second a NAND's: on
  ``lnk_red_clk`` the gate gives +6.90 and the combine -8.61 ps at SS. The
  sweep shows the same term with an ideal port for every cell and driver that
  it tries, between -1.9 and +7.1 ps, and smallest where it changes sign
  between SS and FF.
- A pair whose first inverter is fed by a long wire and whose second drives a
  short one (the top's ``reg_clk`` input pair at FF, +4.16 and -1.10 ps), and
  the ends of the scan clock's H (-4.52 and +1.89 ps).

Exact cancelling needs equal slews as well as equal loads at every pair, at
both corners, which no choice of the kit's cells gives. Not tried: a driver
chain of the NAND cell itself, which moves the same slew change to its first
stage (the sweep gives equal errors for chains of 2 and 4 NANDs), and an
inverting mux with an inverted tree, which changes the clock's edge at every
flop.

Release 1.2
-----------

``verify-clock-switch`` on layout 24 (layout 23's partition and the top of
commit 464887a), against release 1.1's layout 20 (attempt 3, with quads 2 and
3 on ``scan_clk`` from the stage sums of its clock switch run); duty error in
ps at SS / FF, worst sample:

====================  ============  ============  ============
mux output            input         release 1.1   layout 24
====================  ============  ============  ============
u_quad<q>.u_link_mux  lnk_full_clk  +0.8 / -0.8   +0.8 / -0.8
u_quad<q>.u_link_mux  lnk_red_clk   -1.9 / -1.3   -2.1 / -1.3
u_quad0, 1 link mux   scan_clk      -3.9 / +2.8   -5.5 / +1.2
u_quad2, 3 link mux   scan_clk      -5.1 / +1.7   -5.9 / +1.0
u_core_mux            core_clk      -1.6 / -0.5   -2.7 / -0.6
u_core_mux            scan_clk      -1.2 / +0.2   +1.7 / +0.2
u_reg_mux             reg_clk       +1.0 / +2.7   +1.6 / +2.8
u_reg_mux             scan_clk      -0.6 / -0.5   -0.8 / +0.0
====================  ============  ============  ============

The largest functional error is 2.8 ps (``reg_clk`` at FF) against 2.7, and
the largest ``scan_clk`` error 5.9 ps against 5.1: release 1.2 misses the
bound of no worse per input at SS on every input but ``lnk_full_clk``. The
matched structure is unchanged; the stage sums (``duty_paths.py``) put the
difference in the layout of its stages:

- the top's muxes: the gate and the combine give +5.31 and -8.67 ps on
  ``core_clk`` against +4.69 and -6.92 in layout 20, and +5.13 and -6.79 on
  ``reg_clk`` against +4.49 and -6.78, with the same cells, so the wires
  between gate, combine and root buffer changed;
- ``scan_clk`` to quad 2's link mux: the trunk's repeaters give -0.06
  against +0.44 ps and its last pair -3.19 against -2.63 ps, the rest within
  0.4 ps;
- in the partition, ``lnk_red_clk``'s combine -8.71 against -8.61 ps.

The shortest phases on layout 24 are 499.2 ps at the link muxes and 497.3 ps
at ``u_core_mux`` (SS), 1,997.3 ps at ``u_reg_mux`` (FF); ``clock-min-phase``
stays open. Holding each stage's wires to those of layout 20 was not tried.

Release 1.4
-----------

``verify-clock-switch`` on the release 1.4 top (trial top_outline_6, on layout
23's partition) and on trial top_outline_5, against layout 24 and release
1.1's layout 20; duty error in ps at SS / FF, worst sample:

====================  ============  ============  ============  ============  ============
mux output            input         release 1.1   layout 24     trial 5       release 1.4
====================  ============  ============  ============  ============  ============
u_quad<q>.u_link_mux  lnk_full_clk  +0.8 / -0.8   +0.8 / -0.8   +0.8 / -0.8   +0.8 / -0.8
u_quad<q>.u_link_mux  lnk_red_clk   -1.9 / -1.3   -2.1 / -1.3   -2.1 / -1.3   -2.1 / -1.3
u_quad0, 1 link mux   scan_clk      -3.9 / +2.8   -5.5 / +1.2   -5.3 / +0.9   -6.2 / +0.5
u_quad2, 3 link mux   scan_clk      -5.1 / +1.7   -5.9 / +1.0   -5.3 / +0.9   -6.2 / +0.5
u_core_mux            core_clk      -1.6 / -0.5   -2.7 / -0.6   -2.6 / -0.5   -3.5 / -0.5
u_core_mux            scan_clk      -1.2 / +0.2   +1.7 / +0.2   +1.5 / -0.2   +1.6 / -0.3
u_reg_mux             reg_clk       +1.0 / +2.7   +1.6 / +2.8   +0.4 / +1.7   +0.4 / +1.7
u_reg_mux             scan_clk      -0.6 / -0.5   -0.8 / +0.0   -1.2 / -0.2   -1.2 / -0.2
====================  ============  ============  ============  ============  ============

Release 1.4 is worse than layout 24 at SS on ``core_clk`` at the core mux
(-3.5 against -2.7 ps), on ``scan_clk`` at the link muxes (-6.2 against
-5.5 and -5.9 ps) and at the register mux (-1.2 against -0.8 ps), and better
on ``reg_clk``. The stage sums put the change in the wires of the muxes' own
gate and combine and of the trunk's stages: the core mux's combine gives
-9.48 ps against -8.67 with its gate at +5.37 against +5.31, the register
mux's gate and combine +3.02 and -3.05 against +3.80 and -3.29, and on
``scan_clk`` to the partitions the H root's second inverter -5.03 against
-4.75 ps, with 5 delay pairs before it against 7. The shortest phases are
499.2 ps at the link muxes and 496.58 ps at ``u_core_mux`` (SS, 497.3 ps on
layout 24).

Trial top_outline_5, whose tree aims put the output registers and the
partition flops over their limits, was no worse than layout 24 on every
input but the register mux's ``scan_clk``, and read 497.41 ps. Holding each
mux's gates, combine, root buffer and gate driver pairs in one fixed cluster
(trial top_outline_3) moved the core mux's error to -6.2 ps, since the
combine's rising output slowed from 23.0 to 24.8 ps, and was taken out. The
errors moved by up to 0.9 ps between trials whose mux cells were left to
legalization, and rebuilding the ``scan_clk`` trunk's stages to the wires of
layout 20 was not tried.

Release 1.5
-----------

``verify-clock-switch`` on the release 1.5 top (run top_regport_3 on the
clean clone, layout 23's partition) and on run top_regport_2, the same RTL
before the scan stitch spaced the reset stage flop, against layout 24 and
release 1.4; duty error in ps at SS / FF, worst sample:

====================  ============  ============  ============  ============  ============
mux output            input         layout 24     release 1.4   regport_2     release 1.5
====================  ============  ============  ============  ============  ============
u_quad<q>.u_link_mux  lnk_full_clk  +0.8 / -0.8   +0.8 / -0.8   +0.8 / -0.8   +0.8 / -0.8
u_quad<q>.u_link_mux  lnk_red_clk   -2.1 / -1.3   -2.1 / -1.3   -2.1 / -1.3   -2.1 / -1.3
u_quad0, 1 link mux   scan_clk      -5.5 / +1.2   -6.2 / +0.5   -5.9 / +0.9   -6.7 / +0.2
u_quad2, 3 link mux   scan_clk      -5.9 / +1.0   -6.2 / +0.5   -5.6 / +1.1   -6.6 / +0.2
u_core_mux            core_clk      -2.7 / -0.6   -3.5 / -0.5   -2.9 / -0.6   -7.4 / -0.7
u_core_mux            scan_clk      +1.7 / +0.2   +1.6 / -0.3   -0.1 / -0.6   -3.0 / -0.5
u_reg_mux             reg_clk       +1.6 / +2.8   +0.4 / +1.7   +0.4 / +1.8   +0.4 / +1.8
u_reg_mux             scan_clk      -0.8 / +0.0   -1.2 / -0.2   -0.9 / -0.2   -0.9 / -0.1
====================  ============  ============  ============  ============  ============

The shortest phases on release 1.5 are 499.2 ps at the link muxes, 492.7 ps
at ``u_core_mux`` (SS) and 1,998.2 ps at ``u_reg_mux`` (FF), against
497.1 ps at the core mux on top_regport_2. The core mux's error sits in its
combine, -13.37 ps against -8.88 on top_regport_2, with the gate unchanged
(+5.39 ps on both). The SDF that the simulation reads gives the combine's
clock input one rising delay, 29.9 ps against 23.8, and that delay is the
worst over every transition at the input. The input also changes when the
gate's enable pin switches, and on release 1.5 the enable flop's net runs
through two load buffers to a gate of the mux's own input logic (an AO331
that feeds the scan input's first synchronizer stage) placed at x = 8 um,
about 195 um west of the mux. The gate's enable arc rises in 42.2 ps
against 30.1, and its slow output slew sets the combine's figure, although
no clock edge passes through that arc. The combine's own load is not the
cause: its net holds 0.65 fF against 0.46 fF. Keeping the mux's input logic
beside the mux was not tried, so ``clock-min-phase`` and
``clock-duty-per-input`` stay open with the release 1.5 figures.

Release 1.6
-----------

The flow's clock tree stage placed the mux's own logic with the mux, but
found it through the timer's fan-in, which skips the gates that the
constraints hold constant. The scan input's request gate (an AO331), two
OR gates and four inverters, 7 of the 12 gates between the core mux's
flops, stayed by the west edge. The stage now walks the
netlist from the mux cells' inputs, and all 12 go beside the mux. The scan
clock's two wires from its root pair to the halves of the partition row,
whose slow ramp at the halves' first inverters set most of the top's share
of the link muxes' ``scan_clk`` error, have double width and spacing.

``verify-clock-switch`` on run top_muxlogic_1 (the netlist walk alone), on
trial top_muxlogic_2 (double width also on ``reg_clk``'s pin wire) and on
the release 1.6 top (run top_muxlogic_5 on the clean clone), against release
1.4 and 1.5; duty error in ps at SS / FF, worst sample:

====================  ============  ============  ============  ============  ============  ============
mux output            input         release 1.4   release 1.5   muxlogic_1    muxlogic_2    release 1.6
====================  ============  ============  ============  ============  ============  ============
u_quad<q>.u_link_mux  lnk_full_clk  +0.8 / -0.8   +0.8 / -0.8   +0.8 / -0.8   +0.8 / -0.8   +0.8 / -0.8
u_quad<q>.u_link_mux  lnk_red_clk   -2.1 / -1.3   -2.1 / -1.3   -2.1 / -1.3   -2.1 / -1.3   -2.1 / -1.3
u_quad0, 1 link mux   scan_clk      -6.2 / +0.5   -6.7 / +0.2   -6.4 / +0.6   -6.1 / +0.0   -6.1 / +0.0
u_quad2, 3 link mux   scan_clk      -6.2 / +0.5   -6.6 / +0.2   -6.5 / +0.4   -6.1 / -0.1   -6.1 / -0.0
u_core_mux            core_clk      -3.5 / -0.5   -7.4 / -0.7   -2.1 / -0.6   -2.1 / -0.6   -2.1 / -0.6
u_core_mux            scan_clk      +1.6 / -0.3   -3.0 / -0.5   +1.0 / -0.6   +1.0 / -0.6   +1.0 / -0.5
u_reg_mux             reg_clk       +0.4 / +1.7   +0.4 / +1.8   +0.8 / +2.2   +0.9 / +2.3   +0.9 / +2.2
u_reg_mux             scan_clk      -1.2 / -0.2   -0.9 / -0.1   -1.1 / -0.2   -1.2 / -0.2   -1.1 / -0.3
====================  ============  ============  ============  ============  ============  ============

With its logic beside it, the core mux's combine gives -8.15 ps on
``core_clk`` at SS against -13.37 on release 1.5, with the gate at +5.46
against +5.39. The shortest phases on release 1.6 are 499.2 ps at the link
muxes, 497.9 ps at ``u_core_mux`` (SS; 496.58 on release 1.4, 492.7 on
release 1.5) and 1,997.8 ps at ``u_reg_mux`` (FF). Every output still has
phases under half the faster selected period, so ``clock-min-phase`` stays
open.

Against release 1.4, release 1.6 is better or equal on ``core_clk`` at SS,
``scan_clk`` at the core mux at SS and ``scan_clk`` at the link muxes at
both corners, and worse on ``core_clk`` and ``scan_clk`` at the core mux at
FF (-0.6 and -0.5 against -0.5 and -0.3 ps), on ``reg_clk`` (+0.9 and +2.2
against +0.4 and +1.7 ps) and on ``scan_clk`` at the register mux at FF
(-0.3 against -0.2 ps), so ``clock-duty-per-input`` stays open too. The
``reg_clk`` error sits in the first inverter of its input pair, which the
pin's driver reaches over a wire of about 100 um: its rising delay at SS is
21.2 ps against 19.3 on release 1.5 for a wire of the same length, and
double width on that wire made it slower still (trial top_muxlogic_3,
+0.9 / +2.3 ps), because the driver then loads more capacitance. Placing the
register mux between its two clock pins was not tried.

Release 1.7
-----------

The tree stage places each input pair of the top by its loads, beside the
mux. ``reg_clk``'s pin is on the west edge, 96 um north of the register
mux, so the pin's whole wire, about 100 um, lay before the pair's first
inverter. The simulation drives the pin with an ideal edge, which reached
that inverter as the ramp of the wire's resistance and capacitance: its
rising and falling delays at SS were 21.50 and 25.18 ps, +3.68 ps on the
high phase, the largest term of the input. A stage on the routed top
(``flow/top/clock_inputs.tcl``, between the hold buffer removal and fill)
now moves that inverter onto the pin's wire, a set distance from the pin,
holds every other cell, and routes the inverter's two nets again.

The stage stops where the pin's net has another load than the pair's
first inverter, where no input is named, where it routes other than two
nets for each moved inverter, and where a net is left without wires or
the router reports violations. Each stop was seen on a bad input, on the
routed database of the rebuilt release 1.6 top: ``scan_clk`` named
("scan_clk drives 3 pins, not one inverter"), an empty setting, and three
damaged copies of the stage, one that took signal nets alone and so left
the pin's clock net out ("1 nets routed again for 1 moved inverters"),
one without the detailed route ("2 nets are left without wires"), and
one whose violation count read 3.

Runs top_inputs_1 to 4 applied the stage to the routed database of the
release 1.6 top (rebuilt from commit 0044f13, before the stage existed,
with every input's total and ``reg_clk``'s stage sums as on release 1.6) with
the distances below,
and run top_inputs_5 is the top rebuilt with the stage at 68 um. Each trial
is the stage of commit 35bbe12 with its distance set, written to a folder of
its own; ``make inputs-top TOP_CLOCK_INPUT_PLACES='reg_clk 50'`` repeats one
in a build's top folder. Stage sums
of ``reg_clk`` at the register mux (``duty_paths.py``), SS / FF in ps; the
distance is from the pin's centre to the legalized inverter:

===============  ==========  ===============  ===============  ===============  ===============
run              pin to      first inverter   second inverter  input pair       input at the
                 inverter                                                       mux
===============  ==========  ===============  ===============  ===============  ===============
release 1.6      100.8 um    +3.68 / +3.38    -1.23 / -0.94    +2.45 / +2.44    +0.87 / +2.24
top_inputs_1     7.1 um      +1.07 / +0.15    -3.39 / -3.15    -2.32 / -3.00    -3.68 / -2.79
top_inputs_2     52.9 um     +2.51 / +1.70    -2.13 / -1.74    +0.38 / -0.04    -1.09 / -0.13
top_inputs_3     68.3 um     +2.98 / +2.36    -1.71 / -1.24    +1.27 / +1.12    -0.27 / +0.96
top_inputs_5     70.7 um     +3.15 / +2.54    -1.73 / -1.25    +1.42 / +1.29    -0.12 / +1.13
top_inputs_4     77.7 um     +3.30 / +2.82    -1.58 / -1.11    +1.72 / +1.71    +0.12 / +1.52
===============  ==========  ===============  ===============  ===============  ===============

With the first inverter by the pin, its ramp is gone, but the whole wire,
now driven by that inverter, lies before the second, whose delays part the
other way: the pair changes sign. The rest of the path, the gate driver
pair and the mux's gate and combine, gives -1.4 to -1.6 ps at SS and -0.2
to +0.2 ps at FF on every run (gate +4.75 and combine -6.57 ps at SS).
With the pair's wire split about evenly (top_inputs_2) the pair cancels at
FF and the input reads -1.09 ps at SS, so the mux's own term stands alone.
A pair that keeps +1.1 to +1.9 ps at SS brings the input within release
1.4's +0.4 / +1.7 ps at both corners; 68 um lies in that range. The pair
is therefore not balanced: the share of the wire before its first
inverter is set to offset the mux's gate and combine for the simulation's
ideal edge at the pin. A source whose own ramp reaches the pin adds to the
first inverter's term as the wire does.

``verify-clock-switch`` on the release 1.7 top (run top_inputs_6 on the
clean clone), against release 1.4 and 1.6; duty error in ps at SS / FF,
worst sample:

====================  ============  ============  ============  ============
mux output            input         release 1.4   release 1.6   release 1.7
====================  ============  ============  ============  ============
u_quad<q>.u_link_mux  lnk_full_clk  +0.8 / -0.8   +0.8 / -0.8   +0.8 / -0.8
u_quad<q>.u_link_mux  lnk_red_clk   -2.1 / -1.3   -2.1 / -1.3   -2.1 / -1.3
u_quad0, 1 link mux   scan_clk      -6.2 / +0.5   -6.1 / +0.0   -6.1 / +0.0
u_quad2, 3 link mux   scan_clk      -6.2 / +0.5   -6.1 / -0.0   -6.1 / -0.0
u_core_mux            core_clk      -3.5 / -0.5   -2.1 / -0.6   -2.1 / -0.6
u_core_mux            scan_clk      +1.6 / -0.3   +1.0 / -0.5   +1.0 / -0.5
u_reg_mux             reg_clk       +0.4 / +1.7   +0.9 / +2.2   -0.1 / +1.1
u_reg_mux             scan_clk      -1.2 / -0.2   -1.1 / -0.3   -1.1 / -0.3
====================  ============  ============  ============  ============

Shortest phase of each mux output in ps, over the whole run:

======================  ===========  ===========  ===========  ===========
mux output              floor        release 1.4  release 1.6  release 1.7
======================  ===========  ===========  ===========  ===========
``u_reg_mux`` (FF)      2,000        1,998.3      1,997.8      1,998.9
``u_core_mux`` (SS)     500          496.6        497.9        497.9
link muxes              500          499.2        499.2        499.2
======================  ===========  ===========  ===========  ===========

The register mux's shortest phase is half the ``reg_clk`` period less the
input's error at FF, 1,998.9 ps. Every output still has phases under its
floor, so ``clock-min-phase`` stays open. Against release 1.4, three inputs
are still worse at FF, each by its release 1.6 figure, since the stage
moves nothing on their paths (every stage sum off ``reg_clk``'s path equals
that of the rebuilt release 1.6 top): ``core_clk`` at the core mux (-0.6 against -0.5 ps),
``scan_clk`` at the core mux (-0.5 against -0.3 ps) and ``scan_clk`` at
the register mux (-0.3 against -0.2 ps), so ``clock-duty-per-input`` stays
open too. ``core_clk``'s first inverter is 10 um from its pin (+0.78 /
+0.22 ps), so its pair has no share to move. On ``scan_clk`` the first
inverter of the core mux's repeaters is 23.6 um from the pin (+1.66 /
+0.55 ps), the same cause at a smaller scale, but the input needs it.
Trials top_scanpin_1 and 2 moved that inverter towards the pin on the same
routed database (``runs/trials/clock_input_pick.patch``, which lets the
stage take one load of a pin's net that has others; stage sums, SS / FF):

==============  ==========  ===============  ===============  ===============  ===============
run             pin to      first inverter   second inverter  ``scan_clk`` at  ``scan_clk`` at
                inverter                                      the core mux     the register mux
==============  ==========  ===============  ===============  ===============  ===============
release 1.6     23.6 um     +1.66 / +0.55    -1.97 / -1.24    +0.98 / -0.54    -1.13 / -0.25
top_scanpin_2   12.6 um     +1.74 / +0.47    -2.28 / -1.49    +0.80 / -0.83    -1.11 / -0.22
top_scanpin_1   3.0 um      +1.66 / +0.19    -2.59 / -1.65    +0.46 / -1.27    -1.17 / -0.30
==============  ==========  ===============  ===============  ===============  ===============

The pin's net keeps its other two loads, so at SS the first inverter's
ramp hardly changes, while the longer wire to the second inverter lowers
the input at FF further under release 1.4's -0.3 ps. Only a longer wire
before that inverter would raise it, which is the cause that the stage
takes off ``reg_clk``; it was not tried. At the register mux the scan
input's largest terms are the last delay pair's second inverter (INVx2),
which drives the INVx8 of the mux's scan pair (-2.26 / -0.54 ps), and that
INVx8 (+1.55 / +0.77 ps), not a pin's wire; the move on the pin's net
changed it by 0.05 ps at most.
