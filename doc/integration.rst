Integration
===========

You place the engine as one hard block, the top ``mte``, with its four
``mte_pc`` partitions and its 20 SRAMs inside. One engine serves one DIMM
socket, so a chip with four sockets places it four times, and each instance
gets a separate PHY, clocks, resets, AHB select and fail record port. The die is
314.928 x 198.180 um with a 2.16 um margin around the core. The PHY port lies
along the south edge, AHB-Lite and the fail record port along the north edge,
and reset and scan along the west and east edges. What the ports do cycle by
cycle, and the registers behind them, are specified in :doc:`interface`.

The top is not signed off. The partition passes sign-off (``signoff run
signoff/mte_pc.toml`` at b451d42, ``runs/mte_pc_backend.rst``). The top's
latest routed database is the fourth clock tree's (``runs/mte_backend.rst``,
section Fourth tree), and its clock trees, hold, slew and IR drop still miss
their limits, as listed under Clocks and Present state below. The top's
figures rest on the SRAM's typical-only model and on the partition's
abstract, so they are estimates.

The present flow has moved on from that database. It puts ``scan_clk`` and
``scan_mode`` at the centre of the south edge, buffers every switching port
and builds a denser M8 and M9 grid. The pins and the grid below are those of
the present flow, read from its floorplan and power grid stages
(``make top-floorplan``, ``make top-pdn``). The clock, timing and IR figures
come from the routed database, which still has the earlier pins and grid, as
noted where it matters.

Pins
----

Signal pins stand on the die edge, 0.27 um deep. Positions are in um from
the die's south-west corner, taken from the present floorplan.

======  ======  ==================================================  ===================  ======================
Edge    Layer   Ports                                               Interface            Position
======  ======  ==================================================  ===================  ======================
south   M3, M5  ``dfi_rddata`` on M3 and ``dfi_wrdata`` on M5,      PHY, subchannel A    x 4.3 to 124.1
                the eight beats of each DQ together, DQ 0 west
south   M3, M5  ``dfi_rddata_valid``, ``dfi_rddata_en``,            PHY, subchannel A    x 124.4 to 155.9
                ``dfi_wrdata_en``, ``dfi_rd_fail[0]``,
                ``dfi_cs_n``, ``dfi_address``, layers alternating
south   M5      ``scan_mode``, ``clk_host``, ``scan_clk``           clocks, test mode    x 156.44, 157.45,
                                                                                         158.46
south   M3, M5  subchannel B's control, in mirrored order           PHY, subchannel B    x 159.1 to 190.6
south   M3, M5  subchannel B's data, in mirrored order, DQ 0 east   PHY, subchannel B    x 190.8 to 310.7
north   M5      ``hclk``, ``hresetn``, ``ahb_*``                    AHB-Lite             x 117.7 to 156.3
north   M5      ``seq_phase``, ``fail_valid``, ``fail_ready``,      fail record          x 158.7 to 197.2
                ``fail_data``
west    M6      ``rst_n``, ``scan_en``, chains 0 to 2 and 6 to 13   reset, test          y 90.2 to 109.3
east    M6      chains 3 to 5 and 14 to 21                          test                 y 90.2 to 109.3
======  ======  ==================================================  ===================  ======================

A chain ``c`` has the pins ``scan_in[c]`` and ``scan_out[c]`` side by side.
The west and east pins use M6 because the ECC SRAMs beside the partition row
obstruct M1 to M4 there. In the routed database and its views, ``scan_clk``
and ``scan_mode`` still stand on the west edge on M6 (y 90.9 and 91.7).

The block routes signals on M2 to M7 and uses M8 and M9 for power only. Its
LEF obstructs the layers that it uses, so no wire of yours crosses it.
Bring each interface to its edge. The 1,280 PHY data pins fill the south
edge at about 2.7 pins a micron on each of M3 and M5, so the PHY is best
placed directly south of the block.

Each input is constrained with a ``BUFx2_ASAP7_75t_R`` driving it and each
output with a 4 fF load. Buffer a longer net on your side. In the present
flow every switching port meets a port buffer (``BUFx4_ASAP7_75t_R``) inside
the block, except ``clk_host`` and ``hclk``, which go straight to their clock
muxes.

Clocks
------

You supply three clocks. The engine divides ``clk_host`` by 2 inside each
partition (``clk_rank``) and by 4 at the top (``clk_seq``), and aligns the
dividers in its reset sequence, so you supply no divided clock and no
alignment strobe.

