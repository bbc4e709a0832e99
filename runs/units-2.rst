units-2: the scheduler within the clock, and what then set the block's clock
============================================================================

units-1 found that the scheduler alone missed the clock by 211 ps (synthesis estimate) and that
synthesis then built the whole block for the period it could reach. This record covers the changes
that followed, the attempts that failed, and five runs to global routing (grt-12 to
grt-16) with the same layout scripts as grt-11.

Scheduler
---------

The worst paths of the scheduler alone (``make unit-timing UNIT=mrg_sched``) ran from the search
group's source choice through the comparison with the four rectangles, the first dependant's kill
and the rebuild register's load (rb_dead, kill_slot, rb_desc), and from the large queue's head
pointer through the dispatch choice into the pending bits. The changes:

* an evaluator register holds the group under comparison, loaded from a hold place, the arriving
  data or the intake requests, with the hypotheses' far edges formed at the load;
* the hold places and the large queue are rings, arriving data is written into the tail place in
  any case, and the large queue keeps its head entry in registers of its own;
* the job registers keep their lane one-hot, and a dead job loads the data but not the valid flag;
* the dispatch pipelines' pending-bit clears are applied a cycle later, and the choice masks the
  slots whose clear is on its way.

==========================  ===================  =====================
scheduler alone             estimate (ps)        ideal clocks (ps)
==========================  ===================  =====================
before (units-1)            -211                 -378
after                       met                  -74 to -139
==========================  ===================  =====================

The remaining ideal-clock figures are large fan-outs that the estimate counts as buffered. The
rebuild path grew by the evaluator register's cycle.

Two further stages failed the bench and were taken out again. A register between the verdict and the
kills (a finished place ahead of the result place) and a request register in front of the descriptor
banks both let a dependant's first list reach a port with the wrong candidates ("candidates differ"
on build sequence 0, test=workload and test=directed): the hub patches a lane's snapshot with a
commit's records, and such a list is correct only if the search kills it before it reaches an output
register. The specification now states this bound (Limitations). Reading the fill choice's pending
flags a cycle late also failed the bench (test=resets, a CU beat naming a slot without a live
hypothesis) and was taken out; the cause was not found.

The block
---------

With the scheduler within the clock, the block still missed by the estimate, and everything was
still built slow. Synthesis with a free period traded against area (a probe outside the flow) showed
the paths that set the least period: 691 ps, from a lane's ready flag through the scheduler's stream
choice and the hub's read arbitration to an above-line memory's address, and from the commit unit's
search start to a descriptor bank's address. The hub now registers stream requests with their
channel and starts them a cycle later (the rebuild path takes all 20 of its 20 cycles), and forms
their first two words at the request. Synthesis now builds for speed, which at its
default goal had given up on the clock.

=========  =============================================  ========  =========  =========
run        RTL and synthesis                              estimate  WNS (ps)   TNS (ns)
=========  =============================================  ========  =========  =========
grt-11     before (a650c96)                               -445      -489       -2138
grt-12     scheduler changes, default goal                -385      -520       -1748
grt-13     hub stream register, built for speed           -159      -344       -1213
grt-14     grt-13 and a zero clock latency in synthesis   -238      -390       -1593
grt-15     grt-13 and the hub's first words registered    -234      -348       -1352
=========  =============================================  ========  =========  =========

grt-15 is the RTL and synthesis of commit f516645. grt-12 shows that the scheduler alone was not
enough: synthesis still found the block out of reach, through the cross-unit stream path. grt-13
gained 145 ps and 925 ns of TNS. grt-14 tried to count the port budgets from the registers' clock in
synthesis alone; it made the estimate and the layout worse and was not kept then (see below for
why).

In grt-13 (and alike in grt-15) the failing endpoints are still spread over every unit (lanes 4,229,
scheduler 3,721, commit 1,014, intake 613, hub 417), between -280 and -345 ps. The worst classes:
the search start to the descriptor banks' addresses (-345), the pending flags to the fill choice
(-338), a lane's entry registers (-330, 1,338 endpoints), the stream request to the collocated
store's address (-317), and the commit port's beat into the scheduler's kill and rebuild decisions
and the intake's commit counts (-280 to -313). By the synthesis estimate the block is still out of
reach under the full constraints, with the commit port's input paths (cmt_data into the covered-list
compare and the intake's commit counts, 397 ps from the port) and the lanes' clock gate enables near
the top, so every unit is still built for a slower period than it reaches alone.

What kept the block out of reach
--------------------------------

Probes of the block's synthesis (the flow's script with one part of the constraints taken out at a
time, not kept) found three causes:

* with derates, under the clock alone, the lanes' list entries set the period (670 ps): their
  clock gates' enables came from the pruning compares, and a gate's enable is needed well ahead of
  the registers' clock. The gates now open while a list is built and the write flags select the
  data (621 ps);
* synthesis counted the output budgets from the clock source and took the whole tree (174 ps)
  off every output, so the ports' reset gating alone was out of reach (needed 83 ps after the
  edge). The budgets count from the registers' mean clock arrival, as ``at_mean_arrival`` gives
  them after the tree, so synthesis now takes a zero clock latency;
* synthesis does not take the sensor's output pins as start points, so their bounds were not read
  as written. It now leaves those few gates to layout, under a false path for synthesis only.

With the three, the flow's synthesis comes to 665 ps by its estimate (125,909 cells, area 32,662
um2). grt-14 had tried the zero latency alone, without the sensor's paths, and gained nothing.

=========  =============================================  ========  =========  =========
run        RTL and synthesis                              estimate  WNS (ps)   TNS (ns)
=========  =============================================  ========  =========  =========
grt-16     lane gates, synthesis settings (9fb8428)       met       -221       -624
=========  =============================================  ========  =========  =========

grt-16 gains 127 ps and 728 ns of TNS on grt-15. Its worst classes are real paths now, between
-180 and -222 ps: the search start and the commit queue's box through the walk and the bank
arbitration to a descriptor bank's address (about 25 cells, and the bank clocked 58 ps before the
start register), the pending flags to the fill choice, the intake's slot pick, the scheduler's
verdict to the rebuild register, and the hub's edge and field reads to the lanes' snapshot memories.
The search path cannot take another stage (see the kill race above), so it needs a shallower walk.
With the synthesis estimate set for OpenROAD's longer wires (a probe), it reads 780 ps,
from the search start to the dispatch queue's count.

The CI run of commit 92202d5 (the RTL and synthesis of grt-16, with hold repaired at routing with
12 ps in hand) routed the block clean: WNS -236.3 ps, TNS -620 ns, hold +1.4 ps at FF, no router
DRC. Not run: sign-off timing or any bench on a netlist of these runs. The other figures are
synthesis estimates and global-route timing at SS.

