Salalah-LRM: the top on a smaller outline
=========================================

Release 1.4 cuts the top from 402.57 x 214.92 um (86,520 um2, layout 24) to
402.57 x 178.74 um (71,955 um2), under the outline goal of 72,000 um2. The
width stays four partitions, three channels and two edge margins. The height
loses 36.18 um, all of it from the band between the partitions and the
release macros, which shrinks from 67.7 to 31.5 um (Salalah-LRM
specification, Floorplan, Top). The partition is that of layout 23, so its
views and abstract are unchanged. Five trials were built on this outline, each
from its commit through global route, detailed route, the ECO, the removal of
hold buffers and the GDS with ``make backend-top`` (6 or 8 threads), on the
partition of layout 23. Trials 1 and 4 start from the same placement, trials
4 and 5 from the same routed ECO database, and trial 6 from trial 4's
placement.

The band was sized on layout 24's routed DEF, where at most 747 horizontal
wires crossed one north-south cut through the band (M2, M4 and M6 together,
cut lines every 5 um, ``flow/top/band_tracks.py``). M4 and M6 offer 36.4
tracks a um, so the same wires take 65% of them in 31.5 um. Each trial was
judged at global route on overflow, the router's congestion summary and the
congestion map, and only then routed.

=====================================  ===========  =============  =============  =============  =============  =============  =============
Figure                                 layout 24    top_outline_1  top_outline_2  top_outline_3  top_outline_4  top_outline_5  top_outline_6
=====================================  ===========  =============  =============  =============  =============  =============  =============
commit                                 464887a      cd7feed        6009bbc        462905d        010f381        5b21e90        0af6735
hold margin, global route / ECO        10 / 10      6 / 4          6 / 4          6 / 4          11 / 9         11 / 9         11 / 9
removal margin                         --           --             4              5              10             12             12
global route overflow                  0            0              as 1           0              0              as 4           0
global route wire length, um           648,768      636,306        as 1           636,479        636,306        as 4           636,575
M4 and M6 use, whole die               12.2, 15.4%  15.6, 20.7%    as 1           15.6, 20.7%    15.6, 20.7%    as 4           15.7, 20.7%
die above 100% of route capacity       0.6%         1.8%           as 1           1.7%           1.8%           as 4           1.9%
setup at global route, SS              +88.4 ps     +73.6 ps       as 1           +69.1 ps       +73.6 ps       as 4           +69.7 ps
detailed route violations              0            0              0              0              0              0              0
hold buffers after the ECO             2,179        1,395          1,395          1,756          1,757          1,757          1,827
removed, put back by the repair round  --           --             1,022, 629     1,217, 0       1,169, 674     1,103, 0       1,168, 0
hold buffers, final                    2,179        1,395          1,002          539            1,262          654            659
setup and hold, flow, worst            +93.3, 10.5  +81.2, 7.6     +80.7, 9.7     +71.6, 5.0     +80.3, 10.8    +80.4, 11.1    +78.2, 8.7
setup and hold, sign-off timing        +99.6, 13.3  +83.1, 2.4     not run        +75.3, -2.2    +82.5, 10.7    +82.5, 6.0     +82.1, 3.4
u_core_mux duty error on core_clk, SS  -2.7 ps      -3.0 ps        not run        -6.2 ps        -2.6 ps        -2.6 ps        -3.5 ps
shortest phase at u_core_mux, SS       497.3 ps     497.07 ps      not run        493.80 ps      497.41 ps      497.41 ps      496.58 ps
=====================================  ===========  =============  =============  =============  =============  =============  =============

Flow figures are the finish stage's on the flow's extraction, in ps. Sign-off
timing is ``make timing-top`` (slack, electrical and clocks) in runs
t1_timing, t3_timing, t4_timing and t6_timing, and the whole sign-off
top_record_14 for top_outline_5, against top_full_18 for layout 24. The duty errors are
``verify-clock-switch`` on each trial.

What each trial decided
-----------------------

