=====================
Salalah-LRM interface
=====================

This document gives what is seen at the ports and registers of Salalah-LRM,
fully enough to verify from. The design itself is described in Salalah-LRM
specification. All signals are active high unless their name ends in ``_n``.
Widths are given for ``LANES`` = 4.


Top ports
=========

.. list-table:: ``salalah_lrm``
   :header-rows: 1
   :widths: 24 6 8 10 8 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``phy<q>_rx_data``, q = 0 to 3
     - in
     - 128
     - link q
     - south
     - Lane i of quad q in bits 32i+31:32i, bit 0 the earliest bit on the
       lane.
   * - ``phy<q>_rx_valid``
     - in
     - 4
     - link q
     - south
     - Bit i qualifies the word of lane i.
   * - ``lnk_full_clk_<q>``
     - in
     - 1
     - clock
     - south
     - 1.0 GHz link clock of quad q.
   * - ``lnk_red_clk_<q>``
     - in
     - 1
     - clock
     - south
     - 625 MHz link clock of quad q, from the same source.
   * - ``rst_lnk_n_<q>``
     - in
     - 1
     - async
     - south
     - Link reset of partition q.
   * - ``out_valid``
     - out
     - 1
     - core
     - north
     - A word is on ``out_data``.
   * - ``out_data``
     - out
     - 512
     - core
     - north
     - Slot j in bits 32j+31:32j.
   * - ``out_slot``
     - out
     - 16
     - core
     - north
     - Slot tag of the word, the low 16 bits of the cycle count in which the
       gearbox completed it.
   * - ``core_clk``
     - in
     - 1
     - clock
     - north
     - 1.0 GHz core clock, at the middle of the edge.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - Core reset.
   * - ``sched_sync``
     - in
     - 1
     - core
     - west
     - Clears the cycle count. The first after a core reset starts the
       reads.
   * - ``reg_clk``
     - in
     - 1
     - clock
     - west
     - 250 MHz register port clock.
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - west
     - Register port reset.
   * - ``reg_req``
     - in
     - 1
     - reg
     - west
     - Request.
   * - ``reg_we``
     - in
     - 1
     - reg
     - west
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 16
     - reg
     - west
     - Byte address.
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - west
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - reg
     - west
     - Acknowledge.
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - west
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``reg_irq``
     - out
     - 1
     - reg
     - west
     - Interrupt, level.
   * - ``scan_clk``
     - in
     - 1
     - clock
     - west
     - 100 MHz shift clock.
   * - ``scan_en``
     - in
     - 1
     - async
     - west
     - Scan shift enable, synchronized by each clock mux.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - scan
     - west
     - Chain 2q is the link domain and chain 2q+1 the core domain of
       partition q. Chain 8 is the top's core domain and chain 9 its reg
       domain.
   * - ``rst_por_n``
     - in
     - 1
     - async
     - west
     - Power-on reset of the clock muxes.

PHY inputs are timed with an input delay of 0 to 40% of the active link period
against the quad's link clock at the port. The output stream has an output
delay of 500 ps on ``core_clk``. Register port inputs and outputs have an input
and output delay of 1.8 ns on ``reg_clk``.


Partition ports
===============

Each partition output is driven by a register and each partition input is
captured by a register or a synchronizer.

