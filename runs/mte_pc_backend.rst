Partition clock tree, routing and sign-off
==========================================

These runs took the placed partition ``mte_pc`` (RTL f25d8c4, depth 6) to
GDS, abstract views and sign-off with ``make pc-final`` and
``signoff run signoff/mte_pc.toml -j 4``. The first pass failed sign-off on
five checks. The second, with the fixes below, passed with 0.09 ps of setup
slack. The third added repair margins and passed with 17.3 ps of setup and
9.8 ps of hold slack.

Clock tree
----------

The tree builder made a tree for the 14 clock gates, a tree below each gate
and a tree for the 1,060 free ``clk_rank`` registers, and left the branches
apart:

.. code-block:: text

   clock tree: clk_rank free   1060 sinks, latency mean 363.8 ps, from 350.7 to 370.0 ps, skew 19.3 ps
   clock tree: clk_rank gated  3765 sinks, latency mean 445.3 ps, from 397.7 to 465.9 ps, skew 68.2 ps

Buffers in front of each gate and of the free registers' root bring every
branch to the latest one. ``rank_phase`` and the ``rank_align`` capture
register then get a chain of 22 BUFx2 on their ``clk_host`` leaf, so that
they clock with the ``clk_rank`` leaves, while the divider stays at the root
(76 ps):

.. code-block:: text

   clock: clk_rank_balance padded by 6 BUFx12f_ASAP7_75t_L to 458.7 ps against 459.4 ps
   clock: clk_host_pad padded by 22 BUFx2_ASAP7_75t_L to 460.4 ps against 458.7 ps
   clock padded: clk_rank gated  3765 sinks, latency mean 458.7 ps, from 445.0 to 472.5 ps, skew 27.5 ps

The inverter, buffer and mux between the divider and the ``clk_rank`` tree
came from the clock wrappers and synthesis in RVT and were moved to LVT, so
that they scale across corners like the tree and the padding.

Four traps came up on the way to a repaired tree:

* With the slow and fast corners in one session, the fast corner took the
  slow corner's latency up to the divider. A hold path into a ``clk_rank``
  register read 373 ps of capture latency at the fast corner instead of
  270 ps. Setup and slow hold are now repaired in a session with the slow
  corner alone, and fast hold in one with the fast corner alone.
* The port budgets count from a ``clk_host`` register, and OpenSTA credits
  no common clock path to such a reference. With 5% derates on about 460 ps
  of latency, every input loses about 45 ps of its budget on each side. Hold
  repair needed about 40 ps on each input, which the platform's HB cells
  give in one cell.
* Legalizing the hold buffers spread the padding chain and made the
  ``clk_host`` registers 29 ps later, which cost the inputs their setup
  (-27.8 ps). The padding is now locked in place.
* The clock gates clock about 190 ps ahead of their registers, so their test
  enables missed setup by 15.6 ps behind the leaves of the ``scan_en`` tree.
  They now take a buffer of their own from the port.

Routing and views
-----------------

Global routing on M2 to M6 had no overflow, with 37% of the derated capacity
used (M3 54%, M2 49%). Fill and decap cells are placed before detailed
routing, since the decaps draw M1 inside. Detailed routing took 52 minutes on
4 threads and ended with no violation. The antenna check found nothing, as
the platform has no antenna rules. The GDS is merged by KLayout with the
platform's cells as instances, from a technology file that names its LEFs
relative to the DEF.

``write_timing_model`` makes arcs only to clocks that are defined on ports,
so it would drop every ``clk_rank`` port. The views are written through the
divider bypass, with the divider path's delay set on the mux's bypass arc,
which keeps the ``clk_rank`` registers at their own latency:

.. code-block:: text

   abstract: divider path 59.7 to 66.3 ps on the rise, clk_rank sinks at 417.9 ps on average
   abstract: clk_rank sinks through the bypass at 417.9 ps on average, from 406.0 to 432.6 ps
   abstract: 1831 arcs, every port has one but clk_host, scan_mode, VDD, VSS, record_data[40], ...

First sign-off
--------------

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.007842 ns (at least 0), scan_en to u_check.arrival_data[68]$_DFF_P_/SE; 44 of 14510 endpoints miss
   FAIL  electrical   fail slew/func/SS: 81 pins over; worst u_window.g_entry[0].entry_data_q[55]$_DFF_P_/SE 0.3615 ns (at most 0.32)
   FAIL  clocks       fail port_skew/func/SS/clk_host: 0.12771 ns (at most 0.04545), u_clock.rank_phase$_DFF_P_/CLK at 0.4578, mean 0.33
   FAIL  structure    fail constant_output: 7 constant outputs not listed under [[allow]]
   FAIL  gatesim      mte.sv:417: Assertion failed in mte_tb.dut.g_phase_check[1].rank_phase_match

