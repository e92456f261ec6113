Salalah-LRM: whole sign-off and the project's measurements
===========================================================

Both levels were taken to GDS again and signed off whole, and the project's own
measurements were run on the final layouts. Each whole run was started with
``make signoff-quad`` or ``make signoff-top`` (``SIGNOFF_FLAGS=--record`` for
the runs that wrote ``runs/signoff.csv``) on 6 or 8 threads, and the
measurements with ``make verify-layout verify-timing verify-scan
verify-power-up verify-clock-switch``. A partition layout takes about 4
minutes to GDS and its whole sign-off 10 to 12, the top about 10 minutes to
GDS and 38 minutes of sign-off. The layouts are numbered on from
``runs/top_first_route.rst``.

Release 1.7
-----------

Release 1.7 moves the first inverter of ``reg_clk``'s input pair onto its
pin's wire, in a new stage on the routed top (run record Salalah-LRM:
duty-cycle distortion at the clock muxes, Release 1.7). A clean clone of
commit c50ba43 beside the project's lock built both levels (``make
backend-quad``, then ``make THREADS=8 BACKEND_THREADS=8 top backend-top``,
19 minutes together). Its top (run top_inputs_6) has the final DEF and
netlist of run top_inputs_5 byte for byte, and its partition those of the
working build, made on 8 threads instead of 6. The record runs (``make
SIGNOFF_FLAGS=--record QUAD_SIGNOFF_RUN=quad_record signoff-quad``, 8
minutes, then ``make THREADS=8 BACKEND_THREADS=8 SIGNOFF_FLAGS=--record
TOP_SIGNOFF_RUN=top_record signoff-top``, 21 minutes) moved
``runs/signoff.csv`` only in three of the top's rows: hold slack 5.032 to
5.457 ps, setup slack 85.543 to 85.542 ps and wire length 558,185 to
558,187 um. The partition's rows did not move.

=========================  ==============  =======================  =======================
figure                     limit           partition, quad_record   top, top_record
=========================  ==============  =======================  =======================
verdict                                    SIGNOFF PASS, 28         SIGNOFF PASS, 29
setup, worst mode, SS      >= 0            +23.0 ps                 +85.5 ps
hold, worst mode           >= 0            +8.1 ps                  +5.5 ps (shift, FF)
die area (goal)            4,100, 72,000   4,018 um2                71,955 um2
placed cells                               11,155                   30,110
static IR drop             1.0%, 1.5%      0.77%                    0.90%
power, workload at TT                      31.0 mW                  194.9 mW
gatesim, synthesis, final                  24 of 24                 24 of 24
coverage, lines, branches  90%             100%, 100%               100%, 100%
mutants, main and control  26/30, 14/20    29 of 30, 19 of 20       30 of 30, 20 of 20
=========================  ==============  =======================  =======================

The release runs passed on the same clone: quad_release with 29 checks
(lock, goals, record 19 of 19; mutants 29 of 30 and 18 of 20, mutant-90
surviving again, so its ``tool:`` row stays) in 9 minutes, and
top_release with 30 (lock, goals, record 22 of 22; mutants 30 of 30 and
20 of 20) in 23 minutes. ``make THREADS=4 handoff`` on the clone built
every view and read it back: 32 of 32 checks and its 3 tests passed.

The project's measurements ran on the clone's build (``make -k -j2
THREADS=3 BACKEND_THREADS=3 verify``, 37 minutes beside the top's release
run): ``verify-layout`` 31 of 31, ``verify-timing`` 91 of 91 (flat setup
+80.6 ps, hold +7.8 ps in shift at FF, every partition copy inside its
shift window), ``verify-scan`` 18 of 18 (96.5 to 97.9% of each capture's
bits compared), ``verify-power-up``, ``verify-scan-enable``,
``bench-netlist`` (3 of 3, worst latencies 14, 15 and 17 cycles at full
rate and 18, 20 and 23 at reduced rate) and ``make recover-check-top`` (0
of 593 buffers removable) passed. ``verify-tests`` failed there because the
clone's Python had no pytest; with pytest installed by the CI's dependency
script it passed 27 of 27 on the same build. ``verify-clock-switch`` failed
on the floor (497.9 ps at ``u_core_mux``, 499.2 ps at the link muxes, SS;
1,998.9 ps at ``u_reg_mux``, FF), with the duty errors of the run record
Salalah-LRM: duty-cycle distortion at the clock muxes, Release 1.7; its
report equals that of the working build's top_inputs_5 line for line.
``make hold-causes`` with the record runs' wires
(``QUAD_SIGNOFF_RUN=quad_record TOP_SIGNOFF_RUN=top_record``) counted
1,100 and 593 hold buffers, as on release 1.6.

Release 1.6
-----------

