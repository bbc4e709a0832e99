route-4: the block through routing, fill and GDS
================================================

route-4 and final-1 take the netlist of the current RTL (205,796 cells after synthesis, 34,856 of
them registers) from placement to a merged GDS with the stages as they now stand. Placement was
place-3's, and the clock tree and global routing repeated cts-3 and grt-3.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - WNS at SS (ps)
     - TNS (ns)
     - Hold (ps)
     - Notes
   * - synthesis
     - 2.2 min
     - -1043 (estimate)
     -
     -
     - 205,796 cells, 9.3% SLVT
   * - floorplan, grid, placement
     - 0.6 min
     - -1898
     - -17377
     - -1.5
     - ideal clocks, 61% utilization
   * - clock tree
     - 6.8 min
     - -1307
     - -8203
     - +0.9
     - 11 delay buffers on axi_clk
   * - global route
     - 2.4 min
     - -1294
     - -8306
     - -34.7
     - no overflow, 7% of the die over 100%, 136% at the worst
   * - detailed route
     - 6.7 min
     - -1250
     - -8103
     - +1.1
     - no router violation, extracted wires
   * - fill and GDS
     - 1.0 min
     - -1250
     - -8103
     - +1.1
     - 807,744 fill cells

The four threads of each stage ran beside other work on the machine. Global routing ended with
-34.7 ps of hold on a few scan inputs after its incremental route. The route stage found -15.9
ps on extracted wires, the AXI tree 21.1 ps late at SS and 2.4 ps at FF, and took one delay
buffer out, repaired hold (34 ends, 1,868 buffers) and routed the changed nets in 16 seconds:

.. list-table::
   :header-rows: 1

   * - Mean insertion (ps)
     - clk, SS
     - axi_clk, SS
     - clk, FF
     - axi_clk, FF
   * - clock tree stage, estimated
     - 401.5
     - 407.7
     - 248.6
     - 238.1
   * - routed, extracted
     - 377.3
     - 373.9
     - 230.2
     - 218.5

The memories' 60 clock pins arrive 357.6 to 390.8 ps at SS against a register mean of 377.3 ps.
No clock buffer stands within 5 um of the sensor, and ``scripts/check_floorplan.tcl`` passes on
``6_final.def``. The final cells hold 1.4% SLVT, since repair takes no SLVT cell and moved most
of synthesis' SLVT cells to LVT.

Worst paths by unit
-------------------

Setup at SS on extracted wires, the worst path into each unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Start
     - End
     - Slack (ps)
   * - context hub
     - ``u_sched.rq_head[2]``
     - ``u_hub.field_valid_bit[0][7]``
     - -1250
   * - scheduler
     - ``lst0_ready``
     - ``u_sched.entry_valid[20]``
     - -1243
   * - intake
     - ``lst1_ready``
     - ``u_hyp_in.place_old[3]``
     - -1140
   * - collocated input
     - ``u_commit.queue_data[1][22]``
     - ``u_col_in.ready_reg``
     - -1118
   * - lanes
     - ``gen_lane[15].u_lane.u_snapshot.rd_data[34]``
     - ``gen_lane[15].u_lane.list_held_n[172]``
     - -819
   * - commit
     - ``cmt_data[27]``
     - ``u_commit.queue_box[0][10]``
     - -488
   * - list output
     - ``u_list_out.gen_port[1].grant[4]``
     - ``u_list_out.gen_port[1].grant[5]``
     - -446
   * - scale factors
     - ``u_scale.tb_magnitude[1][7]``
     - ``u_scale.product[1][22]``
     - -383
   * - output ports
     - ``u_rst_core.u_sync.sync_reg[1]``
     - ``lst0_valid``
     - -313
   * - relay station south
     - ``pix_s_ready``
     - ``u_relay_s.main_data[193]``
     - -127
   * - relay station north
     - ``pix_n_valid``
     - ``u_relay_n.main_data[194]``
     - -113
   * - registers
     - ``u_csr.commit_count[0]``
     - ``u_csr.commit_count[31]``
     - -93
   * - sensor interface
     - ``u_sensor/code[5]``
     - ``u_sensor_if.code_reg[5]``
     - +84 (200 ps bound)
   * - reset synchronizers
     - ``rst_n``
     - ``u_rst_core.u_sync.sync_reg[0]``
     - +417

The worst path leaves the scheduler's request queue head and crosses about 57 cells of logic
into the hub's field valid bits, 1770 ps of data path in one 667 ps cycle. The list ports' ready
inputs reach the scheduler's entries, the intake and a descriptor memory's address through 50
to 60 cells. These are paths of the RTL, which no layout step mends. The relay stations miss by
113 and 127 ps because each port's valid or ready drives the enables of 256 data registers
within the 365 ps input budget. The droop alarm reaches its pin in 84 ps of its 150.

Not done
--------

- Setup misses by 1250 ps at SS, with about 21,000 failing ends at global routing, in the RTL's
  long paths. Synthesis already names the same path, from ``u_sched.rq_head`` to
  ``u_hub.field_valid_bit``, and misses by 1043 ps in its estimate.
- The fakeram memories have no GDS in the kit and stay empty boxes in the merged GDS; the
  project's own memory and the sensor are drawn from their abstracts.
- Neither sign-off's whole run nor its DRC and LVS has run on this layout, and the IR drop, the
  antenna rules and the power grid under the extracted load are unchecked.
