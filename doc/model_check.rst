===========================
Salalah-LRM protocol models
===========================

Two Murphi models check the rules that order a switchover and the top data
path. ``model/switchover.m`` holds the messages between the far end, lane
health, the register port, the CSR, the table fetch and the sequencer.
``model/pipeline.m`` holds the top data path cycle by cycle: sequencer, shadow
and active tables, crossbar selects, gearbox and release buffer.

``make -C model`` (the top-level ``make model``) generates each verifier with
rumur, compiles it with ``cc -O2 -mcx16`` and runs it with two threads. It
fails if any verifier reports an error, a liveness property that does not
hold or a cover that is never reached. Generated C, verifiers and logs go to
``build/model``. ``make -C model bad`` runs the fault variants listed under
`Counterexamples`_. Each must report its expected error, and the target fails
if one passes or reports something else. The variants differ from the two
models only in a constant, which the Makefile sets.


What the models check
=====================

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Property
     - ``switchover.m``
     - ``pipeline.m``
   * - Ownership
     - One request on the register port, one arm and one pending switch at
       the far end. The table macros are held by the fetch or by one register
       access, not both. Shadow-valid is set only by the landing of the fetch
       for the armed configuration, and each lane is reported failed once.
     - Each accumulator slot is filled once per word. No write lands over a
       word not yet released, the staging register holds at most one word,
       from the previous cycle, no bank takes two writes in a cycle and no row
       is read that was never written.
   * - Data
     - On every data read the far end and the block use the same
       configuration, and the selects for S come from the fetched row of the
       armed configuration.
     - Every output slot carries the logical word that the far end striped
       for it, across switches between any two configurations.
   * - Order
     - The fetch lands before the selects for S are computed, and the far end
       is told after the arm is accepted and before S. A message that its
       receiver does not expect in its state is an error.
     - Words leave in the order they were made, each D cycles after the cycle
       that made it.
   * - Deadlock
     - From every state the register port can go idle, and a single failed
       lane can be switched out (or, with two failed, the host learns that
       there is no row).
     - From every state words keep leaving and an armed switch completes.

Each model also has covers for the cases it must reach. In ``switchover.m``
these are an arm refused for lead, for a bad configuration and for being
armed, a fetch delayed by a register table access, a switch done on S, an arm
accepted just after the switch that it was meant to meet, a second failure
while a switch is armed, and no row reported to the host. In ``pipeline.m``
they are a write staged behind a read, a switch at reduced rate, a switch
dropped off a phase-0 read, a read split across two output words, and a read
and a write of one row in the same cycle.


Sizes
=====

Both models are cut to the smallest size at which the requests that matter
can meet.

.. table:: ``switchover.m``, one tick per read slot

   =============================  =============  ========  ==================================================
   Item                           Model          Design    Why this size
   =============================  =============  ========  ==================================================
   Lanes                          3              16        Two failures and a survivor. Lanes are a
                                                           scalarset, so the checker folds symmetric failures
                                                           together.
   Read slots per marker period   1 + 2          2 + 62    Marker reads between data reads, so S can miss a
                                                           data read.
   Data reads per phase program   2              16        S can miss a phase-0 read.
   Fetch                          1 or 2 ticks             The second tick when a register table access
                                                           already holds the macros.
   Register crossing, each way    0 or 1 tick              An arm can be executed in the tick it was written
                                                           or one later.
   MIN_LEAD                       3 ticks        16        Worst fetch plus one, the least that passes.
   Leads the host names           -1, 2, 3 to 7            In the past, one short, and every phase-0 read
                                                           within reach.
   =============================  =============  ========  ==================================================

.. table:: ``pipeline.m``, one rule firing per core cycle

   =============================  =============  ========  ==================================================
   Item                           Model          Design    Why this size
   =============================  =============  ========  ==================================================
   Lanes and output slots         3              16        With one lane failed a read splits across two
                                                           output words, which needs at least three slots.
   Read slots per marker period   2 + 2          2 + 62    Gaps in the data reads, and phase-0 reads that move
                                                           from period to period.
   Rates                          both           both      Reduced rate reads on 5 beats of 8, as in the
                                                           design.
   Release buffer                 2 x 2 words    2 x 256   Two banks of two rows.
   D through the buffer           3 to 5         3 to 501  Both parities, and DEPTH + 1, where a read and a
                                                           write of one row meet. The design's D is 1 + hold.
   Fetch                          1 or 2 cycles            As in ``switchover.m``.
   Leads                          3 to 15                  Every phase-0 read at reduced rate is in reach.
   Word contents                  mod 6          32 bits   A slip of a whole read at full width still shows.
   =============================  =============  ========  ==================================================


What the models leave out
=========================

``switchover.m`` leaves out these parts.

- The data path. A read carries only the configuration that each end uses.
- The register port's four-phase handshake beyond one request outstanding and
  a crossing bounded to one tick each way.
