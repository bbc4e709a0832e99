=========================
Alphorn-MRG specification
=========================

Alphorn-MRG builds VVC merge-candidate lists ahead of the encoder's mode decision. Mode
decision sends a hypothesis for every split shape and depth of a 128x128 CTU before it decides
any split, and the block answers each one with a six-entry merge list. When mode decision settles
a split, it sends the winning motion on the commit channel. The block then drops the hypotheses
that lost and rebuilds the lists that the new motion changed. The chip's thermal and droop sensor
sits inside the block, and the 256-bit reference-pixel bus passes through it from north to south.

The block is one flat level, ``alphorn_mrg``, on ASAP7 at 1.5 GHz. The parameter ``LANES`` sets the
number of build lanes, and the block delivers up to ``LANES``/8 lists per cycle, so with the default
of 8 lanes it delivers up to one list per cycle (see `Lane count`_). The ports, formats and
registers are given bit by bit in the Alphorn-MRG interface specification.

Normal operation
================

Before the first CTU of a picture you write the picture registers and set ``CTRL.pic_load``. After
a core reset the reset values are already loaded, so a bench can start without register writes.
You then send the collocated motion of the first CTU and of the CTU to its right (one set of 512
records) on the collocated port, and keep one set ahead from then on.

For each candidate CU you send a hypothesis request on ``hyp0`` or ``hyp1``. It carries your tag,
the CU's position and shape inside the CTU, and the neighbours that you assume coded. The block
stores the request in a descriptor slot and returns one list for it on ``lst0`` or ``lst1``. The
list header carries your tag, the slot, the number of commits that its context reflects, a rebuilt
flag and a build sequence. You need the slot to name the hypothesis later.

When you decide a split, you send its CUs as one commit, one CU beat (kind 0) each, with
``cmt_last`` on the last beat. A CU beat names the winning hypothesis's slot and carries the CU's
rectangle and motion. The block writes the motion into the CTU's motion field, ends the winner and
the hypotheses whose origin lies inside the rectangle (the losers), and after the last beat
rebuilds each live hypothesis that has a spatial neighbour inside one of the rectangles.

You end a hypothesis that you no longer need with a release beat (kind 1). Release beats can form a
commit of their own or travel with CU beats. A hypothesis that overlaps a committed CU without
having its origin inside it is not detected as a loser, and you must release it.

After the last commit of a CTU you send a CTU-end beat (kind 2) as a commit of its own, with the
position of the next CTU. All live hypotheses end, the history table moves on, the above line
and the left-column buffer take the CTU's edges, and the collocated store switches halves. Send the
next CTU's requests after the CTU-end beat has been accepted. CTUs must follow in raster order.

A rebuilt list reaches a list port at most 20 cycles after the last beat of its commit, when the
list ports are ready and no other rebuild waits. You keep, for each hypothesis, the list with the
newest build sequence (see `Which list is final`_).

List building rules
===================

These rules are exact. The reference model and the testbench are written from them, and the RTL
must match them bit for bit.

Configuration
-------------

The lanes use the core's copy of the picture configuration: picture width and height in luma
samples, ``slice_b``, ``col_from_l0``, ``no_backward_pred``, ``tmvp_enable``, ``num_ref_l0`` and
``num_ref_l1`` (1 to 8), and the POC values. ``CTRL.pic_load`` copies the registers into the core
and restarts the scale table, and a core reset restores the register reset values in the core.
The new table is built beside the one in use. The lanes and the scheduler switch to it and to
the new picture size and slice fields at one edge, after a cycle in which no lane is between
accepting a job and its last factor lookup. A lane takes the slice fields with its C0 read, so
the candidates of a list use one scale table and one set of slice fields.
The CTU position (``ctu_x``, ``ctu_y``) is 0,0 after a core reset and is set by each CTU-end beat
for the next CTU.

A motion record is canonical when the fields of an unused list (mv, ref) are zero and a record with
``dir`` = 0 is all zero. The block produces only canonical records, and commit and
collocated records must be canonical (the block does not check). Two records have the same motion
when bits [59:0] are equal.

Neighbour positions
-------------------

Positions are in 4-sample units relative to the CTU origin. A CU has origin (x, y), width
w = 1 << lw and height h = 1 << lh. Its spatial neighbours are:

====  ==================
B1    (x + w - 1, y - 1)
A1    (x - 1, y + h - 1)
B0    (x + w, y - 1)
A0    (x - 1, y + h)
B2    (x - 1, y - 1)
====  ==================

The record at a position (px, py) is read from:

* the motion field for 0 <= px, py <= 31 (a position not written in this CTU reads ``dir`` = 0),
* the above line for py = -1 and px >= 0, at picture column ctu_x*32 + px, which includes the
  above-right CTU's bottom row for px >= 32,
