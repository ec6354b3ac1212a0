Specification
=============

The engine ``mte`` drives read and write traffic onto both DDR5 subchannels of
an MRDIMM through the tester PHY and checks every half-burst that comes back.
It is built in ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V, 100 C) in two
levels. The pseudo-channel partition ``mte_pc`` is hardened once and placed
four times. The top ``mte`` holds the PHY port, the demux and merge, the
mux-phase predictor, the sequencer, the AHB-Lite registers, the fail record
port and the 20 expected-data SRAMs. The ports, registers and cycle rules that
you see at them are specified in :doc:`interface`, and this document does not
repeat them.

Levels
------

=========  ==========  ========================  ====================  =============
Level      Module      Instances                 Own cells (estimate)  Sign-off name
=========  ==========  ========================  ====================  =============
partition  ``mte_pc``  ``u_pc0`` to ``u_pc3``    24,500 each           ``mte_pc``
top        ``mte``     one                       20,000                ``mte``
=========  ==========  ========================  ====================  =============

Partition ``u_pcn`` serves pseudo-channel ``n``. The top's own cell count was
first taken as 15,000. Counted unit by unit (see Floorplan) it is about 6,900
flip-flops and 13,000 other cells, and the first synthesis settles it.

Units
-----

=================  ======================  =========  ========  ==============================================================
Unit               Module                  Level      Clock     Function
=================  ======================  =========  ========  ==============================================================
clocks and resets  ``mte_clocks``          top        clk_host  clock roots and scan muxes, the ``clk_seq`` divider, reset
                                                                synchronizers and stretch, ``rank_align``, the phase count
registers          ``mte_regs``            top        hclk,     AHB-Lite slave and bridge front end on ``hclk``, register
                                                      clk_seq   file, run control and status on ``clk_seq``
sequencer          ``mte_seq``             top        clk_seq   32-entry sequence store in flip-flops, dispatcher, four issue
                                                                lanes with the issue rules and the reorder prediction
command port       ``mte_dfi_cmd``         top        clk_host  places each command on its DFI phases, registered at the port
predictor          ``mte_predict``         top        clk_host  owner and tag of every beat, ``dfi_rddata_en``, miss count
demux              ``mte_demux``           top        clk_host  steers beats into half-burst assembly for each pseudo-channel
merge              ``mte_merge``           top        clk_host  interleaves two partitions' write half-bursts into one word
expected store     ``mte_exp_store``       top        clk_host  five 256 x 64 SRAM banks for each pseudo-channel
partition link     ``mte_partition_link``  top        clk_host  hand-off registers, register and record ports, release
                                                                counting and ``rank_phase`` check, facing one partition
fail record        ``mte_fail``            top        clk_seq   collects the partitions' records round robin, inserts the
                                                                pseudo-channel number, drives the fail record port
partition          ``mte_pc``              partition  clk_rank  PRBS write data, masked compare, reorder window, per-DQ error
                                                                counters, first-fail capture, record queue, register port
=================  ======================  =========  ========  ==============================================================

``mte_datapath`` instantiates the ``clk_host`` units and the partition links
for the four pseudo-channels. The top ``mte`` instantiates ``mte_clocks``,
``mte_regs``, ``mte_seq``, ``mte_datapath`` and the four partitions.

Each lane issues at most one BL16 command per slot. Full rate on one
pseudo-channel therefore needs a sequence that alternates bank groups, because
issue rule 1 holds a second burst to the same rank and bank group for a slot
(tCCD_L is 5 ns, longer than the 3.636 ns slot).

Pipeline
--------

Issue and command placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command that its lane issues in slot ``c`` is placed at the port in slot
``c + 2``. The command port chooses the phase within that slot so that the data
starts on a slot boundary. A READ to a rank with latency ``RL`` is placed in
phase ``(-RL) mod 4``, a WRITE in phase ``(-WL) mod 4`` and a COMMAND in
phase 0. The data slot of a READ is therefore ``a = c + 2 + ceil(RL / 4)`` and
that of a WRITE ``w = c + 2 + ceil(WL / 4)``. The lane uses these two formulas
for issue rules 2, 3 and 4 and for the reorder prediction.

Read path
~~~~~~~~~

The predictor knows the rank latency and store index of every READ that the
command port places, so it knows which beats of each word belong to which
pseudo-channel before the word arrives. The port register captures the word
with no logic ahead of it. The next stage applies the predicted ownership and
steers the beats of each subchannel into the lanes of its two
pseudo-channels. The assembly registers collect eight beats into a 320-bit
half-burst. The partition link then presents the half-burst with its tag,
issue order and missing flag to the partition. The partition captures it with
the expected half-burst, compares the two under the DQ mask and reduces the
320-bit mismatch to a fail flag and a 40-bit per-DQ error map in one
``clk_rank`` cycle. The top ORs the ``rd_fail`` outputs of the two partitions
of a subchannel into the ``dfi_rd_fail`` register.