============  ===================  ==========  ============================================
Clock         Pin                  Period      Use
============  ===================  ==========  ============================================
``clk_host``  south, M5, x 157.45  909 ps      PHY port and the synchronous paths inside
``hclk``      north, M5, x 117.66  4,000 ps    AHB-Lite, asynchronous to ``clk_host``
``scan_clk``  south, M5, x 158.46  10,000 ps   shift mode only
============  ===================  ==========  ============================================

``clk_host`` and ``hclk`` must run while their resets are low, because the
registers have synchronous resets. ``hclk`` has no phase relation to
``clk_host``, and no path outside the block runs between them.

Arrival inside the block
~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the clock arrival at the registers on the final database
of e49dec5 (the ECO chain on the tenth pass) with extracted parasitics,
counted from the clock's pin (from the ``clk_host`` pin for ``clk_rank``
and ``clk_seq``). The earliest and latest sinks come from ``make
check-skew``, the flat script that ``make reports`` runs too, on the
netlists and parasitics of sign-off's run on that database
(``build/checks/skew``, flat with the four partitions), and the
``clk_host`` sinks include the SRAMs' clock pins. The means come from
sign-off's ``clocks`` check on the same database, over the registers that it
counts as port registers (1,442 on ``clk_host``, 70 on ``clk_seq`` and 94
on ``hclk``).

============  ===================  ===================  ===============  ===============
Clock         SS, earliest to      FF, earliest to      Port registers,  Port registers,
              latest               latest               mean at SS       mean at FF
============  ===================  ===================  ===============  ===============
``clk_host``  618.4 to 766.5 ps    375.4 to 492.2 ps    662.2 ps         395.0 ps
``clk_rank``  674.1 to 734.3 ps    377.0 to 426.0 ps
``clk_seq``   587.4 to 710.5 ps    339.9 to 446.9 ps    669.7 ps         396.7 ps
``hclk``      151.7 to 159.3 ps    86.3 to 91.4 ps      156.8 ps         89.7 ps
``scan_clk``                                            649.9 ps         390.6 ps
============  ===================  ===================  ===============  ===============

The ``scan_clk`` means are in shift mode, over 1,606 port registers.

What you balance
~~~~~~~~~~~~~~~~

Each port budget counts from the mean clock arrival at the block's port
registers, so that mean is the point that your clock trees balance against.

* The PHY's flops sit at the end of the PHY's deep clock tree. Clock
  them together with the engine's port registers, which is the chip's
  arrival at the ``clk_host`` pin plus 662.2 ps at SS and 395.0 ps at FF on
  the final database of e49dec5. If the PHY's flops are clocked later
  than that, the engine's outputs gain the difference in setup and lose it
  in hold, and the engine's inputs lose it in setup and gain it in hold. The
  specification plans 550 ps at SS and 330 ps at FF for the port registers,
  within its 600 ps insertion limit.
* Balance the fabric's AHB flops against 156.8 ps at SS and 89.7 ps at FF
  after the ``hclk`` pin.
* ``clk_seq`` has no pin. The fail record port counts from the mean
  ``clk_seq`` arrival (669.7 ps at SS, 396.7 ps at FF). You see ``clk_seq``
  through ``seq_phase``, as described under Port budgets.

The block's Liberty views carry its clock latency from the ``clk_host`` and
``hclk`` pins, and
its SDC views name a port register near the mean as each budget's
``-reference_pin``, so your timer takes that register's arrival at each
corner (:doc:`views`).

Clock figures that miss
~~~~~~~~~~~~~~~~~~~~~~~

These are the flat figures of ``make check-skew`` on the final database of
e49dec5, against the specification's limits.

===============================  ====================  ====================  ===========
Item                             SS                    FF                    Limit
===============================  ====================  ====================  ===========
``clk_host`` skew                148.1 ps, miss        116.8 ps, miss        100 ps
``clk_host`` insertion           766.5 ps, miss        492.2 ps              600 ps
``clk_seq`` skew                 123.1 ps, miss        107.0 ps, miss        100 ps
``clk_seq`` insertion            710.5 ps              446.9 ps              714 ps
``clk_host`` to ``clk_rank``     162.1 to 176.0 ps,    115.6 to 142.0 ps,    100 ps
at crossing registers            miss in all four      miss in all four
``clk_rank`` skew, insertion     60.2 ps, 734.3 ps,    49.0 ps, 426.0 ps     100, 714 ps
                                 insertion miss
