Interface
=========

The engine ``mte`` connects to the tester PHY over a DFI-style port at a 1:8
ratio, to the fabric over AHB-Lite, and to the fail collector over a 64-bit
valid/ready record port. This document gives every port and register of the
top and of the pseudo-channel partition ``mte_pc``, with the cycle relations
that a testbench needs. All times are in ``clk_host`` cycles unless a clock is
named.

Conventions
-----------

A *beat* is one 40-bit transfer of a subchannel (DQ0 to DQ31 and the ECC lane
DQ32 to DQ39). A *word* is the 8 beats of one subchannel in one ``clk_host``
cycle. A *half-burst* is 8 beats of one pseudo-channel (320 bits), and a BL16
burst is two half-bursts. Bit ``[s*320 + b*40 + q]`` of ``dfi_rddata`` and
``dfi_wrdata`` is subchannel ``s``, beat ``b`` of the word, DQ ``q``. Bit
``[b*40 + q]`` of a half-burst is its beat ``b``, DQ ``q``.

Pseudo-channels are numbered 0 to 3. Pseudo-channels 0 and 1 are subchannel A
(``s = 0``), 2 and 3 are subchannel B (``s = 1``). Within a subchannel, the
pseudo-channel with the lower number is the *even* one.

The *phase* of a ``clk_host`` cycle is its position 0 to 3 within the
``clk_seq`` period. Phase 0 starts on a ``clk_seq`` rising edge, and phase 3
ends on the next one. ``clk_rank`` rises at the start of phases 0 and 2. A
``clk_seq`` cycle is also called a *slot*.

Top ports
---------