Each partition takes one half-burst per ``clk_rank`` cycle, which is the full
rate of its pseudo-channel. The compare never stalls, because PHY read data
cannot be held back. A record that finds the partition's queue full is dropped
and counted, as given in :doc:`interface`. The predictor's next-phase update is
a loop of one ``clk_host`` cycle, because the steering of the next beat depends
on it.

The table counts ``clk_host`` cycles from cycle 0, in which the last beat of a
half-burst is valid at ``dfi_rddata``. For half-burst 0 this is a phase 1
cycle, and for half-burst 1 a phase 3 cycle. Every stage then loads on the
same kind of edge for both half-bursts. A *rank edge* starts phase 0 or 2 and
a *mid edge* starts phase 1 or 3.

=================================================  =========  =======================  ======  ======
Stage                                              Level      Loads at the end of      Edge    Cycles
=================================================  =========  =======================  ======  ======
port input register                                top        cycle 0                  rank    1
ownership apply and lane steer                     top        cycle 1                  mid     1
half-burst assembly                                top        cycle 2                  rank    1
hand-off register                                  top        cycle 3                  mid     1
partition input register (``clk_rank``)            partition  cycle 4                  rank    1
masked compare and 320-bit reduce, ``rd_fail``     partition  cycle 6                  rank    2
subchannel OR, ``dfi_rd_fail`` register            top        cycle 7                  mid     1
total, ``dfi_rd_fail`` high in cycles 8 and 9                                                  8
=================================================  =========  =======================  ======  ======

The latency is fixed, because the compare happens on arrival and never waits
for a reorder. It leaves 3 cycles against the specification's limit of 11. The
first beat of the failing half-burst is 9 cycles old when ``dfi_rd_fail``
rises, so it is still inside the PHY's 12-cycle capture ring. A missing
half-burst takes the same path with its missing flag set.

The hand-off register changes only on mid edges, and the partition samples it
on the following rank edge. The partition's outputs change on rank edges and
are sampled by ``clk_host`` registers at the top. Every path between
``clk_host`` and ``clk_rank`` is therefore timed single-cycle at the
``clk_host`` period, with no multicycle path.

Expected data
~~~~~~~~~~~~~

A READ with store index ``x`` is compared against store entries ``x`` and
``x + 1``. The predictor gives the store each index ahead of the data. The
store reads the five banks of a half-burst on the mid edge at the end of
cycle 3, which falls in slot ``a + 1``, and the SRAM outputs drive
``exp_data`` straight into the partition input register on the next rank
edge. The expected half-burst and the received one are therefore captured
together, with one ``clk_host`` period from the SRAM clock to the partition
register.

Write path
~~~~~~~~~~

For each half-burst of a WRITE, the top requests one PRBS half-burst
(``wr_req``), and the partition returns it one ``clk_rank`` cycle later. The
top writes it into the expected store at its index in slot ``w - 1`` or ``w``,
on rank edges, and the merge places it on the owned beats of the subchannel's
word in the cycles given in :doc:`interface`.

Issue rule 4 follows from these two store timings. A read's expected data is
read in slot ``a + 1``, and a later write to the same index may write the store
in slot ``w - 1``. The write must therefore have ``w - 1 >= a + 2``, that is,
a data slot at least three slots after the data slot of every earlier read of
the lane. Without the rule, a march that reads an index and then writes it
compares the read against the new data.

Issue rule 5 covers the reverse order. A read issued after a write of the same
index, to a rank whose latency is shorter than the write latency, would return
the module's old data after the store already holds the new data. The lane
therefore holds a read until its data slot comes after the data slot of every
earlier write, which is also the order in which the module stores the data.

Reorder window
--------------

Reads to the two ranks behind one pseudo-channel can return out of issue
order, because each rank has its own programmed latency. Every half-burst is
compared when it arrives, so ``dfi_rd_fail`` never waits for a reorder. The
compared half-burst, with its per-DQ error map, then waits in the
partition's reorder window until every earlier-issued half-burst has been
retired. First-fail capture, counters and fail records therefore follow issue
order. The window holds ``REORDER_DEPTH`` half-bursts, a parameter of
``mte_pc`` with a default of 6 and a range of 4 to 6. You can lower the limit
that the lanes apply with the register ``REORDER_LIMIT``.

The lane decides from its own prediction, not from credits returned by the
partition. For every issued read it computes the arrival slot and the
retirement slot as given in the section Reorder occupancy of
:doc:`interface`. It holds a new read if, in any slot of that read's wait, the
entries of earlier reads plus its own two would exceed ``REORDER_LIMIT``. A read occupies the window only from its
predicted arrival to its predicted retirement. A credit taken at issue and
returned by ``reorder_release`` would be held for the whole read latency, more
than 16 slots at the largest latency, and would stall back-to-back cross-rank
reads even at a depth of 6.

