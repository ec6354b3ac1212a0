Placement of the top
====================

These runs of ``make top-place`` decided how the scan enable is buffered, how
clock arrival is modelled before the tree, and where the top's cells may go
around the partitions. The first ones used stand-in partition views
(``build/mte/stub``, from the planned 67.4 x 101.3 um outline and the
interface's ports, with 300 ps of partition insertion at SS and 180 ps at FF),
the last ones the partition's own views after its clock tree (58.536 x
86.94 um). Every run uses the SRAM's typical-only model and ideal clocks, so
all figures are estimates. Congestion was read with a separate global route on M2 to M7 at a
0.25 layer adjustment and three congestion iterations.

Scan enable
-----------

With ``scan_en`` free in the functional mode at 40% of clk_host, slew repair
strung the 11,700 scan enables into chains of up to 25 buffers, and setup
repair stopped on them:

.. code-block:: text

   final | 50 | 508 | 143 | 254 | 2 | +0.1% | -149.141 | ... | 8779 | u_seq/g_lane\[3\].u_lane/issue_word\[23\]$_DFF_P_/SE
   [INFO RSZ-0032] Inserted 11919 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Holding ``scan_en`` low in the functional mode met timing but left the scan
enables untimed at speed, unlike the partition. It now stays free with 10% of
clk_host outside the top, and after global placement it drives its loads
through the shared two-level tree by location (16 by 8 leaves).

Clock arrival and hold
----------------------

Hold repair against ideal clocks padded every path into a partition pin,
since the partition's view requires its own insertion (about 290 ps at SS in
the stand-in, 330 ps in the partition's own view) as hold at the pin. The
stage now sets 450 ps of ideal latency on the top's clocks and the same less
the partition's insertion on the partitions' ``clk_host`` pins, the insertion
read from the hold requirement at the partition's ``rank_align`` pin. Hold
across the boundary is left to the tree stage, where the pins get their real
insertion at each corner. Hold buffers fell from 11,919 to 624.

Cells beside the partitions
---------------------------

The partitions obstruct M1 to M6, so over them the top has only M7, vertical.
The first placement filled the 12 um channels between the partitions with the
sequencer, the write merge and the expected store (5,200, 2,500 and 2,400
cells). Global routing then overflowed by 203,374, nearly all of it on
gcells over the partitions, where the wiring of channel cells to their
neighbours found no horizontal layer.

========================  ==========  ============  ==========  ==========
Figure                    free        unit regions  channels    both
========================  ==========  ============  ==========  ==========
setup WNS SS (ps)         +0.2        -631.1        -209.5      -7.5
setup TNS SS (ps)         0           -22,128       -175,475    -31.5
setup WNS FF (ps)         +162.1      -314.5        +17.0       +102.3
hold WNS FF (ps)          +4.6        +4.1          +5.0        +4.9
overflow                  203,374     339,036       57,136      293,082
wire length (um)          1,354,921   1,750,564     1,389,524   1,760,960
cell area (um2)           8,202.3     8,816.1       8,391.7     8,259.1
========================  ==========  ============  ==========  ==========

Unit regions (south band for the PHY side and sequencer, north band for the
store, registers and fail record) fenced every other cell into the channels,
which raised wire length by 29% and put the partition register readback 630 ps
over. Keeping the channels free of cells (placement blockages and no rows
there) cut the overflow by 72% at the same wire length. Regions on top of the
free channels pushed the whole sequencer into the south band, whose horizontal
layers then overflowed (M2, M4 and M6 together 201,644). The flow keeps the
channels free and uses no regions.

With free channels, the worst paths start at the core reset register
``u_clocks/core_rst_n`` and end at synchronous resets across the die
(``u_seq/g_row[36].row_q[25]`` at -209.5 ps and
``u_datapath/u_merge/dfi_wrdata[131]`` at -157.2 ps), where slew repair had
strung the reset's 10,000 loads along chains. The stage now gives every net a
fanout limit of 24 before repair, so that such nets get trees by location.

With the partition's own views
------------------------------

The partition's views after its tree require 329 ps of hold at ``rank_align``
at SS, so the stage models 339 ps of partition insertion. The outline became
309.312 x 193.320 um of core (die 313.632 x 197.640 um). Two further changes
were tried on it. The fanout limit of 24 built its trees from BUFx2 and BUFx3
cells driving 20 loads each, which made the scan enable's leaves 300 ps slower,
so it was taken out again. Removing the 3,854 buffers that synthesis had put
in before the first placement took the worst core reset path from -178 to
-135 ps.

========================  ===============  ===============
Figure                    fanout limit 24  final
========================  ===============  ===============
setup WNS SS (ps)         -148.1           -135.1
setup TNS SS (ps)         -115,957         -34,025
setup WNS FF (ps)         +44.6            +76.3
hold WNS SS / FF (ps)     +20.8 / +4.6     +20.8 / +4.6
hold buffers              693              624
overflow                  not run          33,956
wire length (um)          not run          1,179,393
cell area (um2)           8,056.4          8,294.5
utilization               56.0%            56.6%
========================  ===============  ===============

