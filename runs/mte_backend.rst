Top clock tree and routing, first pass
======================================

These runs took the placed top (RTL fff1bdf, flow 66ac288, the routed
partition's views) through ``make top-cts`` and ``make top-route``. They
are the first pass of the top's back end, so the figures below show where
the stages stand, not a result. All of them rest on the SRAM's typical-only
model and the partition's abstract, and are estimates.

Clock tree
----------

The SRAMs, the partitions' ``clk_host`` pins and the ``clk_seq`` divider
are taken off the ``clk_host`` net before the tree is built. The SRAMs are
then hung on the register tree's leaves, the divider is clocked from the
root, and each partition pin gets its own chain, padded so that its
registers land with the top's ``clk_host`` registers. The register tree is
delayed to the latest partition, and ``clk_seq`` to the ``clk_host``
registers where it is the earlier one. Setup is repaired at SS in one
session and hold at FF in another.

.. code-block:: text

   clock cts: clk_host free   2801 sinks, latency mean 534.4 ps, from 515.3 to 660.4 ps, skew 145.1 ps
   clock cts: clk_host gated  5668 sinks, latency mean 536.5 ps, from 506.9 to 657.9 ps, skew 151.0 ps
   clock cts: clk_seq free     380 sinks, latency mean 652.7 ps, from 566.4 to 689.8 ps, skew 123.4 ps
   clock cts: clk_seq gated   2815 sinks, latency mean 647.1 ps, from 636.4 to 663.7 ps, skew 27.3 ps
   clock cts: SRAMs             20 pins,  latency mean 636.8 ps, from 587.3 to 683.4 ps
   clock cts: u_pc0          pin 186.8 ps, with 339.2 ps inside 526.0 ps, -9.8 ps from the clk_host registers

The partitions' registers land within 11 ps of the top's ``clk_host``
registers at SS and within 28 ps at FF. The top's own trees do not meet
the targets: ``clk_host`` spreads over 145 to 151 ps against 100 ps, its
latest leaves at 660 ps against the 600 ps limit, and ``clk_seq`` lands
115 ps after ``clk_host``, which padding can only make worse.

========================  ==============  ==============
Figure (SS unless named)  after setup     after FF hold
                          repair          repair
========================  ==============  ==============
setup WNS (ps)            -112.1          -273.8
setup TNS (ps)            -11,495         -167,369
hold WNS FF (ps)          not run         -2.7
cells                     54,686          59,932
cell area (um2)           9,014.9         9,550.3
========================  ==============  ==============

Hold repair at FF, in a session without the slow corner, added 5,246
cells and took 162 ps of setup. Its buffers were not traced to their
paths. The 115 ps between the ``clk_host`` and ``clk_seq`` trees add as
much to the hold requirement of every path between them, so the trees'
balance comes first. The worst paths after it:

.. code-block:: text

   path: scan_en -> u_regs/u_ahb/ahb_hrdata[7]$_SDFF_PN0_ -273.76
   clk_host: scan_en -> u_clocks/seq_clock_q$_DFF_P_ -159.23
   clk_host: scan_en -> u_datapath/u_demux/g_lane[2].u_handoff_gate/u_icg -137.92
   clk_seq: u_regs/u_reset_copy/value$_DFF_P_ -> u_seq/g_row[48].u_row_gate/u_icg -103.93

The ``scan_en`` paths into hclk registers fall under the
``clk_host`` to ``hclk`` max-delay, which ignores clock latency, while the
port's input delay counts from the mean ``clk_host`` arrival, so the
tree's 535 ps are charged to the path. The constraints need a reference
for ``scan_en`` into the ``hclk`` registers of their own. The reset copy of
``mte_regs`` drives the sequencer's row gates across the south band.

Global routing
--------------

The first global route ran 15 rip-up rounds and then, with overflow left,
lifted the non-default rule of one clock net after another, each time
starting the 15 rounds again; it was stopped after three such restarts.
The stage now takes the tree's rules off the clock nets (304 of them)
before routing. Its 15 rounds then took 9 minutes and left 6,192 of
overflow, in the same places as at placement:

.. code-block:: text

   M4              724348        311690           43.03%             9 /  0 / 3147
   M5              773893        365724           47.26%             1 /  5 / 1284
   M6              670614        224455           33.47%             6 /  0 / 1343
   Total          4521075       1796324           39.73%            19 / 10 / 6192
   stage global_route corner SS: setup WNS -641.8 ps, TNS -1795035.7 ps, hold WNS -111.3 ps

On the global route's parasitics setup fell from -273.8 to -641.8 ps. The
repair that follows had not finished its first slew pass after 15 minutes,
so detailed routing was not reached in this pass.

Gap between the partitions and the SRAM row
-------------------------------------------

A placement-stage global route with 50 rounds (2,880 s) left 5,361 of
overflow, all of it where the channels open into the 2.16 um gap under the
SRAM row and at the partitions' north-east corners, where the ECC SRAMs'
wires reach their pins. Widening that gap to 4.32 um, with the partition
row 2.16 um lower, was tried on the same RTL and views at three rounds:

========================  ===============  ===============
Figure                    gap 2.16 um      gap 4.32 um
========================  ===============  ===============
overflow, 3 rounds        13,609           11,983
wire length (um)          1,066,584        1,054,927
setup WNS SS (ps)         -13.4            +12.3
hold WNS FF (ps)          +4.7             +4.7
========================  ===============  ===============

Second tree: wider gap, scan enable budget, LVT hold buffers
------------------------------------------------------------

The wider gap then went through the clock tree, in a build of its own, with
two more changes. Hold at FF is repaired with LVT buffers instead of the
HB cells, whose chains on the SRAM write data took 110 to 250 ps each at
SS. The constraints give ``scan_en``'s paths into the hclk registers the
clk_host period plus the mean clk_host arrival, which the port's input
delay counts from and the max-delay ignoring clock latency would otherwise
charge to them:

.. code-block:: text

   set_max_delay [expr {909 + [mean_clock_arrival clk_host]}] -ignore_clock_latency \
     -from [get_ports scan_en] -to [get_clocks hclk]

A first attempt set a false path from ``scan_en`` to hclk instead, which
sign-off's ``constrained`` check refused, since it left the clock gates'
test enables in the hclk domain without a bound on the crossing. The early
run passes ``constrained``, ``exceptions`` and ``sdc`` with the max-delay.
In these runs the ECC columns also took the 4.32 um gap between their two
SRAMs, which put the lower ones about 1.4 um below the partition row and failed
``check-floorplan-top``. The flow keeps 2.16 um there.

========================  ==============  ==============
Figure (SS)               gap 2.16 um     gap 4.32 um,
                                          scan_en bound
========================  ==============  ==============
setup WNS after repair    -112.1 ps       -46.1 ps
setup TNS after repair    -11,495 ps      -81.9 ps
clk_host gated skew       151.0 ps        31.1 ps
clk_host free skew        145.1 ps        171.1 ps
clk_seq after clk_host    +115 ps         +46 to +66 ps
SRAMs after clk_host      +100 ps         +113 to +130 ps
========================  ==============  ==============

The two paths left run into the clk_seq divider, which the tree stage
clocks from the root beside the clk_host mux: ``scan_en`` to its scan
enable (-46.1 ps) and ``u_clocks/phase[1]`` to its data (-35.7 ps).

Hold repair at FF then stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 5413 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11409 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Before it, the SRAMs' clock pins land 85 to 110 ps after the clk_host
registers at FF (414.7 ps against 304.9 and 329.8 ps), because each hangs
on the nearest register leaf and adds that leaf's wire, and every SRAM
input then needs that much more hold than its 55 ps. The SRAMs need a
branch of their own, padded to the register mean like the partitions'
pins, before hold repair can finish. The flow at commit c5d69a0 (the
same changes, with 2.16 um between the ECC SRAMs) has been run through
placement only, and its clock tree stage hangs the SRAMs the same way.
Placed at c5d69a0 with the routed partition's views, the top has +1.8 ps
of setup slack at SS (TNS 0), +4.6 ps of hold at FF, 50,597 cells at 56.2%,
and ``check-floorplan-top`` passes all 14 items.

Third tree: SRAM chains
-----------------------

Each pair of the north row and each ECC column now gets a chain of its own
from the trunk that also drives the partitions' pins, padded to 20 ps
before the clk_host register mean (8 to 10 BUFx4 a chain). The run used
the flow at commit 42ba13b on the top placed at c5d69a0.

.. code-block:: text

   clock cts: clk_host free   2801 sinks, latency mean 554.2 ps, from 519.8 to 637.6 ps, skew 117.8 ps
   clock cts: clk_host gated  5668 sinks, latency mean 556.7 ps, from 536.2 to 576.2 ps, skew 40.0 ps
   clock cts: clk_seq gated   2815 sinks, latency mean 582.8 ps, from 568.4 to 598.2 ps, skew 29.8 ps
   clock cts: SRAMs             20 pins,  latency mean 535.9 ps, from 514.2 to 558.0 ps
   clock cts: u_pc3          pin 208.4 ps, with 339.2 ps inside 547.6 ps, -8.2 ps from the clk_host registers

Hold repair at FF then finished with 5,541 LVT buffers for 4,711
endpoints.

========================  ==============  ==============  ==============
Figure                    first tree      second tree     third tree
========================  ==============  ==============  ==============
setup WNS SS (ps)         -273.8          -46.1 (before   -74.0
                                          hold repair)
setup TNS SS (ps)         -167,369        -81.9           -86.5
hold WNS FF (ps)          -2.7            stopped         +4.9
setup WNS FF (ps)         +101.9          not run         +143.1
clk_host gated skew SS    151.0 ps        31.1 ps         40.0 ps
clk_host free skew SS     145.1 ps        171.1 ps        117.8 ps
clk_seq after clk_host    +115 ps         +46 to +66 ps   +26 to +33 ps
SRAMs after clk_host      +100 ps         +113 to +130    -21 ps
cells                     59,932          55,156          59,684
========================  ==============  ==============  ==============

Two endpoints miss at SS, both at the clk_seq divider, which the tree stage
clocks from the root beside the clk_host mux: ``scan_en`` to its scan
enable (-74.0 ps) and ``u_clocks/align_load_q`` to its data. A direct
connection from the port, as the partition gives its gate enables, would
serve the first. The free clk_host registers still spread to 637.6 ps,
over the 600 ps insertion limit and 118 ps wide, behind a few long wires
that the builder's repair buffered.

A global route of the third tree's database, with the clock nets' rules
taken off and 15 rounds as in the flow's stage, ran for 11 minutes:

.. code-block:: text

   M4              723899        316706           43.75%             7 /  0 / 1521
   M5              772588        367371           47.55%             0 /  7 / 1571
   M6              666856        212276           31.83%             5 /  1 / 890
   M7              690003        158148           22.92%             0 /  3 / 892
   Total          4514622       1796116           39.78%            15 / 12 / 5025

The overflow fell from 6,192 to 5,025, and 462 of the 491 overflowing
gcells still lie at the partitions' north edges and in the gap above them,
most near the channel mouths and the north-east corners of pc0 and pc1
(north-west of pc2 and pc3), where the ECC data arrives. Moving those pins,
or the ECC SRAMs, nearer each other is the next floorplan question.

Not run
-------

Detailed routing, the final database, GDS, the top's sign-off and the
flat skew and timing scripts.