``reorder_release`` is used only as a check. The partition link counts the
pulses of each slot and the lane's ``REORDER_BALANCE`` counts predicted waiting
half-bursts up and released ones down. A balance other than 0 on an idle lane
shows that the partition and the prediction disagree.

Issue rule 2 keeps one reservation for each data slot of a lane. After a loop
to the slow rank, a loop to the fast rank could otherwise return on the same
beats as the last reads of the slow loop.

A read whose data never comes cannot hold the window. The predictor sees the
predicted beats without ``dfi_rddata_valid`` and passes the half-burst to the
partition in its predicted slot with ``rd_missing`` set. The partition counts
it as failing and missing and retires it in order, so later reads go on.

The depth follows from the largest supported latency difference between the
ranks of a pseudo-channel, 16 cycles or four slots. A read to the slow rank
followed by reads to the fast rank in the next three slots returns those three
first, and they hold six half-bursts in the window until the slow read
arrives. A fourth fast read would land on the slow read's data slot and is
held by rule 2. A depth of 6 therefore never stalls back-to-back cross-rank
reads, and a depth of 4 stalls them without loss.

The issue rules, the retirement order, the release balance and the missing
half-burst are model-checked in Murphi. You run the model with ``make model``
(``model/reorder.m``).

Clocks and modes
----------------

==============  ===========================================  ===================  =====================
Clock (SDC)     Source                                       Frequency            Level
==============  ===========================================  ===================  =====================
``clk_host``    port ``clk_host`` from the PHY               1.1 GHz (0.909 ns)   top and partition pin
``clk_rank``    divide by 2 of ``clk_host`` in each          550 MHz              partition
                partition
``clk_seq``     divide by 4 of ``clk_host`` at the top       275 MHz              top
``hclk``        port ``hclk``, asynchronous to the others    250 MHz              top
``scan_clk``    port ``scan_clk``                            100 MHz              both, shift mode only
==============  ===========================================  ===================  =====================

There are two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In
``shift``, both are 1 and ``scan_clk`` clocks every register. The top's scan
muxes put ``scan_clk`` on the ``clk_host``, ``clk_seq`` and ``hclk`` roots,
so the partition's ``clk_host`` pin carries ``scan_clk``, and the partition
bypasses its divider with its own mux. The partition's shift constraints
create ``scan_clk`` on its ``clk_host`` port.

Each generated clock is defined on the output of a buffer cell
(``mte_clock_buf``) after its divider register, never on the register output,
because the clock tree tool fails on a generated clock at a register's own
output. In
the partition the buffer is followed by the bypass mux, and at the top the
``clk_seq`` buffer is followed by the scan mux.

``clk_host``, ``clk_rank`` and ``clk_seq`` are synchronous. No path runs
directly between ``clk_rank`` and ``clk_seq``, and every transfer between them
passes a ``clk_host`` register at the top. A ``clk_host`` register that feeds a
``clk_rank`` register changes only on mid edges. One that feeds a ``clk_seq``
register changes only on the edge that starts phase 0, so that it is stable for
the whole slot. A ``clk_seq`` register is sampled by ``clk_host`` logic at the
end of phase 0 of the slot in which it changed. Every path among the three
clocks is then timed single-cycle at the ``clk_host`` period. There is no false
path among them and no multicycle path. ``hclk`` meets the other clocks only
in the register bridge and in the reset synchronizers.

