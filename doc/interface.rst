=====================
Alphorn-MRG interface
=====================

This is what you see at the ports and registers of ``alphorn_mrg``. All ports are packed vectors,
bit 0 is the least significant bit, and the parameter ``LANES`` changes no port. How the block
builds its lists and when a hypothesis depends on a commit is given in the Alphorn-MRG
specification (List building rules, Hypothesis lifecycle).

On each valid/ready port a transfer happens at a rising edge of the port's clock at which valid
and ready are both 1. Once a sender raises valid, it keeps valid high and the data stable until the
transfer. This holds for you and for the block. The block's ready and valid outputs come from
registers and depend combinationally on no input but their domain's reset pin (see `Resets`_).

Ports
=====

=================  ====  =====  ========  ==========================================================
port               dir   width  clock     function
=================  ====  =====  ========  ==========================================================
``clk``            in    1                core clock, 1.5 GHz
``axi_clk``        in    1                750 MHz, divided from ``clk``, rising with every second
                                          ``clk`` rising edge
``sns_clk``        in    1                25 MHz sensor reference, asynchronous
``rst_n``          in    1      clk       core reset, active low
``axi_rst_n``      in    1      axi_clk   register reset, active low
``pix_rst_n``      in    1      clk       pass-through reset, active low
``hyp0_valid``     in    1      clk       hypothesis request
``hyp0_ready``     out   1      clk
``hyp0_data``      in    48     clk
``hyp1_*``                      clk       second hypothesis port, as ``hyp0``
``cmt_valid``      in    1      clk       commit beats
``cmt_ready``      out   1      clk
``cmt_last``       in    1      clk       last beat of a commit
``cmt_data``       in    128    clk
``lst0_valid``     out   1      clk       lists from lanes 0 to LANES/2-1
``lst0_ready``     in    1      clk
``lst0_data``      out   416    clk
``lst1_*``                      clk       lists from lanes LANES/2 to LANES-1, as ``lst0``
``col_valid``      in    1      clk       collocated records
``col_ready``      out   1      clk
``col_last``       in    1      clk       last record of a set
``col_data``       in    64     clk
``s_axi_aw*``      in    1, 12  axi_clk   ``awvalid``, ``awaddr[11:0]``, ``awprot[2:0]`` (ignored),
                                          ``awready`` out
``s_axi_w*``       in    1, 32  axi_clk   ``wvalid``, ``wdata[31:0]``, ``wstrb[3:0]``, ``wready``
                                          out
``s_axi_b*``       out   1, 2   axi_clk   ``bvalid``, ``bresp[1:0]`` (always OKAY), ``bready`` in
``s_axi_ar*``      in    1, 12  axi_clk   ``arvalid``, ``araddr[11:0]``, ``arprot[2:0]`` (ignored),
                                          ``arready`` out
``s_axi_r*``       out   1, 32  axi_clk   ``rvalid``, ``rdata[31:0]``, ``rresp[1:0]`` (always OKAY),
                                          ``rready`` in
``droop_alarm``    out   1      none      the sensor's droop pin through buffers, at most 150 ps
``scan_en``        in    1                scan shift enable
``test_mode``      in    1                test mode (clock gates open, reset synchronizers bypassed)
``scan_in``        in    32               scan chain inputs, connected by the scan flow
``scan_out``       out   32               scan chain outputs, 0 until the scan flow connects them
``pix_n_valid``    in    1      clk       pass-through input (north)
``pix_n_ready``    out   1      clk
``pix_n_data``     in    256    clk
``pix_s_valid``    out   1      clk       pass-through output (south)
``pix_s_ready``    in    1      clk
``pix_s_data``     out   256    clk
=================  ====  =====  ========  ==========================================================

Formats
=======

Motion record (64 bits)
-----------------------

=====  =============================================================================
bits   field
=====  =============================================================================
12:0   ``mv0x``, list 0 horizontal, signed, 1/16 pel
25:13  ``mv0y``
38:26  ``mv1x``
51:39  ``mv1y``
54:52  ``ref0``, list 0 reference index
57:55  ``ref1``
59:58  ``dir``: 0 not inter (intra or not yet coded), 1 list 0, 2 list 1, 3 both
62:60  ``bcw``, BCW index
63     ``hpel``, half-pel filter flag
=====  =============================================================================