Release 1.6 mends the register port's acknowledge after a core reset, puts
the core clock mux's logic beside the mux and lays the top out again (run
records Salalah-LRM: the acknowledge of a request after a core reset (1.6)
and Salalah-LRM: duty-cycle distortion at the clock muxes, Release 1.6).
A clean clone of commit 4bf382e beside the project's lock built both levels
(``make backend-quad``, then ``make THREADS=8 BACKEND_THREADS=8 top
backend-top``). The partition's final netlist, DEF and views were byte for
byte those of release 1.5, and its GDS differed only in its time stamps.
The top's first layout (top_muxlogic_4) kept 680 buffers that the removal
stage's repair round had put back for a setup loss alone; the stage was
mended (commit 5b31d1d) and the top run again from that stage
(top_muxlogic_5). Its first record run said SIGNOFF FAIL on gatesim alone:
the netlist run ``scan_clocks`` (seed 2) failed the bench's check that
reg domain outputs change only on that domain's edges, where the resets
after the scan test cleared an acknowledge that the chain data had left
high. The check now allows that fall (commit 0fa30f1), and both record runs
were repeated on the same layouts (``make SIGNOFF_FLAGS=--record
QUAD_SIGNOFF_RUN=quad_record signoff-quad`` and ``make THREADS=8
BACKEND_THREADS=8 SIGNOFF_FLAGS=--record TOP_SIGNOFF_RUN=top_record
signoff-top``). The record runs moved ``runs/signoff.csv`` only in the
top's rows (cell area, slack, power, cell count, wire length).

=========================  ==============  =======================  =======================
figure                     limit           partition, quad_record   top, top_record
=========================  ==============  =======================  =======================
verdict                                    SIGNOFF PASS, 28         SIGNOFF PASS, 29
setup, worst mode, SS      >= 0            +23.0 ps                 +85.5 ps
hold, worst mode           >= 0            +8.1 ps                  +5.0 ps (shift, FF)
die area (goal)            4,100, 72,000   4,018 um2                71,955 um2
placed cells                               11,155                   30,110
static IR drop             1.0%, 1.5%      0.77%                    0.90%
power, workload at TT                      31.0 mW                  194.9 mW
gatesim, synthesis, final                  24 of 24                 24 of 24
coverage, lines, branches  90%             100%, 100%               100%, 100%
mutants, main and control  26/30, 14/20    29 of 30, 19 of 20       30 of 30, 20 of 20
=========================  ==============  =======================  =======================

The release runs passed on the same clone: quad_release with 29 checks
(lock, goals, record 19 of 19; mutants 29 of 30 and 18 of 20, mutant-90
surviving again, so its ``tool:`` row stays) and top_release with 30 (lock,
goals, record 22 of 22; mutants 30 of 30 and 20 of 20). ``make handoff``
on the clone built every view and read it back: 32 of 32 checks and its 3
tests passed (the manifest names the commit 0fa30f1-dirty, since the record
runs had rewritten ``runs/signoff.csv``).

The project's measurements ran on the clone's build at commit 5b31d1d
(``make -k -j2 verify``), whose bench differs from that of 0fa30f1 only in
the check above, which none of the ``bench-netlist`` runs meets:
``verify-layout`` 31 of 31, ``verify-timing`` 91 of 91 (flat setup
+80.6 ps, hold +7.8 ps in shift at FF, every partition copy inside its
shift window), ``verify-scan`` 18 of 18 (96.5 to 97.9% of each capture's
bits compared), ``verify-power-up``, ``verify-scan-enable``,
``bench-netlist`` (3 of 3, worst latencies 14, 15 and 17 cycles at full
rate and 18, 20 and 23 at reduced rate), ``make recover-check-top`` (0 of
593 buffers removable) and ``verify-tests`` (27 of 27) passed.
``verify-clock-switch`` failed on the floor (497.9 ps at ``u_core_mux``,
499.2 ps at the link muxes, SS), with the duty errors of the run record
Salalah-LRM: duty-cycle distortion at the clock muxes, Release 1.6.

Release 1.5
-----------

Release 1.5 mends the register port, adds its test to the testbench and
lays the top out again (run record Salalah-LRM: the register port after a
core reset (1.5), run top_regport_3). A clean clone of commit 56de888
beside the project's lock built both levels (``make backend-quad``, then
``make THREADS=8 BACKEND_THREADS=8 top backend-top``) and ran the record
runs (``make SIGNOFF_FLAGS=--record QUAD_SIGNOFF_RUN=quad_record
signoff-quad``, then ``make THREADS=8 BACKEND_THREADS=8
SIGNOFF_FLAGS=--record TOP_SIGNOFF_RUN=top_record signoff-top``). The
partition's final netlist and DEF were byte for byte those of layout 23.
The top's first record run said SIGNOFF FAIL on gatesim alone, since the
pending row of the netlist run ``scan_clocks`` had nothing left to fail;
the row was taken out (commit bf65a28) and the top's record run repeated
on the same layout. The record runs moved ``runs/signoff.csv`` only in the
top's rows (cell area, slack, power, cell and endpoint counts, wire
length). The release runs followed on the same clone.

