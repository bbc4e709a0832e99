=============
Design review
=============

The plan was reviewed twice against the requirements, and the protocol models then checked the
hypothesis protocol (rows M1 to M4). Rows L1 to L5 come from the testbench, the timing and the
synthesis of the RTL. Each row gives the failing case, its severity, the change made and the test or
run that covers it. The column *covered by* names the test that covers the row, and a row is closed
only once that test passes. The protocol models pass. Of the twelve bench runs, eleven pass, and
test=lifecycle fails its three cases on ``STATUS``: a loser leaves the live count only when the
commit's search reads its slot group, later than the few cycles after its beat that the run allows
(see the Alphorn-MRG specification, Limitations). The rebuild latency under load and the sustained
rate of test=workload miss their bounds, so R3 and S3 stay open.

.. list-table::
   :header-rows: 1
   :widths: 5 41 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One snapshot read port gives one record per cycle. A list with uniform motion needs ten
       reads (five spatial, C0, four history) and at worst twelve, so 16 lanes give 1.6 or 1.33
       lists per cycle instead of 2.
     - serious
     - History records held in lane registers, loaded per CTU, so a list needs at most seven
       snapshot reads.
     - test=workload
   * - R2
     - One 4-record broadcast bus serves 16 lanes. With each lane filling its own region's context
       the lanes wait for records three cycles in four.
     - serious
     - One 4-record bus per lane row with a lane mask, so each lane takes a record per cycle.
       CUs larger than a region are streamed.
     - test=workload
   * - R3
     - The rebuild bound assumed the dependant's context resident in an idle lane. Late in a CTU
       the context is gone and all lanes are mid-list, so a rebuild waits up to 7 cycles and takes
       21.
     - serious
     - Rebuilds stream their records into the first lane to finish, with priority at dispatch, in
       the row chain and at the port. Latency table recounted.
     - test=rebuild
   * - R4
     - At a CTU end the motion field and above line are overwritten before the next CTU reads its
       left and above-left neighbours (B2 of its first CU, A1 of the bottom-left quadrant after
       the top-right quadrant's commit).
     - serious
     - A 33-record left-column and corner buffer, loaded at the CTU end before the above line is
       written.
     - test=ctu_boundary
   * - R5
     - The sensor toggle can be sampled 0.1 ns after the reference edge, and two ``axi_clk``
       stages load the code at 2.67 ns, before it settles at 4 ns. 0x1FF changing to 0x200 can
       read as 0x3FF.
     - serious
     - The code loads only when the toggle's change reaches the fourth synchronizer stage.
     - test=axi_sensor
   * - R6
     - The spatial order was HEVC's (A1 first). VVC takes B1 first and prunes A1 against it, so
       entry 0 and the pairwise average differ from a decoder's.
     - serious
     - VVC order B1, A1, B0, A0, B2 with its pruning pairs.
     - test=workload
   * - R7
     - Mode decision's tags fix nothing about banks, so two requests can fall in one descriptor
       bank, and with two banks busy the intake stalls.
     - serious
     - The block chooses the slot inside the region, a slot group spans the four banks, state
       bits live in flops, and writes drain through one write place per bank into idle banks.
       Intake rate stated.
     - test=collision
   * - R8
     - A fill that reads a record in the commit's cycle gets the old record and writes it into the
       snapshot after the patch.
     - serious
     - The hub forwards commit writes into fill and stream reads in flight, including a write at
       the same edge as the read.
     - test=collision, pipeline model
   * - R9
     - A stale list waits in a skid buffer while the port is held and later leaves with the old
       context. A reused slot can repeat its tag and build sequence. Holding ``cmt_ready`` until
       lists drain deadlocks.
     - serious
     - Commit count in the header, stale lists purged before the output register, a slot reused
       only after its lists have left, ``cmt_ready`` independent of the list ports.
     - test=ports, message model
   * - R10
     - A reset asserted between edges leaves ``hyp0_ready`` high until the next edge, so a
       transfer is counted while intake resets. A gated register bank never sees an AXI reset
       alone.
     - serious
     - All clock gates enabled during reset. Each domain's ready and valid outputs are gated with
       its reset pin ANDed with the synchronizer's second flop, on a net apart from the reset
       tree, so they fall with the pin and stay low until the domain leaves reset.
     - test=resets, scripts/xprop_sim
   * - R11
     - An AXI reset alone and scan shift both move trim and enable while the sensor is enabled.
     - serious
     - Trim and enable hold while ``test_mode`` is 1, trim applies only with the sensor disabled,
       and on an AXI reset enable falls before trim.
     - test=axi_sensor, scripts/scan_shift_sim
   * - R12
     - A core reset alone drops up to four beats already accepted on the pass-through, which
       belongs to another owner.
     - minor
     - The relay stations reset only with ``pix_rst_n``.
     - test=resets, test=passthrough
   * - R13
     - With each clock tree balanced separately (core about 300 ps, AXI about 70 ps), the
       crossings need about 150 ps of hold padding at FF and lose 250 ps of setup.
     - minor
     - A delay chain at the ``axi_clk`` root brings its insertion delay to the core tree's within
       20 ps at SS and FF. Crossings registered at both ends.
     - scripts/check_clock_insertion.tcl, sign-off timing check
   * - S1
     - A snapshot's two contexts fill all 128 words, so the seven streamed records of a rebuild or
       large CU overwrite a live context, and later lists carry another CU's motion under a
       correct header.
     - serious
     - Streamed records go from the row bus into the lane's read-data register with a valid bit
       and never enter the snapshot.
     - test=rebuild, test=workload
   * - S2
     - A full split tree needs about 1,181 hypotheses before the first commit. After 1,024 no slot
       is free, and only a commit frees one, which mode decision cannot send yet.
     - serious
     - Release beats. Slots are freed by a commit, a release or a CTU end, and mode decision keeps
       at most 16 live hypotheses per region.
     - test=collision, test=workload
   * - S3
     - Position and size sit only in the descriptor banks, so finding a commit's dependants among
       1,024 slots takes up to 256 cycles, and the latency table had no cycle for the descriptor
       read.
     - serious
     - Slots organised by region, and a commit reads only the live slot groups of the regions that
       can hold losers or dependants. The read is charged to the margin (17 of 20 cycles). The
       bound holds when the first group read finds a dependant, and each group read without one
       adds a cycle (listed as a limitation).
     - test=rebuild
   * - S4
     - A reset asserted 10 ps before an edge drops ready and valid inside mode decision's setup
       window, and an AXI reset reaches running core logic without a synchronizer.
     - serious
     - Fully synchronous two-flop synchronizers drive each domain's reset, and no register but
       their first stage sees a raw reset pin. Since R10's fix the ports close from the pin itself,
       so a fall just before an edge can still reach mode decision inside its setup window. The
       bound from the pin to the ports is specified, and the AXI master takes ``axi_rst_n`` as its
       own reset.
     - test=resets, scripts/xprop_sim
   * - S5
     - Purging a presented stale list breaks valid/ready, and keeping it gives mode decision a
       list it cannot tell from a final one with the same commit count.
     - serious
     - A presented list is not withdrawn, each stale list is followed by its rebuild, and the
       dependence rule and the final-list rule are exact.
     - test=ports, message model
   * - S6
     - C0 unavailable and C1 bi-predicted with both vectors scaled: the single multiplier ends
       after the last spatial read and the rebuild takes 21 cycles.
     - serious
     - Temporal records read first (C0, C1, then the spatial ones), so the multiplications overlap
       the spatial reads.
     - test=rebuild
   * - M1
     - A request that waits for a slot when a commit arrives was outside all rules, so it could
       lose or depend without the block noticing.
     - serious
     - Such a request is live, and beats apply to it.
     - test=collision
   * - M2
     - A request taken at the commit's edge was searched as a dependant of that commit, and its
       first list read the record before the patch.
     - serious
     - A beat applies only to hypotheses live at its edge. A commit retires the contexts that it
       touches, a first snapshot list is dispatched only from a ready context that is not retired,
       and streamed jobs take their count at dispatch.
     - test=collision
   * - M3
     - During the search that ends a loser, its list can enter a port's output register and the
       loser can be dispatched.
     - serious
     - The list output and dispatch compare with beats still being searched.
     - test=ports, test=rebuild
   * - M4
     - A search result and a dispatch of the same slot at one edge lose the rebuild.
     - serious
     - The search result wins.
     - test=rebuild
   * - L1
     - A list of a hypothesis ended by a beat can reach a list port one to four edges after the
       beat, because the scheduler's kills lag the beat.
     - serious
     - Each port checks a list against the beat at the same edge, the beat at the previous edge,
       older CU rectangles and the kills before it enters the output register.
     - test=workload, test=resets, test=axi_sensor
   * - L2
     - ``lstN_ready`` drives the lanes and the scheduler through combinational logic.
     - serious
     - A skid register at each port, so ``lstN_ready`` drives only its port's registers.
     - test=ports, flow timing
   * - L3
     - At 16 lanes the block synthesizes to far more cells than one sign-off run can take.
     - serious
     - ``LANES`` set to 8.
     - synthesis cell count in the run records
   * - L4
     - A commit of 17 CU beats whose last rectangle alone holds a live hypothesis's neighbour gives
       that hypothesis no rebuilt list, because the commit unit keeps 16 rectangles for the search.
     - moderate
     - The interface limits a commit to 16 CU beats.
     - test=directed (a commit of exactly 16 CU beats)
   * - L5
     - Both list ports held while a commit touches a lane's context: the lane starts its reads
       again while its list waits, but the scheduler emptied and refilled the context ten cycles
       after the job was taken, so a list took another region's records.
     - serious
     - The context is held until the lane takes its next job.
     - test=directed (list ports held across commits that touch every lane's contexts)
   * - L6
     - A register added to the search path for the clock, between the descriptor read and the
       comparison or between the verdict and the kills, lets a dependant's first list reach a port
       with records of a commit that its count does not include: the hub patches the lane's
       snapshot, and only the search's kill removes such a list.
     - serious
     - The search path keeps its depth (evaluator register only); the bound is stated in the
       specification's Limitations. The search path is therefore the block's slowest.
     - test=workload, test=directed (they failed with the extra registers)
   * - L7
     - The ports now close from the reset pin's fall, but the logic behind a port still takes a
       transfer until the synchronized reset arrives two or three edges later, and a pin that falls
       just before an edge drops ready or valid inside the receiver's setup window.
     - moderate
     - Senders must drop valid when they enter reset and share the domain's reset, as the interface
       states. Not tested: the bench drops its valids at the fall, and no receiver model checks
       setup.
     - test=resets (ports only)
   * - L8
     - Synthesis formed a domain's reset from the port gate (the pin AND the synchronizer's
       release) OR'd with the synchronizer, so that ``axi_rst_n`` reached 433 registers of the
       register bank through logic that ``test_mode`` = 0 does not block. Sign-off's crossing check
       took each of them for a synchronizer's first stage (whole sign-off run signoff-3).
     - serious
     - The port gate is formed from the domain's reset (the pin AND NOT the reset), which the reset
       cannot be formed from. On the synthesized netlist, with ``test_mode`` held at 0, the timer
       finds no path from a reset pin to a register other than its synchronizer's first stage.
     - sign-off crossings check (whole run)
   * - L9
     - Every memory input path (address, write data, enables) missed setup by 35 to 170 ps at
       global routing while the read data kept 180 ps or more, because the memories' clock pins
       took the registers' edge.
     - moderate
     - Each write clock pin takes its edge through two buffers, about 90 ps later at SS; the read
       clock of the two-port memories stays on the tree, so a same-cycle read returns the old
       record, as the model states.
     - layout runs grt-25 to grt-27 (run record units-3); hold repaired in the flow
   * - L10
     - The two-port memory's GDS abstract took the kit's M4 supply rails as they stand, 24 nm from
       the inner end of its edge pins, under the 40 nm M4 spacing rule (sign-off's deck, 86 markers
       in its sampled windows, signoff-3).
     - moderate
     - The view generator starts the rails two spacings clear of the pins, in the LEF and the GDS.
     - sign-off drc check (whole run)
   * - L11
     - ``test_mode`` met logic with no input buffer, since the constraints hold it at 0 and the
       layout's port buffering passes over inputs under case analysis (sign-off electrical check,
       signoff-3).
     - minor
     - The placement stage gives it a buffer of its own at the pin.
     - sign-off electrical check (whole run)
   * - L12
     - In functional mode each ``scan_out`` carried its chain's last flop, which lies anywhere in the
       chain's band, up to 200 um from the west edge's pins, and 16 of them missed the functional
       output budget by up to 71 ps (signoff-3).
     - moderate
     - Each chain reaches its ``scan_out`` through an AND with ``scan_en`` placed at the pin, so the
       port stays low in functional mode, as the RTL ties it, and is timed in shift mode only.
     - sign-off slack check (whole run), ``make scan-shift``
   * - L13
     - In shift mode the hold check from ``axi_rst_n`` to its synchronizer's first stage failed by
       39 ps at SS, behind the AXI tree's delay chain (signoff-3).
     - minor
     - The pins stay high for the whole shift and the first stages take their scan inputs, so the
       shift constraints cut hold from the reset pins to registers, as the functional ones do.
     - sign-off slack check (whole run)
