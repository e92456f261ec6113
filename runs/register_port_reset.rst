===========================================================
Salalah-LRM: the register port after a core reset (1.5)
===========================================================

Fault
=====

The register port ran an access a second time when a core reset came
after its acknowledge while the host still held ``reg_req``. The core
reset, seen on ``reg_clk`` as ``core_ready`` low, returned the handshake to
idle from every state, the acknowledge state included, and idle issued any
``reg_req`` that it saw high once ``core_ready`` was back. The second run
worked on the registers' reset state, so a TABLE_HI write landed in row 0
of the lane-map table (TABLE_ADDR had been reset), and its acknowledge
came after the host had dropped ``reg_req``. A read raised at that moment
took it as its own acknowledge and returned a half of the row.

The run ``resets`` of the testbench now works that sequence through at
both rates: ``rst_core_n`` falls 0, 1, 2.5, 4 and 6 ns after the
acknowledge of a TABLE_HI write to row 5, the host holds ``reg_req`` for 8
``reg_clk`` edges and then reads ID. A monitor also fails any ``reg_ack``
rise without a request. On the register port of commit f016c61 every
trial failed, 10 checks in each seed (simulator, ``+test=resets +seed=1``
and ``+seed=2``)::

    BENCH FAIL at 17468.250 ns: core reset 0 ps after the acknowledge of a TABLE_HI write: the ID read that follows gives 0x00000000, expected 0x4c524d01
    BENCH FAIL at 17584.250 ns: core reset 0 ps after the acknowledge of a TABLE_HI write to row 5: table 0 row 0 reads 0x6cef5a344d0339af, programmed 0x85f481daac36ac9d
    BENCH FAIL at 21716.250 ns: core reset 1000 ps after the acknowledge of a TABLE_HI write: the ID read that follows gives 0xe91ba68c, expected 0x4c524d01

Fix
===

A flag in the port is set with the acknowledge, cleared while ``reg_req``
is low and cleared otherwise only by the register port reset, so it is
kept through the core reset. Idle does not issue a request while it is
set. A request that the host held through a core reset before its
acknowledge is still issued again. Both seeds of ``resets`` pass, and
sign-off's bench, coverage and mutant runs on the RTL passed with 25 of 25
bench runs and 30 of 30 and 20 of 20 mutants caught (``make bench-top``).

The bench's older part, a core reset in each core cycle of a write, waited
for a second acknowledge where the reset came within half a ``reg_clk``
cycle of the first, since the reset drops ``reg_ack`` before the falling
edge at which the host samples it. With the mended port no second
acknowledge comes. The host there now counts a rise at the pin as the
acknowledge, and the interface says how a host treats an acknowledge that
the reset cut (Salalah-LRM interface, Resets).

Layout
======

The partition is unchanged and rebuilt byte for byte as layout 23. The top
was run again from synthesis on the mended RTL, with the settings of
release 1.4.

The first run, top_regport_1, routed with no global-route overflow and
0 DRC, but the hold buffer removal left 2 endpoints under the ECO target at
FF (worst 6.9 ps, a write data pin of the lane-map memory among them), and
the stage's repair round, the general hold repair at the ECO margin of
9 ps, inserted 595 buffers for them. The stage now gives each such endpoint
a buffer at its own pin while there are at most 20, and keeps the general
round for more or for a setup loss. On the same database, top_regport_2
inserted 2 buffers in one pass.

``verify-scan`` then failed on top_regport_2's chains::

    error: held flops u_core_reset.quad_rst_n[0]$_DFF_P_ and u_core_reset.stage_n$_DFF_P_ need opposite bits in chain 8
    capture model: FAIL

The stitch by location had put ``u_core_reset.stage_n`` right behind
``quad_rst_n[0]`` (places 244 and 243). A load holds the partitions' reset
flops through its last 5 pulses and ``stage_n``, which they capture, through
the last one, and behind an inverting link two held flops side by side need
opposite bits in the same slot. The stitch's spacing rule, which kept only
the ``quad_rst_n`` flops 8 places apart, now covers ``stage_n`` too, and
moved it 7 places on top_regport_3, the release layout.

=============================  ============  =============  =============  =============
figure (flow, extracted)       release 1.4   top_regport_1  top_regport_2  top_regport_3
=============================  ============  =============  =============  =============
hold buffers after the ECO     1,827         1,754          1,754          1,569
removed                        1,168         1,061          1,061          950
put back after the removal     0             595            2              0
hold buffers left              659           1,288          695            619
setup, SS                      --            +97.4 ps       +97.5 ps       +100.1 ps
hold, FF                       --            +11.4 ps       +10.8 ps       +11.6 ps
``verify-scan``                18 of 18      not run        capture model  18 of 18
                                                            failed
=============================  ============  =============  =============  =============

Release 1.4's counts are from its run record (Salalah-LRM: hold buffers by
cause). On the clean clone top_regport_3 signed off (top_record and
top_release, SIGNOFF PASS, setup +106.4 ps and hold +0.7 ps), and the
netlist run ``scan_clocks``, which failed on release 1.4 at the reset that
ends it, passes in every seed. Its figures are in Salalah-LRM: whole sign-off
and the project's measurements, Release 1.5.

Not checked
===========

- The clock switch simulation ran on top_regport_2 and top_regport_3 only,
  and top_regport_3 reads the core mux's duty error at -7.4 ps against -2.9
  on top_regport_2 (Salalah-LRM: duty-cycle distortion at the clock muxes,
  Release 1.5).
- The bench's run ``wander_beyond`` fails in the four-state simulator on the
  RTL of both commits, with no lane failing past the bound, while it passes
  in sign-off's simulator; the cause was not found (``tb/pending``).
