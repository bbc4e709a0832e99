units-5: clock checks after the useful skew, SLVT trees and the routed block's repair
=====================================================================================

The whole sign-off run signoff-6 (layout route-17) failed four items of sign-off's clocks check,
all caused by the useful skew of the tree stage (``runs/units-4.rst``): registers on port paths
whose clock arrival sign-off holds within 5% of the period (33.3 ps) of the mean had taken one or
two delay buffers (57.8 ps at SS), and single BUFx2 skew buffers drove up to a leaf net's 24 clock
pins (78.0 ps of clock slew at TT, 60 ps allowed). These runs start again at the tree stage from
route-17's placement (grt-36 to grt-40, route-19 to route-25), or at the route stage from grt-37's
global routes. Figures are worst setup slack and TNS at SS and hold at FF by the layout tool's
own timer: placement estimates after the tree, global routes at global routing, extracted wires
after routing. Every routed layout here had no router DRC violation; the global routes left
1,055 to 1,511 entries in the congestion report (the runs table), which detailed routing cleared.

What the reports showed
-----------------------

Sign-off's setup report of signoff-6 listed 165 failing endpoints at SS: 104 start at the commit
port (``cmt_valid``, ``cmt_data``) and end in the kill masks (``u_sched.rk_mask``), the commit queue
and the rebuild's dead flag; most of the rest start at the walk's start register
(``u_commit.search_start``). The layout tool's report of failing paths by register on route-17
gave each port path a clock skew of -44 to -62 ps: the input delay counts from the mean
register's late arrival, with the 5% derate, and the capturing register takes its early arrival,
with the other 5%, and no common clock path is credited. At a mean insertion of about 400 ps at
SS, the derates alone cost a port path about 40 ps.

The walk's start register launches the walk's longest paths from a leaf net of 19 pins whose
buffer adds 43 ps, but its own input is itself a commit port path that misses (-23.9 ps on a
probe of grt-37's tree stage), so no skew can help it.

Changes
-------

- ``port_registers`` (``flow/clocks.tcl``) finds the registers on port paths: those that an input
  port's delay reaches (the test pins aside) and those that drive an output port, 3,136 of them.
  ``skew_late_registers`` leaves them on the tree, and puts at most 8 registers (6 from grt-40 on)
  behind one chain of skew buffers (6 after route-25, see the end of this record).
- The trees are built of SLVT buffers (``flow/cts.tcl``), and the AXI tree's delay chain of SLVT
  BUFx4 cells, whose delay scales from SS to FF as the trees' does. With LVT chain buffers behind
  SLVT trees the two corners parted (-4.8 ps at SS and 21.0 ps at FF after the tree, grt-37). The
  SLVT cap (``cap_slvt``) hands no tree cell back.
- ``skew_port_registers`` gives a register on a port path that misses and whose outputs keep
  30 ps one delay buffer, if it then stays within 22 ps of the mean at SS and FF; a buffer that
  takes it further comes out again. With RVT BUFx2 cells 4 to 6 registers kept theirs and 109 to
  113 buffers came out; with SLVT BUFx2 cells 152 registers kept one (grt-39).
- ``pull_early_launchers`` moves the clock pin of a register that launches failing paths, and
  whose inputs keep 60 ps, from its leaf net to the net that feeds the leaf buffer (17 to 32
  registers; 12 of them on port paths went back as too early on a probe).
- The route stage calls laypnr's repair of a routed block (the hook ``repair_routed_block``,
  ``tools/README.rst``) before its own closing round when setup still misses.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change against route-17
     - Tree (ps / ns)
     - Global routing (ps / ns)
     - Routed (ps / ns), hold (ps)
   * - route-17
     - as units-4
     - -66.9 / -11.7
     - -46.4 / -8.7
     - -28.6 / -1.6, +12.2
   * - grt-36, route-19
     - port registers off the skew, 8 pins a skew chain
     - -72.7 / -12.6
     - -67.0 / -13.0
     - -40.9 / -3.6, +12.0
   * - grt-37, route-20
     - route-19 with SLVT trees and the port registers' skew (RVT buffers)
     - -59.1 / -8.9
     - -34.9 / -3.2
     - -28.6 / -1.6, +12.4
   * - route-21
     - grt-37 routed with the routed block's repair
     - as grt-37
     - as grt-37
     - -27.7 / -1.3, +12.6
   * - route-22
     - route-21 with period priced higher (``-area_per_period 20``) in the route stage
     - as grt-37
     - as grt-37
     - -30.8 / -1.6, +12.6
   * - grt-38, route-23
     - route-21 with the SLVT delay chain on the AXI tree
     - -59.7 / -11.4
     - -39.7 / -6.5
     - -27.2 / -1.1, +12.0
   * - grt-39, route-24
     - route-23 with SLVT port skew buffers, earlier edges for launchers and period priced
       higher in every stage
     - -63.2 / -5.3
     - -48.0 / -7.4
     - -38.0 / -1.2, +12.5
   * - grt-40, route-25
     - route-23 with SLVT port skew buffers and earlier edges for launchers, period at its
       default price; kept
     - -47.9 / -6.7
     - -27.9 / -1.4
     - -14.3 / -0.20, +11.6