A second ``repair_timing -setup`` with 50 passes on the final database left
the worst slack at -158 ps and only lowered the total, so the remaining paths
are not a matter of repair effort.

Long paths
----------

The worst paths of the final run, grouped by start and end, all run from one
register to many across the die within one clk_host period:

=================================================  ==========================================  =======  ====  ======
Start                                              End                                         slack    ends  levels
=================================================  ==========================================  =======  ====  ======
``u_clocks/core_rst_n``                            ``u_seq/g_row[*].row_q[*]`` (clk_seq)       -135.1   304   2
``u_clocks/core_rst_n``                            ``u_seq/g_row[*].u_row_gate`` enables       -102.4   41    7
``u_datapath/u_exp_store/g_pc[*].ahb_select_q``    SRAM ``wd_in`` of the same pseudo-channel   -100.8   102   3
``u_datapath/u_merge/g_subchannel[*].pair_half``   ``u_datapath/u_merge/dfi_wrdata[*]``        -60.2    12    4
``u_clocks/phase[*]``                              ``u_datapath/u_predict`` wheel and index    -51.5    38    4 to 6
``u_clocks/core_rst_n``                            ``u_datapath/u_merge/dfi_wrdata[*]``        -44.7    27    2
=================================================  ==========================================  =======  ====  ======

The core reset reaches about 10,000 synchronous resets and the sequence
store's row gates from one register in ``mte_clocks``, and the phase count
feeds every unit from the same block. The store's write
select of each pseudo-channel drives the write data of five SRAMs, of which
four stand in the north row and the ECC bank at the south end, about 150 um
apart. Both would meet timing with a registered copy of the signal in each
unit, or each SRAM group, which is a change of the RTL.

Remaining congestion
--------------------

Most of the remaining overflow lies at the two ECC SRAM pairs (7,000 of the
33,956 around each pair). Their read data must reach the expected-data pins on
the partitions' north edges, 90 um away across the partition or along the end
strip, and their write data comes from the merge in the south band.

Checks
------

``check_macros`` was run once on the floorplan database with an SRAM moved
outside the core and once with it on a partition, and stopped with
``lies outside the core`` and ``overlaps`` respectively. Touching the flow's
inputs without changing them redoes no stage; changing one redoes that stage
and the ones after it.

Not checked
-----------

Hold across the partition boundary, which the tree stage settles; shift-mode
timing in the flow's own sessions, where OpenSTA passes no clock through a
clock gate whose test enable is held at 1 (8,569 scan inputs show as
unconstrained there, and sign-off times them); routing.

Second pass: register copies and ECC columns
--------------------------------------------

The RTL at fff1bdf gives every unit its own copies of the core reset, the
phase count and the store's write select, loaded from the original's next
state (``doc/specification.rst``). Its synthesized top has 47,331 own cells
of 6,702.5 um2, which at 52% with the SRAMs and the partition's own outline
give a core of 310.608 x 193.860 um and a die of 314.928 x 198.180 um. Placed on the partition's views after its
tree, with the floorplan unchanged, the worst slack went from -135.1 to
+2.5 ps. Global routing (M2 to M7 at a 0.25 adjustment, three congestion
iterations) then overflowed by 51,641, mostly horizontally over pc0 and pc3
and around the ECC pairs:

.. code-block:: text

   M2              738184        268124           36.32%             8 /  1 / 12576
   M4              722589        304074           42.08%             9 /  1 / 17835
   M6              670614        327968           48.91%             6 /  1 / 8722
   Total          4510655       1898083           42.08%            25 / 26 / 51641

The ECC pairs lay under the read and write pins of pc0 and pc3, and the
placer spread a fifth of the sequencer (4,065 cells) into the empty end
strips beside the partitions, so that its wires crossed the outer
partitions, where no horizontal layer is free. The ECC SRAMs now stand one
above the other in each end strip, pins facing the partition beside them,
the gaps between them and the partitions and every row piece under 4.32 um
hold no cells, and the PHY pins take the whole south edge. The sequencer,
merge, demux and predictor then lie wholly in the south band. The channels
are 11.88 um, within the 12 um limit, and the placement stage sets its
routing layers.

========================  ==============  ==============  ===============
Figure                    copies          ECC columns     routed views
========================  ==============  ==============  ===============
partition views           after its tree  after its tree  routed
setup WNS SS (ps)         +2.5            -13.9           -13.4
setup TNS SS (ps)         0               -13.9           -13.4
setup WNS FF (ps)         +122.5          +131.7          +134.4
hold WNS FF (ps)          +4.9            +4.8            +4.7
overflow, 3 iterations    51,641          13,609          not run
wire length (um)          1,222,024       1,066,584       not run
cell area (um2)           8,477.0         8,372.3         8,366.2
utilization               56.5%           56.2%           56.2%
========================  ==============  ==============  ===============

The one path under zero ends at ``u_datapath/datapath_busy`` (-13.4 ps),
within the 5% target. The remaining overflow lies in columns of M7 over the
partitions, where the register read data of the partitions and the
sequencer's settings cross between the bands, and around the SRAM inputs of
pc3's expected data. Ideal clocks and the SRAM's typical-only model make all
of these figures estimates. ``check-floorplan-top`` passes all 14 items on
the last database.