PHY port (``clk_host``, south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every output is driven by a ``clk_host`` register and every input is captured
by one, with no logic in between.

==========================  =====  ==========================================================
Port                        Dir    Function
==========================  =====  ==========================================================
``clk_host``                in     1.1 GHz reference clock
``dfi_address[223:0]``      out    CA bits, ``[s*112 + p*14 + i]`` is subchannel s, phase p, CA i
``dfi_cs_n[63:0]``          out    chip selects, ``[s*32 + p*4 + c]``, c = 2 x local pseudo-channel + rank
``dfi_wrdata[639:0]``       out    write data, one word per subchannel
``dfi_wrdata_en[15:0]``     out    ``[s*8 + b]`` high when beat b of subchannel s carries write data
``dfi_rddata_en[15:0]``     out    ``[s*8 + b]`` high when read data is predicted on beat b in this cycle
``dfi_rddata[639:0]``       in     read data, one word per subchannel
``dfi_rddata_valid[15:0]``  in     ``[s*8 + b]`` high when beat b of subchannel s carries read data
``dfi_rd_fail[1:0]``        out    high for two cycles for each failing half-burst of subchannel s
==========================  =====  ==========================================================

Here ``p`` is the DFI command phase 0 to 7 within the cycle. The local
pseudo-channel is 0 for the even and 1 for the odd one of the subchannel.

AHB-Lite port (``hclk``, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  =====================================================
Port                    Dir    Function
======================  =====  =====================================================
``hclk``                in     250 MHz fabric clock, asynchronous to the others
``hresetn``             in     fabric reset, active low, may be asserted at any time, synchronized inside
``ahb_hsel``            in     slave select
``ahb_haddr[15:0]``     in     byte address
``ahb_htrans[1:0]``     in     transfer type, a transfer is taken when bit 1 is set
``ahb_hwrite``          in     write
``ahb_hsize[2:0]``      in     must be 3'b010 (32 bits)
``ahb_hwdata[31:0]``    in     write data, in the data phase
``ahb_hready``          in     previous transfer done
``ahb_hrdata[31:0]``    out    read data
``ahb_hreadyout``       out    low while the transfer is extended
``ahb_hresp``           out    1 for ERROR (two-cycle response)
======================  =====  =====================================================

Fail record port (``clk_seq``, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  ======================================================
Port                  Dir    Function
====================  =====  ======================================================
``fail_valid``        out    a record is offered
``fail_data[63:0]``   out    the record, held while ``fail_valid`` is high
``fail_ready``        in     the record is taken on a ``clk_seq`` edge with both high
``seq_phase``         out    ``clk_host`` register, high in every phase 3 cycle
====================  =====  ======================================================

``fail_valid`` never falls and ``fail_data`` never changes before the record
is taken. ``seq_phase`` lets the receiver sample the port on ``clk_seq``
edges from ``clk_host``.

Test and reset (east and west edges)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===========================================================
Port                   Dir    Function
=====================  =====  ===========================================================
``rst_n``              in     core reset, active low, may be asserted at any time, synchronized inside
``scan_clk``           in     100 MHz shift clock
``scan_mode``          in     1 in shift mode, 0 in functional mode
``scan_en``            in     1 while shifting
``scan_in[21:0]``      in     chain inputs: 0 to 5 top, 6 + 4p + k partition p chain k
``scan_out[21:0]``     out    chain outputs, same numbering
=====================  =====  ===========================================================

The scan chains are stitched after synthesis. In the RTL, ``scan_out`` of the
top's own chains is tied low and the partitions' chains pass through their
``scan_in`` and ``scan_out`` ports.

Commands
--------

The sequencer issues at most one command per pseudo-channel per slot. The
command of pseudo-channel ``n`` (subchannel ``s``, local number ``l``) is
placed in one cycle on command phases ``4l`` and ``4l + 1`` of subchannel
``s``. Phase ``4l`` carries the first CA word with the rank's chip select low,
and phase ``4l + 1`` the second CA word with every chip select high. Phases
that carry no command have every chip select high and CA 0.

=========  ====================================================================  ==============================
Command    First CA word                                                         Second CA word
=========  ====================================================================  ==============================
READ       ``[4:0] = 5'b11101``, ``[7:6]`` bank, ``[10:8]`` bank group            ``[8:0]`` column[10:2]
WRITE      ``[4:0] = 5'b01101``, ``[7:6]`` bank, ``[10:8]`` bank group            ``[8:0]`` column[10:2]
COMMAND    sequence entry bits ``[53:40]``                                       entry bits ``[63:54]``
=========  ====================================================================  ==============================

CA bits not listed are 0.

The *command cycle* ``T`` of a READ or WRITE is the cycle in which its chip
select is low at the port. The command port chooses ``T`` within the slot so
that the data starts on a slot boundary:

* READ to rank ``r`` of pseudo-channel ``n``: the module returns half-burst 0
  in cycles ``T + RL`` and ``T + RL + 1`` and half-burst 1 in cycles
  ``T + RL + 2`` and ``T + RL + 3``, where ``RL`` is ``RANK_LATENCY`` of that
  pseudo-channel and rank. Cycle ``T + RL`` is always a phase 0 cycle.
* WRITE: the engine drives half-burst 0 in cycles ``T + WL`` and
  ``T + WL + 1`` and half-burst 1 in ``T + WL + 2`` and ``T + WL + 3``, where
  ``WL`` is ``WRITE_LATENCY``. Cycle ``T + WL`` is always a phase 0 cycle.

In each of these four cycles the half-burst's pseudo-channel owns four beats
of the word. ``MUX_PATTERN`` gives them: bit ``b`` set means beat position
``b`` belongs to the odd pseudo-channel, clear means the even one. The four
owned positions in ascending order carry beats 0 to 3 of the half-burst in its
first cycle and beats 4 to 7 in its second.

``dfi_wrdata_en`` is high on exactly the positions that carry write data.
``dfi_rddata_en`` is high on exactly the positions where read data is
predicted in that cycle, so it equals the ``dfi_rddata_valid`` of a correct
module. Write data on positions without ``dfi_wrdata_en`` is 0.

Issue rules
~~~~~~~~~~~

Each pseudo-channel has one issue lane, and lanes run independently. A lane
issues the bursts of its current entry in order, one per slot, and holds a
burst in a slot in which any of these is true:

1. The previous slot issued a READ or WRITE to the same rank and bank group
   (tCCD_L, 5 ns, is longer than one slot).
2. The data slot of the burst is already reserved by an earlier READ or WRITE
   of the lane. Reads of different ranks can otherwise return on the same
   beats.
3. READ only: the predicted reorder occupancy (below) would exceed
   ``REORDER_LIMIT`` half-bursts in some slot.
4. WRITE only: its data slot is less than three slots after the data slot of
   an earlier READ of the lane. The expected store is written up to one slot
   before a write's data leaves the port and read one slot after a read's data
   arrives, so a march sequence that reads an index and then writes it would
   otherwise compare the read against the new data.
5. READ only: its data slot does not come after the data slot of an earlier
   WRITE of the lane. A read that returns before an earlier write's data has
   left would compare old module data against the new expected data.

Held bursts count as stalls in ``LANE_STALLS``. A slot held by rule 3 alone
counts in the low half, and a slot held by any other rule, alone or with
rule 3, in the high half.

Reorder occupancy
~~~~~~~~~~~~~~~~~

Reads to two ranks with different latencies can return out of issue order.
Every half-burst is compared when it arrives. A half-burst that arrives while
an earlier-issued half-burst of the same pseudo-channel is still outstanding
waits in the partition's reorder window until all earlier ones have been
retired, so that first-fail capture and records follow issue order. The
window retires at most one half-burst per ``clk_rank`` cycle, that is, one
read per slot.

The lane predicts the window from the programmed latencies. Let read ``i``
arrive in slot ``a_i`` (the slot of ``T + RL``) and retire in slot
``R_i = max(a_i, R_{i-1} + 1)``. Read ``i`` holds two window entries in every
slot ``t`` with ``a_i <= t < R_i``. A new read is issued only if, in each slot
of its own wait, the entries held by earlier reads plus its own two are at most
``REORDER_LIMIT``. The issue side does not wait for the partition: the
prediction is exact for a module that returns every read at its programmed
latency, and a read that never returns is passed to the partition as a missing
half-burst in its predicted slot.

The partition pulses ``reorder_release`` once for each half-burst that leaves
the window after waiting. The register ``REORDER_BALANCE`` of each lane counts
predicted waiting half-bursts up and releases down, and is 0 whenever the lane
is idle.

The largest supported latency difference between the two ranks of a
pseudo-channel is 16 cycles (four slots). A larger difference gives undefined
traffic, because ``rd_order`` can then wrap before the first slow read
arrives. An odd ``REORDER_LIMIT`` acts as the even value below it, since a read
always takes two entries. An entry freed by a retire takes an arriving
half-burst in the same ``clk_rank`` cycle. At that difference a read to the slow
rank followed by three reads to the fast rank puts six half-bursts in the
window, so ``REORDER_LIMIT`` 6 never stalls back-to-back cross-rank reads, and 4
does.

Read check latency
~~~~~~~~~~~~~~~~~~

A failing half-burst raises ``dfi_rd_fail[s]`` 8 cycles after the cycle in
which its last beat is valid at ``dfi_rddata``, for two cycles, whether or not
a reorder is pending. A missing half-burst (any predicted beat without
``dfi_rddata_valid``) is treated as failing, with the same timing. The
specification's limit is 11 cycles.

Expected data and PRBS
----------------------

Each pseudo-channel has an expected store of 256 half-bursts, in five SRAM
banks of 256 x 64 bits. Bank ``k`` (0 to 3) holds DQ ``8k`` to ``8k + 7`` and
bank 4 holds DQ 32 to 39. Bit ``[b*8 + j]`` of a bank word is beat ``b``,
DQ ``8k + j`` (bank 4: DQ ``32 + j``).

A READ burst with store index ``x`` compares half-burst 0 against store entry
``x`` and half-burst 1 against entry ``x + 1`` (modulo 256). A WRITE burst with
index ``x`` sends two PRBS half-bursts and stores them at ``x`` and ``x + 1``.

Each partition has a PRBS-31 generator (x^31 + x^28 + 1) that produces the
stream ``d[m] = d[m-28] xor d[m-31]``. Writing ``PRBS_SEED`` sets
``d[m-31+i] = seed[i]`` for the next 31 bits before the next half-burst, so the
next half-burst is bits ``d[m]`` to ``d[m+319]``, in half-burst bit order. Each
generated half-burst advances the stream by 320 bits. The reset seed is
``31'h7fffffff``. A seed of 0 gives all-zero data.

Sequence store
--------------

The sequence holds 32 entries of 64 bits. A run dispatches entries in order,
starting at entry 0, each to the lane of its pseudo-channel. A lane holds one
running and one waiting entry, so the next entry of another pseudo-channel
starts while a long loop runs. Dispatch stops at the first END or after
entry 31. The run is done when every lane is idle, every read has been
checked and every fail record has left its partition's record queue.

===========  =============================================================
Bits         Field
===========  =============================================================
``[1:0]``    operation: 0 END, 1 READ, 2 WRITE, 3 COMMAND
``[3:2]``    pseudo-channel
``[4]``      rank
``[7:5]``    first bank group
``[10:8]``   bank-group step, added modulo 8 for each burst
``[12:11]``  bank
``[23:13]``  first column, 16 added modulo 2048 for each burst
``[31:24]``  burst count minus 1
``[39:32]``  first store index, 2 added modulo 256 for each burst
``[53:40]``  COMMAND only: first CA word
``[63:54]``  COMMAND only: second CA word bits 9 to 0
===========  =============================================================

A COMMAND entry issues one command to its rank, with no data, and ignores the
count. It is held only by rule 1, for its rank and the bank group in
``[7:5]``, and sets none.

Registers
---------

Every register is 32 bits wide, at a word address. Only 32-bit transfers are
taken. A transfer with another size or an unaligned address gets an ERROR
response. Reads of unmapped addresses and of the write-only ``CLEAR``
registers return 0, and writes to unmapped addresses and to read-only
registers are ignored, all with an OKAY response. All registers are reset by
``rst_n``, none by ``hresetn``. Registers without a stated reset value reset
to 0.

====================  ======  ====  ===========================================================
Register              Offset  Type  Function
====================  ======  ====  ===========================================================
``ID``                0x000   RO    ``32'h4d544531``
``RUN_CONTROL``       0x004   RW    write bit 0 = 1 starts a run, bit 1 = 1 stops it; reads bit 0 running
``STATUS``            0x008   RO    bit 0 running, bit 1 done, bit 2 phase error (sticky)
``CLEAR``             0x00c   WO    bit 0 = 1 clears ``PREDICT_MISS``, ``LANE_STALLS`` and the phase error
``MUX_PATTERN``       0x010   RW    ``[7:0]`` subchannel A, ``[15:8]`` subchannel B, reset ``16'haaaa``
``WRITE_LATENCY``     0x014   RW    ``[5:0]`` WL, 16 to 40, reset 24
``REORDER_LIMIT``     0x018   RW    ``[2:0]`` half-bursts, 4 to ``REORDER_DEPTH``, reset ``REORDER_DEPTH``
``RANK_LATENCY0-3``   0x020   RW    one per pseudo-channel at 0x020 + 4n: ``[5:0]`` rank 0, ``[13:8]`` rank 1, 16 to 56, reset 24
``PREDICT_MISS``      0x030   RO    ``[15:0]`` subchannel A, ``[31:16]`` B, cycles whose valids differ from the prediction, saturating
``LANE_STALLS0-3``    0x040   RO    one per lane at 0x040 + 4n: ``[15:0]`` slots held by rule 3, ``[31:16]`` slots held by rules 1, 2, 4 and 5, saturating
``REORDER_BALANCE``   0x050   RO    ``[8n+7:8n]`` lane n, two's complement
``SEQUENCE``          0x100   RW    entry e at 0x100 + 8e (bits 31:0) and 0x104 + 8e (bits 63:32)
``STORE_ADDRESS``     0x200   RW    ``[7:0]`` index, ``[10:8]`` bank 0 to 4, ``[13:12]`` pseudo-channel
``STORE_DATA_LOW``    0x204   RW    bits 31:0 of the holding register
``STORE_DATA_HIGH``   0x208   RW    bits 63:32; a write also writes the holding register to the SRAM word
``PARTITION``         0x1000  RW    partition n at 0x1000 + 0x400n, its register r at + 4r
====================  ======  ====  ===========================================================

Writes to ``SEQUENCE``, ``STORE_DATA_HIGH``, ``MUX_PATTERN``,
``WRITE_LATENCY``, ``REORDER_LIMIT`` and ``RANK_LATENCY`` while a run is going
get an ERROR response and change nothing. A value outside a stated range is
taken as written and gives undefined traffic. ``MUX_PATTERN`` must have four
bits set in each byte. ``REORDER_LIMIT`` values above ``REORDER_DEPTH`` read
back as ``REORDER_DEPTH``. Starting a run clears the done bit. Stopping a run
ends issue at once, for the entry waiting in a lane as for the running one,
and the next run starts from entry 0; reads already issued are still
checked, and the run counts as going until it is done. Done does not wait for
write data to leave the port. If one write sets both bits, stop wins, and a start while a run is
going is ignored.

The phase-error bit is set when any partition's ``rank_phase`` differs from
the top's own ``clk_rank`` count.

Partition registers
~~~~~~~~~~~~~~~~~~~

====================  ======  ====  ==========================================================
Register              Word    Type  Function
====================  ======  ====  ==========================================================
``DQ_MASK_LOW``       0x00    RW    DQ 0 to 31, a set bit leaves that DQ out of the compare
``DQ_MASK_HIGH``      0x01    RW    ``[7:0]`` DQ 32 to 39
``PRBS_SEED``         0x02    RW    ``[30:0]`` seed, a write reloads the generator
``CLEAR``             0x03    WO    any write clears counters, first-fail capture, drop count and record number
``CHECKED``           0x08    RO    half-bursts retired, missing ones included, saturating
``FAILED``            0x09    RO    failing half-bursts, missing ones included, saturating
``MISSING``           0x0a    RO    missing half-bursts, saturating
``DROPS``             0x0b    RO    ``[15:0]`` records dropped, saturating, ``[31]`` set by any drop, until a clear
``WINDOW_PEAK``       0x0c    RO    ``[3:0]`` largest window occupancy since the last clear; it follows the occupancy one ``clk_rank`` cycle late
``FIRST_FAIL``        0x10    RO    ``[31]`` valid, ``[8]`` missing, ``[7:0]`` store index
``FIRST_FAIL_MAP_L``  0x11    RO    per-DQ error map, DQ 0 to 31
``FIRST_FAIL_MAP_H``  0x12    RO    ``[7:0]`` DQ 32 to 39
``FIRST_FAIL_DATA``   0x18    RO    received data, word w at 0x18 + w, bits ``[32w+31:32w]``, w = 0 to 9
``ERROR_COUNT``       0x40    RO    DQ q at 0x40 + q, ``[15:0]`` failing half-bursts on that DQ, saturating
====================  ======  ====  ==========================================================

The first failing half-burst in issue order after a clear is captured with its
received data and error map. Later failures leave it unchanged. A missing
half-burst counts in ``FAILED`` and ``MISSING`` and not in ``ERROR_COUNT``; its
error map and data read 0.

Fail records
~~~~~~~~~~~~

Each failing half-burst gives one record, in issue order within a
pseudo-channel. Records of different pseudo-channels are merged in a free
order.

============  ====================================================
Bits          Field
============  ====================================================
``[63:56]``   record number of the partition, incremented for every record, dropped ones too; 0 for the first record after a reset or ``CLEAR``
``[55:54]``   pseudo-channel
``[53]``      missing
``[52:45]``   store index
``[44:40]``   0
``[39:0]``    per-DQ error map, 0 for a missing half-burst
============  ====================================================

A partition queues four records. When its queue is full, a new record is
dropped and counted in ``DROPS``. The compare never stalls. The top takes a
partition's record at most on every other ``clk_rank`` edge and holds up to
five more for all four partitions (four queued and one offered at the port).
With ``fail_ready`` low, one failing partition keeps nine records before it
drops one when its failing half-bursts are two or more ``clk_rank`` cycles
apart, and six when they retire in consecutive ``clk_rank`` cycles. The gap
between two delivered record numbers of a partition, modulo 256, counts its
records dropped between them. ``DROPS`` counts every drop.

Partition ports
---------------

``mte_pc`` has one ``clk_host`` pin and makes ``clk_rank`` itself. Ports named
``clk_rank`` below are driven and sampled on ``clk_rank`` edges. At the top
they are driven by ``clk_host`` registers that change only on edges that are not
``clk_rank`` edges, and sampled by ``clk_host`` registers.

=======================  =====  ==========  ====================================================
Port                     Dir    Clock       Function
=======================  =====  ==========  ====================================================
``clk_host``             in                 clock
``rst_n``                in     clk_host    synchronous reset, active low
``rank_align``           in     clk_host    one-cycle pulse in cycle X makes cycle X + 2 a phase 0 cycle
``rank_phase``           out    clk_host    divider state, 1 in phases 1 and 3
``rd_valid``             in     clk_rank    a half-burst arrives
``rd_missing``           in     clk_rank    it was predicted but not returned
``rd_tag[7:0]``          in     clk_rank    its store index
``rd_order[3:0]``        in     clk_rank    its issue order within the pseudo-channel, modulo 16
``rd_data[319:0]``       in     clk_rank    received data
``exp_data[319:0]``      in     clk_rank    expected data of the same half-burst
``rd_fail``              out    clk_rank    high one ``clk_rank`` cycle for each failing half-burst
``reorder_release``      out    clk_rank    high one cycle for each half-burst that leaves the window after waiting
``wr_req``               in     clk_rank    request one PRBS half-burst
``wr_valid``             out    clk_rank    the half-burst, one ``clk_rank`` cycle after its request
``wr_data[319:0]``       out    clk_rank    PRBS half-burst
``reg_sel``              in     clk_rank    one-cycle register request
``reg_write``            in     clk_rank    write
``reg_addr[7:0]``        in     clk_rank    register word
``reg_wdata[31:0]``      in     clk_rank    write data
``reg_ack``              out    clk_rank    one cycle after the request
``reg_rdata[31:0]``      out    clk_rank    read data, with ``reg_ack``
``record_valid``         out    clk_rank    a record is offered
``record_data[63:0]``    out    clk_rank    the record, bits 55:54 are 0
``record_ready``         in     clk_rank    the record is taken on an edge with both high
``scan_mode``            in     static      bypasses the divider with ``clk_host``
``scan_en``              in     scan_clk    shift enable
``scan_in[3:0]``         in     scan_clk    chain inputs
``scan_out[3:0]``        out    scan_clk    chain outputs, tied low in the RTL
=======================  =====  ==========  ====================================================

``rd_valid`` and ``rd_data`` of one half-burst, and ``exp_data`` from the
store, arrive on the same ``clk_rank`` edge. ``rd_fail`` rises on the next
``clk_rank`` edge after that one. In the same way, a request on ``wr_req`` or
``reg_sel`` is taken on the ``clk_rank`` edge that samples it high, and
``wr_valid`` or ``reg_ack`` rises on the next ``clk_rank`` edge. A register
write takes effect on the ``clk_rank`` edge after the one that takes it.

For a ``rank_align`` pulse in cycle X, ``clk_rank`` and ``rank_phase`` are free
in cycle X + 1. Give ``rank_align`` only while ``rst_n`` is low.

While ``rst_n`` is low, the partition takes no request on ``rd_valid``,
``wr_req`` or ``reg_sel``, and ``rd_fail``, ``reorder_release``, ``wr_valid``,
``reg_ack`` and ``record_valid`` are 0 from its first ``clk_rank`` edge in
reset. The first half-burst after the reset starts the stream of the reset
seed.

With ``scan_mode`` 1 the divider is bypassed, so every edge at the partition's
``clk_host`` pin is a ``clk_rank`` edge, and the rules above hold in
``clk_host`` cycles.

Resets
------

``rst_n`` is synchronized to ``clk_host``. When the synchronized reset is
released, ``rank_align`` pulses once, which sets the four partition dividers
and the top's ``clk_seq`` divider to phase 0 on the same edge, the second one
after the pulse. The core then
stays in reset for 16 more cycles, so every ``clk_rank`` and ``clk_seq``
register sees reset on several of its own edges. ``rst_n`` must be low for at
least 8 ``clk_host`` cycles. The first AHB access to a core register can start
once the core reset has ended, which is at most 24 ``clk_host`` cycles after
``rst_n`` rises, plus 5 ``hclk`` cycles for the bridge's synchronizers. An
access before that gets ERROR.

``hresetn`` is synchronized to ``hclk`` and must be low for at least 4 ``hclk``
cycles. As AHB-Lite requires, the master drives IDLE transfers while
``hresetn`` is low.

=====================  ==========================================================  ==========================================================
Port group             ``rst_n`` low, core in reset                                  ``hresetn`` low alone
=====================  ==========================================================  ==========================================================
PHY outputs            chip selects high, CA, write data and enables 0,             unchanged, traffic goes on
                       ``dfi_rd_fail`` 0
PHY inputs             ignored                                                      unchanged
AHB                    every access gets ERROR once ``hresetn`` is high            ``ahb_hreadyout`` high, ``ahb_hresp`` 0, ``ahb_hrdata`` 0,
                                                                                     no transfer taken
Fail record port       ``fail_valid`` 0, queued records are lost                    unchanged
Registers              reset values, the run stops                                  unchanged
=====================  ==========================================================  ==========================================================

Both resets pass two-flop synchronizers and no register resets
asynchronously, so the states above hold some cycles after a reset falls: the
PHY outputs, ``dfi_rd_fail`` and ``seq_phase`` from the fourth ``clk_host``
edge after ``rst_n`` falls, ``fail_valid`` from the first ``clk_seq`` edge
after the third (at the latest the seventh ``clk_host`` edge, the eighth at
power-up), and the AHB outputs from the third ``hclk`` edge after ``hresetn``
falls. Bench test ``resets`` checks these bounds with ``rst_n`` falling in
phase 3 cycles, during full-rate writes and during failed reads with a record
waiting, and with ``hresetn`` falling during an AHB read. It does not check
``fail_valid``'s bound for a fall in another phase or at power-up.

After ``hresetn`` rises, ``ahb_hreadyout`` stays low until the bridge's
synchronized acknowledge is low, so an access cut by the reset cannot complete
with stale data. A core reset during an AHB access ends that access with an
ERROR response. After either reset ends, an access in the first cycle is
taken normally.

``seq_phase`` is 0 while the core is in reset.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or says that the order is free. The sections above already settle
settings written while a run is going, start and stop in one write, reads to
the two ranks of a pseudo-channel, and fail records of different
pseudo-channels.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - ``STORE_ADDRESS`` or ``STORE_DATA_LOW`` written while a run is going
     - Taken. They load only the holding register, and no SRAM word is
       written.
   * - An AHB store word and a WRITE of the same store entry
     - The entry holds whichever was written last. They never meet in one
       run, because ``STORE_DATA_HIGH`` gets ERROR while the run is going and
       done is set only after every WRITE of the run has reached the store. A
       word written after done replaces the run's data, and a WRITE replaces a
       word written before its run.
   * - A READ and a WRITE of the same store entry in one lane
     - The READ is compared against the entry as the WRITEs issued before it
       left it, and never against a WRITE issued after it. Issue rules 4 and 5
       hold bursts to keep this order.
   * - Two WRITEs of the same store entry
     - The entry holds the one issued later. The index alone selects the
       entry, so if the two WRITEs go to different DIMM addresses, a READ of
       either address is compared against the later data. You keep one store
       index for each address that you read back.
   * - Sequence entries of the same pseudo-channel
     - The lane runs them in sequence order. An entry issues its first burst
       in the slot after the last burst of the one before, unless an issue
       rule holds it or it has not been dispatched yet. The issue rules apply
       across entries. The dispatcher serves the sequence in order, one entry
       a slot at most: counting the first slot in which the run is going as
       slot 0, it delivers entry 0 to its lane in slot 1, and an entry
       issues no earlier than the slot after its delivery. An entry whose
       lane already holds a running and a waiting entry stops dispatch for
       every lane, and is delivered in the slot after the lane's running
       entry issues its last burst. While another lane holds a running and a
       waiting entry, an entry can therefore start several tens of slots
       after the one before it.
   * - The two pseudo-channels of one subchannel
     - Each has its own command phases, beats, store and partition, and both
       can issue in the same cycle. ``dfi_rd_fail[s]`` is high in every cycle
       in which the two-cycle pulse of either one is high, so failing
       half-bursts of both in the same cycle give one pulse.
   * - A register write cut by ``hresetn``
     - The write is taken whole or not at all, and which one is free. The
       registers never take other data or another address from it. A read
       cut by ``hresetn`` changes nothing.
   * - ``PRBS_SEED`` written while the pseudo-channel issues WRITEs
     - The new seed starts before one of the half-bursts, and which one is
       free. The port and the store still carry the same half-burst, so the
       checks are not disturbed, but you only know the data at the DIMM if you
       write the seed between runs.
   * - ``DQ_MASK_LOW`` or ``DQ_MASK_HIGH`` written while reads of the
       pseudo-channel arrive
     - The new mask applies from one half-burst on, and which one is free.
   * - A partition ``CLEAR`` while half-bursts retire
     - The clear acts on one ``clk_rank`` edge. A half-burst that retires on
       that edge is left out of the counters and the capture, and a record
       made on it keeps its number from before the clear. Later half-bursts are
       counted from 0, and the first failing one is captured. Which half-burst
       is the first after the clear is free.
   * - The top's ``CLEAR`` while stalls or prediction misses are counted
     - A count in the slot of the clear is lost, and which slot that is is
       free.

Scan mode
---------

With ``scan_mode`` 1, ``scan_clk`` clocks every register, the dividers are
bypassed, and clock gates are enabled by ``scan_en``. At the top's ports,
functional behaviour is defined only with ``scan_mode`` and ``scan_en`` at 0.
At the partition's ports, the cycle rules hold with ``scan_mode`` 1 as well, as
given under Partition ports.
