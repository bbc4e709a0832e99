signoff-11: dead streamed jobs, the rebuild register, the large queue, and route-36
===================================================================================

This round repaired three faults of the scheduler that lost or corrupted lists, laid the block
out again (route-36) and ran sign-off's checks on that layout in groups. The RTL of the round is
commit 237f04c; the testbench, the pending list and the documents follow in later commits.

Repairs and their tests
-----------------------

A streamed job whose stage was already marked dead still claimed its stream, and its marked
rebuild still cleared the slot's pending bit, also after the slot had been given to a new
hypothesis. Such a job is now dropped at formation without a claim or an issue. A streamed job
dropped after its stream was requested freed its lane at once while the hub still wrote its
records, and the lane's next streamed job counted the last of them as its own first record. A
lane now takes no streamed job, neither by the claim at formation nor by the rebuild register's
issue, until two cycles after its ``lane_streaming`` falls (a registered ``stream_quiet`` flag).

A rebuild in the rebuild register could issue in the first cycle of the next search, which read
the slot's descriptor before the rebuild's update was written, so the search issued the same
build sequence again and the final list never came. The register now keeps its rebuild's commit
number, holds while a search of a later commit has its slot in the box (from the search's first
cycle, then by a registered flag), takes a dependant found for its slot as a queued rebuild does
(sequence plus one), and no longer keeps the search from ending while it holds.

The large queue dispatched a front slot whose rebuild waited in the rebuild queue or register, so
an older build could follow the final list on the same port. The front now waits while a valid
entry of either matches its slot.

The reference model now checks the build order on each list port and names every final list
still owed when a run settles. The new run ``+test=partitions +ctus=5 +seed=5`` searches five CTUs
with their own partitions, with commits that do not wait for their dependants' lists, and
``test=random_commits`` (random requests of every shape with commits and releases) follows it in
the same run, since the bench may have twelve runs at most. On the RTL of c57774b::

    ERROR scoreboard: tag 428 (32x16 at 16,10 avail 11011) slot 333 lst1 edge 4973 count 2 rebuilt 1 seq 1: candidates differ (CTU 0,0)
    ERROR scoreboard: tag 809 (8x4 at 21,2 avail 11111) slot 94 got no final list (build sequence 2, commit count at least 183) for its 2 dependences; 1 lists seen, newest answers dependence 0, newest count 175

and ``test=random_commits`` alone with the same plusargs::

    ERROR scoreboard: tag 820 (128x16 at 0,8 avail 11111) slot 257: list of build 0 (sequence 0, count 65) presented on lst0 at edge 8948 after build 1 at edge 8946

With the repairs every run passes, and so did 18 further partition seeds at 8 CTUs and 30 random
seeds of 1,000 rounds. With only the first repair, partition seed 10 still fails on a repeated
build sequence; with the first two, no run reached the large queue's case, so that test is not
shown apart from the other repairs. The 16-lane case of the rebuild register was not run.

The ``STATUS`` cases of test=lifecycle now check the rule that the interface states for losers:
each read lies between the count of hypotheses listed and still live and the count of those
accepted and not yet ended by name, and after a probe commit and a later request's list the count
is exact. A scratch copy of the RTL with ``STATUS`` one too high and one too low failed all three
cases. Four directed cases were added for surviving mutants.

Over the partitions that ``test=workload`` draws with seeds 1 to 20, the list rate runs from
39.0% to 45.1%; seed 1, the committed run, gives 42.6% as before.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-34 (signoff-10)
     - route-36 (signoff-11)
   * - synthesized cells
     - 161,769
     - 160,421
   * - route stage, worst setup and TNS
     - -5.8 ps, -10.8 ps
     - -16.6 ps, -194.0 ps
   * - flow gate, worst setup and hold
     - -0.2 ps, -1.8 ps
     - -16.5 ps, +11.4 ps
   * - sign-off, worst setup at SS (func)
     - +0.1 ps
     - -11.4 ps, 15 endpoints, TNS -78.8 ps
   * - sign-off, worst hold at SS, TT and FF
     - +3.1, +6.8 and +6.3 ps
     - +31.8, +20.4 and +12.0 ps
   * - sign-off, setup at TT and FF (func)
     - +86.3 and +121.7 ps
     - +77.9 and +118.4 ps
   * - hold between clk and axi_clk at FF
     - not measured
     - +56.9 ps to axi_clk, +23.3 ps back