route-19 shows what the port registers' skew had won: without it the routed block read 12 ps
worse. The SLVT trees took the mean insertion at SS from 397 to 315 ps after the tree and from
360 to 288 ps on extracted wires, and won that back. Priced higher against area, repair spent
SLVT cells off the late paths: in grt-39 the global route stage's repair took the SLVT share to
31.2%, the cap handed 5,910 cells back to LVT, and the faster-threshold pass that follows found
no budget left (0 cells to SLVT), so the price stays at its default. route-25 has the same
changes as route-24 at the default price: in its tree stage 162 registers on port paths took a
later edge (37 buffers came out again) and 32 registers an earlier one (1 went back), and the
routed block read -14.3 ps (TNS -0.20 ns) with a mean insertion of 289.2 ps at SS, the AXI tree
11.3 ps later at SS and 0.8 ps later at FF, and an SLVT share of 22.1%.

Sign-off's slack check on route-20 (``signoff run --only clocks,slack``) read setup at SS
-28.6 ps (112 endpoints, TNS -1.14 ns), as the route stage did, and passed every other slack
item. Its worst endpoints are again the commit port into the kill masks (-28.6 ps) and the walk's
start register into the walk (-23.6 ps). Its largest clock slew at TT at a register was 58.2 ps
(at a pin behind a skew chain of 8), which is why the flow after route-25 puts at most 6
registers behind one. Its clocks check had not ended when these records were written; the whole
sign-off run of the committed flow reads the clock items.

The committed flow and sign-off
-------------------------------

The committed flow (commit 7a20022) made route-26 twice, identically: in the CI trial of that
commit and in the whole sign-off run signoff-7. The route stage read -19.8 ps at SS (TNS
-0.40 ns), the flow gate -19.9 ps, and sign-off -29.1 ps (274 endpoints, TNS -2.15 ns), nearly
all of them port paths: the pass-through's north relay inputs (82 endpoints, by up to 19.0 ps),
the collocated port's buffer (34), and the commit port into the kill masks and the rebuild's dead
flag (-29.1 ps at ``cmt_valid`` to ``u_sched.rb_dead``).

The gap comes from the register that the port budgets count from. ``at_mean_arrival`` takes the
register nearest the mean arrival when the constraints are read. The route stage reads them
on the global routes, before detailed routing, and took ``u_hub.pipe_last[0][3]``, whose late
arrival at SS is 294.1 ps on the extracted wires; sign-off, on its own extraction, took
``gen_lane[7].u_lane.gen_entry_write[2].held_n[12]``, behind a lane's clock gate, whose late
arrival is 313.0 ps. Every input port's budget therefore starts 18.9 ps later in sign-off than in
the flow, which is what the relay inputs lost (+0.2 ps in the route stage, -18.3 ps in sign-off).

route-27 (route-26's global routes, the route stage reading the constraints again after each
extraction; not yet in the committed flow): the route stage then read -37.0 ps before its repair
and -27.7 ps (TNS -1.31 ns) after it, and sign-off's slack check on it (``signoff run --only
slack``) read -23.4 ps at SS (101 endpoints, TNS -0.80 ns, worst ``cmt_valid`` to
``u_sched.rb_dead``) against route-26's -29.1 ps (274 endpoints, TNS -2.15 ns), with hold +11.2 ps.
Its repairs counted from the register that sign-off picks. The change (``read_sdc`` and
``set_propagated_clock`` after each extraction in the route stage) came too late for a CI run
and a whole sign-off run in this round, so the committed flow does not have it yet; it is the
next step, with a reference register whose early and late arrivals lie close together.