A record is canonical when the vector and reference index of an unused list are zero and a record
with ``dir`` = 0 is all zero. The block sends only canonical records. Records you send on the
commit and collocated ports must be canonical (the block does not check). Two records have the same
motion when bits [59:0] are equal.

Hypothesis request (48 bits)
----------------------------

=====  =============================================================================
bits   field
=====  =============================================================================
9:0    ``tag``, your identifier, returned in the list header
14:10  ``x``, CU left edge in 4-sample units inside the CTU (0 to 31)
19:15  ``y``, CU top edge in 4-sample units (0 to 31)
22:20  ``lw`` = log2(width) - 2 (0 to 5)
25:23  ``lh`` = log2(height) - 2 (0 to 5)
28:26  ``qt_depth`` (not read by the block)
31:29  ``mtt_depth`` (not read by the block)
36:32  ``avail``, neighbours assumed coded: bit 0 B1, bit 1 A1, bit 2 B0, bit 3 A0, bit 4 B2
47:37  reserved, send 0 (ignored)
=====  =============================================================================

A request with x + w > 32 or y + h > 32 (w = 1 << lw, h = 1 << lh), a 4x4 CU, or lw or lh above 5 is
illegal. The block does not check, and its behaviour after one is undefined.

Commit beat (128 bits)
----------------------

=======  ===========================================================================
bits     field
=======  ===========================================================================
1:0      ``kind``: 0 CU, 1 release, 2 CTU end, 3 reserved (no effect)
11:2     ``slot``, from the list header: the winner (kind 0) or the released hypothesis
         (kind 1)
16:12    ``x`` of the CU (kind 0)
21:17    ``y``
24:22    ``lw``
27:25    ``lh``
32:28    ``ctu_x`` of the next CTU (kind 2), 0 to 31
38:33    ``ctu_y`` of the next CTU (kind 2), 0 to 63
63:39    reserved, send 0
127:64   motion record of the CU (kind 0)
=======  ===========================================================================

A beat's fields that its kind does not use are ignored. A commit is the beats up to and including
the one with ``cmt_last`` = 1. A commit usually holds
the CUs of the winning split, and release beats can join it or form a commit of their own. A commit
holds at most 16 CU beats, because the dependence search keeps 16 rectangles. The block does not
check this, and with more CU beats the hypotheses that depend only on the 17th and later
rectangles get no rebuilt list. A CTU-end beat must be a commit of its own. Commits are numbered from 1 after a core reset, counting only
those with at least one CU beat, and the number advances at the last beat.

List word (416 bits)
--------------------

===================  ===============================================================
bits                 field
===================  ===============================================================
9:0                  ``tag`` of the request
19:10                ``slot``
27:20                commit count: the list reflects all commits up to this number
                     (modulo 256)
28                   ``rebuilt``: 1 if the list was built for a dependence
30:29                build sequence of the slot (modulo 4), one more for each dependence
31                   0
32+64k+63 : 32+64k   candidate k, k = 0 to 5 (candidate 0 at 95:32, candidate 5 at 415:352)
===================  ===============================================================

Collocated records
------------------

``col_data`` is one motion record of the collocated picture at 8x8 granularity. A set is 512
records: 256 for the CTU about to be processed, in raster order inside the CTU
(index = cy*16 + cx, with cx and cy 0 to 15 in 8-sample units), then 256 for the CTU to its right
in the same order, all zero beyond the picture. ``col_last`` is 1 on the 512th record.

Hypothesis ports
================