.. list-table:: ``lrm_quad``
   :header-rows: 1
   :widths: 24 6 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``phy_rx_data``
     - in
     - 128
     - link
     - Lane i in bits 32i+31:32i.
   * - ``phy_rx_valid``
     - in
     - 4
     - link
     - Word valid per lane.
   * - ``lnk_full_clk``, ``lnk_red_clk``, ``scan_clk``
     - in
     - 1
     - clock
     - Clock mux inputs.
   * - ``rst_lnk_n``
     - in
     - 1
     - async
     - Link reset of this partition.
   * - ``rst_por_n``
     - in
     - 1
     - async
     - Clears the clock mux enables, and opens the rate latch on full rate.
   * - ``core_clk``
     - in
     - 1
     - clock
     - Core clock.
   * - ``core_rst_sync_n``
     - in
     - 1
     - core
     - Core reset from the top's distribution stages, asserted
       asynchronously and released synchronously.
   * - ``scan_en``
     - in
     - 1
     - async
     - Raw scan enable, to the link mux.
   * - ``scan_en_core``
     - in
     - 1
     - core
     - Scan enable of the core-domain flops, from the top's core mux.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - scan
     - Chain 0 is the link domain, chain 1 the core domain.
   * - ``seq_rd``
     - in
     - 1
     - core
     - Read strobe.
   * - ``seq_tag``
     - in
     - 12
     - core
     - Tag to read.
   * - ``cfg_rate``
     - in
     - 1
     - core
     - 0 full, 1 reduced. Taken into the rate latch only under link reset.
   * - ``cfg_lock_count``
     - in
     - 4
     - core
     - CTRL.lock_count.
   * - ``cfg_fail_limit``
     - in
     - 8
     - core
     - CTRL.fail_limit.
   * - ``lane_data``
     - out
     - 128
     - core
     - Lane words of the read.
   * - ``lane_valid``
     - out
     - 4
     - core
     - Lane word valid.
   * - ``sts_locked``
     - out
     - 4
     - core
     - Lane locked, synchronized.
   * - ``sts_failed``
     - out
     - 4
     - core
     - Lane failed by its health counts, synchronized.
   * - ``sts_fifo_err``
     - out
     - 4
     - core
     - One-cycle pulse per FIFO error.
   * - ``sts_crc_count``
     - out
     - 32
     - core
     - CRC error count per lane (8 bits each), crossed in Gray code and
       decoded.
   * - ``sts_loss_count``
     - out
     - 32
     - core
     - Marker loss count per lane, the same way.
   * - ``sts_rate``
     - out
     - 1
     - core
     - Rate that the link mux selects, synchronized.


Register port
=============

The register port is a four-phase request and acknowledge handshake on
``reg_clk``. Inputs are sampled and outputs change on the rising edge of
``reg_clk``.

#. The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. These stay stable until ``reg_ack`` is high.
#. The block executes the access in the core domain and raises ``reg_ack``,
   with ``reg_rdata`` valid for a read.
#. The host drops ``reg_req``.
#. The block drops ``reg_ack`` once the core side has returned to idle.
   Only then may ``reg_req`` rise again.

``reg_ack`` rises at most 8 ``reg_clk`` cycles after the edge that first
samples ``reg_req`` high, unless the access is a table access that waits for a
fetch (at most 4 core cycles more) or a domain is in reset. Accesses are
executed one at a time in the order of the requests. ``reg_rdata`` has no
defined value outside a read's acknowledge.

``reg_addr`` is a byte address. Registers are 32 bits wide at addresses that
are multiples of 4. An address with ``reg_addr[1:0]`` other than 0, or one
that is not in the map, reads 0 and ignores writes. Reserved bits read 0 and
ignore writes.

``reg_irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)``, registered on ``reg_clk``. It
follows the two registers within 3 ``reg_clk`` cycles and is low while either
domain is in reset.


Register map
============

All registers are held in the core domain and take their reset values on the
core reset. Fields that report a partition's state follow that partition.