* the left-column buffer for px = -1 and 0 <= py <= 31 (the previous CTU's right column),
* the corner record for px = -1 and py = -1 (the above-left record),
* nothing for px >= 32 with py >= 0, or for py >= 32: such a record always reads ``dir`` = 0.

A neighbour is usable when its ``avail`` bit in the request is 1, its picture position
(ctu_x*128 + 4*px, ctu_y*128 + 4*py) lies inside the picture (0 <= X < width, 0 <= Y < height),
and the record read there has ``dir`` != 0. At the start of a CTU row the left column lies outside
the picture, and in the top CTU row the above row does.

Spatial candidates
------------------

The neighbours are checked in the order B1, A1, B0, A0, B2. A comparison is made only with a
neighbour that was usable.

* B1 is added if usable.
* A1 is added if usable and not the same motion as B1.
* B0 is added if usable and not the same motion as B1.
* A0 is added if usable and not the same motion as A1.
* B2 is added if usable, not the same motion as A1 or B1, and fewer than four of B1, A1, B0 and A0
  were added.

Temporal candidate
------------------

The list gets at most one temporal candidate, after the spatial ones and without pruning. There is
none when ``tmvp_enable`` is 0 or when w*h <= 2 (4x8 and 8x4 CUs).

* C0 (bottom right) is the collocated 8x8 block cx = (x + w) >> 1, cy = (y + h) >> 1. It is valid
  only if y + h < 32, ctu_x*128 + 4*(x + w) < width and ctu_y*128 + 4*(y + h) < height. A cx of 16
  or more selects block cx - 16 of the right CTU's half of the collocated set.
* C1 (centre) is the block cx = (x + (w >> 1)) >> 1, cy = (y + (h >> 1)) >> 1, always inside.
* The collocated record is C0's if C0 is valid and its ``dir`` != 0, else C1's if its
  ``dir`` != 0, else there is no temporal candidate.

The candidate is derived for target list X = 0, and also X = 1 in a B slice. The collocated list L
is 0 for ``dir`` = 1 and 1 for ``dir`` = 2. For ``dir`` = 3 it is X when ``no_backward_pred`` is 1,
else ``col_from_l0`` (L = 1 when ``col_from_l0`` is 1). The motion vector and reference index
``colRef`` of list L are taken, and each vector component m is scaled with
f = factor[X][L][colRef]::

    scaled = clip(-4096, 4095, sign(f*m) * ((|f*m| + 127) >> 8))

The record has ``dir`` = 1 in a P slice and 3 in a B slice (both lists from the same collocated
block), ref0 = ref1 = 0, bcw 0, hpel 0 and the unused list zero.

Scale factors
-------------

The scale table holds 32 13-bit factors, computed once per ``pic_load`` and once after a core
reset. For X and L in {0, 1} and r in 0 to 7, at index X*16 + L*8 + r::

    tb = clip(-128, 127, poc_cur - poc_target[X])
    td = clip(-128, 127, poc_col - poc_colref[L][r])
    f  = 256                                          if td = 0
    tx = (16384 + (|td| >> 1)) / td                  division truncates toward zero
    f  = clip(-4096, 4095, (tb*tx + 32) >> 6)         arithmetic shift

POC values are 16-bit signed, and their differences are taken at full precision before clipping.
The scheduler starts no job while the table is being computed (``STATUS`` bit 0 low).

History candidates
------------------

The block keeps a history table of up to five records at CTU granularity. The lists of a CTU use
the table as it stood at the CTU's start (the current table). Each CU beat with ``dir`` != 0
updates a second table (the next table) in beat order: an entry with the same motion as the new
record is removed, or else the oldest entry is removed if the table holds five, and the new record
is appended as the newest. At a CTU-end beat the next table becomes current. If the next CTU starts
a CTU row (next ``ctu_x`` = 0), both tables are emptied instead. A core reset empties both.

For i = 1 to n (n entries, i = 1 the newest), while the list has fewer than five entries, entry i
is added. For i <= 2 it is skipped if it has the same motion as the added A1 or the added B1
candidate.

Pairwise average
----------------

If the list has at least two and fewer than six entries, entries 0 and 1 (p0, p1) are averaged,
list by list. When both use list X, each vector component is the average of the two with
s = a + b (14 bits), s >> 1 for s >= 0 and (s + 1) >> 1 for s < 0 (rounding toward zero), and the
reference index is p0's. When one of them uses list X, its vector and reference index are taken.
When neither does, list X is unused. ``dir`` follows from the lists used, bcw is 0, and hpel is
p0's if p0 and p1 agree, else 0. The candidate is always added.

Zero candidates
---------------

numRef is ``num_ref_l0`` in a P slice and the smaller of ``num_ref_l0`` and ``num_ref_l1`` in a B
slice. For z = 0, 1, ... until the list holds six entries, a zero candidate is added with
ref = z if z < numRef, else 0. In a P slice it has ``dir`` = 1 and ref0 = ref, in a B slice
``dir`` = 3 and ref0 = ref1 = ref. Vectors, bcw and hpel are 0.

Hypothesis lifecycle
====================

Slots
-----

The block holds 1,024 descriptor slots. A slot number is {region, index}, where the region
(ry*8 + rx, with rx = x >> 2 and ry = y >> 2) is the 16x16 luma area that contains the CU's origin,
and the index is 0 to 15. You may keep at most 16 live hypotheses per region. A request for a full
region waits in its port's input buffer until a slot of that region is free, and the requests
behind it on the same port wait too. A slot is free once its hypothesis has ended and none of its
lists is left in the block but a word presented at a port. Such a word stays and is delivered with
its own tag while the slot serves a new request.

A hypothesis is live from the edge at which its request is accepted at the port, also while it
still waits for a slot, until it ends. It ends at the edge that accepts

* a CU beat that names its slot (it won),
* a release beat that names its slot,
* a CU beat whose rectangle contains its origin (x, y), other than its own (it lost),
* a CTU-end beat (all live hypotheses end).

A request accepted at the same edge as a beat counts as accepted after that beat. A beat affects
only hypotheses that were live at the edge that accepted it.

Lists
-----

Each live hypothesis gets a list. Lists of different hypotheses come in any order and on either
port. A list enters a port's output register only if it carries the slot's current build sequence,
and it is never offered for a hypothesis that a beat accepted at or before the edge at which the
list would enter the output register ended. A list already in the output register stays, and
``lstN_valid`` stays high with the word unchanged until it is taken. Once a hypothesis has ended,
the only list of it that can still arrive is one that was presented on ``lst0`` or ``lst1`` at the
ending edge and not taken at it.

Commits are numbered in order, counting only those with at least one CU beat. A commit count n in a
list header (modulo 256) means that the list's context reflects commits 1 to n, and
perhaps later ones too. The first list of a hypothesis reflects all commits accepted before its
request.

Dependence and rebuild
----------------------

After the last beat of a commit, a hypothesis H is a dependant of the commit when H is still live
and one of its five spatial neighbour positions lies inside the rectangle
[xR, xR + wR) x [yR, yR + hR) of one of the commit's CU beats. Each dependence increments H's
build sequence (modulo 4) and schedules one list with the rebuilt flag set and a commit count at
least the commit's number. This holds also when H's earlier list has not been dispatched yet, or
when H still waits for a slot. Two dependences before the rebuild is dispatched give one list with
the newer sequence. An older list that has not reached a port's output register is purged. A
request accepted between two beats of one commit is a dependant of it when a neighbour lies in any
of its CU rectangles, the earlier beats' included. It can lose only to beats accepted after it.

Which list is final
-------------------

Mode decision knows from the rule above how many commits each hypothesis depends on. The final
list of a hypothesis is the one whose build sequence equals that number (modulo 4) and whose commit
count is at least the number of its last such commit and at least the count at its request. It is
always delivered unless the hypothesis ends first. Older lists can come before it, after it on the
other port, or not at all.

A tag can be used again once its hypothesis has ended and any word of it presented at the ending
edge has been taken. Name a slot in a CU or release beat only while its hypothesis is live.

Units and pipeline
==================

=====================  =================  ========  =============================================
unit                   module             estimate  function
=====================  =================  ========  =============================================
build lane (x LANES)   ``mrg_lane``       3,700     reads its snapshot or takes streamed records,
                                                    builds one list every 8 cycles
list output            ``mrg_list_out``   10,000    skid registers, checks against beats and kills,
                                                    the two list ports
context hub            ``mrg_ctx_hub``    8,000     shared memory reads, row channels, fills,
                                                    streams, forwarding, left-column buffer
scheduler              ``mrg_sched``      9,000     slot table, descriptors, dispatch, loser and
                                                    dependant search
intake                 ``mrg_hyp_in``     1,500     two request ports with three-place buffers,
                                                    slot allocation
commit                 ``mrg_commit``     2,500     beat decode, field writes, history, CTU end
collocated input       ``mrg_col_in``     800       collocated port into the two halves
relay station (x2)     ``mrg_relay``      900       pass-through stations
scale factors          ``mrg_scale``      1,350     the 32 factors, one sequential divider, the
                                                    table in use and the one being built
registers              ``mrg_csr``        1,900     AXI4-Lite slave, configuration, status, counters
sensor interface       ``mrg_sensor_if``  150       code capture, trim and enable, droop buffers
=====================  =================  ========  =============================================

Lanes 0 to ``LANES``/2 - 1 feed ``lst0``, the others ``lst1``. The slot table holds five 16-bit
words per region, 5,120 flops in all: live bits, dispatch-pending bits, the bits of large CUs that
wait for their stream, the bits of the slots that the running search judges, and the bits of slots
whose descriptor limits their losses to the later beats of a commit (see `Commits and the
search`_). The build
sequence and the rebuild mark of a slot are kept in its descriptor. The lists in flight are tracked
per lane in two entries, one for the job that the lane reads and one for the list that it holds,
each with the slot, the build sequence and the CU origin. A lane takes a job only while it holds at
most one list, so the entries cannot overflow.

Lane count
----------

``LANES`` is even and lies between 8 and 16, and its default is 8. The sign-off's size bar is
165,000 synthesized cells. At 8 lanes the block lies below it, and at 16 lanes it would be far over
it. The cause is the scheduler, which is far over its estimate (see `Units and pipeline`_), and not
the lanes. The figures below are standard-cell counts after synthesis of commit 70e62a7, the block
by the layout flow's synthesis and each unit alone by ``make unit-timing``.

==================  ========  ===========================
synthesized         lanes     cells
==================  ========  ===========================
block               8         161,769 (37,464 um2 with the macros)
scheduler alone     8         68,819
scheduler alone     16        76,658
context hub alone   16        23,768
one build lane      any       5,520
==================  ========  ===========================

With 8 lanes the block has 28 SRAM macros, 20 shared and 8 snapshots. ``lst0`` takes lanes 0 to 3
and ``lst1`` lanes 4 to 7, and the lane array is two rows of four tiles.

Intake and descriptors
----------------------

Each request port has a three-place input buffer with a registered ready. A request leaves its
buffer when its region has a free slot and the descriptor bank of that slot can take the write. A
request accepted after a commit waits until that commit's search has started, and a request of the
next CTU waits until the CTU end has been carried out. When both buffers hold a request for a
region with one free slot, the ``hyp0`` request takes it. The descriptor is written into one of
four descriptor banks, which have one write place each. A slot group is the four slots of a region
with the same index bits [3:2], one in each bank, so one bank access per bank reads a whole group.
The banks are shared by priority: intake writes that are older than a running search, descriptor
updates, search reads, the other intake writes, then dispatch reads. A search that can read takes
the banks of all the slots that it judges in its current region, and all four banks in its first
cycle, also where the group that it reads has no live slot. Intake sustains two requests per cycle
while no search runs, because a dispatch read never holds a write place. A descriptor is
one 64-bit word. A request that depends on commits while it waits in its buffer is written marked,
with a build sequence one less than the number of those commits, so that its first list carries
the full count.

=========  ==============================================================================
bits       field
=========  ==============================================================================
9:0        tag
25:10      CU geometry {lh, lw, y, x}
30:26      assumed-coded neighbours (``avail``)
32:31      build sequence
33         rebuild wanted (a dependence before the first dispatch, or a rebuild that found
           the rebuild queue full)
38:34      first CU beat of the open commit that the request can lose to, counted from 0; 0 for
           a request accepted before the commit's first beat
41:39      0
51:42      number of CU beats accepted up to the edge that accepted the request
52         51:42 valid, cleared by a descriptor update
63:53      0
=========  ==============================================================================

Contexts and dispatch
---------------------

A lane's snapshot holds two contexts of 64 words. A context holds what the CUs inside one 16x16
region need: the 6x6 records around the region (words dy*6 + dx for position
(4*rx - 1 + dx, 4*ry - 1 + dy)) and the 3x3 collocated blocks (words 36 + cy*3 + cx for block
(2*rx + cx, 2*ry + cy)). The hub fills a context at one record per cycle, 45 records, while the
lane reads the other one. A lane therefore stays busy when a context serves at least six lists.
The five history records are not in the snapshot. Each lane holds the current table in registers
(320 flops), loaded at the CTU's start, so a list needs at most seven reads and fits in 8 cycles.

A CU that lies inside one region reads its region's context. Larger CUs, rebuilds and first lists
whose hypothesis has a dependence before dispatch are streamed: the hub sends their seven records
over their row's channel in the order C0, C1, B1, A1, B0, A0, B2 straight into the lane's read-data
register, each with a valid bit that the lane waits for. Streamed records never enter the
snapshot, so they cannot overwrite a context.

Each half of the lanes has its own dispatch pipeline. In the first cycle a lane is chosen from
flags registered in the cycle before: the lane holds a ready context with pending slots, its list
is not stalled at the port, and it is ready or will be within four cycles. In the second cycle the
pending word of the lane's region is read, the lowest pending slot whose descriptor has been
written is taken, its pending bit is cleared and the lane is reserved. The slot then waits in a
two-place queue for its descriptor bank, is read in two cycles, and waits in a four-place arrival
queue until its job is formed and loaded into the half's job register. A bank read is requested
only when the arrival queue has a place for it. Large CUs go the same way to a lane that has no
snapshot work, and their stream starts only when the lane can take the job in the next cycle. They
wait in the slot table, not in the intake, so a large CU never holds up the requests behind it. A
scan takes the regions with waiting large CUs in turn and moves the lowest such slot of one region
a cycle into the two-place large queue, from which the dispatch pipelines take them. The queue
holds its front while a rebuild of that slot waits in the rebuild queue or register, so that the
slot's first list cannot follow its rebuilt list on a port. Large lists
therefore come at the rate of the streams, one per row at a time, while intake goes on at two
requests per cycle.

A first list read from a snapshot takes the commit count of the cycle in which its slot is taken
from the pending word, and the context is checked to be ready and not retired in that cycle. A
streamed job takes its commit count when its job register is loaded, before its first read. A
streamed job that is marked dead when it is formed is dropped there, with no stream and no issue.
A lane takes no streamed job until two cycles after its last stream ends, because the hub's last
record reaches the lane after the stream flag falls, and the records of a job dropped after its
stream was requested still arrive.
Dispatch skips a hypothesis ended by a beat that has been accepted, also while the search for that
beat still runs. A slot taken at the edge at which a rebuild of it is issued is dropped one cycle
later, while it waits for its descriptor bank, because its job would read the rebuild's sequence. Rebuilds have the first claim on a lane. The rebuild lane is chosen one cycle
ahead among ready lanes, and while a search runs or a rebuild waits the dispatch pipelines leave
that lane alone. A lane is reserved by one job at a time, from its choice until the lane takes the
job, so it never receives two streams. At other times a dispatch choice of the rebuild lane keeps
it, and the rebuild takes another lane.

Context hub
-----------

Each row of four lanes has two channels. A channel carries one record a cycle to any lane of its
row and runs one fill and one stream at a time. A stream goes before the channel's fill, and a fill
word waits while a stream of the same row writes to the same lane. A rebuild stream takes the first
channel of its row whose stream is free, and a large-CU stream takes only the second channel. The
scheduler issues a rebuild only in a cycle in which its row has a free channel and holds it in the
rebuild register until then, so the hub takes every rebuild stream. A large-CU stream starts only
when the hub accepts it, and a rebuild stream of the same cycle goes first.

The hub has 13 read ports, and each serves one read a cycle:

================  =====  ==========================================================
port              count  records
================  =====  ==========================================================
motion field      8      bank (x + y) mod 8, the current CTU
collocated store  4      bank (cx + cy) mod 4
edge              1      the above line (any of its four banks) or the left column
================  =====  ==========================================================

The CTU-end sequence owns the field banks and the edge port while it uses them. Rebuild streams,
large-CU streams and fills follow in that order, and within a class the lower channel goes first.
Words that read no memory (positions outside the CTU, collocated rows below it) never wait. A
stream's first read (C0) is arbitrated in the cycle in which the scheduler starts the stream, so a
stream that meets no other read of its banks adds no cycle. Every record reaches its lane two
cycles after its read, from the register next to its memory.

Each channel registers the source of the word that it offers next, so the arbitration starts from
flops. The committed map and the forwarding check of a field read run in the cycle after the read,
from the registered bank address:

* The record counts as written if its committed bit is set in that cycle.
* It is replaced by the forwarded record if its position lies in the rectangle of the beat that
  writes in that cycle, or of the beat whose writes ended in the read's own cycle.

A read in the cycle in which a beat takes effect therefore returns that beat's record, which is
newer than the state at the read and allowed by the list rules. A fill of a context that the beat
touches is stopped in that cycle, so no snapshot takes such a record.

The left-column buffer holds the 32 rows of the previous CTU's right column in static registers,
in four groups of eight rows, and the corner record in a register of its own. Each group has its
own clock gate, which opens only at the step of the CTU-end sequence that loads the group, so the
registers need no hold multiplexers. The rows are read through the edge port, at most one a cycle.

The CTU-end sequence takes 20 cycles:

=====  ================================================================================
step   action
=====  ================================================================================
0      right column rows 0 to 7 read from the eight field banks, corner read from the
       above line
1-3    the other rows of the right column read, eight a cycle
2-5    rows 8k to 8k+7 loaded together into their group at step 2+k, the corner at
       step 2
4-11   the bottom row read in four groups of eight, each group twice
6-13   the bottom row written into the above line, four records a cycle
14-18  the five history entries sent to the lanes
19     sequence done
=====  ================================================================================

Commits and the search
----------------------

The commit unit queues up to two beats and writes the whole rectangle of each CU beat into the
motion field, up to eight records of a line per cycle and in at least two cycles. A CU beat whose
rectangle overlaps the 6x6 window of a lane context retires that context, which is emptied once no
job of the lane still reads it, and a context that is still being filled is emptied at once. The
hub checks each field read in the cycle after the read against the beat that writes in that cycle
and against a beat whose writes ended in the read's own cycle. A read inside either rectangle takes
the beat's record instead of the memory's, so a write at the same edge as the read is forwarded
too. Positions inside a rectangle of the commit in progress are therefore served from the beat
itself, and a rebuild does not wait for a large CU's writes.

For each CU beat the scheduler searches the regions that can hold a loser (those overlapping the
rectangle) or a dependant (origins with yR + 1 <= y <= yR + hR and x <= xR + wR, or with
xR + 1 <= x <= xR + wR and y <= yR + hR). It reads only the slot groups that hold live slots, one
group per cycle, nearest regions first. The walk moves to the next region with live slots in the
cycle in which it reads the last group of the current one, so a region or row without live slots
costs no cycle. Only the first region of the box is addressed in the search's first cycle whether
it holds live slots or not. The winner's slot is still live when its search starts, so the
winner's group can be the first group read. Losers end as their group comes back. Dependants are
marked, and from the commit's last beat on each marked hypothesis that is still live gets one
increment of its build sequence and one rebuild, however many of the commit's rectangles it
touches. A search result wins over a dispatch of the same slot at the same edge. ``cmt_ready`` goes
low while field writes or searches are busy or losers wait to be ended, and never depends on the
list ports.

A search judges the slots that were live at its start. At the start the slot table copies the live
bits into the search's bits, and ends clear them, so a slot allocated during the search is left
out. A request that still waits in its buffer at the start is judged from the buffer. Each request
carries the index of the first CU beat of the open commit that it can lose to. The loser test skips
the rectangles before that beat, and the dependant test uses all of them. The index is written into
the descriptor, and a table bit marks a slot allocated with an index other than 0 since the
previous search start. Only the next search applies the index, and the bit is cleared when the
search after it starts.

A group that comes back from the descriptor banks is loaded into the evaluator register, together
with its hypotheses' far edges, or waits in one of three hold places while the evaluator is busy. The
four rectangles that the next evaluation step uses are registered in the cycle before, also with
their far edges, and each step compares the four hypotheses in the evaluator register with four
rectangles, so that the comparison starts from registers.
Losers end through the slot operation port, which applies a named end or the losers of one group
one cycle after choosing it. A named end goes first, and the losers queue for the port in a loser
queue of four groups, which the search waits for when it is full. While the queue holds or takes a
group, a register holds ``cmt_ready`` low, so that at most two more named ends reach the port and
the losers are applied in the cycles after them. A rebuild mark sets the slot's pending bit
through a port of its own, two cycles after its descriptor write, so that marks written in
consecutive cycles are all applied while ends hold the slot operation port. The lists in flight of a loser are looked up in the cycle
in which it ends. When a group's last evaluation step finds a dependant while no earlier dependant waits, that
dependant's lists are killed in the same cycle and its rebuild goes into the rebuild register, which issues the stream
and loads the half's job register in the next cycle. Further dependants are killed one per cycle and
then rebuilt directly or queued in a rebuild queue of four places. When the queue is full the
descriptor is marked, and the dispatch pipeline streams the rebuild later. A new search starts only
when the previous one, its slot operations, its descriptor updates and its rebuild register are
done, apart from a rebuild that the register holds for a later search (below).

A dependant that is already queued is not queued again. Its entry's build sequence advances by one,
and the entry takes the new commit's number, so that its list counts that commit. A dependant whose
descriptor is marked counts the marked rebuild's increment as well, so that its list carries the
newer sequence whether or not the marked rebuild is issued first. A queued rebuild therefore stays
when a marked rebuild of the same slot is issued, and a marked rebuild that was superseded in the
dispatch pipeline is dropped without a stream and writes nothing. A queued rebuild of an earlier
commit leaves the queue only when no search of a box that holds its region runs, counting from the
search's first cycle, because the search reads the slot's descriptor before the rebuild writes the
new sequence. The rebuild register keeps its commit's number and holds its rebuild in the same
way, and a dependant found for the held slot advances the register's sequence by one and gives it
the new commit's number, as in a queue entry.

A beat that waits at the commit port will be taken, because ``cmt_valid`` holds until the
transfer. The lists of the hypotheses that it will end are therefore killed while it waits. These
are the slot that a CU or release beat names and the lists in flight whose origin a CU beat's
rectangle covers, and a rebuild of such a slot is dropped. A beat taken in its first cycle has no
such wait, and the list output covers it (see `List output`_).

A loser stays in the slot table until the search reads its group, which can be long after its beat
in a commit of several beats. Each CU beat is therefore kept after it leaves the commit queue, in
the rectangle store, until the commit's search is done. Job formation drops a job whose origin a
rectangle of the store or of a waiting beat covers, when the descriptor's beat number shows that the
request was accepted before that beat. The job register, the rebuild register and the
rebuild queue compare the origin that they hold with the CU beat of every edge, from a register,
and keep the verdict, so a lane's job take, the start of a rebuild and a queued rebuild of a loser are
dropped too. The result place, the loser queue, the rebuild queue and the rebuild register drop a
slot in the cycle of its named end and in that of its slot operation, also in the cycle that loads
them, and the dispatch choice skips a slot in the cycle of its slot operation.

A CTU-end beat runs the sequence of `Context hub`_. It also clears the committed map, switches the
collocated half and sets the next CTU's position. The hub stops every stream in the cycle in which
the CTU end takes effect, and every lane ends its job, its reads and its list in the same cycle, so
each lane is ready for the next CTU one cycle later. Dispatch of the next CTU waits until its
collocated set is complete.

List output
-----------

A finished list leaves its lane's output register together with the origin (x, y) of its
hypothesis, which the lane took with the job. Each port has a skid register and an output register.
The port takes the lane that it chose one cycle ahead, rebuilt lists first, whenever its skid
register is empty, so ``lane_ready`` comes from registers. A list that arrives while the output
register is empty or being taken goes straight into it, and otherwise it waits in the skid
register. An uncontended list reaches ``lstN_valid`` one cycle after its lane's ``list_valid``.
``lst0_ready`` and ``lst1_ready`` drive only the registers of their own port.

Before a list enters the output register, and in every cycle that it waits in the skid register,
it is compared with:

* the commit beat accepted at the same edge (``cmt_valid`` and ``cmt_ready``),
* the beat accepted at the previous edge,
* the rectangles of older CU beats whose losers may not have been killed yet,
* the kill events of the scheduler in the same cycle.

A list whose hypothesis one of these ended is dropped. It never sets ``lstN_valid``, and a list
already in the output register stays. Only the valid bits depend on the commit port, so the
416-bit registers load without the check.

The scheduler sends the kills of a CU beat's losers up to two per cycle after the winner's kill, so
a loser can be killed several cycles after the beat. The list output therefore keeps the rectangles
of CU beats (four places) until a cycle with at most one kill event shows that the scheduler has
sent every loser of the beats up to the previous edge. While more CU beats are waiting than it has
places, or when a rectangle has waited 8 cycles, the ports take no new list until the scheduler
catches up. The limit keeps a rectangle far shorter than the 20 cycles or more between a request and
its first list, so a hypothesis accepted after a beat never loses its list to that beat's rectangle.
The scheduler must keep its kill ports packed (port 0 first) and send a loser's kill in the first
cycle in which a port is free, because the list output takes a cycle with the second kill port idle
to mean that every loser has been sent.

A list leaves the scheduler's lists in flight when it enters an output register or when the list
output drops it because of a beat. The list output reports it one cycle later, from registers. A
list dropped because of a kill is not reported, since the kill frees it.

Rebuild latency
===============

Cycle 0 is the cycle at whose closing edge the last beat of a commit is accepted, and a step listed
under cycle n is registered at the closing edge of cycle n. The latency is the cycle at whose
closing edge the rebuilt list enters the port's output register, and it is at most 20.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - 0
     - last beat accepted into the commit register
   * - 1
     - beat at the head of the commit unit, search started, first slot group addressed
   * - 2
     - descriptor banks read
   * - 3
     - data registered next to the banks, the group loaded into the evaluator register
   * - 4
     - the group compared with the four registered rectangles, first dependant found, its lists
       killed and its rebuild register loaded
   * - 5
     - rebuild register: stream request registered at the hub, job register loaded, build
       sequence update queued
   * - 6
     - stream started at the hub (C0 addressed), lane takes the job (the kill of the dependant's
       older lists reached the lanes in cycle 5)
   * - 8 to 14
     - records C0, C1, B1, A1, B0, A0, B2 registered in the lane, one per cycle, with forwarding
   * - 18
     - lane output register
   * - 19
     - port output register (``lstN_valid`` high from cycle 20)

The table's path has a latency of 19. It holds when the first group read finds a dependant, the
rebuild lane is free and no earlier search is still running. The first region of the box holds the
winner, whose live bit is still set in cycle 1, so a dependant in another region is read in cycle 2
at the earliest and its list enters the output register at the closing edge of cycle 20. Each
further group with live slots read before the dependant's adds a cycle (see `Limitations`_), while
regions and rows without live slots cost none. Release beats taken during a search delay its
rebuilds by at most two cycles, because ``cmt_ready`` falls while the search's losers wait for the
slot operation port. The evaluator register in cycle 3 and the hub's stream request register in
cycle 5 were added for the clock. The first takes the source choice and
the group's far edges out of the comparison's cycle, and the second keeps the lanes' ready flags,
which the scheduler's stream choice reads, out of the hub's read arbitration.

Memories
========

=================  ======================  =========  ====================================================
store              macro                   count      content and wrapper instances
=================  ======================  =========  ====================================================
motion field       ``sram_1r1w_128x64``    8          1,024 records at 4x4, the current CTU,
                                                      ``u_hub/u_field_<b>``
above line         ``fakeram_256x64``      4          1,024 records at 4x4 for a 4096-wide picture,
                                                      ``u_hub/u_above_<b>``
collocated store   ``fakeram_256x64``      4          two halves of 512 records at 8x8,
                                                      ``u_hub/u_col_<b>``
descriptors        ``fakeram_256x64``      4          1,024 descriptors of 64 bits, ``u_sched/u_desc_<b>``
lane snapshots     ``sram_1r1w_128x64``    ``LANES``  two 64-record contexts, ``u_lane_<i>/u_snapshot``
=================  ======================  =========  ====================================================

Each macro sits behind a wrapper, as instance ``u_macro``. The wrappers register read data next to
the macro, so data comes two cycles after the address. A read and a write of the same address at
one edge return the old record. ``fakeram_256x64`` is the kit's macro (16.72 x 42.0 um, typical view
only). ``sram_1r1w_128x64`` is the project's view, derived from the kit's ``fakeram7_128x64``
with a second port. Its size (16.72 x 21.6 um) and timing are estimates. Sign-off derates the
typical views by 10%, so a read takes about 240 ps (estimate) of the 666.7 ps period. The kit's
simulation model of ``fakeram_256x64`` ORs written data into the old contents, so the bench uses the
project's model, which writes plainly.