``hclk`` skew                    7.6 ps                5.1 ps                100 ps
===============================  ====================  ====================  ===========

Sign-off's ``clocks`` check on the same database finds every port register
within its window (the ``clk_host`` ones within 25.4 ps of their mean at
FF, against 45.5 ps, 5% of the period), and one clock pin at 172.6 ps of
slew at TT against 60 ps. Until the top's trees close, take the spread of
the registers beyond the port registers into your margin.

Reusing the partition
~~~~~~~~~~~~~~~~~~~~~

If you place ``mte_pc`` yourself, it has one clock pin, ``clk_host``, at the
middle of its south edge, and makes ``clk_rank`` itself. Its latency from
that pin, at its sign-off at b451d42 (``runs/mte_pc_backend.rst``):

=====================================================  ===============  ===============
Sinks                                                  SS               FF
=====================================================  ===============  ===============
``clk_rank`` registers                                 446 ps mean,     242 to 264 ps
                                                       27 ps skew
padded ``clk_host`` registers (``rank_phase`` and      458 ps           256 ps
the ``rank_align`` capture)
latency in the Liberty views (mean through the         418 ps           239 ps
divider bypass)
=====================================================  ===============  ===============

Drive the pin early enough that these registers land within 100 ps of the
parent's ``clk_host`` registers that exchange data with them, which is the
specification's crossing limit. The top plans 167 ps at SS from its own
``clk_host`` pin to each partition pin. Every path between the parent's
``clk_host`` registers and the partition's ``clk_rank`` ports is timed
single-cycle at the ``clk_host`` period. The ``clk_rank`` inputs must be
driven by ``clk_host`` registers that change only on edges that are not
``clk_rank`` edges, as given under Partition ports in :doc:`interface`.
The partition also needs ``rank_align`` from the parent's reset sequence
below.

Port budgets
------------

The external delays below are what the block leaves outside it, in each
mode, counted from the reference clock's mean arrival at the port registers
with a minimum of 0. The first three rows are the specification's, the
others the project's (``signoff/mte.toml``). The last column is what the
specification's derivation leaves inside the block after the setup
uncertainty.

===============================  =====  =================  ============================  ================
Ports                            Mode   Reference          Outside the block, max        Inside the block
===============================  =====  =================  ============================  ================
``dfi_*`` inputs and outputs     func   ``clk_host``       590 ps of 909 ps (65%)        292 ps
``ahb_*`` inputs and outputs     func   ``hclk``           1,800 ps of 4,000 ps (45%)    2,080 ps
``fail_ready``, ``fail_valid``,  func   ``clk_seq``        1,454.4 ps of 3,636 ps (40%)  2,073 ps
``fail_data``
``seq_phase``                    func   ``clk_host``       363.6 ps (40%)
``scan_in``, ``scan_out``        func   ``clk_host``, but  363.6 ps (40%)
                                        ``hclk`` for
                                        ``scan_out[5]``
``scan_en``, ``scan_mode``,      func   none               held at 0, not timed
``scan_clk``
scan and functional ports        shift  ``scan_clk``       3,000 ps of 10,000 ps (30%)
``rst_n``, ``hresetn``           both   none               asynchronous, no relation to
                                                           a clock
===============================  =====  =================  ============================  ================

The block's constraints use a setup uncertainty of 3% of each period
(27.3 ps on ``clk_host``, 109.1 ps on ``clk_seq``, 120 ps on ``hclk``,
300 ps on ``scan_clk``), a hold uncertainty of 8 ps and a 5% derate early
and late. Inside, ``rst_n`` and ``hresetn`` are bounded only from the pin to
the first stage of their synchronizers (909 ps and 4,000 ps in the
functional mode, 10 ns in shift mode).

Your constraints should create ``clk_host`` at 909 ps, ``hclk`` at 4 ns and,
in shift mode, ``scan_clk`` at 10 ns. The PHY and the wires between it and
the block must fit in 590 ps in both directions.