Each port has a three-place input buffer, and ``hypN_ready`` is high when the buffer has room. A
hypothesis is live from the edge that transfers its request. Requests leave a buffer in order, each
when its region (the 16x16 luma area containing the CU's origin) has a free slot. A slot is free
when its hypothesis has ended and none of its lists is left in the block but a word presented at a
port. A request accepted after a
commit's last beat leaves its buffer only once the block has started that commit's dependence
search, and a request of the next CTU only once the CTU end has been carried out. The slot number
({region, index}) comes back in the list header, and the block's choice of index is free.

You must keep at most 16 live hypotheses per region. You must not hold ``lst0_ready`` or
``lst1_ready`` low until a request is accepted, because a slot is freed only when its lists have
reached an output register. Send the requests of a new CTU after the CTU-end beat that starts it
has been accepted. While the current CTU's collocated set is incomplete, requests can wait in the
input buffers, so ``hyp0_ready`` and ``hyp1_ready`` can stay low until ``col_last``.

Commit port
===========

Beats are taken in order, one per transfer, and a commit may have gaps between its beats.
``cmt_ready`` goes low while the block's field writes or searches are busy and never depends on
``lst0_ready`` or ``lst1_ready``, so you may hold the list ports until a commit has been accepted.
It also goes low while losers that a search has found wait to be ended, so that the ends named by
release beats do not hold them up. It falls two cycles after the search finds its first loser and
rises one cycle after the last loser has ended.

=============  ====================================================================================
beat           effect at the edge that accepts it
=============  ====================================================================================
CU (0)         ends the named hypothesis (the winner) and the other live hypotheses whose origin
               lies inside the rectangle (the losers), writes the motion, updates the next history
               table if ``dir`` != 0. After the commit's last beat each live hypothesis with a
               neighbour inside one of the commit's rectangles gets a rebuilt list
release (1)    ends the named hypothesis
CTU end (2)    ends all live hypotheses, also those waiting in an input buffer, and starts the
               next CTU at (``ctu_x``, ``ctu_y``)
reserved (3)   nothing (``cmt_last`` still ends the commit)
=============  ====================================================================================

Name a slot in a CU or release beat only while its hypothesis is live. The block does not check
this, and a stale slot number can end a later hypothesis in the same slot. A hypothesis that
overlaps a committed CU with its origin outside it is not ended, so release it. If two CU beats of
one commit overlap, the later beat's motion is kept.

List ports
==========

Lists come in any order and on either port. A list is never offered for a hypothesis that a beat
accepted at or before the edge at which the list would enter the port's output register ended. A
list already in the output register stays, and ``lstN_valid`` stays high with the word unchanged
until you take it (only a core reset withdraws it). After a hypothesis has ended, the only list of
it that can still arrive is a word presented on ``lst0`` or ``lst1`` at the ending edge and not
taken at it. Discard such a word. You may use the tag again once it has been taken.

Each port has a skid register in front of its output register, and ``lst0_ready`` and
``lst1_ready`` drive only the registers of their own port.

For each live hypothesis count the commits of which it is a dependant (the Alphorn-MRG
specification, Hypothesis lifecycle). Its final list has a build sequence equal to that number
modulo 4 and a commit count at least the number of its last such commit and at least the count at
its request. The final list always comes unless the hypothesis ends first. Older lists of the same
hypothesis can come before it, after it on the other port, or not at all.

Collocated port
===============

The collocated store has two halves. The first set after a core reset goes into half 0 and belongs
to the first CTU, and each later set goes into the other half. ``col_ready`` is low while both
halves are in use, that is, while the half to be filled still belongs to the current CTU, so the
block takes one set ahead. A CTU-end beat switches the current CTU to the other half and
frees the first. ``col_ready`` rises again when the CTU-end sequence has finished, about 20 cycles
after the CTU-end beat reaches the head of the commit unit, later while earlier commits are still
written or searched. While the current CTU's set is not complete, the block dispatches no
hypothesis. A set whose CTU ends before the set is complete is still taken into its half, and it
never serves a later CTU. The block keeps count of up to 2,048 CTU ends ahead of the completed sets.

Pass-through
============

A beat that crosses ``pix_n`` at edge t can cross ``pix_s`` at edge t + 2 at the earliest. With
``pix_s_ready`` high the bus carries one beat per cycle, and under any back-pressure it loses,
duplicates and reorders nothing. Up to four beats can be inside. ``pix_n_ready`` is a register.

Registers
=========

The registers sit in the ``axi_clk`` domain, 32 bits wide at byte addresses [11:0]. A write changes
only the bytes whose ``wstrb`` bit is 1. An unmapped address reads 0 and ignores writes, and bits
outside the listed fields read 0 and ignore writes. ``bresp``
and ``rresp`` are always OKAY. The slave handles one write and one read at a time. A write takes
effect after its address and data have both been accepted and before ``bvalid`` rises.

======  ====================  ======  ==========  ===============================================
addr    name                  access  reset       fields
======  ====================  ======  ==========  ===============================================
0x000   ID                    RO      0x4D524701  identifier
0x004   CTRL                  W       0           [0] ``pic_load``: write 1 to load the picture
                                                  configuration into the core, reads 0
0x008   PIC_SIZE              RW      0x04380780  [12:0] width, [28:16] height, luma samples
                                                  (width at most 4096)
0x00C   SLICE                 RW      0x00000119  [0] ``slice_b``, [1] ``col_from_l0``,
                                                  [2] ``no_backward_pred``, [3] ``tmvp_enable``,
                                                  [7:4] ``num_ref_l0``, [11:8] ``num_ref_l1``
                                                  (1 to 8)
0x010   POC_CUR               RW      0x00000008  [15:0]
0x014   POC_COL               RW      0x00000010  [15:0]
0x018   POC_TARGET            RW      0x000C0004  [15:0] list 0 reference 0, [31:16] list 1
                                                  reference 0
0x020   COL_REF_POC_0 to _7   RW      see below   at 0x020 + 4k: [15:0] collocated list 0
                                                  reference k, [31:16] list 1 reference k
0x040   SENSOR_CTRL           RW      0           [0] enable, [13:8] trim
0x044   SENSOR_STATUS         RO                  [9:0] last code, [16] code valid (a code
                                                  captured since the AXI reset), [17] droop
0x048   STATUS                RO                  [0] scale table ready, [1] core in reset,
                                                  [26:16] live hypotheses that hold a slot
                                                  (a request still waiting in an input
                                                  buffer is not counted)
0x04C   LIST_COUNT            RO      0           lists delivered on both ports
0x050   REBUILD_COUNT         RO      0           delivered lists with ``rebuilt`` = 1
0x054   COMMIT_COUNT          RO      0           commits with at least one CU beat
======  ====================  ======  ==========  ===============================================

COL_REF_POC_k resets to 12 - 4k in [15:0] and 20 + 4k in [31:16], as 16-bit two's complement
(0x0014000C for k = 0, 0x0030FFF0 for k = 7). POC values are signed.

The three counters are 32 bits, wrap, count in the core domain and are cleared by a core reset. The
register bank samples STATUS and the counters at every ``axi_clk`` edge, and a read returns the
sample of the edge before its ``rvalid`` rises. A read whose ``rvalid`` rises at least 5 ``clk``
cycles after the counted event includes it. LIST_COUNT and REBUILD_COUNT count a list at the ``clk``
edge of its transfer, COMMIT_COUNT counts a commit at the edge that closes the cycle in which its
last beat reaches the head of the commit unit, and the live count of STATUS follows the slot table,
which counts a slot at its allocation and drops it one cycle after the slot operation that ends it
(so 6 cycles for an end by name). A loser's slot operation comes from its commit's search, which
starts at the commit's last beat and reads one slot group a cycle, later while it waits for the
slot operation port or the evaluators. A loser therefore stays in the count from its CU beat until
the search has read its group, and the losers of a commit's earlier beats until the last beat's
search reaches them; the block keeps no fixed bound on that lag (a read over back-to-back commits of
4x8 losers counted up to 63 of them). A loser gets no list and no rebuild after its beat. ``pic_load`` copies all picture registers (0x008 to 0x03C) into the core
at one core clock edge, the second ``clk`` edge after the edge at which ``bvalid`` of the CTRL write
rises, and restarts the scale table (STATUS bit 0 low until it is complete). Writes to these
registers without a later ``pic_load`` do not reach the core. After a core reset the core holds the
register reset values and computes the scale table once, so a bench can run without register writes.

The sensor's enable pin follows SENSOR_CTRL bit 0. The trim pins take the trim field at edges at
which the enable pin is 0, so set the trim with enable 0. While ``test_mode`` is 1 both hold.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two hypothesis ports in one cycle
     - Both transfers happen if both readies are high, and both hypotheses are live from that
       edge. If their regions have room, both get slots, in the same cycle unless the two slots
       fall in one descriptor bank. If both wait for one free slot of the same region, the
       ``hyp0`` request takes it and the ``hyp1`` request waits.
   * - request and commit beat at one edge
     - The request counts as accepted after the beat. It is not a loser or dependant of that beat,
       and its first list reflects the commit.
   * - commit against dispatch
     - A hypothesis ended by a beat is never dispatched after the edge that accepts the beat. Its
       lists not yet in an output register are purged. A word presented at that edge stays.
   * - commit against a list in flight
     - A dependant's lists that have not reached an output register are purged, and its rebuilt
       list follows. A word already presented stays, and the rebuilt list comes after it on the same
       port or at any time on the other.
   * - commit against a first list
     - The first list of a hypothesis whose request is accepted after a commit's last beat, or at
       the same edge, reflects that commit.
   * - field write against a fill or stream
     - A fill or streamed read at or after the edge of a commit's field write delivers the new
       record. A context that a CU beat's rectangle touches is retired, or emptied while it is
       being filled, so no later list reads an older record from it.
   * - dependence against dispatch
     - If the search marks a hypothesis for a rebuild at the edge that dispatches its list, the
       rebuild is kept and the dispatched list is purged.
   * - release of a slot whose list is at the port
     - The presented word stays and is delivered, and lists behind it are purged. The slot can be
       given to a new request at once, and the word keeps its own tag.
   * - CTU end with live hypotheses
     - All end, including requests waiting in the input buffers. Words presented at that edge are
       still delivered. A request accepted at the same edge belongs to the next CTU. The next
       CTU's hypotheses are dispatched once its collocated set is complete.
   * - collocated set timing
     - A set can arrive at any time while ``col_ready`` is high. A set that is still incomplete
       when its CTU starts holds dispatch until ``col_last``.
   * - two lists of one hypothesis
     - On one port they come in build order. On the two ports the order is free.
   * - AXI write against the core
     - The core sees register writes only through ``pic_load``. The lanes and the scheduler keep
       the old configuration until the new scale table is complete (STATUS bit 0), and no
       hypothesis is dispatched in between. A list in flight may use either configuration, and
       all its candidates use the same scale table and slice fields. Set it between pictures.
   * - AXI read and write of one register
     - If the read is accepted before ``bvalid`` of the write, it returns the old or the new value.
       Reads accepted after ``bvalid`` return the new value.
   * - sensor code against a status read
     - The read returns one whole captured code, the old or the new one.
   * - descriptor banks
     - Each bank serves one access a cycle, with priority in this order: intake writes older than a
       running search, descriptor updates, search reads, the other intake writes, then dispatch
       reads. Each bank has one write place, and a request leaves its input buffer only when the
       place of its slot's bank is free, so ``hypN_ready`` falls once writes wait and the buffer
       is full.

Resets
======

A reset pin closes its domain's ports (ready and valid outputs 0) as soon as it falls, between
clock edges too. It also passes a two-flop synchronizer whose second flop resets the domain and
keeps the ports closed until the domain leaves reset. Hold a reset pin low for at least 4 cycles of
its clock with the clock running.

=========================  =====================================================================
event                      cycle
=========================  =====================================================================
pin falls in cycle k       the ports fall with the pin. A transfer can still happen at edge
                           k+1 if the pin fell late in cycle k, and none happens from edge
                           k+2 on.
pin rises in cycle m       the ports stay low until the domain leaves reset after edge m+2
                           (m+3 at most), and a transfer at the next edge is accepted.
=========================  =====================================================================

Only transfers at the port count. Whatever the domain took or held before its reset is cleared,
and a word that you still hold is offered again after the reset. While ``rst_n`` is low the masters
of ``hyp0``, ``hyp1``, ``cmt`` and ``col`` may drop valid. A word still held when the ports open is
taken as a new transfer, so drop a held CU or release beat, whose slot the reset ended. ``axi_rst_n`` is the interface
reset of the AXI4-Lite port, so your master must be reset with it and drive no valid while it is
low.

After a reset the ready outputs of the domain are 1 from its first cycle out of reset (``col_ready``
for the first set into half 0), and its valid outputs are 0.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - reset alone
     - ports closed
     - what happens
   * - ``rst_n``
     - ``hyp*``, ``cmt``, ``lst*``, ``col``
     - All hypotheses, lists and descriptors are dropped, including presented words, and the
       history tables and counters are cleared. The CTU position returns to 0,0, the collocated
       store waits for a first set into half 0, and the core's configuration returns to the
       register reset values (set ``pic_load`` again to restore yours). Registers, sensor and
       pass-through are unaffected.
   * - ``axi_rst_n``
     - ``s_axi_*``
     - A transaction in progress is lost without a response, and the registers return to their
       reset values. The core keeps its configuration until the next ``pic_load``, and lists in
       flight are unaffected. The sensor's enable pin falls at the first reset edge, its trim
       goes to 0 one cycle later, and SENSOR_STATUS shows no valid code until a new one is
       captured.
   * - ``pix_rst_n``
     - ``pix_n``, ``pix_s``
     - Both relay stations empty, and beats inside them are lost. The core and the registers are
       unaffected.

In ``test_mode`` the synchronizers pass the pins straight through.
