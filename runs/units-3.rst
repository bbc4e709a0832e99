units-3: what the layout lost after synthesis, and the flow settings that won it back
===================================================================================

grt-16 met the clock by synthesis's estimate (665 ps) and missed it by 221 ps at global routing.
This record covers the search for that loss on the placement of commit a60ab0c (125,909 cells,
grt-17 to grt-28, each starting again at the tree stage from the same placement), and the two
runs through detailed routing that carry the changes kept (grt-29/route-11 and grt-30/route-12,
on the RTL of commits 24bd5fd and 57fccd0, 129,159 cells). Figures are worst setup slack at SS
and hold at FF by the layout tool's own timer (placement estimates at the tree, global routes at
global routing, extracted wires after routing).

What the paths showed
---------------------

Three findings, read off the worst paths of grt-17 and off the threshold counts of each stage's
DEF (``scripts/slvt_share.tcl``):

* Synthesis left 29,944 SLVT cells (22.6%), on the paths it found late. After the tree's repair
  only 4,401 were left, and 4,195 at global routing: the layout barred SLVT cells so that the
  share would stay under the 28% limit, and the repair turned every SLVT cell that it resized into
  an LVT or RVT cell. The worst paths then ran through RVT cells (MAJx2, OA332x1, AO211x2).
* Of the cells on failing paths at grt-29, 5,578 were RVT and 9,313 LVT. The repair prices leakage,
  and leaves them.
* Every memory input (address, write data, enables) missed setup, by 35 to 170 ps, while every
  memory output kept 180 to 310 ps (the read data are registered next to the macro). The memories'
  clock pins take the registers' edge, and with 5% derates on the tree's branches a launching
  register sat up to 60 ps later than the memory it wrote.

The remaining worst paths are long logic: the search start through the walk and the bank
arbitration to a descriptor bank (about 27 SLVT cells of 20 to 30 ps each), the hub's request
arbitration to its memories' addresses, the hub's record choice into the lanes' snapshot write
data, and the commit beat's kill masks from ``cmt_data``.

Runs
----

===========  =============================================================  =========  =========
run          change against grt-17                                          tree (ps)  grt (ps)
===========  =============================================================  =========  =========
grt-17       none (the flow of a60ab0c)                                     -243.5     -220.7
grt-18       repairs may choose SLVT                                        -182.8     -168.9
grt-19       grt-18 and an area price of 10 for 1% of period, not kept      -197.2     -171.4
grt-20       grt-18 and 120 ps of useful skew under the 30 ps skew bound    -182.8     not run
grt-21       grt-18, 150 ps of useful skew and no skew bound, not kept      -169.3     -178.1
grt-22       grt-18 at high effort                                          -127.6     -132.7
grt-23       grt-22 with placement at high effort too                       -148.4     -125.0
grt-24       grt-18 at top effort in the tree stage, not kept               -135.6     -137.8
grt-25       grt-18, four buffers on each memory write clock, not kept      -154.8     -159.5
grt-26       grt-18, two buffers on each memory write clock                 -145.1     -136.3
grt-27       grt-22 and grt-26 together                                     -91.1      -105.5
grt-28       grt-27 and up to two more buffers where a memory still missed  -90.9      -104.1
===========  =============================================================  =========  =========

grt-20 changed nothing: the useful skew has to fit under the tree's skew bound. With the bound
off (grt-21) the tree builder found nothing to gain by skew on purpose (CTS-0911) and global
routing came out worse. In grt-25 the four buffers took the write clocks about 180 ps late at SS,
and the hold buffers then needed at FF (12,000 more RVT cells) cost more setup than they won.
grt-22 and grt-23 differ by less than the spread between draws of one placement, so high effort
in placement is not shown to help; every stage runs at high effort now, since the setting belongs
to each session and costs the placement stage little. The SLVT share stayed between 12% and 21% in all of these runs.

A probe on grt-29's global routes swapped the cells on failing paths by hand: RVT to LVT took the
worst slack from -90.9 to -81.4 ps and TNS from -140 to -93 ns, then LVT to SLVT, latest paths
first, to -73.7 ps and -45 ns, with 10,927 more SLVT cells and the share still under 28%. The
flow now does this after each setup repair (``upgrade_late_cells`` in ``flow/vt.tcl``), then
repairs hold.

Routed runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Global routing
     - After routing (extracted)
     - Flow gate (placement estimate of the routed DEF)
   * - grt-29, route-11
     - 24bd5fd (any-live and any-pending registers), the settings of grt-27
     - -84.1 ps, TNS -133.6 ns, hold +2.9 ps
     - -82.8 ps, TNS -83.3 ns, hold +6.1 ps, no DRC, 38,294 um2
     - not run
   * - grt-30, route-12
     - 57fccd0: route-11 and faster thresholds on late paths
     - -79.8 ps, TNS -30.2 ns, hold +1.8 ps
     - -69.1 ps, TNS -14.8 ns, hold +12.1 ps, no DRC, 38,362 um2, SLVT 24.7%
     - -136.9 ps, TNS -34.0 ns, hold +0.4 ps

route-13 (commit 5a13b1e, with the dispatch bank requests in a ring, the ``scan_out`` gates and the
memory views' rails clear of the pins) reached -76.3 ps at global routing (TNS -29.1 ns) and
-72.9 ps after routing (TNS -9.0 ns, hold +3.5 ps, no DRC, 38,488 um2, SLVT 26.8% of the routed
cells); CI's run of that commit gave the same figures. Its hold repair after routing could not
lift one scheduler endpoint (``waiting_done_slot``) past +3.5 ps.

The flow gate timed the routed DEF on placement estimates until commit ee3bc31. Those estimates
read the long nets to the descriptor banks at the east edge 68 ps worse than their extraction
(route-12: -136.9 ps against -69.1 ps), with its other paths within about 10 ps, and on route-13
they read hold at -5.7 ps on AXI-to-core crossings that the extraction has over 12 ps in hand.
The gate now reads the route stage's extraction (route-13: -72.7 ps, hold +1.0 ps). Its worst
paths on estimates were the search start and the intake's box to a descriptor bank's address
(-137 to -115 ps), the commit's masks to a collocated bank's address (-84 ps), and the search
start into the dispatch bank requests (-83 ps).