The fail record port changes on ``clk_seq`` edges, which you see only
through ``seq_phase``, a ``clk_host`` output that is high in every phase 3
cycle. Capture ``fail_valid`` and ``fail_data``, and change ``fail_ready``,
only on a ``clk_host`` edge that ends a cycle with ``seq_phase`` high. Where
your tools time these three ports against ``clk_host``, give them a
multicycle path of 4 for setup and 3 for hold, because they change only on
the edge that starts phase 0 and are sampled only on the edge that ends
phase 3. Time ``seq_phase`` single-cycle into the logic that it enables. The
block's Liberty views have no arcs on the fail record ports, because
``clk_seq`` is made inside, so time that port from the SDC and netlist views
(:doc:`views`).

Reset and divider alignment
---------------------------

Both resets are active low, may be asserted at any time without regard to a
clock, and are synchronized inside. You provide no reset tree, because the
block copies its core reset beside its loads. Each reset can be applied
alone.

1. Start ``clk_host`` and ``hclk``. Both resets may already be low.
2. Hold ``rst_n`` low for at least 8 ``clk_host`` cycles and ``hresetn``
   for at least 4 ``hclk`` cycles, counted while the clock runs.
3. Release them in any order. ``rst_n`` passes a two-flop synchronizer on
   ``clk_host``. In the cycle X in which the synchronized reset goes high,
   the block raises ``rank_align`` for one cycle. This pulse resets the four
   partition dividers and the top's phase count, so cycle X + 2 is a phase 0
   cycle everywhere. ``clk_rank`` then rises at the start of phases 0 and 2
   and ``clk_seq`` at the start of phase 0.
4. The core reset stays low for 16 more ``clk_host`` cycles after the pulse,
   which is 8 ``clk_rank`` and 4 ``clk_seq`` periods. The core leaves reset
   at most 24 ``clk_host`` cycles after ``rst_n`` rises.
5. The first AHB access to a core register can start 5 ``hclk`` cycles
   later, once the bridge's synchronizers have passed the release. An
   earlier access gets ERROR. Reading ``ID`` until it returns
   ``32'h4d544531`` with OKAY is a simple way to wait.

``rank_align`` is never issued during traffic. Each partition returns its
divider state as ``rank_phase``, and a difference from the top's count sets
the sticky phase error in ``STATUS``. Only a core reset aligns the dividers
again.

``hresetn`` alone resets only the AHB slave and the bridge's ``hclk`` side.
Traffic, settings, counters and fail records go on, so you can reset the
fabric during a run. ``rst_n`` alone stops the run, returns the registers
to its reset value, drops queued fail records and drives the PHY outputs to
their idle values. The state of each port group in each reset is given in
the section Resets of :doc:`interface`.

Scan
----

==========  =====================================  ==========================================
Mode        Settings                               Clocks
==========  =====================================  ==========================================
func        ``scan_mode`` 0, ``scan_en`` 0         ``clk_host``, ``hclk``, ``scan_clk`` held
shift       ``scan_mode`` 1, ``scan_en`` 1         ``scan_clk`` at 100 MHz on every register,
                                                   dividers bypassed, clock gates enabled
==========  =====================================  ==========================================

Hold ``scan_mode`` static in each mode. A capture is taken in func settings:
after the load, with ``scan_clk`` and ``clk_host`` stopped low, set
``scan_en`` and ``scan_mode`` to 0, give the capture edges on ``clk_host`` or
on ``hclk`` (not both, since the constraints bound the crossings between them
only as asynchronous ones), stop the clock low and set ``scan_mode`` and
``scan_en`` back to 1 for the unload. The func constraints time the capture.
A capture on ``scan_clk`` (``scan_mode`` 1, ``scan_en`` 0) is not supported:
the shift-mode constraints do not check hold into the scan flops' data inputs
whose scan enable they find held at 1, nor into the SRAMs' inputs, and when
they last checked it into the data inputs (seventh tree, balance stage, FF,
placement estimate), 1,615 of them missed by up to 174.2 ps. In shift mode
each flop loads its scan input, and nothing that the SRAMs store during shift
is read by the chains. The functional constraints likewise do not check hold
on paths from registers into the scan inputs, which shift mode times. Setup
stays timed in both modes, and so does hold from every port. Functional
behaviour is defined only in func.

In shift mode the top's three clock muxes pass ``scan_clk`` into the
``clk_host``, ``clk_seq`` and ``hclk`` trees, and each partition takes it on
its ``clk_host`` pin. There are 22 chains, each from a ``scan_in`` pin to the
``scan_out`` pin of the same number.