.. list-table::
   :header-rows: 1
   :widths: 9 13 8 15 8 11 36

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - 31:0
     - id
     - RO
     - 0x4C524D01
     - Block identifier.
   * - 0x004
     - CTRL
     - 0
     - rate
     - RW
     - 0
     - 0 full rate, 1 reduced rate. Goes to each partition's rate latch,
       which takes it only under link reset.
   * -
     -
     - 3:1
     - reserved
     -
     - 0
     -
   * -
     -
     - 7:4
     - lock_count
     - RW
     - 2
     - Good markers needed for lock. Values below 2 act as 2.
   * -
     -
     - 15:8
     - fail_limit
     - RW
     - 4
     - CRC errors or marker losses that fail a lane. 0 acts as 1.
   * -
     -
     - 31:16
     - reserved
     -
     - 0
     -
   * - 0x008
     - SCHED
     - 7:0
     - deskew
     - RW
     - 0
     - Core cycles added to the read cycle of each read. It must cover the
       lane skew and clock wander as required in Salalah-LRM integration
       notes, Clock requirements.
   * -
     -
     - 15:8
     - reserved
     -
     - 0
     -
   * -
     -
     - 24:16
     - hold
     - RW
     - 0
     - Core cycles added to the release delay, D = 3 + hold. Above 500 it is
       a schedule error.
   * -
     -
     - 31:25
     - reserved
     -
     - 0
     -
   * - 0x00C
     - STATUS
     - 0
     - shadow_valid
     - RO
     - 0
     - Both rows of the armed switch are in the shadow registers.
   * -
     -
     - 1
     - armed
     - RO
     - 0
     - A switch is armed.
   * -
     -
     - 2
     - no_row
     - RO
     - 0
     - More than one lane has failed (LANE_FAIL), so no table row covers the
       link.
   * -
     -
     - 3
     - schedule_error
     - RO
     - 0
     - SCHED.hold is above 500.
   * -
     -
     - 8:4
     - active_config
     - RO
     - 0
     - Configuration in use.
   * -
     -
     - 9
     - active_bank
     - RO
     - 0
     - Table bank of the configuration in use.
   * -
     -
     - 10
     - rate_in_use
     - RO
     - 0
     - Rate that the link muxes select, from ``sts_rate`` of ``u_quad0``.
       The schedule runs at this rate.
   * -
     -
     - 31:11
     - reserved
     -
     - 0
     -
   * - 0x010
     - ARM
     - 23:0
     - cycle
     - WO
     - 0
     - Switch cycle S. Reads return the last value written.
   * -
     -
     - 28:24
     - config
     - WO
     - 0
     - Configuration to switch to.
   * -
     -
     - 29
     - bank
     - WO
     - 0
     - Table bank.
   * -
     -
     - 31:30
     - reserved
     -
     - 0
     - A write to ARM arms a switch (see Switchover arming).
   * - 0x014
     - CYCLE
     - 23:0
     - cycle
     - RO
     - 0
     - Cycle count.
   * -
     -
     - 31:24
     - reserved
     -
     - 0
     -
   * - 0x018
     - LANE_LOCK
     - 15:0
     - locked
     - RO
     - 0
     - Bit n: physical lane n is locked (``sts_locked``).
   * -
     -
     - 31:16
     - reading
     - RO
     - 0
     - Bit 16+n: lane n gave a valid word on the latest data read.
   * - 0x01C
     - LANE_FAIL
     - 15:0
     - failed
     - RO
     - 0
     - Bit n: lane n has failed, by its health counts (``sts_failed``) or by
       a FIFO error. The FIFO error part is set by ``sts_fifo_err`` and
       cleared while the lane is not locked.
   * -
     -
     - 31:16
     - reserved
     -
     - 0
     -
   * - 0x020
     - IRQ_STATUS
     - 0
     - lane_failed
     - RW1C
     - 0
     - A LANE_FAIL bit has risen.
   * -
     -
     - 1
     - arm_refused
     - RW1C
     - 0
     - An arm was refused.
   * -
     -
     - 2
     - switch_done
     - RW1C
     - 0
     - A switch went into use.
   * -
     -
     - 3
     - schedule_error
     - RW1C
     - 0
     - STATUS.schedule_error has risen.
   * -
     -
     - 4
     - no_row
     - RW1C
     - 0
     - STATUS.no_row has risen.
   * -
     -
     - 31:5
     - reserved
     -
     - 0
     -
   * - 0x024
     - IRQ_ENABLE
     - 4:0
     - enable
     - RW
     - 0
     - Enables for the IRQ_STATUS bits of the same position.
   * - 0x028
     - REFUSE
     - 1:0
     - reason
     - RO
     - 0
     - Reason of the last refused arm: 1 lead too short or S in the past,
       2 S not on a phase-0 data read, 3 invalid config or a switch already
       armed. 0 if none since the core reset.
   * - 0x030
     - TABLE_ADDR
     - 6:0
     - row
     - RW
     - 0
     - Row {bank, rate, config[4:0]}.
   * -
     -
     - 7
     - table
     - RW
     - 0
     - 0 lane map, 1 phase program.
   * - 0x034
     - TABLE_LO
     - 31:0
     - low
     - RW
     - none
     - Write: the holding register. Read: bits 31:0 of the addressed row,
       read from the macro.
   * - 0x038
     - TABLE_HI
     - 31:0
     - high
     - RW
     - none
     - Write: commits {wdata, holding register} to the addressed row. Read:
       bits 63:32 of the row, read from the macro.
   * - 0x100 + 4n, n = 0 to 15
     - LANE_COUNT
     - 7:0
     - crc_errors
     - RO
     - 0
     - CRC error count of lane n, saturating. Cleared by the link reset of
       its partition as well.
   * -
     -
     - 15:8
     - marker_losses
     - RO
     - 0
     - Marker loss count of lane n, saturating. Cleared by the link reset of
       its partition as well.
   * -
     -
     - 23:16
     - fifo_errors
     - RO
     - 0
     - FIFO error count of lane n, saturating.
   * -
     -
     - 31:24
     - reserved
     -
     - 0
     -