Floorplan
=========

Outline
-------

The outline is a rectangle of width to height 1.3:1 at 56% starting utilization (standard-cell
area plus macro area over core area), sized from the synthesized netlist. At 8 lanes the macro
bodies, the sensor's 120 um2 included, and the standard cells of `Lane count`_ give::

    macro area = 12 x 702.2 + 16 x 361.2 + 120 = 14,326 um2
    core area  = (16,967 + 14,326) / 0.56       = 55,880 um2
    height     = sqrt(55,880 / 1.3)              = 207.3 um
    width      = 1.3 x 207.3                     = 269.5 um

The 1R1W view's size is an estimate, so the outline is one too. The outline is fixed at RTL freeze
from the synthesized cell area and the macro bodies.

Zones
-----

.. list-table::
   :header-rows: 1
   :widths: 14 12 54 20

   * - zone
     - x from west
     - contents
     - macros (um2)
   * - hub
     - 0 to 29%
     - collocated store, above line, motion field, hub, collocated input, scale, registers, clock
       and reset entry, scan ports, droop buffers
     - 8,507
   * - lane array
     - 29% to 78%
     - 8 lane tiles in two rows of four, the sensor between tile columns 0 and 1, the relay
       stations
     - 3,010
   * - east
     - 78% to 100%
     - descriptors, intake, scheduler, commit, list output
     - 2,809