============  ============  =========================  ======================================  ========
Chains        Pins          Flops each                 Clock trees                             Lockups
============  ============  =========================  ======================================  ========
0 to 2        west          1,962 or 1,963             ``clk_host``                            none
3             east          1,962                      ``clk_host``                            none
4, 5          east          1,963                      each changes tree once, in the order    none
                                                       ``clk_host``, ``clk_seq``, ``hclk``
6 to 13       west          1,206 or 1,207             partitions 0 and 1                      none
14 to 21      east          1,206 or 1,207             partitions 2 and 3                      none
============  ============  =========================  ======================================  ========

Chain ``6 + 4p + k`` is chain ``k`` of partition ``p``. The top's 11,776
scan flops are stitched by ``make top-scan`` (``build/mte/scan/scan.log``,
the same in the present flow and in the routed database) and the partition's
4,827 by its scan and placement stages (``runs/mte_pc_placement.rst``). A
chain that changes tree goes only from a later tree to an earlier one, so no
chain needs a lockup latch. The longest chain takes 1,963 shift cycles, or
19.6 us at 100 MHz. ``make check-scan-shift-top`` shifted all 22 chains for
2,027 cycles with no mismatch on the third tree's final databases
(``runs/mte_backend.rst``).

Shift mode does not yet meet hold. On the fourth tree's routed database,
sign-off finds -275.9 ps at SS. On the third tree the worst such path was
traced to ``scan_clk`` reaching the ``hclk`` registers well before the
``clk_seq`` ones (589 against 971 ps). The present flow pads the scan
inputs of the ``clk_seq`` and ``hclk`` muxes to bring the three trees
together. No routed figure exists for it yet. ``make top-final`` followed by
``make reports`` gives one.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, with pins on M9 only.
In the present flow (``make top-pdn``) each net has M8 and M9 straps 2 um
wide at a pitch of 5.4 um, so the nets alternate every 2.7 um. M8 runs east
to west and M9 north to south. The M9 straps are the supply pins, 57 for
``VDD`` and 58 for ``VSS``, each from y 2.151 to 196.029 um. Below them M7
meets the partitions' M6 supply pins, and M5 meets the SRAMs' M4 pins.

The grid is designed for bumps directly above the block:

=======================  ==============================================================
Item                     Figure
=======================  ==============================================================
bump grid                45 um pitch, 7 columns by 5 rows, centred on the core
bump centres             x 22.46 + 45i um (i 0 to 6), y 9.09 + 45j um (j 0 to 4),
                         from the die's south-west corner
nets                     alternating, ``VDD`` where i + j is even, which gives 18
                         ``VDD`` and 17 ``VSS`` bumps
pad                      16 um square, over the M9 straps
feed points              every M9 strap of the bump's net under its pad, 2 um apart
                         along it, 370 on ``VDD`` and 336 on ``VSS``
=======================  ==============================================================

``make top-power-sources`` regenerates the feed points from the power grid
stage into ``signoff/mte_power.toml``, which sign-off reads as the sources
of each net. If your bumps stand elsewhere, change the bump pattern in the
power grid stage (``flow/mte/pdn.tcl``), regenerate the feed points and run
the IR check again.

The specification's limit is 3% static drop per rail. The drops of the two
levels add, so the limit is split between them.

==============  ===========  =============================  ====================================
Level           Share        Measured                       Run
==============  ===========  =============================  ====================================
``mte_pc``      0.5%         0.17% (1.19 mV)                partition sign-off at b451d42
``mte``         2.5%         0.66% on ``VDD``, 0.80% on     sign-off's ``ir`` on the final
                             ``VSS``, estimate              database of e49dec5
==============  ===========  =============================  ====================================

The two shares use the whole 3%, and sign-off takes each feed point as an
ideal source. Any drop in your package, bumps or grid above the block
therefore lies outside the specification's budget, and you must allow for
it separately.

Sign-off's ``power`` check gives 123.9 mW for the block on the final
database of e49dec5, with each partition taken from its own run and each SRAM at
its view's power plus the specification's 2 mW. It is an estimate.

SRAM model
----------

The 20 SRAMs are the platform's ``fakeram_256x64``, each behind the wrapper
``mte_sram_256x64``. The platform provides an abstract only:

* The LEF gives a 16.72 x 42 um macro with all pins on its left edge on M4,
  and it obstructs M1 to M4.
* The Liberty view has one typical corner, with 218 ps from clock to output
  and 50 ps of setup and hold. The constraints derate it by 10%, which gives
  240 ps and 55 ps, and use those at both the slow and the fast corner.