An IRQ_STATUS bit is set in the core cycle of its event. Writing 1 clears it
and writing 0 leaves it. The holding register and the table macros are not
reset.


Switchover arming
=================

A write to ARM is executed by ``lrm_csr`` in a core cycle whose count value is
A. It is executed at most 8 core cycles after the ``reg_clk`` edge that first
samples its ``reg_req`` high, when the core domain is not in reset. The arm is
refused when any of these holds:

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Condition
     - Reason
     - Checked
   * - config is above 16, or a switch is already armed
     - 3
     - at A
   * - (S - A) mod 2^24 < MIN_LEAD (16), or >= 2^23 (S in the past)
     - 1
     - at A
   * - S is not the cycle in which the lane words of a data read with phase
       index 0 stand in the crossbar input register (3 cycles after that
       read's read cycle)
     - 2
     - in cycle S

A refusal sets REFUSE.reason and IRQ_STATUS.arm_refused. A refusal in cycle S
also clears STATUS.armed and STATUS.shadow_valid, and the configuration in use
stays as it was.

An accepted arm sets STATUS.armed and starts the fetch of row {bank, rate,
config} from both tables in the same cycle, with the rate of the schedule.
STATUS.shadow_valid is set when both rows are in the shadow registers, at most
4 core cycles after A. In cycle S the new lane map and phase program go into
use, STATUS.active_config and STATUS.active_bank take the new values,
STATUS.armed and STATUS.shadow_valid clear, and IRQ_STATUS.switch_done is set.
The lane words of the data read that stands in the crossbar input register in
cycle S, and of all later reads, are packed with the new configuration.

A host that chooses S at least 24 core cycles after the ``reg_clk`` edge that
samples its ARM request is not refused for lead. A lane failure does not
refuse an arm. The block reports failures through LANE_FAIL, STATUS.no_row
and the interrupts, and the host names the configuration, because the far end
must switch on the same cycle. Rows must be programmed before the arm that
fetches them.


Concurrent requests
===================

Where requests meet on one address or resource the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - A TABLE_LO or TABLE_HI read, or a TABLE_HI write, while a fetch uses
       the table macros
     - The access waits until the fetch has read its rows, then completes.
       The fetch reads the row as it was before the write.
   * - A table write after the fetch of the armed switch
     - No effect on that switch. The shadow registers keep the fetched rows.
   * - A table write to a row of the configuration in use
     - No effect until that row is fetched again.
   * - A TABLE_LO write during a fetch
     - Does not wait. It writes only the holding register.
   * - A second ARM while a switch is armed
     - Refused with reason 3. The armed switch goes on.
   * - An ARM executed in cycle S of the armed switch
     - Refused with reason 3. STATUS.armed clears at the end of cycle S.
   * - An ARM executed after cycle S
     - Judged as a new arm.
   * - A status or count read in the cycle of an update
     - Returns the value before or after the update. Either is correct. All
       fields of one register are read in the same core cycle.
   * - A CTRL write during traffic
     - The register changes in the next core cycle. The rate reaches the
       links only at their next link reset. lock_count and fail_limit reach
       the link logic as static values without synchronization, and each lane
       may use the old or the new value for up to 4 of its link cycles. To
       give all lanes the same value from the same word, they are written
       with the links in reset.
   * - A SCHED write while reads run
     - The register changes in the next core cycle. A new deskew moves all
       later reads, and a new hold all later releases, so words in flight at
       the change can be lost or released twice without a report. SCHED is
       written before ``sched_sync``.
   * - A W1C write to IRQ_STATUS in the cycle in which the same event sets the
       bit
     - The bit stays set.
   * - ``sched_sync`` while reads run
     - Clears the cycle count only. The reads go on unchanged, but an armed S
       and the release addresses follow the new count, so words in the release
       buffer can be lost or released at wrong cycles. ``sched_sync`` is
       therefore given once after each core reset.


Resets
======

What each reset alone does
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After it ends
   * - ``rst_core_n``
     - Holds the top's core domain (sequencer, crossbar, gearbox, release
       buffer flags, output registers, registers and the core side of the
       register handshake) and, in each partition, both sides of each lane
       FIFO, and so the whole link side. Clocks keep running, the rate latches
       hold, the table macros keep their rows.
     - All registers hold their reset values, so CTRL.rate is 0 while the
       links keep their trained rate. The host writes CTRL.rate again before
       the next link reset. All lanes relock. Reads wait for ``sched_sync``.
       A register access held during the reset is executed.
   * - ``rst_lnk_n_<q>``
     - Holds the link domain of partition q (aligner, descrambler, CRC,
       health counts and failed flags, FIFO write side) and the read side of
       its FIFOs. Opens its rate latch. The top and the other partitions are
       not affected.
     - The lanes of q report not locked until they have relocked and their
       read side is armed on the first M0. Until then their ``lane_valid`` is
       0, so output words that take one of these lanes are not valid and leave
       gaps. Their CRC and loss counts restart at 0. Their FIFO error counts
       keep their values.
   * - ``rst_reg_n``
     - Holds the register front end (request level, ``reg_ack``,
       ``reg_rdata``, ``reg_irq``). The core domain and all registers keep
       their state.
     - A request that was in flight may or may not have been executed, and it
       is not acknowledged. The port takes a new request once the core side of
       the handshake is idle.
   * - ``rst_por_n``
     - Clears the enable flops of all clock muxes, which stops all clocks
       inside the block at once. Sets the rate latches to full rate.
     - Each mux starts on its selected input within 3 edges of it.
       ``rst_por_n`` is for power-up only.

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Port
     - During reset
   * - ``reg_req``, ``reg_ack``
     - ``reg_ack`` stays low while the reg domain or the core domain is in
       reset. A request that the host holds through a core reset is executed
       once the core domain has left reset.
   * - ``phy<q>_rx_*``
     - Ignored while the link domain of partition q is in reset.
   * - ``sched_sync``
     - Ignored while the core domain is in reset.
   * - ``out_valid``
     - 0 from the third rising ``core_clk`` edge after ``rst_core_n`` falls
       at the latest, until a word of a new schedule is released. A word
       shown before then is a correct word of the running schedule.
   * - ``lane_valid``
     - 0 while the read side of the partition is in reset.