Each lane tile (about 33 x 104 um) holds its snapshot with the lane logic on the macro's pin side.
Macro pins face the logic that uses them, and no macro pin edge faces another macro across less
than 6 um. The context broadcast runs west to east along each lane row on M4 and M6, and the
finished lists of each row run east to the list output, which drives the 832 list bits at the east
edge.

The sensor's centre lies at 40% of the width and 55% of the height (108.9, 115.1 um from the die corner). A placement
blockage covers its 2 um halo, a routing blockage covers M1 to M4 over the sensor and halo, and no
clock buffer or clock gate may lie within 5 um of its edge.

Pins
----

=====  =====  ==========================================================================
edge   pins   ports, in order
=====  =====  ==========================================================================
east   1,067  ``lst0`` (north half), ``hyp0``, ``hyp1``, ``cmt``, ``lst1`` (south half)
west   251    AXI4-Lite, clocks and resets, ``droop_alarm`` at the sensor's height,
              collocated port, scan ports (north to south)
north  259    ``pix_n_*`` and ``pix_rst_n`` at about 62% of the width, on M5 and M7
south  258    ``pix_s_*`` at about 62% of the width, on M5 and M7
=====  =====  ==========================================================================

The east edge offers about 4,300 M4 tracks at 48 nm for its 1,067 pins. Signals route on M1 to M7.
M8 and M9 carry power, and the M9 straps are the block's supply pins. The grid has M1 and M2 rails,
M5 and M6 straps (denser over the lane array and the sensor) and M8 and M9 straps. The memories'
M4 supply pins are strapped on M5.