Divider alignment and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` passes a two-flop synchronizer (``mte_sync``) on ``clk_host``. When
the synchronized reset goes high, ``mte_clocks`` raises ``rank_align`` for one
cycle. This pulse in cycle X resets the four partition dividers and the top's
phase count so that cycle X + 2 is a phase 0 cycle everywhere, and the edges
that timing analysis assumes are then the edges in silicon. The core reset
(``core_rst_n``) stays low for 16 more ``clk_host`` cycles after the pulse.
It drives the partitions' ``rst_n`` pins and the synchronous reset of every
``clk_host``, ``clk_seq`` and ``clk_rank`` register of the core. The 16
cycles are 8 ``clk_rank`` and 4 ``clk_seq`` periods, so every divided-clock
register sees reset on several of its own edges after the alignment.
``rank_align`` is never issued during traffic.

The pulse is taken from the release, not from a count inside the reset.
``rst_n`` can be low when ``clk_host`` starts, and with no asynchronous reset a
counter looking for the second cycle of reset starts from an unknown state and
can miss it. The synchronizer's output is known once ``clk_host`` has run a few
cycles with ``rst_n`` low, and its rising edge is then always seen. The
minimum width of ``rst_n`` and the time to the first register access are given
in :doc:`interface`.

Each partition returns its divider state as ``rank_phase``, which the partition
link compares with the top's own count. A difference sets the sticky phase
error in ``STATUS``.

The core reset and the phase count do not run across the die from
``mte_clocks``. That block forms their next states (``core_rst_n_next`` and
``phase_next``) and keeps only the phase counter itself. Every unit loads the
next states into its own copies (``mte_copy_reg``), which are placed beside
their loads, and large units keep one copy for each group of loads. Every copy
runs on ``clk_host`` and loads the same value, so the copies of the core reset
are equal in every cycle and release on the same edge, and each copy of the
phase count equals the counter. ``mte_regs`` and ``mte_seq`` take a
``clk_host`` input for their copies, and their ``clk_seq`` registers sample
those copies. Each copy is its own instance, because synthesis merges equal
registers inside one module.

======================  ======================================  =========================================
Unit                    Core reset copies                       Phase count copies
======================  ======================================  =========================================
top                     4, one for each partition's ``rst_n``   none
``mte_regs``            1                                       none
``mte_seq``             13: control, 8 groups of 8 store rows,  none
                        4 issue lanes
``mte_datapath``        1 for its own registers                 1
``mte_dfi_cmd``         4, one for each lane                    4
``mte_predict``         5: unit and 4 lanes                     5, the lanes' with phases 2 and 3 decoded
``mte_demux``           4, one for each pseudo-channel          4, bit 0 only
``mte_merge``           17: unit and 16 write data positions    1
``mte_exp_store``       4, one for each pseudo-channel          4
``mte_partition_link``  1 in each of the four                   1 in each of the four
``mte_fail``            1                                       1
======================  ======================================  =========================================

The expected store also keeps one copy of each pseudo-channel's AHB write
select beside each of its five SRAMs, because the ECC bank stands at the end
of the partition row, up to 130 um from the other four. In the merge, the placement select and the buffer half
are registered together for each write data position, so the port register
gathers its beat under one registered select.

Registers that need a reset use a synchronous one, because no ASAP7 scan flop
has an asynchronous reset. The bridge's address, direction and write-data
registers have no reset on purpose, as described under Register bridge.
``hresetn`` passes its own synchronizer on ``hclk`` and resets only the AHB
slave and the bridge's ``hclk`` side. Settings, run
control and status live on ``clk_seq`` and are reset by ``rst_n``, so
``hresetn`` alone never disturbs traffic. What each port does while one
domain is in reset is given in the section Resets of :doc:`interface`.

Register bridge
---------------

The AHB slave and the front end of the bridge run on ``hclk``. Everything
behind the bridge runs on ``clk_seq``. The two sides use a four-phase
request and acknowledge handshake. The request and the acknowledge each pass a
two-flop synchronizer, and the multi-bit fields cross unsynchronized but held
stable, as follows:

* The ``hclk`` side loads address, direction and write data, and only then
  raises the request.
* Address, direction and write data do not change while the request is high
  or the synchronized acknowledge is high.
* The ``clk_seq`` side performs the access, loads the read data and the
  response, and then raises the acknowledge. Read data and response do not
  change while the acknowledge is high.
* The ``hclk`` side lowers the request once it sees the acknowledge, and the
  ``clk_seq`` side lowers the acknowledge once it sees the request low.
* The ``hclk`` side raises no new request until it sees the acknowledge low.

``ahb_hreadyout`` is low while the ``hclk`` side waits. Whether an access gets
ERROR because a run is going is decided on the ``clk_seq`` side and returned
with the acknowledge.

Each reset is synchronized into the other domain and stretched to three
``hclk`` cycles, the slower clock. The handshake registers at both ends are
cleared while either reset is active. After ``hresetn`` the ``hclk`` side holds
``ahb_hreadyout`` low until its synchronized acknowledge is low, so an access
cut by the reset cannot complete with stale data. An access in progress when
the core reset starts ends with ERROR.

The address, direction and write-data registers of the ``hclk`` side have no
reset. They load only when a new request is accepted, after the ``clk_seq``
side has cleared the old one. An ``hresetn`` during a register write therefore
cannot change the address or data that the ``clk_seq`` side may still be
sampling.

These rules follow the handshake synchronizer's assertions in "Don't Forget the
Protocol! A CDC Protocol Methodology to Avoid Bugs in Silicon" (slide
"Correlation Challenge") and its data-stability rule for two-flop
synchronizers (slide "Risks: Loss of Data"). The multi-bit fields are held
rather than synchronized because of the bus capture hazard described in the
encyclopedia entry "Clock domain crossing" (section "Why crossings fail"). The
synchronizers are chains of plain flip-flops with no logic between the stages,
as in section "Synchronizer circuits" of the same entry. The testbench checks
every rule in the list above with an assertion.

Memories
--------

The 20 SRAMs are the platform's ``fakeram_256x64``, each behind the wrapper
``mte_sram_256x64``. A macro is 16.72 x 42 um with all pins on its left edge
on M4, and it obstructs M1 to M4. Its Liberty view has one typical corner,
with 218 ps from clock to output and 50 ps of setup and hold. The constraints
derate it by 10%, which gives 240 ps and 55 ps at both corners. Every figure
that rests on these values is an estimate.

Each pseudo-channel has five banks that form 256 half-bursts of 320 bits.
Banks 0 to 3 hold DQ 0 to 31 and bank 4 the ECC lane. The SRAMs are clocked by
``clk_host``. A bank is read on mid edges and written on rank edges, which
gives one read and one write for each ``clk_rank`` cycle. AHB writes reach a
bank through a 64-bit holding register and are accepted only while no run is
going. The platform's simulation model ORs new data into the old word, so the
testbench uses the project's own model (``tb/models/fakeram_256x64.sv``).
Power analysis takes 2 mW for each macro.

Floorplan
---------

The sizes below are derived from cell estimates at about 0.1 um2 for a logic
cell and 0.36 um2 for a scan flip-flop. The outline is recomputed from the
cell areas of the first synthesis.

=====================  ==================================================  ======================
Item                   Derivation                                          Figure
=====================  ==================================================  ======================
partition cells        24,500 cells                                        3,800 um2
partition core         3,800 / 0.56, height to width 1.5:1                 67 x 101 um (6,767 um2)
top own cells          6,900 x 0.36 + 13,000 x 0.1 = 3,780, rounded up     4,000 um2
SRAMs                  20 x 16.72 x 42                                     14,045 um2
top own area           (4,000 + 14,045) / 0.52                             34,700 um2
top core               34,700 + 4 x 6,767, width to height 1.6:1           314 x 197 um
top utilization        18,045 / (314 x 197 - 4 x 6,767)                    51.9%
=====================  ==================================================  ======================

The 6,900 flip-flops of the top are 1,618 PHY port registers, 640 for lane
steering, 1,280 for assembly, 1,336 hand-off registers (334 bits for each
partition) and 2,048 for the sequence store. The 13,000 other cells are beat
steering, the four issue lanes, the merge, the predictor, the registers and
the hold buffers of the SRAM inputs.

Top utilization is the top's standard cells and SRAMs over the top core less
the partition footprints. Partition utilization is its cells over its core.
The project's own script measures both.

The partitions stand upright in one row across the middle of the top, pc0 to
pc3 from west to east, with 11.88 um channels between them. pc0 and pc1 are
placed R0, pc2 and pc3 mirrored (MY), so the floorplan is symmetric about its
centre line. Read data enters each partition's south edge and write data
leaves there. Expected data enters from the north, so the compare sits in the
partition's middle.

The south band holds the PHY port registers along the edge. Above them are
subchannel A's demux and merge under pc0 and pc1 and subchannel B's under pc2
and pc3, with the predictor at the centre and the sequencer beside the command
port. The north band holds one row of the 16 data-lane SRAMs, four above each
partition in two face-to-face pairs that share a pin channel. Above the row a
strip along the north edge holds the registers, the bridge and the fail
record. The four ECC-lane SRAMs stand in the end strips beside the partition
row, pc0's and pc1's one above the other west of pc0 and pc2's and pc3's east
of pc3, with their pins facing the partition. Keeping the north band to one
macro row is what lets the top reach 52%.

The plan first put the ECC SRAMs as two pairs at the west and east ends of the
south band. There they lay under the read and write pins of pc0 and pc3, and
the placer spread the sequencer into the empty end strips, so that global
routing overflowed by 51,641 across the outer partitions. In the end strips
the overflow fell to 13,609 at the same settings (``runs/mte_placement.rst``).
The channels and the gaps between the ECC SRAMs and the partitions hold no
cells. The gap between the partition row and the SRAM row is 4.32 um, because
the wires that leave the channels for the partitions' north pins overflowed
a 2.16 um gap (``runs/mte_backend.rst``).

======================  ===================================================  ==============================
Margin                  Derivation                                           Figure
======================  ===================================================  ==============================
partition row           4 x 58.5 + 3 x 11.88                                 270 um, 20.4 um to each side edge
height                  south band 54.1 + partition row 86.9 + north 52.8    193.9 um of core
north band              SRAM row 42 + gap 4.32 + north strip 6.48            52.8 um
data SRAM row           16 x 16.72 in pairs with 5 um pin channels           307.5 of 310.6 um
ECC column              2 x 42 + 2.16 beside the 86.9 um partition row       16.72 um wide, 3.7 um from it
partition south edge    660 signal pins on 58.5 um                           about 11 pins a um
partition north edge    463 signal pins on 58.5 um                           about 8 pins a um
======================  ===================================================  ==============================

The partition has only M5 pins on local x 0 to 35 um of its south edge, where
the first floorplan had an ECC pair under pc0 and, through the mirror, under
pc3, and alternates M3 and M5 on the rest of it. The ECC SRAMs obstruct M1 to
M4 beside the partitions' scan pins, so the top's west and east pins use M6.

===================  ==========================================================  =============
Partition pin group  Ports                                                       Edge
===================  ==========================================================  =============
read in              ``rd_valid``, ``rd_missing``, ``rd_tag``, ``rd_order``,       south
                     ``rd_data``
write                ``wr_req``, ``wr_valid``, ``wr_data``                        south
clock and control    ``clk_host``, ``rst_n``, ``rank_align``, ``rank_phase``      south, centre
expected data        ``exp_data``                                                north
credit               ``reorder_release``                                         north
register port        ``reg_*``                                                   north
fail                 ``rd_fail``, ``record_*``                                   north
test                 ``scan_*``                                                  west
===================  ==========================================================  =============

Partitions route signals to M6, with supply pins on M6. The top routes
signals to M7, and over the SRAMs on M5 to M7. M8 and M9 carry only power.

Timing margins
~~~~~~~~~~~~~~

==========================================  ======================================  =====================================
Path                                        Derivation                              Figure
==========================================  ======================================  =====================================
PHY input pin to port register              909 - 590 - 27                          292 ps for buffer, wire and setup
port register to PHY output pin             909 - 590 - 27                          292 ps for clock to output and wire
AHB ports                                   4,000 x 0.55 - 120                      2,080 ps
fail record ports                           3,636 x 0.60 - 109                      2,073 ps
SRAM to partition input (estimate)          909 - 240 - 27 - 100 skew               542 ps for wire, buffers and setup
SRAM hold (estimate)                        50 x 1.1                                55 ps at every corner
==========================================  ======================================  =====================================

The 640-bit read bus has the least room, so its port registers are placed at
the pins with no logic ahead of them. The longest expected-data wire runs from
the upper ECC SRAM of an end strip to the north-east corner of pc1 (or the
north-west corner of pc2), about 150 um, and has to fit in the 542 ps above. Each SRAM input needs hold buffers for its
55 ps.

Clock structure
---------------

``clk_host``, ``scan_clk`` and ``scan_mode`` enter side by side at the centre
of the south edge, beside the ``clk_host`` and ``clk_seq`` muxes. ``hclk``
enters at the north edge beside its own mux and the register bridge. Every
clock cell is LVT, so that the trees scale alike across the corners.

=========================  ==============================================  ====================  ==========
Level                      From and to                                     Cells                 Layers
=========================  ==============================================  ====================  ==========
port and mux               ``clk_host`` pin to the ``clk_host`` mux        port buffer, AO22x2   M5
root                       mux to the register tree and the macro trunk    BUFx12f               M4 to M7
register tree              root to the registers of the south band and     BUFx12f levels,       M4 to M7,
                           the partition channels, clock gates included    BUFx8 leaves, ICGx3   leaves M2
                                                                                                 and M3
north strip                macro trunk up the central channel to four      BUFx12f chains,       M4 to M7
                           clusters of the strip's leaf buffers            padded with BUFx4
partition pins             macro trunk to each partition's ``clk_host``    BUFx12f chain a       M4 to M7
                           pin at the middle of its south edge             partition, BUFx4 pad
SRAMs                      macro trunk to each pair of the north row and   BUFx12f chain a       M4 to M7
                           each ECC column                                 group, BUFx4 pad
``clk_seq``                divider beside the ``clk_host`` mux, its        SDFHx4, INVx4,        M4 to M7
                           buffer, the ``clk_seq`` mux, a tree of its own  BUFx12f levels
``hclk``                   ``hclk`` pin, its mux, a tree of its own        BUFx12f, BUFx8        M4 to M7
``scan_clk``               pin to the three muxes; delay chains on the     port buffer, BUFx4    M4 to M7
                           ``clk_seq`` and ``hclk`` muxes' scan inputs
=========================  ==============================================  ====================  ==========

The register tree is built by the tree builder, which clusters the
registers, gives each clock gate a subtree and balances its branches. The
SRAMs, the partition pins and the divider are taken off its root first,
because the builder would clock the macros from a tree of their own far
from the registers and ignores the latency that the partitions need on
their pins. The north strip's leaf buffers are taken off the builder's
single long wire up the central channel and driven from the trunk in
clusters of at most 60 um. Each branch that is not the register tree is
padded to its target below, and the register tree is padded to the latest
partition.

The partitions' own insertion comes from their timing views. The latest
clock tree path behind the ``clk_host`` pin is 445.9 ps at SS and 257.6 ps
at FF, and the routed partition clocks its ``clk_rank`` registers at 446 ps
mean and its padded ``clk_host`` registers at 458 ps from its own port, so
the two groups lie together. The top takes the latest path less 20 ps,
426 ps at SS and 238 ps at FF, as the insertion behind each pin.

The shortest path from the port to a partition pin is the port, the mux,
the trunk buffer and two or three 60 um chain stages, about 200 ps at SS
and 120 ps at FF for pc0 and pc3. The partitions' registers therefore land
at 626 ps at SS at the earliest, and the top's registers are padded to meet
them.

The partition's inside is all cells and scales from SS to FF by 0.56; the
top's branches carry more wire, which scales less across corners, and
scale by 0.60 to 0.67 (``runs/mte_backend.rst``, ninth pass). Balanced at
SS, the partitions' registers land 19 to 32 ps before the top's at FF, and
the partitions' outputs into the top's registers then need hold buffers
at FF. The partitions' pins are therefore padded so that their registers
land 40 ps after the top's ``clk_host`` registers at SS, about level with
them at FF. This spends setup from the partitions' outputs at SS and hold
into their inputs at FF, of which the tree stage's database on the global
route's wires had 52.5 ps and 44.4 ps left with the offset.

======================================  ===================  ===================  ==========================
Sink group                              Latency at SS        Latency at FF        Window
======================================  ===================  ===================  ==========================
partition ``clk_host`` pins             240 ps               142 ps               plus or minus 10 ps
partitions' registers                   666 ps               380 ps               plus or minus 20 ps
``clk_host`` port registers             626 ps               358 ps               45.5 ps from their mean
other ``clk_host`` registers            626 ps               358 ps               plus or minus 30 ps
SRAM clock pins                         606 ps               338 ps               plus or minus 30 ps
``clk_seq`` registers                   626 ps               358 ps               plus or minus 30 ps
``hclk`` registers                      160 ps               90 ps                plus or minus 20 ps
each tree in shift mode                 as ``clk_host``      as ``clk_host``      plus or minus 50 ps
======================================  ===================  ===================  ==========================

With these budgets the ``clk_rank`` registers end at 686 ps and the
``clk_seq`` registers at 656 ps, both under 714 ps, each domain spreads over
at most 60 ps, and a ``clk_host`` register and a ``clk_rank`` register that
exchange data lie at most 90 ps apart at SS, within the 100 ps limit. The latest ``clk_host`` register,
however, lands at 656 ps at SS, 56 ps over the 600 ps limit (388 ps at FF
is within it). The top alone cannot close that gap, because the partitions'
insertion sets the common latency. The partition's internal insertion must
fall to about 370 ps at SS, or its ``clk_host`` pin move to the inner end of
its south edge (:doc:`design_review`, C-6), and both need a partition
rebuild.

The tree stage estimates clock wires from placement, and the fourth tree
was routed on longer and more resistive wires than its estimate assumed, so
the routed trees spread about twice as wide as at the tree stage
(``runs/mte_backend.rst``). The tree stages therefore estimate clock wires
with the resistance and capacitance that the routed trunks showed, keep
every clock net under 100 um, and every tree is judged again on the global
route's parasitics with the flat skew script before detailed routing.

=========================================================  ===============
Clock target                                               Limit
=========================================================  ===============
insertion from the ``clk_host`` port, ``clk_host`` sinks   600 ps
insertion through a divider, ``clk_rank`` sinks            714 ps
skew within each domain, measured flat across the levels   100 ps
``clk_host`` to ``clk_rank`` at crossing registers         100 ps
port registers from their mean arrival                     45.5 ps (5%)
=========================================================  ===============

In shift mode ``scan_clk`` passes each tree's mux. The ``hclk`` tree is much
shorter than the other two and would clock its registers about 400 ps
early, so the scan inputs of the ``hclk`` and ``clk_seq`` muxes get delay
chains that bring their trees to the ``clk_host`` tree. The functional mode
does not pass these chains.

Power grid
----------

Partitions have M1 and M2 rails and M5 and M6 straps, with supply pins on M6.
The top has rails, M5 and M6 straps in its own regions and over the SRAMs to
meet their M4 supply pins, M7 straps that land on the partitions' M6 pins, and
M8 and M9 straps everywhere, the SRAM row included. The limit is split as
0.5% inside a partition and 2.5% at the top, because the drops of the two
levels add.

===========================  ==================================  ==============  =========================
Region                       Load                                Power           Current at 0.7 V
===========================  ==================================  ==============  =========================
north SRAM row, 314 x 46 um  16 SRAMs                            50 mW           71 mA
ECC columns                  4 SRAMs                             12 mW           18 mA
partition row                4 partitions                        40 mW           57 mA
south band and north strip   the top's own cells                 14 mW           20 mA
===========================  ==================================  ==============  =========================

The loads come from the sign-off power of the fourth clock tree's routed
top, in which each SRAM takes 3.1 mW (its view's own power and the
specification's 2 mW) and each partition 10 mW. They are estimates, since
the SRAM's view is typical only. About 100 of the 116 mW flow into macros,
through their pins on M4 and M6, so the drop comes mostly from the path
between the bumps and the macros.

The grid was first built with 1.6 um M8 and M9 straps at a pitch of 21.6 um
and fed at one point under each of 24 bumps. Sign-off then read 14.7% on
VDD. The drop was about 8% even at cells beside a feed point, and fell to
0.9% with every M9 strap fed, so it lay in the spreading of each bump's
current around its single feed point. The grid therefore has these parts:

- M8 and M9 straps of the layers' widest 2 um at a pitch of 5.4 um for each
  net, which cover 37% of each layer for each net. M8 and M9 carry nothing
  else.
- Bumps on a 45 um grid, alternating VDD and VSS, seven columns by five rows
  centred on the core, so that a bump stands within 25 um of each core edge.
- Feed points on every strap of the bump's net under its 16 um pad, one
  strap width apart, given to sign-off as the sources of each net.

Test
----

Both levels have full scan. Each partition has 4 chains and the top's own
logic 6, and every chain runs to a top port, numbered as in :doc:`interface`.
Chains are stitched after synthesis and ordered by placement within each
clock tree. In shift mode the ``clk_host``, ``clk_seq`` and ``hclk`` trees
carry ``scan_clk``, and the scan inputs of the ``clk_seq`` and ``hclk`` muxes
are padded so that all three land within 50 ps of each other. A chain stays
within one tree where it can. Where it cannot, it runs from the ``clk_host``
tree to ``clk_seq`` to ``hclk``, gets a DLLx1 lockup latch at any change the
other way, and shift-mode hold repair covers what is left of the skew at the
change. No chain ends on a
synchronizer's first stage. Clock gates are the ICG wrapper ``mte_clock_gate``
with its test enable on ``scan_en``.

A capture is taken in func settings, on ``clk_host`` or ``hclk``, and func's
timing covers it; a capture on ``scan_clk`` (``scan_mode`` 1, ``scan_en`` 0)
is not supported (Integration, Scan). Shift mode therefore checks hold from registers only into the
scan inputs and the clock gates, not into the scan flops' data inputs (not
selected while ``scan_en`` is high) or the SRAMs' inputs (on no chain), and
functional mode checks it into the data inputs and not the scan inputs.
Setup, and hold from the ports, stay timed in both modes.

Sign-off and verification
-------------------------

The limits are ``signoff/mte_pc.limits.toml`` and ``signoff/mte.limits.toml``.
Clocks, modes and the port prefixes ``dfi_``, ``ahb_`` and ``fail_`` are the
names above. The project's own scripts cover what the ``signoff`` command does
not measure: flat timing across the levels, utilization, skew and insertion
delay, the SLVT share (at most 25% of cells), the channel width, the scan
shift simulation through every chain and the four-state reset simulation.
No synthesis or sign-off run has been made on the design yet.

The testbench ``tb/mte_tb.sv`` is written from :doc:`interface` and has these
runs:

===================  ===============================================================
Run                  What it checks
===================  ===============================================================
``test=workload``    sustained traffic at full rate on every pseudo-channel, the
                     throughput and the activity for power
``test=resets``      each reset alone in traffic and in an access, power-up, an
                     access in the first cycle after each reset
``test=reorder``     back-to-back cross-rank reads at the largest latency difference,
                     at ``REORDER_LIMIT`` 6 and 4
``test=collide``     a slow-rank loop followed by a fast-rank loop
``test=march``       reads of an index followed by writes to it
``test=missing``     reads that never return
``test=records``     fail records with ``fail_ready`` held low
``test=regs``        every register, ERROR cases, store writes and run stops, one
                     of them while a lane holds a running and a waiting entry
===================  ===============================================================

The partition has a bench of its own, ``tb/mte_pc_tb.sv``, for what the top's
ports cannot show. Its run ``test=reset`` holds requests high through a reset
and checks the outputs in reset and the first half-bursts after it, and
``test=scan`` checks with ``scan_mode`` 1 that the partition answers one
``clk_host`` edge after each request. ``signoff/mte_pc.toml`` runs it as an
extra bench, and ``make bench`` runs it after the engine's runs.

The failing cases found in review and the run that covers each are listed in
:doc:`design_review`.