Release after the port
----------------------

A reset port rises asynchronously. The logic behind it leaves reset on a later
edge of its own clock, one edge later when the first synchronizer stage goes
metastable.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Logic leaves reset
   * - ``rst_core_n``
     - Top core domain on the 5th or 6th ``core_clk`` edge after the port
       rises. Partition read sides 3 or 4 edges later. Partition link sides on
       the 4th or 5th edge of their link clock after ``core_rst_sync_n``
       rises.
   * - ``rst_lnk_n_<q>``
     - Link side of q on the 4th or 5th edge of its selected link clock, read
       side on the 3rd or 4th ``core_clk`` edge.
   * - ``rst_reg_n``
     - Register front end on the 3rd or 4th ``reg_clk`` edge.

A request raised in the first ``reg_clk`` cycle after ``rst_reg_n`` rises, or
during a core reset, is held by the host as the handshake requires and is
served when the port leaves reset. The chip gives ``sched_sync`` no earlier
than the 7th ``core_clk`` cycle after ``rst_core_n`` rises. An earlier one may
be ignored.

Minimum lengths
---------------

Each reset is held low for at least the length below, counted in cycles of the
slowest clock that it must clear. At power-up each length is counted from the
end of the mux start-up, 3 edges of the selected clock after ``rst_por_n``
rises. When resets are asserted together each keeps its own minimum.

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - Reset
     - Must clear
     - Slowest clock
     - Minimum
   * - ``rst_por_n``
     - enable flops of all clock muxes
     - ``reg_clk``
     - 2 ``reg_clk`` cycles (8 ns), with each clock that a mux will select
       running
   * - ``rst_core_n``
     - top core domain, both sides of each lane FIFO, core side of the
       register handshake
     - slowest link clock in use
     - 8 ``core_clk`` cycles and 6 cycles of the slowest link clock in use:
       8 ns at full rate, 9.6 ns when a partition runs at reduced rate
   * - ``rst_lnk_n_<q>``
     - link domain of q, read side of its FIFOs, a rate change
     - slower of the link clocks selected before and after
     - 8 cycles of it: 8 ns at full rate, 12.8 ns when either rate is
       reduced
   * - ``rst_reg_n``
     - register front end, register side of the handshake
     - ``reg_clk``
     - 4 ``reg_clk`` cycles (16 ns)