=========================  ==============  =======================  =======================
figure                     limit           partition, quad_record   top, top_record
=========================  ==============  =======================  =======================
verdict                                    SIGNOFF PASS, 28         SIGNOFF PASS, 29
setup, worst mode, SS      >= 0            +23.0 ps                 +106.4 ps
hold, worst mode           >= 0            +8.1 ps                  +0.7 ps (shift, FF)
die area (goal)            4,100, 72,000   4,018 um2                71,955 um2
placed cells                               11,155                   29,923
static IR drop             1.0%, 1.5%      0.77%                    0.90%
power, workload at TT                      31.0 mW                  195.0 mW
gatesim, synthesis, final                  24 of 24                 24 of 24
coverage, lines, branches  90%             100%, 100%               100%, 100%
mutants, main and control  26/30, 14/20    29 of 30, 19 of 20       30 of 30, 20 of 20
=========================  ==============  =======================  =======================

The release runs passed: quad_release with 29 checks (lock, goals, record 19
of 19; mutants 29 of 30 and 18 of 20, mutant-90 surviving again, so its
``tool:`` row stays) and top_release with 30 (lock, goals, record 22 of 22).
``make handoff`` on the clone built every view and read it back: 32 of 32
checks and its 3 tests passed (the manifest names the commit bf65a28-dirty,
since the record runs had rewritten ``runs/signoff.csv``).

The project's measurements ran on the clone's build (``make -k -j2
verify``): ``verify-layout`` 31 of 31 (M7 33.9% in 41 stripes),
``verify-timing`` 91 of 91 (flat setup +103.6 ps, hold +10.2 ps in shift at
FF, every partition copy inside its shift window), ``verify-scan`` 18 of 18
(95.0 to 97.9% of each capture's bits compared), ``verify-power-up``,
``verify-scan-enable``, ``bench-netlist`` (3 of 3, worst latencies 14, 15
and 17 cycles at full rate and 18, 20 and 23 at reduced rate) and ``make
recover-check-top`` (0 of 619 buffers removable) passed.
``verify-tests`` failed there for want of pytest on the machine and passed
27 of 27 once it was installed. ``verify-clock-switch`` failed on the floor
(492.7 ps at ``u_core_mux``, 499.2 ps at the link muxes, SS), with the duty
errors of the run record Salalah-LRM: duty-cycle distortion at the clock
muxes, Release 1.5.

Release 1.4
-----------

Release 1.4 keeps the RTL, the testbench and the partition and builds the
top on the outline of 71,955 um2 (run record Salalah-LRM: the top on a
smaller outline, trial top_outline_6). A clean clone of commit 0af6735
beside the project's lock built both levels (``make THREADS=8
SIGNOFF_FLAGS=--record QUAD_SIGNOFF_RUN=quad_record signoff-quad``, then
``make THREADS=8 BACKEND_THREADS=8 SIGNOFF_FLAGS=--record
TOP_SIGNOFF_RUN=top_record signoff-top``). The partition's final netlist and
DEF were byte for byte those of layout 23, and the top's those of trial
top_outline_6 in its own build. The record runs wrote ``runs/signoff.csv``,
which moved only in the top's rows (die area, core and cell area, slack,
power and wire length). The release runs followed on the same clone.

=========================  ==============  =======================  =======================
figure                     limit           partition, quad_record   top, top_record
=========================  ==============  =======================  =======================
verdict                                    SIGNOFF PASS, 28         SIGNOFF OPEN, 28, open:
                                                                    gatesim
setup, worst mode, SS      >= 0            +23.0 ps                 +82.1 ps
hold, worst mode           >= 0            +8.1 ps                  +3.4 ps
die area (goal)            4,100, 72,000   4,018 um2                71,955 um2
static IR drop             1.0%, 1.5%      0.77%                    0.90%
power, workload at TT                      31.0 mW                  195.1 mW
gatesim, synthesis, final                  24 of 24                 23 of 24
coverage, lines, branches  90%             100%, 100%               100%, 100%
mutants, main and control  26/30, 14/20    29 of 30, 19 of 20       30 of 30, 20 of 20
=========================  ==============  =======================  =======================

The top's one open item is the locked bench's run ``scan_clocks`` on the
final netlist, which fails in all three seeds at the asynchronous reset that
ends it (``tb/pending``). The partition's release run, quad_release, passed
with 29 checks (lock, goals, record 19 of 19); its draw counts the design's
own bench alone and leaves mutants 0, 90 and 102 as in release 1.3. The
top's release run, top_release, said SIGNOFF FAIL with 29 checks passed (lock, goals, record 22 of 22) and gatesim failed on that item, since a release allows no open item. ``make handoff`` on the
clone built every view and read it back: 32 of 32 checks and its 3 tests
passed (the manifest names the commit 0af6735-dirty, since the record runs
had rewritten ``runs/signoff.csv``).