The failing endpoints of the flow gate's timing fall into four groups: the intake's pick of the
next request (``u_hyp_in.query_copy`` to ``u_hyp_in.pick_index``, 21 logic levels, -16.5 ps),
which this round did not change and which met on route-34; the commit port's inputs into
``u_sched.rb_dead``, ``rk_mask``, ``rk_take_hit`` and ``kill_slot`` (-14.4 ps); the search start
from the commit unit into ``step_taken`` and the search walk (-11.6 ps), a net that now also
feeds the rebuild register's hold and runs through seven inverters before its logic; and the
standby lane's pick (-5.0 ps). A closing repair on the routed block (route-37: more rounds, any
gain routed, clock moves for late registers, 3 ps of setup margin) took the route stage's reading
only from -16.6 ps to -15.1 ps and was not kept. The miss is pending.

Sign-off's checks
-----------------

Sign-off's checks ran in three runs with ``--only`` on the layout of route-36, from clean clones
of this round's commits, each with its own output folder: slack and electrical (four cores); size,
equivalence, structure, crossings and the layout and deck checks (three cores); and lock, design,
bench, coverage, mutants and goals (five cores). A whole run was not made, so there is no verdict
of sign-off. Setup misses in the functional mode at SS; every other slack item passes::

    fail setup/func/SS: -0.011351 ns (at least 0), u_hyp_in.query_copy[1][0][1]$_DFF_P_/QN to u_hyp_in.pick_index[1][1]$_DFFE_PP_/D; 15 of 64773 endpoints miss, by 0.07883 ns in all
    pass hold/func/SS: 0.031776 ns (at least 0)
    pass hold/func/FF: 0.012017 ns (at least 0), u_hub.gen_left[1].rows[13]$_DFF_P_/QN to u_hub.gen_left[2].rows[461]$_DFF_P_/SI
    pass output_setup/func/SS: 0.039448 ns (at least 0), u_relay_s.main_valid$_DFF_P_/QN to pix_s_valid

Electrical passed on every item, with every port buffered. Size, structure, equivalence,
crossings, LVS, grid, DRC (258 rules) and power (191 mW on test=workload at TT) passed. Placement, macros, IR drop (VDD 1.71%, VSS
1.70%; the sensor's supply pins 0.70% and 0.63% by ``make sensor-ir``), parasitics and corners
passed too. Routing found no open of 195,928 signal nets, no short and no rule
violation. The layout run gave no verdict of its own beyond these (SIGNOFF PARTIAL).
The bench passed all twelve runs, and coverage reached 98.8% of lines (3,197 of 3,235) and 97.5%
of branches (1,227 of 1,258). The mutant check caught 27 of 30 (90%) and 17 of 20 in
control logic (85%); the survivors are 14, 17, 25, 97, 100 and 101. The goals stay open: the list
rate reads 42.6% and the slowest rebuild over sign-off's bench runs 64 cycles.

The hold slack of the paths between ``clk`` and ``axi_clk`` comes from a static timing run on
this check's extraction at FF (``final.odb`` and ``FF.spef`` of the slack run, the functional
constraints, on-chip variation): 56.9 ps into ``axi_clk`` and 23.3 ps back, into the core's copy of
the picture registers.

What did not run on route-36: gate-level simulation, the RTL check, and the clocks, SDC,
constrained-endpoint and exceptions checks. The four timing checks share an audit, and a run of
them on route-34, which this round started first, took four hours (14,391 s): an hour of timing
reports, then 92 minutes of audit for the functional mode and about as long for the shift mode. That run
passed DRC, SDC, constrained endpoints and exceptions on route-34, and failed the clocks check on
the clock slew at TT (62.1 ps on 3 of 31,255 clock pins, against 60 ps), which is pending. The
record check did not run, since it needs a whole run.

CI's steps after the function checks ran on route-36's build folder from a clean clone of
c0f8608, and all passed: the flow's gate (open only on its pending rows, setup -16.5 ps, hold
+11.4 ps), sign-off's early checks on the placed DEF, the floorplan checks (core 295.1 x 226.8
um, 1.30:1, 56.0%), the SLVT check (36.3% after synthesis, 35.8% placed, 23.8% after the tree,
23.6% routed), the clock-insertion check (clk minus axi_clk -16.6 ps at SS and +1.3 ps at FF), the
equivalence of the routed netlist with the RTL, the four-state run and the scan shift. A CI trial
of de84b50 was stopped in its function step to free the machine.