The lengths are derived as follows.

``rst_por_n`` clears the enable flops asynchronously and needs no clock. It is
held across two falling edges of ``reg_clk``, the slowest functional clock, so
that no capture in flight in any enable synchronizer survives the clear.

``rst_core_n`` reaches all partitions at once through the asynchronously
asserted distribution stages. A partition's write side clears on the second
edge of its link clock, and its cleared write count and ``write_active`` take 3
core cycles to cross to the read side, 6.2 ns in all at reduced rate. The core
reset state must also reach the register side through its two-stage
synchronizer, 2 ``reg_clk`` cycles or 8 core cycles, so that ``reg_ack`` is
held. The minimum of 8 core cycles and 6 link cycles covers both with margin.

``rst_lnk_n_<q>`` may change the rate. The mux then disables the old input,
about 2 of its edges, and starts the new one, about 3 of its edges, and the
link logic clears on the second edge of the new clock. These 7 edges take at
most 11.2 ns when both clocks are at 1.6 ns, and the minimum rounds them up to
8 edges of the slower clock. The read side clears on the next core edge and
sees the cleared write count 3 core cycles after the write side clears, which
fits within the same length. Without a rate change the link side clears in 2
edges, and the rest is margin.

``rst_reg_n`` clears the request level on the first ``reg_clk`` edge. The core
side sees it fall within 3 core cycles and drops its done level, which crosses
back through a two-stage synchronizer in 2 ``reg_clk`` cycles. With one cycle
of margin this gives 4 ``reg_clk`` cycles, and a request made right after the
reset starts from an idle handshake.

Power-up
--------

#. From power-up, ``rst_por_n``, ``rst_core_n``, ``rst_reg_n`` and all
   ``rst_lnk_n_<q>`` are low and ``scan_en`` is low.
#. ``core_clk``, ``reg_clk`` and all ``lnk_full_clk_<q>`` start. The link
   muxes start on ``lnk_full_clk``.
#. ``rst_por_n`` rises at least its minimum length after these clocks are
   stable.
#. ``rst_core_n`` and ``rst_reg_n`` rise, each at least its minimum length
   after the end of the mux start-up.
#. The host programs CTRL, SCHED and the table rows. For training at reduced
   rate it writes CTRL.rate = 1 while the link resets are still low, and
   ``lnk_red_clk_<q>`` must then run.
#. Each ``rst_lnk_n_<q>`` rises at least its minimum length after the later
   of the end of the core reset and the acknowledge of the CTRL write.
#. When LANE_LOCK shows the lanes locked, the chip gives ``sched_sync``.