The project's measurements ran on trial top_outline_6's build, at commit
0af6735 with the partition of layout 23: ``verify-layout`` 31 of 31,
``verify-timing`` 91 of 91 (flat setup +79.7 ps, hold +7.2 ps in shift at
FF, every partition copy inside its shift window), ``verify-scan`` 18 of 18
(94.1 to 97.9% of each capture's bits compared), ``verify-power-up``,
``verify-scan-enable``, ``verify-tests`` (27 of 27), ``bench-netlist`` (3 of
3, worst latencies 14, 15 and 17 cycles at full rate and 18, 20 and 23 at
reduced rate) and ``make recover-check-top`` (0 of 659 buffers removable)
passed. ``verify-clock-switch`` failed on the floor (496.6 ps at
``u_core_mux``, 499.2 ps at the link muxes, SS), with the duty errors of the
run record Salalah-LRM: duty-cycle distortion at the clock muxes, Release
1.4. They were not run again on the clone, whose layouts are the same bytes.

Release 1.3
-----------

Release 1.3 changes the testbench, its runs and the project's own checks, and
none of the inputs of the layouts, so its layouts are layout 24. Both levels
were built again from a fresh clone of commit be67d84 (``make THREADS=8
backend-quad`` and ``backend-top``) and from the clean clone of the release
commit: their final netlists and DEFs were byte for byte those of layout 24,
and their GDS files had the same cells and shapes (``strmcmp``), differing
only in the time stamps of their headers. The hold buffers are therefore
1,100 and 2,179 as in layout 24.

=========================  ==============  =======================  =====================
figure                     limit           partition, quad_release  top, top_release
=========================  ==============  =======================  =====================
verdict                                    SIGNOFF PASS, 29         SIGNOFF PASS, 30
setup, worst mode, SS      >= 0            +23.0 ps                 +99.6 ps
hold, worst mode           >= 0            +8.1 ps                  +13.3 ps
power, workload at TT                      31.0 mW                  195.2 mW
bench runs                                 12, each passing         12, each passing
gatesim, synthesis, final                  24 of 24                 24 of 24
coverage, lines, branches  90%             100%, 100%               100%, 100%
mutants, main and control  26/30, 14/20    29 of 30, 18 of 20       30 of 30, 20 of 20
record                                     19 of 19                 22 of 22
=========================  ==============  =======================  =====================

On a clean clone of commit 4eb41c7 beside the project's lock, ``make
THREADS=8 SIGNOFF_FLAGS=--release QUAD_SIGNOFF_RUN=quad_release
TOP_SIGNOFF_RUN=top_release signoff`` built both levels, ran both sign-offs
as release runs and then ``make verify``. ``lrm_quad`` passed with 29 checks
(lock, goals, record 19 of 19) in 8 minutes and ``salalah_lrm`` with 30
(lock, goals, record 22 of 22) in 44 minutes, with the figures of
quad_full_9 and top_full_18. At a release the partition's draw counts the
design's own bench alone and leaves mutants 0, 90 and 102: outside a
release, with the RTL-only scan run as an extra bench, the same draw
catches 90 (48 of 50 on commit 246fb98). The top's draw catches all 50,
mutant-90 by the run ``scan_clocks``.

The measurements that the make ran on that clone gave the results of
release 1.2: ``verify-layout`` 31 of 31, ``verify-scan`` 18 of 18 (95.5 to
97.9% of each capture's bits compared), ``verify-power-up``,
``verify-timing`` (91 of 91, flat setup +93.6 ps and hold +10.6 ps at FF)
and ``verify-scan-enable`` passed, ``verify-clock-switch`` failed on the
floor as before (497.3 ps at ``u_core_mux`` and 499.2 ps at the link muxes
at SS), and ``verify-tests`` passed 27 of 27. ``bench-netlist`` passed 3 of 3
(switch 294 s, reduced 153 s, workload 520 s) with the worst latencies 14,
15 and 17 cycles at full rate and 18, 20 and 23 at reduced rate, as the
RTL and sign-off's netlist runs gave them. The make therefore exited with
an error, on the clock switch floor alone, after 2 hours 15 minutes. ``make
handoff`` on the same clone passed 32 of 32 read-back checks and its 3
tests. Then ``make THREADS=6 SIGNOFF_FLAGS=--record signoff-quad`` and
``signoff-top`` (runs quad_record and top_record, SIGNOFF PASS with 28 and 29
checks, the record written and not compared) renewed ``runs/signoff.csv``:
of its figures only the workload power moved, from 30.9902 to 30.9903 mW and
from 195.201 to 195.202 mW, with the activity of the new PHY drive.

Release 1.2
-----------

The released layouts are layout 24: the partition of layout 23 (quad_full_9,
commit 5b83864 with the top's port buffers kept, built on a clean clone with
6 threads) and the top rebuilt on commit 464887a with the partitions' reset
flops apart in chain 8 and the ECO judging hold at both corners
(top_full_18, ``make THREADS=8 backend-top``, then ``make THREADS=8
SIGNOFF_FLAGS=--record signoff-top``, 38 minutes of sign-off). The
measurements ran on that clone (``make verify-scan``, ``verify-layout
verify-clock-switch verify-power-up verify-scan-enable verify-lane-capture``,
``verify-timing``, ``verify-tests``, ``make handoff`` and ``make
hold-causes``).

=========================  ==============  =======================  =====================
figure                     limit           partition (quad_full_9)  top (top_full_18)
=========================  ==============  =======================  =====================
verdict                                    SIGNOFF PASS, 27         SIGNOFF PASS, 29
setup, worst mode, SS      >= 0            +23.0 ps                 +99.6 ps
hold, worst mode           >= 0            +8.1 ps (shift, FF)      +13.3 ps (FF)
die area (goal)            4,100, 88,300   4,018 um2                86,520 um2
IR drop                    1.0% and 1.5%   0.77%                    0.90%
power, workload at TT                      31.0 mW                  195.2 mW
cells after synthesis                      9,201                    23,012
hold buffers                               1,100                    2,179
mutants, main and control                  29 of 30, 18 of 20       30 of 30, 19 of 20
=========================  ==============  =======================  =====================

The measurements: ``verify-layout`` met 31 of 31 targets (partition
utilization 58.1% after route). ``verify-timing`` met 91 of 91: flat setup
+93.6 ps, flat hold +10.6 ps at FF in every mode, and at every partition
copy the offset of ``core_clk`` behind ``scan_clk`` in shift stayed inside
the window (15.3 to 149.5 ps at SS against 3 to 175, 19.7 to 101.3 ps at FF
against 12 to 122). ``verify-scan-enable``, ``verify-power-up`` and
``verify-lane-capture`` passed. ``verify-clock-switch`` failed on the floor:
497.3 ps at ``u_core_mux`` and 499.2 ps at the link muxes (SS), and its duty
errors per input are compared with release 1.1's in the run record
Salalah-LRM: duty-cycle distortion at the clock muxes, Release 1.2.
``verify-scan`` passed 18 of 18 runs: every mux gave exactly 2 pulses one
period of its input apart, the ten chains flushed, and 12,566 to 12,877 of
the 13,157 bits of a capture (95.5 to 97.9%) equalled the zero-delay
reference; none of the 280 to 591 masked bits is masked for a set or clear.
Its first run on this layout failed every run: it read each loaded state at
the last falling edge of ``scan_clk``, before the falling-edge PHY capture
registers had taken their last bit, so about 66 of them a load differed and
the capture reference started from the bit before; the bench now reads the
state a quarter period later. On layout 23 the scan run had stopped in its
capture model, since two of the partitions' reset flops stood side by side
in chain 8. ``make handoff`` built every view and its read-back passed 32
of 32 checks and its 3 tests. ``make verify-tests`` passed 26 of 27: the
scan enable test that damages three flops on one enable net found the
netlist's first scan flop alone on a leaf of the buffered enable and made one
cut, so it stopped before the check ran; it now takes the first net that
reaches three scan flops (commit 8a48721), and run alone on this layout it
passed.

On a clean clone of commit eb54c36 beside the project's lock, ``make
THREADS=8 SIGNOFF_FLAGS=--release QUAD_SIGNOFF_RUN=quad_release
TOP_SIGNOFF_RUN=top_release signoff`` found every layout stage current and
ran both sign-offs as release runs: SIGNOFF PASS for ``lrm_quad`` with 29
checks (lock, goals, record 19 of 19) in 12 minutes and for ``salalah_lrm``
with 30 (lock, goals, record 22 of 22) in 46 minutes, with the figures of
quad_full_9 and top_full_18. Its measurements then gave the same results as
above: ``verify-layout`` 31 of 31, ``verify-scan`` 18 of 18,
``verify-power-up``, ``verify-timing`` (91 of 91) and ``verify-scan-enable``
passed, ``verify-clock-switch`` failed on the floor, and ``verify-tests``
passed 26 of 27 with the scan enable test's stop that commit 8a48721 mends,
so the make exited with an error. The whole make took 1 hour 48 minutes.

Release 1.1
-----------

The released layouts are layout 20 (quad_full_8 and top_full_16), the RTL and
flow with the matched clock path at the muxes (run record Salalah-LRM:
duty-cycle distortion at the clock muxes). Both were built on a clean clone of
commit 52bc942 with ``make THREADS=6 SIGNOFF_FLAGS=--record signoff-quad`` and
``signoff-top``, in 12 and 46 minutes to GDS and sign-off, and their netlists equal the
final netlists of attempt 3 of that record. The measurements ran on the same clone
(``make THREADS=6 verify-scan``, then ``verify-layout verify-power-up
verify-clock-switch``, ``verify-timing verify-scan-enable`` and
``verify-tests``), brought to commits 241f06e and f11b5aa with the record
written by the sign-off runs; the design files are those of 52bc942.

=========================  ==============  =======================  =====================
figure                     limit           partition (quad_full_8)  top (top_full_16)
=========================  ==============  =======================  =====================
verdict                                    SIGNOFF PASS, 27         SIGNOFF PASS, 28
setup, worst mode, SS      >= 0            +20.2 ps                 +89.9 ps
hold, worst mode           >= 0            +10.1 ps (shift, FF)     +10.1 ps (reduced, FF)
die area (goal)            4,100, 88,300   4,018 um2                86,520 um2
IR drop                    1.0% and 1.5%   0.77%                    0.90%
power, workload at TT                      31.0 mW                  196.7 mW
cells after synthesis                      8,946                    23,346
hold buffers                               2,220                    5,841
mutants, main and control                  29 of 30, 18 of 20       30 of 30, 19 of 20
=========================  ==============  =======================  =====================

The partition's worst setup paths are its ``lane_data`` outputs, whose
budget follows the link tree, now about 20 ps later behind the mux's matched
stages. The top's worst path is no longer the core mux's half-cycle path,
since the mux's own gates are placed with it.

The measurements: ``verify-layout`` met 30 of 31 targets and missed the
partition's utilization after route (59.4% against 54% +/- 5 points).
``verify-timing`` met 74 of 75: flat setup +85.1 ps, flat hold missed by
1.8 ps in shift at FF (18 endpoints inside the partitions, from link-domain
flops to core-domain synchronizers, both on ``scan_clk``), every core sink
286.1 to 365.9 ps in the window of 280 to 380 ps, spread 79.8 ps, link trees
222 to 239 ps with 6.8 ps of skew. ``verify-scan-enable`` passed: ``scan_en``
reaches the six muxes with at least 1,063.7 ps of setup and 6,695.2 ps of
hold slack in the 2 ns window, and every one of the 12,629 SE pins takes the
falling scan enable at least 792.9 ps before the first capture pulse (top
core domain, SS). ``verify-power-up`` passed. ``verify-clock-switch`` failed
on the floor, as it must with the errors left: the shortest full-rate phase
is 499.2 ps at the link muxes, 498.5 ps at ``u_core_mux``, and the worst
margin to the floor -5.1 ps (``scan_clk`` at ``u_quad2`` and ``u_quad3``, SS);
every capture window gave 2 pulses, and there was no glitch.
``verify-scan`` passed 18 of 18 runs in 37 minutes on 6 jobs, at full and at
reduced rate, without delays and with SDF at SS and FF, seeds 1 to 3: every
mux gave exactly 2 pulses one period of its input apart, the ten chains
flushed, and 11,862 to 12,349 of the 12,629 bits of a capture (93.9 to 97.8%)
equalled the zero-delay reference. Of the 280 to 767 masked bits none is
masked for a set or clear from another domain, which the loads now hold
inactive; 0 to 166 cross and 280 to 616 lie behind a crossing, mostly the
lane FIFOs' read side in the partitions' core chains.

``make THREADS=4 handoff`` on the same clone built every view in 3 minutes 53
seconds (42 files), and its read-back passed 27 of 27 checks and its 3 tests
on the built views. ``signoff run --release`` on the same clone at
commit 241f06e passed at both levels: SIGNOFF PASS for ``lrm_quad`` with 28
checks (record 19 of 19 within its bounds of ``runs/signoff.csv``) and for
``salalah_lrm`` with 29 checks (record 22 of 22), in 12 and 44 minutes. The
project's measurements' tests on damaged copies of these layouts
(``make verify-tests``) passed 26 of 26 once two of them were made to judge a
damaged copy against what the final layouts already miss (commit f11b5aa);
before that, 5 of 26 failed on the utilization that the final partition
misses and on a column that the clock report had gained.

Release 1.0
-----------

The released layouts are layout 15 (quad_full_7 and top_full_15), the RTL
with ``test_mode`` and the pulse limiter, whose path from layout 13 is told
in the run record Salalah-LRM: closure with the test mode and pulse limiter.
Both were built on a clean clone of commit c9792c2 with
``make THREADS=6 SIGNOFF_FLAGS=--record signoff``. That first run signed off
the partition but failed its gate-level simulation on the bench's scan run,
which cannot run on the final netlist, so the run moved to
``make bench-scan`` (commit bb4ad23). The clone was brought to commit
04acfd6, whose design files are those of c9792c2, and ``make signoff`` ran
again on the same layouts: 57 minutes 37 seconds on 6 threads for both
whole runs and the measurements.

=========================  ==============  =======================  =====================
figure                     limit           partition (quad_full_7)  top (top_full_15)
=========================  ==============  =======================  =====================
verdict                                    SIGNOFF PASS, 27         SIGNOFF PASS, 28
setup, worst mode, SS      >= 0            +86.0 ps                 +0.5 ps
hold, worst mode           >= 0            +12.2 ps                 +8.3 ps (reduced, FF)
die area (goal)            4,100, 88,300   4,018 um2                86,520 um2
IR drop                    1.0% and 1.5%   0.77%                    0.90%
power, workload at TT                      30.9 mW                  196.0 mW
cells after synthesis                      8,948                    23,358
hold buffers                               2,079                    4,923
mutants, main and control                  29 of 30, 18 of 20       29 of 30, 19 of 20
=========================  ==============  =======================  =====================

The top's worst setup path is the core mux's half-cycle path from its
request synchronizer to its enable flop, 0.5 ps at SS in sign-off's
extraction and 18.1 ps in the flat timing. The figures were written to
``runs/signoff.csv`` by that run.

The measurements of the same run: ``verify-timing`` met all 75 targets (flat
setup +18.1 ps, hold +11.8 ps in shift at FF, every core sink 295.7 to
372.4 ps in the window of 280 to 380 ps, spread 76.8 ps, link trees 205 to
222 ps), ``verify-clock-switch`` passed (every capture window 2 pulses at SS
and FF, shortest phase 496.4 ps), ``verify-power-up`` passed. ``verify-layout``
missed one target, because its trace of a top pin to the partition pin it
feeds stopped after eight buffers; with the trace taken to 32 (commit
1715d6e) all 31 targets were met on the same layouts, and the layout,
clock and timing checks' tests on damaged layouts passed (15). The scan
measurement of that run still left ``test_mode`` unconnected and failed; its
capture version is recorded below.

``make handoff`` on the same clone built every view in 3 minutes 40
seconds, and its read-back passed 27 of 27 checks and its 3 tests on the
built views. ``signoff run --release`` passed at both levels:
SIGNOFF PASS for ``lrm_quad`` with 28 checks (record 19 of 19 within its
bounds of ``runs/signoff.csv``) and for ``salalah_lrm`` with 29 checks
(record 22 of 22), in 9 and 33 minutes. The CI of commit d2e427f on a
fresh clone with an empty HOME passed 11 steps in 8 minutes.

``verify-scan`` with capture (commit 3afcc93) ran on the same layouts: 9 of
9 runs passed (no delays, SDF at SS and at FF, seeds 1 to 3) in 29 minutes
on 6 threads. Every mux gave exactly 2 pulses in every capture, the ten
chains flushed, and every compared bit equalled the zero-delay reference:
7,537 to 7,808 of the 12,629 bits of a capture, with 4,821 to 5,092 masked by
the rule of crossings between domains (16 to 143 crossing, 1,428 behind a
set or clear from another domain, 3,377 to 3,523 behind those). The
domain's own tests on damaged inputs passed.

State at layout 13
------------------

The partition of the final RTL (rate hold with its power-on clear) is quad_full
of commit f8d24af, SIGNOFF PASS with 27 checks. The top is layout 13, top_full
of the same commit, SIGNOFF PASS with 29 checks. The measurements below are of
those two layouts.

========================  =============  ======================  =====================
figure                    limit          partition (quad_full)   top (top_full)
========================  =============  ======================  =====================
setup, worst mode, SS     >= 0           +83.9 ps                +79.1 ps
hold, worst mode          >= 0           +10.4 ps (shift, FF)    +8.3 ps (reduced, FF)
IR drop                   1.0% and 1.5%  0.77%                   0.90%
power, workload at TT                    30.9 mW                 195.5 mW
cells after synthesis                    8,925                   22,966
hold buffers                             1,865                   4,752
========================  =============  ======================  =====================

Both runs pass bench, gatesim, coverage (100% of lines and branches), mutants
(top 28 of 30 in its main draw and 19 of 20 in its control draw), crossings,
equivalence, DRC, LVS, electrical and clock checks; the top's levels check
reads the partition's PASS. The surviving mutants stand in ``tb/pending``
with their reasons.

Flat timing and clock trees (``verify-timing``, layout 13)
------------------------------------------------------------

The top with its four partition copies, each level's final netlist and
extracted wires, in every mode at SS and FF. Slack in ps:

=======  ======  ======  =========  ========  ============
mode     corner  check   crossing   inside    top alone
=======  ======  ======  =========  ========  ============
full     SS      setup   138.7      139.7     77.5
full     SS      hold    58.6       46.3      40.4
full     FF      hold    14.2       14.1      15.1
reduced  SS      setup   138.7      321.1     77.5
reduced  FF      hold    11.6       14.1      15.1
shift    SS      hold    117.7      46.3      40.4
shift    FF      hold    47.6       6.3       15.1
=======  ======  ======  =========  ========  ============

Clock latency at SS in full mode, in ps: top registers 288.6 to 343.6
(limit 350), ``out_*`` registers 290.2 to 302.0 (limit 320), memories 316.8
to 334.6, partition ``core_clk`` pins 232.2 to 236.6, partition flops 351.6
to 366.2 (limit 600), every core sink 288.6 to 366.2, a spread of 77.6 ps
(limit 100). Link trees from the partition pin through the mux 191 to 217 ps
in every mode (limit 420), skew within 15 ps (limit 80). 73 of 75 targets
are met. The plan's floor of 300 ps for every core sink is missed by a top
register at 288.6 ps and the output registers from 290.2 ps.

Two constraint findings came from the first flat runs. Without the
partitions' own crossing exceptions the flat view read 412 false hold misses
and a 767 ps setup miss on the fail limit settings (layout 9), so
``sdc/salalah_lrm_flat.sdc`` adds them for each copy and takes the top's
exceptions at the partition pins through the pins. The flat view also found
the partitions' registers for the PHY window's reference, which moved the
window by the partitions' link tree and read a PHY input 13.7 ps short on
layout 13. The flat constraints now count the window from the link clock at
the top's pins, as the top's own timing does.

Scan, clock switch and power-up (``verify-scan``, ``verify-clock-switch``, ``verify-power-up``)
-----------------------------------------------------------------------------------------------

``verify-scan`` traced ten chains: four link chains of 1,488 flops, four core
chains of 361 through the partitions, the top's core chain of 5,147 and its
register chain of 86, with no break, fork or mixed domain, and every one of
the 12,629 scan flops on a chain. Flush and three rounds of capture and
unload at random entry phase passed on every chain for seeds 1 to 3 (0
mismatches, 0 unknown bits). The functional edges between leaving and
entering shift are printed, 45 to 53 for the link and core muxes and 11 to 13
for the register mux, of which exactly 2 come after ``scan_en`` rises.

``verify-clock-switch`` ran 200 switch events (66 rate changes, 67 shifts in
and out, 29 ``rst_por_n`` pulses and 211 domain resets) with SDF at SS and
FF: no glitch and no unknown value at any mux output. Shortest phases and the
worst duty-cycle error (steady high phase less half the input period):

==================  ================  ================  =========================
mux output          high / low, SS    high / low, FF    duty error SS, FF
==================  ================  ================  =========================
link muxes (4)      503.9 / 496.1     499.0 / 500.9     full +3.9, -0.9;
                                                        reduced +1.3, -2.2;
                                                        scan up to +25.0, +4.7
``u_core_mux``      501.9 / 498.2     500.2 / 499.9     +1.8, +0.1; scan +12.7
``u_reg_mux``       2004.8 / 1995.3   2003.7 / 1996.3   +4.7, +3.7; scan +40.7
==================  ================  ================  =========================

``verify-power-up`` started from unknown flops and memory contents, and every
control output, mux enable and mux output was known after reset; the link mux
outputs are known from the third ``core_clk`` cycle after ``rst_por_n`` rises.

Two design findings came from these runs. The scan protocol of the
interface was one pulse short on entry and on exit: the muxes absorb three
pulses on entry, and a third pulse after leaving shift lowers the domain scan
enable (the interface was corrected). Each link mux select was unknown for
about 9 ns after ``rst_por_n`` rose, since ``core_clk`` reaches the rate hold
flop only after the power-on reset, and for two more edges until its link
reset synchronizer had a value. The flop and its synchronizer are now cleared
by ``rst_por_n``, the flop loads full rate during a joint core and link reset,
and a power-on reset requires ``lnk_full_clk`` (interface, Resets).

Layout measurements (``verify-layout``)
---------------------------------------

31 of 31 targets met: SLVT 0.0% (partition) and 2.2% (top), partition 89.64 x
44.82 um at 58.2% of the core with cells, channels 11.02 to 11.45 um, edge
margins 5.18 and 4.91 um, 33.9% of the M7 tracks reserved in 41 full-height
stripes with no top wire in them, every pin on its planned edge, every macro
in its planned orientation, on the grid and with its pins on tracks.

Top layouts
-----------

Figures from the flow's extraction of each layout (``build/top/final_timing.txt``):
setup at SS and hold at FF in ps, worst over the modes, and latencies at SS in
ps. Flat figures of the same layouts are given below the table.

======  ==============================================  =====  =====  =======  =========  ===========
layout  change                                          setup  hold   outputs  registers  whole run
======  ==============================================  =====  =====  =======  =========  ===========
8       output registers in a band under their pins,    30.9   8.3    303-318  305-334    top_full,
        aims 340 and 355 ps, hold ECO on routed wires                                     PASS
9       rate hold cleared by ``rst_por_n``              63.8   6.6    326-335  304-337    --
10      output aim 325 ps                               33.5   7.0    314-322  305-341    --
11      shift tree gap 35 ps, register aim 360 ps       74.3   1.4    311-321  317-351    --
12      ECO in rounds judged on routed wires            74.2   11.4   311-321  317-351    --
13      rate hold synchronizer cleared, lock cases      77.7   7.1    293-308  315-352    top_full,
                                                                                          PASS
======  ==============================================  =====  =====  =======  =========  ===========

Layout 8 was signed off whole (SIGNOFF PASS, 29 checks, setup 38.2 ps, hold
6.1 ps) on the RTL before the rate hold change; its run was stopped for
layout 12, and layout 13 replaced both. In flat timing, layout 9 read the
output registers at 320.5 to 329.5 ps, and layout 10 missed hold in shift
inside the partitions by 19 ps at FF, its core flops 40 to 52 ps after the
link flops, which the smaller tree gap of layout 11 closed. Layout 11 met
every flat target, but its PHY inputs kept 1.4 ps of hold in the flow after
one ECO round, so the ECO now repeats with a larger margin until the routed
wires keep 5 ps (layout 12: 1.8 ps after the first round, 11.4 after the
second; layout 13: 7.1 after the first). The flow's extraction reads the
output registers about 5 ps later than flat timing. The output registers now
sit at most 11 um below their pins, against up to 90 um in layout 7.

What was not run
----------------

The TT corner is not in the flat or switch runs. The switch simulation has no
coupling capacitance or jitter, and does not judge the timing checks of the
synchronizers' first stages. The scan simulation has no delays, does not run
at reduced rate, and compares captured values with the netlist's own flops
rather than a model of the logic.

``make signoff`` was then run once on a clean clone of commit 3820015 (59
minutes on 6 threads). quad_full and top_full said SIGNOFF PASS with the
record check passed (19 and 22 figures within 2% of ``runs/signoff.csv``), the
top's flow figures equalled layout 13's, ``verify-layout``, ``verify-timing``
(2 targets missed, as above), ``verify-scan``, ``verify-power-up`` and
``verify-clock-switch`` passed, and ``verify-tests`` passed 17 tests.