Top_outline_1 took the new outline with hold margins set from the
differences then on record (6 ps at the global route and 4 ps on the routed
wires, against 10 ps), and the output registers aimed 15 ps after the
registers. The global route had no overflow, the band's worst cut held 488
wires (259 on M4, 40% of its tracks) and M6 over the macro row up to 643
(49%), and the congestion map showed no hot spot outside the macros. The
output ports took 100 hold buffers, all in shift, against 594 on layout 24.
Sign-off's timing passed, but read hold 2.4 ps at a table memory's input at
FF where the flow read 7.6 ps. The core mux's duty error was -3.0 ps at SS
(layout 24 -2.7 ps).

Top_outline_2 ran the new removal stage on trial 1's routed layout with 4 ps
for the removal and for its repair round. It took off 1,022 buffers, but the
round, started by a worst hold of 3.0 ps, repaired to the same 4 ps every
endpoint that the removal had left just under it and put 629 back, so the
round now keeps the ECO margin and the removal more.

Top_outline_3 held each clock mux's gates, combine, root buffer and gate
driver pairs in one fixed cluster, to hold the wires at the mux output. The
core mux's duty error went to -6.2 ps, since the combine's rising output
slowed from 23.0 to 24.8 ps, so the cluster was taken out again. Its
sign-off timing failed hold by 2.2 ps in shift at FF, from the register port
into its request synchronizer, where the flow read 6.6 ps. The same
endpoint timed in the flow's session on sign-off's SPEF read -0.02 ps, so the
difference lies in the extraction. Over the 5,862 endpoints within 30 ps of
hold in full and shift mode, sign-off's extraction read a median of 0.4 ps
and at most 8.8 ps less than the flow's, worst on paths into the table unit,
the register unit and the release buffer.

Top_outline_4 set the margins from that difference: 11 ps at the global
route, 9 ps on the routed wires, 10 ps for the removal. Its removal left a
worst hold of 3.4 ps in the flow, 6.6 ps under its estimate, and the repair
round put back 674 of the 1,169 buffers that it had taken off. Sign-off
timing passed with +10.7 ps of hold.

Top_outline_5 is trial 4 with the removal at 12 ps. It took 1,103 of 1,757
buffers off in its rounds, with no repair round and no route violation, and
left 654. Its whole sign-off (top_record_14) passed every check but levels,
since that build held no sign-off run of the partition, and gatesim. Flat
timing (``verify-timing``) missed three
targets, though: the output registers landed 28 ps after the top's registers
at SS instead of 15 ps, up to 351.5 ps against the 350 ps limit, and on the
lower outline the partition pins read 5.8 ps later for the same aim
(252.3 against 246.6 ps), which put partition flops at up to 384.8 ps
against the window's 380 ps. The sign-off bench run ``scan_clocks`` failed on
the final netlist, as on trials 1 and 4: it ends with an asynchronous reset,
and the scan test left chain data that holds the register port's acknowledge
high, which the reset clears without a clock edge, by design; layout 24's
chain order left it low. The bench is locked, so the run is listed in
``tb/pending``.

Top_outline_6 lowers the aims to 355 ps for the output registers and 278 ps
for the partition pins. The partition pins moved 14.2 ps earlier (238.1 ps),
the partition flops to 360.8 to 370.8 ps and the output registers to 325.8
to 336.7 ps, 13.9 ps after the top's registers, and ``verify-timing`` met all
91 targets. The removal took 1,168 of 1,827 buffers off, leaving 659, and
sign-off timing read +82.1 ps of setup and +3.4 ps of hold. The tree's new
delays moved the duty errors: the core mux's error on ``core_clk`` is -3.5 ps
at SS (-2.6 on trial 5, -2.7 on layout 24), its combine giving -9.48 ps
against -8.67, and ``scan_clk`` at the partitions' link muxes -6.2 ps
(-5.3 and -5.5 to -5.9). Top_outline_6 is the released top, since it meets
every limit of the requirements, and its duty errors are listed as missed.

Not checked
-----------

- The extraction difference was measured on one layout (top_outline_3) and
  its cause between the two extractions was not found, beyond that the
  cut resistances of both are the kit's.
- The removal's estimate error was not measured path by path, only as the
  worst routed result of each round.