If ``scan_en`` is high when ``rst_por_n`` rises, all muxes start on
``scan_clk``.

Rate change
-----------

The rate changes only while the link resets are asserted, and because the
schedule starts only at the first ``sched_sync`` after a core reset, the core
reset is asserted with them.

#. ``rst_core_n`` and all ``rst_lnk_n_<q>`` are asserted.
#. After the core reset has ended, the host writes CTRL.rate while the link
   resets are still low.
#. Both link clocks of each quad run until each partition's link reset ends.
#. Each ``rst_lnk_n_<q>`` stays low at least its minimum length after the
   acknowledge of the CTRL write.
#. STATUS.rate_in_use shows the new rate once the muxes have switched, and
   the lanes relock after the release.
#. The chip gives ``sched_sync`` to start the schedule at the new rate.


Link framing
============

Each lane is a bit stream. Bit 0 of a PHY word is the earliest bit. The PHY
word boundary is arbitrary, at any of 32 bit offsets, and the block finds it
from the markers.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Value
   * - Marker period
     - 64 word slots. Slot 0 is M0, slot 1 is M1, slots 2 to 63 are 62 data
       words. All lanes send slot s of period p in the same far-end cycle.
   * - M0
     - {period[11:0], AM} with AM = 20'h4B65D in bits 19:0 and the period
       count in bits 31:20. The count increments by one per period and wraps
       at 4096.
   * - M1
     - CRC-32 of the 62 descrambled data words of the previous period.
   * - CRC-32
     - Reflected polynomial 0xEDB88320, initial value 0xFFFFFFFF, final XOR
       0xFFFFFFFF, over the words in slot order, each word as four bytes with
       bits 7:0 first (the value of ``zlib.crc32`` over those 248 bytes).
   * - Scrambling
     - Data words only, self-synchronous x^58 + x^39 + 1:
       s[i] = d[i] ^ s[i-39] ^ s[i-58]. Markers are sent unscrambled and are
       not in the history. The far end's history is all ones at its reset.
       The receiver needs 58 bits to resynchronize, which the lock sequence
       covers.
   * - Sequence tag
     - {period[5:0], slot[5:0]}, contiguous modulo 4096.
   * - Valid
     - ``phy<q>_rx_valid`` is high in every link cycle once the lane is
       trained. Only valid words count. A word missing after training puts
       the lane behind the schedule and is reported as a FIFO error.
   * - Lane skew
     - The channel may add a per-lane skew of whole or partial words. The
       supported skew and the deskew it needs are given in Salalah-LRM
       integration notes, Clock requirements.

Lock, error counting and lane failure are described in Salalah-LRM
specification, Lane receive path.


Scan
====

The scan tester protocol follows from the clock muxes, which synchronize
``scan_en`` to each clock and pass ``scan_clk`` only after the functional clock
is off and the domain scan enable is high. Both clocks of a switch must run
across it, the functional clocks throughout and ``scan_clk`` for the pulses
given below.

Entering shift:

#. With ``scan_clk`` low and all functional clocks running, ``scan_en``
   rises.
#. ``scan_clk`` stays low for at least 20 ns, which covers 3 edges of
   ``reg_clk``, the slowest functional clock, so that each mux has disabled
   its functional input.
#. The next 2 ``scan_clk`` pulses are absorbed by the muxes and reach no flop.
#. The third pulse is the first shift.

Leaving shift:

#. With ``scan_clk`` low, ``scan_en`` falls.
#. The next 2 ``scan_clk`` pulses still reach the flops with the domain scan
   enable high, and shift. A load of n bits therefore takes n - 2 pulses with
   ``scan_en`` high and 2 after it falls.
#. ``scan_clk`` then stays low. Each domain's functional clock returns within
   3 of its own edges.

``scan_in`` is captured and ``scan_out`` changes at the rising edge of
``scan_clk`` at the chain's flops. The rate changes only under link reset, as
given in Rate change, and scan does not change it. The number of functional
edges that a domain receives between leaving and entering shift is not yet
defined, so capture patterns cannot be applied (Salalah-LRM specification, Open
items).