- The fail limit (one bad marker fails a lane), marker loss as distinct from a
  CRC error, relock and every reset. Failures stay until the end of a run.
- The reduced rate, the table bank bit, row contents and rewrites of the armed
  row.
- The REFUSE register. The reply to an ARM write carries its outcome.
- Counter wrap at 2^24. S in the past is modelled only as a lead of -1.

``pipeline.m`` leaves out these parts.

- The partitions, FIFOs and deskew. The lane words of a read appear at the
  crossbar input in the cycle that the read reaches the select stage.
- The CSR, register port and refusals. An arm appears accepted, and the far
  end learns the same configuration and S at once.
- The data on a failed lane, which stays good. The model checks the mapping
  of every lane in use.
- The output registers, the latency of the macros' registered read and the
  bypass of the buffer at hold 0 (D = 1).
- A second ``sched_sync`` during traffic, and every reset.


Results
=======

Runs of ``make -C model`` and ``make -C model bad`` on the models as they
stand, with rumur v2025.02.02 (Debian package), two threads each. Times are
those that each verifier reports, liveness proof included. The whole of
``make -C model`` took 63 s from an empty build folder, compilation included,
and ``make -C model bad`` took 18 s.

=========================  =======  ===========  =====  ==============================================
Run                        States   Rules fired  Time   Verdict
=========================  =======  ===========  =====  ==============================================
``switchover``             267,120  907,350      4 s    no error, all covers hit, liveness proved
``pipeline``               503,792  838,160      16 s   no error, all covers hit, liveness proved
``pipeline_tag``           503,792  838,160      17 s   no error, all covers hit, liveness proved
``pipeline_shared_write``  503,792  838,160      18 s   no error, all covers hit, liveness proved
=========================  =======  ===========  =====  ==============================================

Each of the seven fault variants stopped at its expected error in under a
second, after fewer than 10,000 states. Their counts vary from run to run,
because two threads search in a different order each time.

``pipeline_tag`` is ``pipeline.m`` with the release buffer addressed by the
slot tag of the read that completed each word instead of by the cycle that
made it. ``pipeline_shared_write`` has one write port for both banks, so a new
write that meets the draining staged write goes to the staging register in
its place. The three runs find the same number of states, because each maps
the states of the others one to one, and their covers are hit a different
number of times. Neither model was run at a larger size, such as 4 lanes or a
deeper buffer.


Rules for the specification
===========================

The models pass only under the rules below. Where the design now meets a rule
that was open, the rule says so.

Switchover
----------

1. **Lead.** The CSR accepts an arm only if S - A is at least MIN_LEAD, and
   MIN_LEAD must be at least the worst fetch latency plus one cycle, the
   worst fetch being one that waits for a register table access already in
   the macros. The extra cycle is there because the selects for S are
   computed from the shadow before S. In the RTL the rows are in the shadow
   registers from A + 5 and the landing is checked in S - 3, so
   MIN_LEAD = 16 leaves 8 cycles to spare.
2. **Shadow-valid.** Every accepted arm clears it, and so does the end of a
   switch, whether it lands or is dropped. Only the landing of the fetch for
   the armed configuration sets it. A landing with nothing armed cannot
   happen, and the RTL may assert that.
3. **Fetch against register access.** A fetch waits at most one cycle for a
   register table access that already holds the macros, and a register access
   that arrives during a fetch waits until the fetch has landed. Either order
   is correct.
4. **Arm against a running switch.** An ARM that the CSR executes before
   cycle S is refused with reason 3, and one executed in S or later is
   accepted. Both outcomes are correct, and the host must be able
   to tell from that write which one it got. The design meets the rule,
   because an accepted ARM sets REFUSE to 0 (Salalah-LRM interface, Register
   map). An arm decoded in S - 3 of a switch that is dropped there is the
   exception: REFUSE shows 2 for the drop, and STATUS.armed shows that the
   arm was accepted (Salalah-LRM interface, Switchover arming).
5. **Far end after the accept, before S.** The host tells the far end only
   after the arm is accepted. The lead that the host chooses must therefore
   cover the request's crossing into the core, the acknowledge's return and
   the host's own path to the far end. MIN_LEAD covers only the block's fetch.
6. **S on a phase-0 read.** A reason 2 refusal is decided in S - 3, after the
   far end has been told, so the far end switches and the block does not. The
   design meets the rule the second of the two ways that the model allowed.
   The specification gives software the formula for the valid S (Salalah-LRM
   specification, Switchover), and the late refusal in S - 3 stays only as a
   report.
7. **Switch done is a status bit.** Two switches can show as one interrupt.
   The host reads STATUS.armed and STATUS.active_config after it clears the
   bit and does not count interrupts.
8. **Failures.** Each lane is reported failed once. no_row is set by the
   second failure. It does not stop an armed switch, which still lands on S.

