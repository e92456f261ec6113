=========================
Salalah-LRM design review
=========================

The table lists the failing cases found in the plan before design work
(DR-1 to DR-18), in its second review (SR-1 to SR-6), in the review of
the test mode and pulse limiter (TR-1 to TR-10), in the review of the
matched clock path at the muxes (DC-1 to DC-3) and in the review of the
falling-edge PHY capture (FE-1 to FE-8) and in the review of the top's
smaller outline (AO-1 to AO-9), the fix, and the
test or run that checks each case now. Each case was worked through as a
concrete example, and no requirement was eased. Test runs are those of
Salalah-LRM specification, Verification, and model runs those of the protocol
models. The project's own measurements on the final layouts are named by their
make target (``verify-*``). A run named here exercises the case, and the runs
whose checks do not yet all pass are listed with the testbench. Entries
marked planned have no run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Checked by
   * - DR-1
     - With ``core_clk`` entering on the west edge, the east partition's pin is
       about 450 um from the root. Its flops land near 550 ps while top sinks
       are capped at 350 ps, which breaks the 100 ps skew across the hierarchy.
     - serious
     - Root at the middle of the north edge with a trunk to the block centre,
       and each partition pin at the centre of its north edge.
     - quad_full (partition tree). The flat clock measurement
       ``verify-timing`` on the final layouts (``core_clk`` at every sink
       across the hierarchy, every mode, SS and FF).
   * - DR-2
     - The output stream cannot meet its 500 ps output delay at the 350 ps
       insertion cap, since 1.05 x (350 + 104) ps is 477 ps against 470 ps
       before any route.
     - serious
     - The ``out_*`` registers hang on an early branch at no more than 320 ps,
       placed in a band under their pins.
     - top_full (output setup and hold, every mode and corner).
       ``verify-timing`` (``out_*`` registers against 320 ps, flat).
   * - DR-3
     - A link reset alone cleared the FIFO write pointer while the read side
       ran on. Several Gray bits changed at once under the synchronizer, stale
       entries left as data and the lane stayed misaligned. A core reset alone
       did the same from the other side.
     - serious
     - Joint FIFO reset. Each reset holds both sides, the pointers restart
       together and the read side is armed again on a marker slot after relock.
     - ``resets``, seeds 1 and 2.
   * - DR-4
     - A glitch-free mux cannot leave an input that has stopped, and its
       enables power up unknown. A stopped ``scan_clk`` or PHY clock could lock
       a domain, and the four-state check fails.
     - serious
     - Enables cleared asynchronously by ``rst_por_n`` (SR-1, SR-2), after
       which only the selected clock is needed. The tester protocol is stated.
     - Power-up of every testbench run, and the mux proof of the equivalence
       step. ``verify-power-up`` (four-state from power-up on the final
       netlists) and ``verify-clock-switch`` (stopped inputs and power-on
       reset pulses). Their first runs found the link mux selects unknown
       after the power-on reset, since fixed by clearing the rate hold flop
       and its synchronizer with ``rst_por_n``.
   * - DR-5
     - ``scan_en`` reached the flops while the mux changed clocks one to three
       edges later, so each domain shifted or captured at the functional rate
       for a phase-dependent number of edges around each ``scan_en`` edge.
     - serious
     - The mux sequences its domain's scan enable with the clock source, and
       the protocol gives fixed pulse counts for shift.
     - ``verify-scan`` (flush, and capture followed by an unload entering
       shift at random phase, through all ten chains of the final netlists).
       Its first run found the protocol one pulse short on entry and on exit,
       and the interface was corrected.
   * - DR-6
     - A failure seen in the cycle before a scheduled switch overwrote a shadow
       register that still held the previous fetch, so the block switched to a
       stale map.
     - serious
     - A switch is armed by register with its configuration and cycle S. The
       fetch starts at the arm and sets a shadow-valid flag, the lead is at
       least 16 cycles, refusals are reported and the fetch has priority over
       register access.
     - ``switchover`` model. ``errors`` (lead refusals, a second arm, rows
       written after the fetch, a second failure).
   * - DR-7
     - Markers passed through the descrambler and the CRC as data. The bits
       after each marker descrambled wrong and every lane counted a CRC error
       per period, so all lanes failed in normal traffic.
     - serious
     - The aligner flags marker words, the descrambler passes them outside its
       history and the CRC reads the flagged M1 word.
     - ``workload`` with no error counted. ``errors`` (cases ``crc_error`` and
       ``marker_loss``).
   * - DR-8
     - On the switch cycle the crossbar selects came from the old map one cycle
       longer than the phase program, so one word per switch was wrong.
     - moderate
     - Selects computed one cycle ahead from the configuration in use in the
       select stage.
     - ``switch``. ``pipeline`` model and its fault variant
       ``pipeline_old_map``.
   * - DR-9
     - With an AO222 combining stage the 1 GHz mux output had a 473 ps low
       phase without any switch, under the 500 ps bound.
     - moderate
     - Gating and combining stages built of NAND gates of one cell, with the
       input duty stated.
     - ``verify-clock-switch`` (duty-cycle error at every mux output, SS and
       FF).
   * - DR-10
     - One staging register in a slot-parity release buffer held only for
       releases in tag order. An out-of-order schedule lost a word on the third
       read in one bank.
     - moderate
     - Replaced by the time-addressed buffer of SR-5.
     - ``pipeline`` model. ``wraps``, seeds 1 and 2.
   * - DR-11
     - The kit's macro models OR writes, fail to compile or are empty, so every
       lane corrupted from its 33rd word.
     - moderate
     - The project's own macro models with plain overwrite, two clocks for the
       32x46.
     - ``workload`` and ``wraps`` (every FIFO and the release buffer wrap).
   * - DR-12
     - The latency total was given as 22.4 cycles while its items added to 16.0
       and 18.4, and the waits for the read strobe and the degraded gearbox
       were missing.
     - moderate
     - Table corrected, with the wait across the marker slots. The shortened
       pipeline brings the worst case to 23 cycles.
     - ``switch`` (worst case at reduced rate with one lane failed),
       ``reduced``.
   * - DR-13
     - With markers in every period, a count over whole periods stays below the
       ideal rate, so the throughput goals could not reach 1.0.
     - moderate
     - Throughput counted over the data slots of whole marker periods, with the
       marker share stated.
     - ``workload`` (FIGURE lines).
   * - DR-14
     - The partition's ``scan_clk`` pin was on the north edge, far from the
       mux, so the tree was about 50 ps longer in shift. At 420 ps the PHY-
       input hold at SS was short by about 40 ps.
     - moderate
     - ``scan_clk`` pin at the south centre beside the link clocks. The link
       tree is built at about 204 ps.
     - quad_full (trees per mode, PHY-input hold at SS and FF).
       ``verify-timing`` (link insertion and skew per partition and mode).
   * - DR-15
     - A 32-bit register write to a 64-bit table row rewrote the other half,
       since the macro has no write mask.
     - minor
     - 64-bit holding register, and the write of the high half commits the row.
     - ``errors`` (both halves, a TABLE_LO write alone).
   * - DR-16
     - The top was only four partitions and three channels wide, with no room
       for its power ring, so the end partitions fell outside the core.
     - minor
     - Width 4W + 3C + 2E with an edge margin of 5 um.
     - Top floorplan check in top_first_place. ``verify-layout`` on the final
       top.
   * - DR-17
     - Hold buffers on about 2,950 macro inputs were in neither the cell nor
       the area estimate.
     - minor
     - The partition outline reserves two hold buffers per macro input.
     - first_synthesis (outline), quad_first_route (1,721 hold buffers added).
   * - DR-18
     - With a lock count of one, the descrambler history and the CRC of the
       lock period come from the old alignment, so every training counted a CRC
       error.
     - minor
     - Lock count at least two, and the first period after lock is not judged.
     - ``errors`` (cases ``lock_three``, ``lock_nine`` and ``lock_one``),
       ``reduced`` (lock count 3). Lock count 0 is not run.
   * - SR-1
     - The mux enables were cleared by the domain reset, so ``rst_core_n``
       stopped ``core_clk`` inside the block. Synchronously reset outputs kept
       their values (``out_valid`` stayed 1), and a FIFO write pointer stayed
       uncleared until its link clock came back.
     - serious
     - Fixed by the power-on reset ``rst_por_n``, which alone clears the
       enables, so the selected clock runs through every domain reset.
     - ``resets``, seeds 1 and 2 (each reset alone, with the ``out_valid``
       monitor).
   * - SR-2
     - A domain reset cleared an enable flop asynchronously and cut the running
       clock phase short, for example at every rate change. Static timing does
       not see such a pulse.
     - serious
     - Fixed by ``rst_por_n``. Domain resets no longer reach the muxes, and
       clocks change only through the synchronized enables.
     - ``verify-clock-switch`` (domain resets and power-on reset pulses at
       random phase).
   * - SR-3
     - The rate lived in a core register, so a core reset alone set the default
       rate and switched running links under live traffic.
     - serious
     - Fixed by the rate hold flop ``lrm_rate_hold`` in each partition, which
       loads CTRL.rate only while its link reset is low.
     - ``resets``, seed 2 (core reset alone at reduced rate). ``workload``
       (rate change under link reset).
   * - SR-4
     - In capture the functional clocks run free, so the number of capture
       edges after ``scan_en`` falls depends on phase and differs between
       domains. Responses cannot be compared with a pattern's expected ones.
     - serious
     - Fixed by ``test_mode`` and a pulse limiter in every clock mux: with
       ``test_mode`` high each functional input passes exactly 2 pulses after
       it is selected (Salalah-LRM interface, Scan). The change was reviewed
       again, and its findings are TR-1 to TR-10.
     - ``scan`` (RTL, both rates, 40 seeds), ``verify-scan`` (capture patterns
       on the final netlists with SDF at SS and FF), ``verify-clock-switch``
       (capture windows among the 200 events).
   * - SR-5
     - With banks chosen by slot parity, tags 4, 6 and 8 released in successive
       cycles while new words arrived gave three conflicts in one bank and lost
       a word, although the schedule was in tag order.
     - serious
     - The release buffer is time-addressed and releases at a fixed delay, so
       the case cannot arise. The pipeline model also passes with tag
       addressing, since the case needs a schedule that closes gaps, which this
       design does not have.
     - ``pipeline`` model and its variant ``pipeline_tag``. ``wraps``, seeds 1
       and 2.
   * - SR-6
     - Fixed-cadence FIFO reads assume equal average link and core frequencies.
       A 100 ppm offset made reads overtake writes within tens of thousands of
       cycles, and old entries left as data with no CRC error.
     - serious
     - A common frequency reference with at most 2 ns of wander is required of
       the chip, deskew covers the wander, and a read outside the FIFO window
       is reported as a lane failure.
     - ``wander``: each quad's link clocks wander 2 ns both ways, out of step,
       at both rates with a lane 16 core cycles late and deskew 18, and every
       word comes on its cycle. ``wander_beyond`` (deskew 18, seeds 1 to 5):
       LANE_FAIL shows the lanes of a quad 16 cycles late failed once its
       clocks lag by 2.6 to 2.8 ns more, and those of a quad without skew
       once they lead by 9.3 to 9.5 ns, with FIFO errors, no_row and their
       interrupts, no wrong word, and the words back once the phase returns.
   * - TR-1
     - ``scan_en`` was asynchronous with no timing to ``scan_clk``, so a mux
       whose synchronizer took the fall of ``scan_en`` one ``scan_clk``
       edge later shifted one bit more and gave its domain no capture.
     - serious
     - ``scan_en`` changes only in the middle of a ``scan_clk`` low phase, at
       least 2 ns from either edge (Salalah-LRM interface, Scan).
     - ``scan`` and ``verify-scan`` keep to the rule at random phase.
       ``verify-scan-enable`` times the route of ``scan_en`` to the six muxes
       against the 2 ns.
   * - TR-2
     - The documents named only the enable flops as cleared by ``rst_por_n``. A
       domain scan enable left at 1 would lock the functional clock at
       power-up, and stale synchronizer stages could give 3 capture
       pulses.
     - serious
     - Every mux flop is cleared asynchronously by ``rst_por_n`` (synchronizer
       stages, enables, domain scan enable, test mode synchronizers,
       counts), and the interface lists them.
     - ``verify-power-up`` (every mux flop known after the power-on reset,
       four-state with SDF).
   * - TR-3
     - ``test_mode`` falling just after ``scan_en`` rises could reach its
       synchronizer before the request did, and give a third capture
       pulse on the last pattern.
     - serious
     - ``test_mode`` changes only while the muxes pass ``scan_clk``, after the
       first shift pulse of a load.
     - ``scan``, ``verify-clock-switch`` (``test_mode`` changed only in loads).
   * - TR-4
     - The limiter's count clears whenever the request is withdrawn, so a
       ``scan_en`` pulse shorter than the mux's settling gives the
       domains that see it 2 more pulses.
     - moderate
     - ``scan_en`` stays high until after the first shift pulse; the outcome of
       a short pulse is stated.
     - ``scan`` (a ``scan_en`` pulse of 1.2 to 3.2 ns, 2 or 0 pulses per
       domain).
   * - TR-5
     - A rate loaded during capture was said to give up to 4 pulses, an
       undefined count.
     - moderate
     - The rate hold flops and their link reset synchronizers are non-scan and
       follow only the ``rst_lnk_n_<q>`` pins, which stay high during a
       test, so no pattern changes the rate.
     - By structure (non-scan cells of the netlist, ``verify-scan`` chain
       trace).
   * - TR-6
     - ``rst_por_n`` clears the enables at any phase and can cut a clock phase
       short, and the documents disagreed on its use during a test.
     - moderate
     - ``rst_por_n`` is asserted at power-up only, with the domain resets;
       after it a capture is defined only from the next load.
     - Protocol only. No run asserts ``rst_por_n`` during a test.
   * - TR-7
     - The domain scan enable falls at the third ``scan_clk`` pulse, and the
       first capture pulse can leave the mux 2 functional periods later,
       a path that no mode times. ``scan_en_core`` was labelled a core
       pin.
     - moderate
     - The budget is stated in the interface and the pin's clock corrected to
       ``scan``.
     - ``verify-scan`` with SDF at SS (capture responses equal the reference).
       ``verify-scan-enable`` times the enable to every scan flop against the
       budget.
   * - TR-8
     - The stated edge counts (within 3 edges, restart at the next falling
       edge) did not match the synchronizers.
     - minor
     - The interface gives the counts as the synchronizers produce them.
     - ``scan`` (counts per phase at random phase).
   * - TR-9
     - A domain reset asserted while the limiter holds its clock stopped gets
       no edges.
     - minor
     - Stated: it takes effect with the next edges, the shift pulses of the
       next load; resets stay high during a test.
     - ``scan`` (``rst_reg_n`` pulsed while ``reg_clk`` is held stopped).
   * - TR-10
     - The duty-cycle claim assumed exact cancelling in the two NAND stages,
       which drive different loads.
     - minor
     - The specification no longer claims exact cancelling; the duty error is
       measured.
     - ``verify-clock-switch`` (duty error and shortest phases, in the capture
       windows too).
   * - DC-1
     - With ideal 50% sources, a mux input that runs alone gives a high phase
       of half the period less its duty-cycle error and a low phase of half
       the period plus it, so any error of either sign puts one phase under
       the floor. The equal stages cancel only with equal loads and input
       slews, and the structure leaves small differences: an inverter pair
       whose second stage drives the gate, the gate's input from an
       inverter where the combine's comes through the gate's series
       transistors, the root buffer's load against a gate's, and the node
       where the flop buffer branches off.
     - serious
     - The floor stands as the plan states it. The structure is the best of
       three attempts (run record Salalah-LRM: duty-cycle distortion at the
       clock muxes), and the residual error is listed as missed with its
       figure (``clock-min-phase``). The switch simulation reports the error
       of every mux input at SS and FF apart from the phases that switches
       make, and ``verify/clocks/duty_paths.py`` gives each stage's share and
       fails on a path that inverts.
     - ``verify-clock-switch`` (shortest phase against the floor, duty error
       per input).
   * - DC-2
     - ``rst_por_n`` released inside the recovery window of a first
       synchronizer stage lets that stage take the request one edge late, so
       the output starts at the fourth rising edge, not within 3.
     - minor
     - The interface and the specification state 4 rising edges, and 3 unless
       the release falls in that window.
     - ``verify-power-up`` (release at a random phase; the window itself is
       not swept, and timing checks report without making a flop unknown).
   * - DC-3
     - The domain scan enable must reach every flop of its domain within 2
       functional periods after the third ``scan_clk`` pulse, and no mode
       times that path.
     - minor
     - Measured on the final layouts, with the same bound as TR-7.
     - ``verify-scan-enable``.
   * - FE-1
     - With the falling-edge capture flops at the head of each link chain,
       ``scan_in[0]`` of the partition, budgeted at 60% of ``scan_clk``
       after its rising edge, reaches the first flop after the falling edge
       that captures it: about 1.3 ns short of setup in shift.
     - serious
     - In shift ``scan_in[0]`` counts from the falling edge (0 to 60% of the
       period after it), ``scan_in[1]`` still from the rising edge, and the
       top's ``scan_in`` ports from the falling edge (0 to 3 ns). Outside
       shift the chains' inputs are held at 0, as at the top.
     - Sign-off slack in shift at both levels; ``verify-scan``.
   * - FE-2
     - The PHY budget of 50% of the period applies in shift too, where the
       falling edge captures at 5 ns, and the SDFL cell times its data pin
       whatever the scan enable: about 140 ps short of setup at SS.
     - serious
     - In shift the PHY inputs take 40% of ``scan_clk`` from the mean
       arrival, which the falling edge meets by about 0.6 ns.
     - Sign-off slack in shift.
   * - FE-3
     - The testbench changes the PHY words at the falling edge of the link
       clock at the pins, the edge that now captures them. In zero-delay
       simulation the captured word rests on event order: Verilator took the
       new word, the simulator with the kit's SDFL model took the old one,
       which would lengthen the link pipeline by a cycle and use up the
       FIFO's margin at the skew bound.
     - serious
     - The testbench changes each PHY line as the PHY does, d after the
       rising edge that reaches the link domain, with d drawn per line over
       0 to 40% of the period and both ends taken in every run (Salalah-LRM
       interface, Top ports). No change meets a capturing edge, so the
       captured word no longer rests on event order. With the old drive on
       the release 1.2 netlists, the kit's SDFL model took the new word at
       every edge where a probe watched one bit of each quad, so the old
       word seen earlier was not seen again.
     - Sign-off's bench on the RTL and its netlist runs at both levels, and
       ``make bench-netlist`` with the kit's cell models on the final
       netlists: latencies of 14 and 17 cycles at full rate and 18 and 23
       at reduced rate in both simulators. ``make bench-damage`` (every run
       fails on a rising-edge capture) and ``verify-lane-capture`` (both
       rates, the link pipeline count).
   * - FE-4
     - 132 SDFL flops (48.1 um2) against about 530 PHY hold buffers
       (38.6 um2) would raise the partition's utilization from 59.4%, and an
       outline set again from synthesis would pass the 4,100 um2 goal.
     - moderate
     - The outline is the frozen one, set in the flow, and the change is
       judged with the hold buffers that it removes at both levels (run
       record Salalah-LRM: hold buffers by cause).
     - ``verify-layout`` (utilization after route).
   * - FE-5
     - The falling edge is now a capture edge, so the duty cycle of the link
       clocks at the pins enters the PHY setup, and the constraints take 50%.
     - moderate
     - The integration notes bound the link clocks' duty cycle at the pins,
       within the setup slack of the falling edge at SS.
     - Sign-off slack (PHY setup at the falling edge); ``verify-clock-switch``
       (duty error from port to mux output).
   * - FE-6
     - ``verify-scan-enable`` added a ``scan_clk`` period to the hold margin
       of every scan flop's enable, which overstates an SDFL's by 10 ns.
     - minor
     - The check reads each scan cell's active edge and moves the margin to
       the flop's own edge.
     - ``verify-scan-enable`` and its tests on bad inputs.
   * - FE-7
     - The chain trace does not see the flops' active edges, so a chain with
       a falling-edge flop behind a rising-edge one passes the trace.
     - minor
     - The trace records each flop's edge and fails that order, and the
       placed-design check in CI fails it too.
     - ``verify-scan`` (trace); ``scripts/check_floorplan.py`` and its tests.
   * - FE-8
     - The top's shift budget had ``scan_in`` change 0 to 2 ns after the
       rising edge, where the tester changes it in the low phase.
     - minor
     - ``scan_in`` counts from the falling edge at the top (0 to 3 ns).
     - Sign-off slack in shift at the top.
   * - AO-1
     - The crossbar band's track count took no share off for the supply grid,
       the router's layer adjustment or the drops to M5 at each slot, and
       counted M2 as crossing capacity, so 747 wires in 31.5 um could be 87%
       of what the router offers on M4 and M6.
     - serious
     - The band is judged by a global route on the new outline, with no
       overflow and the congestion map as the criterion, and the specification
       names the next outlines (rows from the output band, selects on M6 over
       the macro row) should it overflow.
     - Trial top_outline_1: no overflow, worst cut 488 wires in the band (259
       on M4, 40% of its tracks), M6 over the macro row up to 643 (49%);
       ``flow/top/band_tracks.py`` on the routed DEF.
   * - AO-2
     - The tree's aims (285 ps at the partition pins, 360 ps at the registers)
       stand above the limits (280 to 380 ps window, 350 ps at the top's
       sinks) with no stated relation between the estimate and flat timing.
     - moderate
     - The specification gives each sink class's aim beside layout 24's flat
       arrivals at SS and FF.
     - ``verify-timing`` on the release 1.4 top (insertion, window and skew
       targets).
   * - AO-3
     - Clocking the memories a tree stage earlier moves them 40 to 50 ps at
       SS, under the 280 ps floor and more than 100 ps before the latest
       partition flops (379.0 ps).
     - serious
     - Not built: the memories stay at the registers' latency, the reason is
       in the specification, and the removal stage trims the memory inputs'
       hold buffers that the routed layout does not need.
     - ``verify-timing`` (every sink from 280 ps, skew across the hierarchy);
       ``make hold-causes`` (memory data and address classes).
   * - AO-4
     - With the output registers aimed at the registers' latency, hold at the
       ports needs 0.1 x L_ref + 10 ps, about 29 ps at FF, against about
       40 ps of clock-to-output, and layout 24's branch landed 27 ps off its
       aim, so an equal aim leaves too little.
     - moderate
     - The branch is aimed 15 ps after the registers, within the 350 ps limit
       and the setup room of about 320 ps.
     - ``make hold-causes`` (output ports class); ``verify-timing``
       (``out_*`` registers against the top registers).
   * - AO-5
     - The hold margin's flat-timing term arises only at the partitions'
       pins, and the removal stage joins nets that are not yet routed when it
       judges them.
     - minor
     - The margins now rest on the largest measured difference, sign-off's
       extraction reading hold up to 8.8 ps under the flow's, which covers
       the flat term at the partitions' pins. The removal stage routes the
       joined nets again, times the routed result in all six scenes and
       repairs before the database is kept.
     - The removal stage's report; sign-off hold at both levels and flat
       ``verify-timing``.
   * - AO-6
     - The specification gives no feed model or strap width for the static
       drop, and a model with feeds only at the ends of the M7 straps reads
       about 2.6% for 195 mW.
     - moderate
     - The grid and its feeds stay as released (measured 0.90% at 196.7 mW,
       top_full_16), and the shorter straps lower the drop. Sign-off's static
       IR check on the new outline decides.
     - Sign-off IR drop at the top (1.5% share).
   * - AO-7
     - The partition's shift window (3 to 175 ps at SS, 12 to 122 ps at FF)
       is wider than the spread that the derates give.
     - minor
     - No change in this release: the partition stays as released, and flat
       timing measures the offset at every copy against the window.
     - ``verify-timing`` (shift window at every partition copy).
   * - AO-8
     - The band heights are not whole rows, and the width rule gives
       402.58 um before snapping.
     - minor
     - The specification states that the partitions stand on rows and the
       memories on the M4 track nearest their row, so only the total is in
       rows (662), and that the width is snapped to sites.
     - ``verify-layout`` (macro pins on their tracks, outline).
   * - AO-9
     - The trunk's branch point at the block centre falls inside the macro
       row.
     - minor
     - The specification notes that the centre (x = 201 um) lies between the
       pairs of the second and third quarters, where the row leaves 52 um
       free.
     - Trial top_outline_1 placement (trunk buffers placed legally).