* There is no layout. The SRAMs are empty cells of that name in the top's
  GDS, so DRC and LVS do not see their contents.
* The platform's simulation model ORs new data into the old word, so the
  testbench uses the project's own model (``tb/models/fakeram_256x64.sv``).

Every figure that includes an SRAM path, clock pin or supply current is
therefore an estimate: the top's timing and clock figures, its power and its
IR drop. When you substitute a real memory, replace the views behind the
wrapper and time the block again at both corners. The SRAM paths with the
least room are from the SRAM clock into the partitions' input registers,
for which the specification's timing margins leave 542 ps for wire,
buffers and setup.

Hand-off views
--------------

The views are made from each level's final routed database. :doc:`views`
describes their contents, the checks that ``make views`` runs on them and
the results of the last run.

=========  ========================================  ===========================
View       Files in ``build/views/mte``              Made by
=========  ========================================  ===========================
GDS        ``mte.gds``, the partition merged in      ``make views``
LEF        ``mte.lef``                               ``make views``
Liberty    ``mte_slow.lib``, ``mte_fast.lib``,       ``make views``
           ``mte_typical.lib``
netlist    ``mte.v``                                 ``make views``
SPEF       ``mte.spef``, for both corners            ``make views``
SDC        ``mte_func.sdc``, ``mte_shift.sdc``       ``make views``
reports    ``build/reports/mte``                     ``make reports``
=========  ========================================  ===========================

The partition's views are written in the same way to ``build/views/mte_pc``.
You integrate ``mte``. The partition's views serve the top's own build and
flat timing, or your build if you place ``mte_pc`` yourself.

The views of the last run (``make views`` at 2a3a9de) come from the fourth
tree's routed database. Their LEF therefore has ``scan_clk`` and
``scan_mode`` on the west edge and the earlier M9 straps. They change to the
pins and grid above when the top is routed again with the present flow.

Rebuilding
~~~~~~~~~~

Make ``build/`` a link to a folder outside the checkout before the first
run. Then each step below rebuilds what depends on it.

===========================  ================================================================
Command                      What it makes
===========================  ================================================================
``make pc-final``            the partition to GDS, its extracted parasitics, reports and
                             abstract (LEF and Liberty at three corners)
``make pc-release-views``    copies that abstract to ``views/mte_pc``, the released views
                             that the top is built with; ``make check-partition-views``
                             fails when the partition's run no longer writes them
``make top-final``           the top from synthesis through floorplan, power grid, scan,
                             placement, clock tree, routing, GDS, extraction and the
                             reports at both corners, on the released partition views
``make top-power-sources``   ``signoff/mte_power.toml``, the bump feed points, from the
                             power grid stage
``make views``               every view of both levels, each checked by use
``make reports``             timing and skew reports of both levels, flat for the top
``make signoff-pc``,         sign-off of each level
``make signoff-top``
``make checks``              the project's checks, among them ``check-skew`` and
                             ``check-flat-timing``
``make signoff``             every step above from a clean checkout
===========================  ================================================================

``make views`` and ``make reports`` depend on the final databases. To make
them from databases that are already built, name each final file with
make's ``-o`` (for example ``-o build/mte/final/6_final.odb``).
``VIEWS_THREADS`` sets their thread count.

Present state
-------------

The table gives the top's figures from ``signoff run signoff/mte.toml``
on the final database of e49dec5 (the ECO chain on the tenth pass,
``runs/mte_backend.rst``). All of them are estimates.

==========================  ===================================  ============
Item                        Figure                               Limit
==========================  ===================================  ============
setup, SS                   -121.2 ps, 512 endpoints             0 ps
hold, FF                    -8.3 ps, 13 endpoints                0 ps
hold, shift mode            -46.1 ps at SS, -61.2 ps at FF       0 ps
                            (196 endpoints)
slew                        277 pins over 320 ps at SS,          320 ps
                            mostly scan enable leaves
clock slew, TT              one clock pin at 172.6 ps            60 ps
port registers              every one within its window          45.5 ps
IR drop                     0.66% ``VDD``, 0.80% ``VSS``         2.5%
routing                     one M4 spacing marker                none
==========================  ===================================  ============

The run ended in SIGNOFF OPEN with 25 checks passed, DRC and LVS among
them. The open items are kept in ``signoff/pending`` with their figures.