Data path
---------

9. **Selects one cycle ahead.** The selects for the read at S are computed in
   S - 1 from the shadow lane map and phase program together (DR-8). A map
   taken from the active row while the program comes from the shadow gives a
   wrong word on S.
10. **Switch at phase index 0.** At a phase-0 read the gearbox holds no
    partial word, so a switch needs no flush. The model checks the
    accumulator at every phase-0 read.
11. **A dropped switch is dropped by both ends.** The data path stays correct
    only if the far end keeps its striping as well (rule 6).
12. **One staging register.** With D fixed, a write that meets a read in its
    bank waits one cycle. The staged write always goes in the next cycle,
    because the next read is in the other bank, and it cannot meet the next
    new write, which is also in the other bank. This holds at both rates, at
    full width and with one lane failed, for D of either parity (DR-10). It
    also holds with one write port for both banks, where the new write takes
    the staging register that the draining word leaves.
13. **The bypass cannot fire.** A staged word is in its row two cycles after
    the gearbox made it, and its read comes D cycles after, with D at least 3
    through the buffer. The RTL may keep the bypass, but coverage must
    exclude it for this reason.
14. **D is fixed while words are in the buffer.** A change of hold in traffic
    makes the read skip or repeat rows, so a word is lost and the next one
    leaves out of order. The design meets the rule, because deskew and hold
    are taken at the ``sched_sync`` that starts the reads and kept until the
    next core reset (Salalah-LRM specification, Sequencer).
15. **D at most DEPTH + 1.** At DEPTH + 1 the read and the write of one row
    meet in one cycle, the write is staged, and setting the valid bit must win
    over clearing it. Beyond that, words leave a whole number of DEPTH cycles
    early, in order and with no error. The schedule-error limit (hold above
    500, so D above 501) keeps well inside it.
16. **Tag or time addressing.** With words leaving a fixed D cycles after
    they were made, a buffer addressed by slot tag also holds
    (``pipeline_tag``). The case in which words tagged 4, 6 and 8 leave in
    consecutive cycles needs a schedule that closes the gaps between words,
    which this design does not have. The time-addressed buffer is kept
    because it alternates banks by construction, whatever the tags.


Counterexamples
===============

Each fault variant in ``make -C model bad`` reports one of these traces, and
each becomes a testbench test.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Variant
     - Error
     - Trace
     - Testbench test
   * - ``switchover_short_lead`` (MIN_LEAD one short)
     - selects for cycle S computed before the fetch landed
     - A register table access holds the macros in the tick in which an arm
       with the least lead is executed, so the fetch waits a tick and lands
       after the selects for S.
     - An arm with lead MIN_LEAD - 1 is refused (``errors``). A table access
       cannot meet a fetch at the ports, so that half rests on the model.
   * - ``switchover_off_phase`` (host names any S)
     - switch dropped after the far end was told, or the striping mismatch on
       the next data read
     - S falls on a marker read. The arm is accepted, the far end is told,
       and the block drops the switch with reason 2.
     - An arm with S off a phase-0 read, with REFUSE reading 2, IRQ bit 1
       set and STATUS.active_config unchanged (``errors``).
   * - ``switchover_slow_reply`` (crossing of 3 ticks)
     - far end told at or after cycle S, or the striping mismatch on S
     - The acknowledge of an accepted arm returns after S, so the far end
       learns of the switch too late.
     - Planned: the core cycles from ARM execution to ``reg_ack``, checked
       against the lead rule (rule 5).
   * - ``pipeline_old_map`` (map from the active row in S - 1)
     - output slot carries the wrong lane word
     - A switch from full width to lane 0 failed at full rate. The read at S
       uses the full-width map with the degraded program and takes the idle
       lane 0 into slot 0.
     - Switches checked word by word on their cycle, to a failed lane and
       back, at both rates (``switch``).
   * - ``pipeline_short_lead`` (lead one cycle short)
     - output slot carries the wrong lane word
     - An arm with lead 2 and a two-cycle fetch, so the selects for S come
       from the previous row while the far end has switched.
     - As for ``switchover_short_lead``.
   * - ``pipeline_hold_write`` (hold written in traffic)
     - word released out of order or lost
     - D goes from 4 to 3 with two words in the buffer. The read skips the
       row of the first, and the second leaves first.
     - Planned: a SCHED write of hold during traffic, checked to change
       nothing until the next core reset and ``sched_sync`` (rule 14).
   * - ``pipeline_deep_hold`` (D = DEPTH + 2)
     - word released on the wrong cycle
     - The read finds each word DEPTH cycles early, and the order alone does
       not show it.
     - Hold 501 flags the schedule error, and hold 500 runs over a wrap of
       the 512 words with ``out_slot`` checked against the cycle that made
       each word (``wraps``).