Clocks, resets and modes
========================

=============  ============  ==================================================================
clock          period        use
=============  ============  ==================================================================
``clk``        666.667 ps    core, memories, pass-through
``axi_clk``    1,333.333 ps  AXI4-Lite slave and registers, divided from ``clk`` outside, rising
                             with every second ``clk`` rising edge
``sns_clk``    40 ns         the sensor's reference pin only, asynchronous
=============  ============  ==================================================================

Paths between ``clk`` and ``axi_clk`` are timed as synchronous, within one core period. Each bit
that crosses between the two is registered at both ends, and the two trees must end at the same
insertion delay within 20 ps at SS and FF. The ``axi_clk`` tree gets a delay chain at its root,
sized after clock-tree synthesis.

The memories' clock pins hang on the register tree. Each write clock pin (``clk`` of the
single-port memories, ``clk0`` of the two-port ones) takes its edge through two buffers of its own,
about 90 ps after the registers at SS and 45 ps at FF, since every memory input path is long and
every read output is registered next to its macro. The read clock ``clk1`` of the two-port
memories stays on the tree, so a read of a word that is written in the same cycle returns the old
record, as the memory's model states.

The trees are built of SLVT buffers, which keep the core tree's mean insertion near 290 ps at SS
on extracted wires: a port path shares no clock path with the virtual clock of its budget, so
the 5% derates cost it about a tenth of the insertion. The layout moves some register clock edges
on purpose (useful skew): a register that misses setup while its outputs keep 30 ps takes its edge
one or two buffers later, and a register that launches late paths while its inputs keep 60 ps
takes it from ahead of its leaf buffer. A register on a port path moves only within 22 ps of the
mean arrival at SS and FF, inside the 5% of the period (33.3 ps) that the port budgets allow, and
no skew buffer drives more than six clock pins, to keep the clock slew under 60 ps at TT.