The slew and setup misses had one cause. The ``scan_en`` tree of the
placement stage had 6 by 9 leaves, and its densest leaf drove 120 enables,
whose far pins saw 361 ps of slew once routed. The flow's own report had
missed it, because ``insert_buffer`` had given the buffers and their nets
the same names, so the parasitics of those nets were read wrongly (and Yosys
refused the netlist). The tree now has 8 by 12 leaves, every inserted net
has a name of its own, and repair after global routing keeps a 20 ps slew
margin.

The port skew counted the divider as a ``clk_host`` register, at 75 ps
against 458 ps for the two padded registers. Once the tree is built, the
constraints now define ``clk_rank`` on the divider's output, so the divider
is the clock's source. The constant outputs are the fail record's bits that
the specification holds at 0, which the configuration now lists. The
assertion fired on the synthesised netlist too, from random starts, and
passed once the top RTL disabled it while the raw ``rst_n`` is low.

Margins
-------

The second run passed with 0.09 ps of setup slack at the slow corner and
4.2 ps of hold at the fast one, which is less than the 4 to 6 ps that a flat
timing of the top takes from a block's hold. The third run repairs setup to
10 ps after the tree and after global routing, and fast hold to 15 ps. It
cost 464 more hold buffers and 47 um2.

Results
-------

Slack is in ps with propagated clocks. After the tree it is estimated from
placement, after routing it is sign-off's, on extracted parasitics. Latency
and skew are at the slow corner, over the registers of each clock.

=============================  ==============  ==============  ==============  ==========
Figure                         First pass      No margins      Margins         Limit
=============================  ==============  ==============  ==============  ==========
setup WNS SS, tree             +2.3            +2.3            +9.5            0
hold WNS SS / FF, tree         +19.3 / +10     +19.3 / +10     +29.8 / +14.5   0
setup WNS SS, routed           -7.8            +0.09           +17.3           0
setup TNS SS, routed           -153.8          0               0               0
setup WNS FF, routed           +161.7          +159.3          +167.1          0
hold WNS SS / FF, routed       +17.7 / +5.6    +17.5 / +4.2    +32.3 / +9.8    0
clk_rank latency, mean         445             445             446             714
clk_rank skew                  27              29              27              100
clk_host padded registers      457             458             458             600
pins over 320 ps slew          81              0               0               0
routing violations             0               0               0               0
global route overflow          0               0               0               0
cell area um2                  3,240.6         3,250.6         3,297.9
utilization with taps          68.4%           68.6%           69.6%
hold buffers inserted          3,298           3,291           3,755
=============================  ==============  ==============  ==============  ==========

At the fast corner the routed ``clk_rank`` registers lie from 242 to 264 ps
and the padded ``clk_host`` registers at 256 ps. Sign-off's other figures in
the third run: power 1.76 mW, static drop 0.17% (limit 0.5%), clock slew
21.5 ps at the typical corner (limit 60 ps), port skew 38 ps, no DRC
marker beyond the 16,257 that stock blocks also have.

Rebuild on a new machine
------------------------

The partition was rebuilt from synthesis on a new machine of the same kind
(15 cores of 2.0 GHz, flow of b451d42, 4 threads) and ran through
``signoff run signoff/mte_pc.toml -j 4 --record``: SIGNOFF PASS, 27 checks
passed, with every recorded figure equal to the earlier run's (setup
+17.3 ps at SS, hold +9.8 ps, 3,297.9 um2, 133,458 um of wire), so
``runs/signoff.csv`` did not change. The abstract views came out byte for
byte the same.

Detailed routing took 1 hour 53 minutes there, against 52 minutes before.
The first four rounds took 75 minutes, and one M5 spacing marker between
the ``clk_host`` and ``rst_n`` pins at the south edge, which stand 24 nm
apart while the tree builder gives the ``clk_host`` net double spacing,
held rounds 4 to 20 for another 35 minutes and cleared in round 21.

Clock gate sizing trial
-----------------------

The top's clock plan needs a lower insertion from the partition. As a first
step the 14 ``ICGx1_ASAP7_75t_R`` gates were sized to
``ICGx3_ASAP7_75t_L`` before the tree, as at the top, in a build of its
own. At the tree stage (SS, placement estimate) the gated ``clk_rank``
branch moved from 445.3 to 429.3 ps on average (latest 465.9 to
449.9 ps), and the padding target of every branch from 459.4 to 443.2 ps:
16 ps. The free registers stayed at 363.8 ps. The gates alone do not bring
the insertion near the 370 ps that the top's ``clk_host`` insertion limit
asks of the partition (doc/design_review.rst, C-6); the depth of the tree
below each gate and of the ``clk_rank`` tree above them sets it. The trial
was stopped at detailed routing and the change was not taken.

What is open
------------

* The views time every ``clk_rank`` port within one ``clk_host`` period, as
  the top does, and carry the partition's own latency (418 ps at the slow
  corner, 239 ps at the fast one) from the ``clk_host`` pin.
* The flat skew and timing across both levels were not run, since the top
  is not routed.
* Detailed routing takes 52 minutes to 2 hours, most of ``make pc-final``;
  the pins beside ``clk_host`` can hold it for 35 minutes.
