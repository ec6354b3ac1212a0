Design review
=============

The plan was reviewed before any design work, the design again once its
interface was fixed, and the clock and power grid plans of the top (rows
C-1 to C-8) before the top's fifth clock tree was built. Each row gives a case that fails without the fix, its
severity, the fix and the run that covers it. Bench runs are runs of
``tb/mte_tb.sv``, the model is run by ``make model``, and sign-off checks are
named as ``signoff run`` names them. The project's own checks are make
targets from ``scripts/checks.mk``. A run marked "not built yet" does not
exist yet, and one marked "needs a routed database" exists but cannot run
before routing.

.. list-table::
   :header-rows: 1
   :widths: 7 40 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - At a depth of 4, a slow-rank read and then three fast-rank reads pass a
       check of the window's present occupancy, because nothing has returned
       yet. Six half-bursts then reach a four-entry window.
     - high
     - The lane predicts the window's occupancy from the programmed latencies
       and holds a read that would exceed ``REORDER_LIMIT`` (issue rule 3, in
       the form that R2-3 gives it).
     - ``test=reorder`` at ``REORDER_LIMIT`` 6 and 4, ``make model``
   * - DR-02
     - With the compare in issue order, one reorder makes every later read
       wait behind the window, and ``dfi_rd_fail`` comes more than 17 cycles
       after the data. That is past the limit of 11 and past the PHY's 12-cycle
       capture ring.
     - high
     - Compare on arrival against the expected half-burst read by tag. The
       window only restores issue order for first-fail capture, counters and
       records. ``dfi_rd_fail`` follows 8 cycles after the last beat.
     - ``test=reorder``, ``test=workload``, sign-off ``goals``
       (``bench_fail_latency_cycles``)
   * - DR-03
     - A burst loop on one bank group cannot issue a BL16 command every slot,
       because tCCD_L (5 ns) is longer than a slot (3.636 ns).
     - medium
     - Entries carry a bank-group step. Issue rule 1 holds a burst for a slot
       after a READ or WRITE to the same rank and bank group. The throughput
       run alternates bank groups.
     - ``test=workload``
   * - DR-04
     - An AHB write to the expected store during a PRBS write loop waits for
       the whole loop with ``ahb_hreadyout`` low, and a 32-bit write needs a
       read-modify-write slot that the store does not have.
     - medium
     - A 64-bit holding register. Store writes are taken only while no run is
       going and get ERROR otherwise.
     - ``test=regs``
   * - DR-05
     - ``hresetn`` alone during a register read leaves the ``clk_seq`` side's
       acknowledge high. The first access after the reset completes with
       stale data and the bridge stays one handshake out of step. A short
       ``rst_n`` can repeat a write.
     - high
     - The handshake registers at both ends are cleared while either reset is
       active, and each reset is synchronized into the other domain and
       stretched. After ``hresetn`` the ``hclk`` side holds ``ahb_hreadyout``
       low until its synchronized acknowledge is low.
     - ``test=resets`` with the handshake assertions, sign-off ``crossings``
   * - DR-06
     - ``hresetn`` alone returns settings held on ``hclk`` to their reset
       values under traffic, and the predictor then mis-steers every beat.
     - high
     - Only the AHB slave and the bridge front end run on ``hclk``. Settings,
       run control and status are on ``clk_seq`` and are reset by ``rst_n``.
     - ``test=resets`` (``hresetn`` alone in full-rate traffic, no false fail)
   * - DR-07
     - Four partitions can produce fail records faster than the port drains
       them. With ``fail_ready`` low a partition must either stall its compare,
       and the window overflows within 11 ns, or drop records unseen.
     - high
     - The compare never stalls. Each partition's queue drops a record when
       full and counts it in ``DROPS``, and every record carries a record
       number.
     - ``test=records``
   * - DR-08
     - The divided clocks have no defined start in reset. Four-state
       simulation keeps ``clk_rank`` and ``clk_seq`` unknown, and an alignment
       during traffic can stretch a ``clk_rank`` period and lose a half-burst.
     - medium
     - ``rank_align`` is issued once for each reset, at the release since
       R2-1, and never in traffic. The core resets are stretched 16 cycles
       after it, and a minimum ``rst_n`` width is stated. ``rank_phase`` is
       compared with the top's count.
     - ``test=resets`` (phase error stays clear), ``make check-reset-x``
       (four-state reset simulation of the RTL and of placed netlists)
   * - DR-09
     - In shift mode the ``hclk`` tree lands about 250 ps before the
       ``clk_host`` and ``clk_seq`` trees, so a chain link from an ``hclk``
       flip-flop to a ``clk_seq`` flip-flop fails hold at both corners.
     - medium
     - A chain stays within one tree or runs from the latest tree to the
       earliest, with a DLLx1 lockup latch at any other change.
     - ``make check-floorplan`` (chains per level), ``make check-scan-shift``,
       sign-off ``slack`` in shift mode at the fast corner. On the routed
       top the chains pass the scan shift simulation. Shift-mode hold misses
       by up to 324.6 ps; the worst paths reported (5 by sign-off, 22 by the
       flat script) run from ``hclk`` registers and reset synchronizers into
       data inputs of the later trees, none into a scan input, and the other
       endpoints were not traced (open, ``runs/mte_backend.rst``)
   * - DR-10
     - The partition's own ``clk_host`` registers (divider, ``rank_phase``)
       sit right behind its early ``clk_host`` pin and are clocked 200 to
       300 ps before the top's ``clk_host`` registers. Flat skew exceeds
       100 ps and ``rank_phase`` misses hold at the fast corner.
     - high
     - ``rank_phase`` and the ``rank_align`` capture are clocked from a branch
       padded to the ``clk_rank`` leaf latency. The divider register is left
       out of the skew group as part of the clock source, with the reason in
       the skew script.
     - ``make check-skew`` and ``make check-flat-timing``, sign-off
       ``clocks``. On the routed top ``clk_rank`` skew is 41.6 ps, and the
       crossing skew in the four partitions 184.7 to 232.5 ps, behind the
       top's own ``clk_host`` spread (open, ``runs/mte_backend.rst``)
   * - DR-11
     - The ECC SRAM pairs obstruct M1 to M4 beside the first 35 um of the
       south edge of pc0 and pc3. One abstract serves all copies, so no M3 pin
       position works for every copy.
     - medium
     - pc2 and pc3 are placed mirrored (MY), and the partition has only M5
       pins on local x 0 to 35 um of its south edge. The ECC SRAMs later
       moved to the end strips beside the partition row
       (``runs/mte_placement.rst``), so no SRAM stands under a partition
       edge now, and the M5-only stretch stays as margin.
     - ``make check-floorplan-pc`` (pin sides and layers),
       ``make check-floorplan-top`` (pins over SRAMs, SRAM placement), top
       global route at the partition edges (``runs/mte_backend.rst``: no
       overflow once M4 to M7 were derated by 10%, and detailed routing
       clean)
   * - DR-12
     - The 8 um north strip would hold the sequence store and issue lanes at
       54% before registers, taps and repair.
     - medium
     - The sequencer is placed in the south band beside the command port.
     - density check per band at placement (not built yet)
   * - DR-13
     - The 16 data-lane SRAMs put about 2 W/mm2 into the north band. The top
       would read about 3.5% of drop against a 2.0% share, while a partition
       uses a fifth of its 1.0%.
     - medium
     - The 3% is shared as 0.5% in a partition and 2.5% at the top. M8 and M9
       straps run over the SRAM row, and sources sit on the strap area under
       bumps at 50 um pitch or less.
     - sign-off ``ir`` at both levels, early IR run on the top's floorplan grid
       (not built yet)
   * - DR-14
     - The top's own logic needs about 6,900 flip-flops and 13,000 other
       cells, not 15,000 cells, so an outline sized from 3,500 um2 is too
       small.
     - medium
     - A unit-by-unit estimate of 20,000 cells and 4,000 um2 gives an outline
       of 314 x 197 um, recomputed from the first synthesis.
     - sign-off ``size``, ``runs/mte_synthesis.rst`` (unit-by-unit count of the
       first synthesis, 44,200 cells against the estimate of 20,000)
   * - R2-1
     - ``rst_n`` is already low when ``clk_host`` starts. With no
       asynchronous reset, a circuit that looks for the second cycle of reset
       starts from an unknown state and can miss it, and the dividers are
       never aligned.
     - high
     - ``rank_align`` is issued when the synchronized ``rst_n`` goes high,
       and every core reset is then held 16 more cycles.
     - ``test=resets`` (power-up case), ``make check-reset-x``
   * - R2-2
     - A march reads an index and then writes it. The write's PRBS data
       replaces the expected data in the store before the read has been
       compared, so the read is checked against the new data.
     - high
     - Issue rule 4. A write's data slot is at least three slots after the
       data slot of every earlier read of the lane.
     - ``test=march``
   * - R2-3
     - Reorder credits taken at issue are held for the whole read latency, so
       back-to-back cross-rank reads stall even at a depth of 6.
     - medium
     - The lane predicts each read's occupancy from its predicted arrival to
       its predicted retirement. Releases from the partition are only
       checked against the prediction in ``REORDER_BALANCE``.
     - ``test=reorder``, ``make model``
   * - R2-4
     - A loop to the slow rank followed by a loop to the fast rank makes the
       first fast reads return on the same beats as the last slow ones.
     - high
     - Issue rule 2. Each lane reserves the data slots of its issued bursts
       and holds a burst whose slot is taken.
     - ``test=collide``, ``make model``
   * - R2-5
     - A read that never returns keeps its place in the window, and every
       later read of that pseudo-channel waits behind it.
     - high
     - The predictor passes the read to the partition as a missing half-burst
       in its predicted slot. It is recorded as a failure and retired.
     - ``test=missing``, ``make model`` (variant with a lost read)
   * - R2-6
     - ``hresetn`` arrives during a register write. The bridge's address and
       data return to their reset values while the ``clk_seq`` side may still
       sample the request, and a core setting receives the wrong value.
     - high
     - The bridge's address, direction and write-data registers have no
       reset. They change only when a new request is accepted after the
       ``clk_seq`` side has cleared the old one.
     - ``test=resets``
   * - C-1
     - The plan took the partition's ``clk_host`` registers at 339 ps after
       the pin, from the hold requirement of ``rank_align``, and its
       ``clk_rank`` registers at 426 ps. The pair that exchanges data inside
       a partition is then 117 ps apart at SS, over the 100 ps crossing
       limit.
     - medium
     - The hold requirement is the latency less the input's data path, so
       339 ps understated the first group. The routed partition clocks its
       padded ``clk_host`` registers at 458 ps and its ``clk_rank`` registers
       at 446 ps mean from its port, within 27 ps. The plan now takes both
       groups at the view's latest clock tree path less 20 ps (426 ps at SS,
       238 ps at FF). The fifth tree still used the midpoint of 339 and
       426 ps (382.6 ps), which puts the partitions' registers about 40 ps
       after the top's.
     - ``make check-skew`` (crossing skew in each partition)
   * - C-2
     - With ``clk_host`` registers at plus or minus 50 ps and the
       partitions' registers in a window of their own, the flat
       ``clk_host`` domain spans more than 100 ps at SS.
     - high
     - The top's ``clk_host`` and ``clk_seq`` registers and the SRAM pins
       are budgeted at plus or minus 30 ps and the partitions' registers at
       plus or minus 20 ps around one common latency.
     - ``make check-skew`` (``clk_host`` skew)
   * - C-3
     - The partition rows of the budget left out the pin window, and the
       north strip's registers that exchange data with the partitions'
       north pins kept plus or minus 50 ps. The top to ``clk_rank``
       crossing then reads 128 ps at SS.
     - high
     - Every partition row is budgeted as pin window plus internal window
       (plus or minus 10 and 20 ps), and the north strip is held to the
       register tree's plus or minus 30 ps by its own padded chains.
     - ``make check-skew`` (crossing skew), on the global route before
       detailed routing
   * - C-4
     - An SRAM pin may clock 60 ps after the register that launches into it
       within the windows, so its inputs need about 123 ps of hold less clock
       to output, not 55 ps, on about 1,500 inputs.
     - medium
     - Drive each SRAM group from its own chain padded to 20 ps before the
       register mean, as the flow does, and explain the hold buffers by path
       in the run record.
     - sign-off ``slack`` (hold at FF), hold buffer count in
       ``runs/mte_backend.rst``
   * - C-5
     - The plan said both that delay chains bring the ``hclk`` tree to the
       ``clk_host`` tree in shift mode and that the ``hclk`` tree lands
       250 ps early, so the chain rule was undefined. The route from the
       ``scan_clk`` pin to the ``hclk`` mux at the north edge alone adds 80
       to 120 ps.
     - medium
     - The shift stage measures each tree on the placed design with its
       real ``scan_clk`` path and pads the ``clk_seq`` and ``hclk`` scan
       inputs to the ``clk_host`` tree. The Test section now states that.
     - ``flow/mte/cts_shift.tcl`` report, sign-off ``slack`` (shift hold at
       SS and FF)
   * - C-6
     - The partition pins at 167 ps have no margin. pc0 and pc3's pins lie
       160 um from the mux, exactly two 80 um chain stages, and the port
       adds its own delay. The fifth tree reached them at 226 to 248 ps,
       so the common latency rose to about 620 ps and the latest
       ``clk_host`` register passes 600 ps.
     - high
     - Move each partition's ``clk_host`` pin to the inner end of its south
       edge (about 139 um for pc0 and pc3), or lower the partition's own
       insertion to about 370 ps. Both need a partition rebuild and a new
       top floorplan, not made yet. The plan's budget table now starts
       from the pins' real floor of about 200 ps.
     - ``make check-skew`` (``clk_host`` insertion)
   * - C-7
     - The plan runs clock chains up the central channel, where the
       floorplan allows no cells, so a span of about 133 um is unbuffered.
     - low
     - Not changed. The north strip chains are placed by the legalizer
       beside the channel, and the span is judged on the global route.
     - ``make check-skew`` on the global route
   * - C-8
     - Power grid: with 2 um M8 and M9 straps at 5.4 um, bumps on a 45 um
       grid and feed points under each pad, a resistor model gives about
       11 mV from a bump to the worst SRAM and 6 mV to a partition, within
       the top's 17.5 mV. The via stacks over the SRAMs come next after the
       mesh.
     - none
     - No change needed.
     - sign-off ``ir`` on the routed top
   * - I-1
     - A READ issued just after a WRITE of the same index returns first when
       its rank latency is shorter than the write latency. The module returns
       the old data while the store already holds the new data, so the read
       fails falsely.
     - high
     - Issue rule 5. A read is held until its data slot comes after the data
       slot of every earlier write of the lane.
     - ``test=collide`` (write then read on every lane)
   * - I-2
     - In zero-delay simulation a divided clock rises a delta after
       ``clk_host``. A ``clk_host`` register that changes on a ``clk_seq`` or
       ``clk_rank`` edge is then sampled one slot early, so simulation and
       silicon disagree.
     - medium
     - Values read by ``clk_seq`` registers change on the edge after the slot
       boundary, and values read by ``clk_rank`` registers only on mid edges.
     - every bench run. A mutant that moves the demux tag load onto the rank
       edges survives, because simulation cannot show the race, so sign-off
       ``slack`` (hold) is what covers it.