Each domain has a reset synchronizer of two flops whose first flop samples the reset pin. The
second flop drives the domain's synchronous reset. Every ready and valid output of the domain's
ports is gated with ``port_open``. In the AXI and pass-through domains, whose ready registers reset
to 1, ``port_open`` is the pin ANDed with the second flop (the pin alone in test mode), formed as the
pin ANDed with the inverted domain reset so that the reset is never formed from it. In the core
domain every ready and valid register of a port resets to 0, so ``port_open`` is the pin alone and
the synchronizer has no path to the core's ports. A port therefore closes as soon as the pin falls,
and stays closed until the domain leaves reset. The pin and the second flop reach each port through
a few gates of their own, apart from the reset tree. No flop has an asynchronous reset, and the pin reaches no
register but the synchronizer's first flop. All clock gates of a domain are enabled while it is in
reset. Hold a reset pin low for at least 4 cycles of its clock with the clock running.

If a reset pin falls in cycle k (between edges k and k+1), the domain's ports fall with it. The
path from the pin to a port of the core or the pass-through is bounded by one ``clk`` period less
the port's output delay, so a transfer can still happen at edge k+1, depending on where in cycle k
the pin fell, but none from edge k+2 on. The first flop takes the fall at edge k+1 (k+2 if the fall
lands in its setup window), and the logic enters reset after edge k+2 (k+3 at most). Until then the
logic behind a port may still take or hand on a word that the port no longer shows, and the reset
clears it. ``axi_rst_n`` is the AXI4-Lite interface reset and resets the master too, which drives
no valid while it is low, so the timing of the fall at the AXI port decides nothing. When the pin
rises in cycle m, the ports stay closed until the domain leaves reset after edge m+2 (m+3 at most),
and a transfer at the following edge is accepted.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - reset alone
     - effect
   * - ``rst_n``
     - Hypothesis, commit and collocated ports close, and ``lst0_valid`` and ``lst1_valid`` fall
       (the only case in which a presented list is withdrawn). Slots, descriptors, lanes, list
       outputs, history tables and counters are cleared, the CTU position returns to 0,0 and the
       collocated store waits for a first set into half 0. The core's picture configuration returns
       to the register reset values and the scale table is computed again. The AXI registers keep
       their values, so you set ``pic_load`` again to restore your configuration. The relay stations
       and the sensor interface are not affected.
   * - ``axi_rst_n``
     - The AXI channels close, and a transaction in progress is lost without a response. The
       registers return to their reset values. The core keeps its copy of the configuration until
       the next ``pic_load``, so lists in flight are not affected. The sensor's enable pin falls at
       the first reset edge and its trim returns to 0 one cycle later, and ``SENSOR_STATUS`` shows
       no valid code until a new one is captured.
   * - ``pix_rst_n``
     - Both relay stations empty (beats in them are lost, as the bus owner's protocol expects),
       ``pix_n_ready`` and ``pix_s_valid`` stay low. The core and the registers are not affected.

Two modes are signed off: ``func`` (``scan_en`` 0, ``test_mode`` 0) and ``shift`` (``scan_en`` 1,
``test_mode`` 1, ``clk`` and ``axi_clk`` at 100 MHz, ``sns_clk`` at 25 MHz). ``test_mode`` enables
all clock gates through their test pins and bypasses the reset synchronizers, so hold the reset pins
high while shifting. Scan uses 32 chains ordered by location, each inside one clock domain, and no
chain ends on a synchronizer's first stage. Each lane, each relay station and the register bank has
a clock gate. Inside a lane, the history table (one gate per entry), the list entries, the list
header and the job registers have gates of their own, so that a register that is not written
needs no hold multiplexer. The four groups of the hub's left-column buffer have a gate each.

Sensor
======

The sensor is a 12 x 10 um black box, ``thermal_droop_sensor``, instance ``u_sensor``, drawing
0.5 mA from VDD and VSS on M4 pins. Its code and toggle change together and are stable 4 ns after
``sns_clk`` rises. The toggle passes a four-stage synchronizer in ``axi_clk``, and the code register
loads at the edge after the fourth stage has taken the toggle's new value, four ``axi_clk`` periods
(5.33 ns) after the first stage took it. Because the toggle moves no earlier than ``sns_clk``, the
code is stable at least 1.33 ns before the load edge (1.53 ns with a toggle at +0.1 ns and a code
at +3.9 ns). ``SENSOR_STATUS``
shows the last code, whether one was captured since the AXI reset, and the droop pin through a
two-stage synchronizer.

The constraints cut the sensor's arcs from ``ref_clk`` to the code and toggle and bound the paths
from the sensor's output pins (see `Budgets`_), since the sign-off limits allow no bound above
0.667 ns and no derate under 5%.

Trim and enable come from ``SENSOR_CTRL``. Their holding registers are not scanned and hold while
``test_mode`` is 1. The trim pins take the trim field only at edges at which the enable pin is 0,
so write the trim with enable 0 and set enable afterwards (a write of both applies the trim at the
edge at which enable rises). The droop alarm runs from ``u_sensor/droop`` through buffers to
``droop_alarm``. The supply pins may see at most 1.5% static drop.

Pass-through
============

The reference-pixel bus runs ``pix_n`` to ``u_relay_n`` to ``u_relay_s`` to ``pix_s``. Each station
is a two-place buffer with a registered ready, as the latency-insensitive protocol of the reference
documents (Theory of latency-insensitive design, relay stations) describes. A beat taken at a
station's input edge appears at its output in the next cycle, so a beat that crosses ``pix_n`` at
edge t can cross ``pix_s`` at edge t+2 at the earliest. With ``pix_s_ready`` high the bus carries a
beat every cycle, and under back-pressure nothing is lost, duplicated or reordered. Each station
keeps a copy of its two occupancy bits for each 16-bit slice of the bus, so that no register drives
more than 16 data registers. The places load whenever they may (the main place while it is empty or
being taken, the auxiliary place while it is empty), so ``in_valid`` reaches only the occupancy
registers and the clock gate. The stations are reset only by ``pix_rst_n`` through a separate
synchronizer, and their data registers are not reset. They are placed as fenced groups about a
quarter of the height from the north and south edges, and the bus runs straight over the lane array
on M5 and M7.

Budgets
=======

===========================  ====================================================================
path                         budget
===========================  ====================================================================
hypothesis and commit ports  270 ps outside, 376.7 ps inside after 20 ps uncertainty
list ports                   300 ps outside, 346.7 ps inside
collocated port              330 ps outside, 316.7 ps inside
pass-through                 365 ps in (281.7 ps from pin to the first station), 330 ps out
                             (316.7 ps from the second station to the pin)
AXI4-Lite                    667 ps outside against ``axi_clk``, 646.3 ps inside
other ports                  half the period of their clock
sensor toggle and droop      666.667 ps from the sensor's pins to the ``axi_clk`` synchronizers
sensor code                  200 ps from the sensor's pins to the code register
droop alarm                  150 ps from the sensor pin to the port, at SS and FF
memory read                  about 240 ps (estimate), data registered next to the macro
rebuild                      20 cycles, 20 used (see `Rebuild latency`_)
corners                      SS 0.63 V 100 C for setup, FF also for hold, 5% OCV, 20 ps setup and
                             8 ps hold uncertainty
threshold voltage            SLVT at most 28% of cells, LVT unrestricted
IR drop                      2.5% per rail, 1.5% at the sensor's supply pins, with 4 mA per 256x64
                             and 3 mA per 128x64 macro
port drivers and loads       ``BUFx4_ASAP7_75t_L`` and 5 fF on each port
===========================  ====================================================================

Port registers sit next to their pins. The targets that sign-off does not measure (outline
and utilization, SLVT share, sensor keep-outs and IR drop, clock insertion and skew between the two
trees, scan chains, pin sides and macro orientation) are measured by scripts of the project.

Limitations
===========

* The live count in ``STATUS`` drops a loser only when its commit's search reads its slot group
  (see the interface's Registers).
* History is kept at CTU granularity. VVC updates the history table after every CU, so a list whose
  history candidates would include a CU of the same CTU differs from a decoder's. In return a list
  never depends on a commit through its history.
* Losers are detected only by their origin. A hypothesis that overlaps a committed CU with its
  origin outside it stays live, and you must release it.
* The 20-cycle rebuild bound holds when the search finds a dependant in its first or second slot
  group read. Each further group with live slots but without one adds a cycle, and no margin is
  left.
* The kill of a dependant's lists races its lanes. A list whose snapshot the hub patched with a
  commit's records, but whose header carries the count before that commit, is correct only if the
  search kills it before it reaches an output register. The search path therefore takes no further
  pipeline stage: a register between the descriptor read and the comparison beyond the evaluator
  register, or one between the verdict and the kill, let such lists through in test=workload and
  test=directed ("candidates differ" on lists with build sequence 0).
* A core reset withdraws presented lists.

Protocol models
===============

Two Murphi models in ``model/`` check the hypothesis protocol, and ``make model`` runs them. The
message model (two slots of one region, two request ports, one list port with a one-place skid
buffer, lanes as an unordered pool of two jobs, up to three commits, a CTU end and tag reuse)
checks that each live hypothesis ends with its final list, that a presented list is not
withdrawn, that no list of an earlier occupant of a slot or earlier user of a tag is taken for a
later one, and that nothing deadlocks while mode decision holds the list port until its commit is
accepted. The pipeline model runs the scheduler, hub, one lane and the port cycle by cycle, with
one record, one context and up to three commits and three requests, and checks that a delivered
list reflects all commits up to its count, that a patched snapshot record is not overwritten by
an older one, that a slot's lists arrive in order, and that all work can drain.

Both passed as finally written. Each rule below was settled while writing them, and the model run
with the opposite choice fails. These counterexamples are cases for the testbench.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - rule
     - counterexample with the opposite choice
   * - A request waiting for a slot is live, so a beat can make it lose or depend.
     - A request waiting for a full region loses to a commit, then gets a slot and a list that mode
       decision does not expect.
   * - A dependence before the first dispatch still increments the build sequence.
     - Mode decision waits for build sequence 1 and only sequence 0 comes.
   * - ``cmt_ready`` never waits for the list ports.
     - Mode decision holds the list port until its commit is accepted, the block holds the commit
       until the port drains, and neither can move.
   * - A presented list stays until taken.
     - A CTU end purges the word under ``lstN_valid``.
   * - Only the word presented at the ending edge can arrive late, and the check before the output
       register includes beats still being searched.
     - A list waiting in the skid buffer, or one whose hypothesis lost to a beat still being
       searched, arrives after the end, and a reused tag takes it.
   * - A slot is reused only after its lists have left.
     - A new hypothesis's slot still has the old occupant's list in a lane.
   * - A beat applies only to hypotheses live at its edge, and a request at the same edge comes
       after it.
     - The search marks a request taken at the commit's edge as a dependant, and its final list
       does not come.
   * - A first snapshot list waits until all accepted commits are patched in.
     - A request taken at the commit's edge reads the old record, and no rebuild follows.
   * - Forwarding covers field writes at the same edge as the fill read.
     - A fill read at the commit's write edge writes the old record after the patch.
   * - A search result wins over a dispatch at the same edge.
     - The rebuild request is lost and the slot's final list does not come.
   * - Dispatch skips hypotheses ended by a beat still being searched.
     - A loser is dispatched after the beat that ended it.
   * - A streamed job takes its commit count at dispatch.
     - A commit accepted after the reads raises the count of a list that does not reflect it.

The models leave out the geometry (a commit's effect on each hypothesis is chosen freely), the
second list port, multi-beat commits, descriptor banks and the intake's write places, more than
one lane or context, the choice among lanes at the port, and build sequences that wrap.

Status of the RTL
=================

The RTL is complete and is not frozen. The points below are open. Their figures change with each
layout and bench run, so the README's table of targets gives them, with the run that made each.

* The scheduler synthesizes to several times its estimate (see `Lane count`_). The README gives
  the block's setup and hold after routing and its worst paths.
* The sustained list rate of test=workload and the rebuild latency under load miss their bounds.
  Larger CUs and CUs that cross a region's edge are built from streams, one large-CU stream a row
  at a time, and a rebuild under load waits for earlier searches and for a free lane.
* The outline follows the synthesized area (see `Outline`_) and is not yet fixed.
