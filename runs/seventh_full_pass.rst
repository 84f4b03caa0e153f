Seventh full pass: the lane's own clock tree, and the cluster's placement by timing
===================================================================================

This pass read the cluster's worst path at the clock tree stage of the sixth pass, which had not been read,
took out the fanout buffers that synthesis builds, placed the cluster timing-driven, and gave the lane a clock
tree of its own. The lane was rebuilt from its floorplan with the flow of commit 86f3951 (``make lane-grt
FLOW_THREADS=11``, then ``make lane-gds FLOW_THREADS=10`` and ``make lane-abstract FLOW_THREADS=10``) and
signed off. The cluster trials ran in scratch build folders on the sixth pass's routed lane abstract; the
cluster build of this pass uses the new lane's abstract.

The cluster's worst path, read
------------------------------

The sixth pass ended with the data-enable RTL laid out to the clock tree stage at -213.2 ps (TNS -2,288.6 ps,
171 endpoints). The path runs from the top's reset register to a clock gate enable in the load broadcast
stage::

    top_rst_n_reg/QN (84.8, 67.2 um)                          728.6
    _47961_ (86.3, 66.7)  load_slew2021 (118.6, 45.4)  wire2020 (184.4, 45.4)
    _47962_ (253.3, 44.8)  wire1109 (223.1, 31.6)  _47963_ (127.0, 44.6)
    _49485_ (176.1, 44.0)  wire1063 (234.8, 48.6)  _49486_ (260.8, 48.9)
    wire963 (239.4, 38.9)  wire962 (133.8, 40.8)  wire961 (74.3, 72.6)
    _49487_ (35.4, 147.2)  wire875 (90.7, 83.7)  wire874 (152.4, 70.5)
    u_bcast.g_ld_stage[3].u_stage_cg.u_icg/ENA               1543.3   slack -213.2

The cells named ``_NNNNN_`` are BUFx2 cells of synthesis's fanout tree for the reset (some 10,000 loads),
upsized later; the others are repair buffers on the wires between them. The tree groups its loads by netlist
order, so each level's buffer is placed at the centre of loads spread over the band, and the path crosses the
die five times. A vlu path (``u_vlu.e_element[1]_reg`` to ``axi_araddr[31]_reg``, -98.0 ps) ran through five
such buffers in series. The synthesized netlist holds 4,855 of these buffers.

Fix, first try: ``remove_buffers`` before the floorplan, then the placement stage's repair. Two faults showed
on the way. ``remove_buffers`` in this OpenROAD takes no list and removed the constant outputs' port buffers
too, so those ports are now held by ``dont_touch`` during the removal; and with the buffers gone, the top
chains' scan outputs sat on the constant outputs' tie, which ``connect_scan_out`` deleted when the chains were
stitched (24 unconstrained ports at global placement). It now deletes a tie only when nothing else hangs on
it. The placement then read -563.4 ps (TNS -3.75 us): repair split the reset into a chain of about 90
buffers in series. With a fanout limit of 24 for that repair, a tree came instead, but placement read
-109.0 ps and the clock tree stage -175.0 ps (TNS -6,880 ps, 315 endpoints), now on the vlu path::

    u_vlu.e_element[1]_reg (about 100, 47 um) -> 204 -> 300 -> 339 -> 355 (the index word select)
      -> 345 -> 267 -> 189 -> 161 (the address adder) -> axi_araddr[31]_reg (120.6, 37.0)

The word select of the indexed load address (``e_base + idx_data[32*position +: 32]``) sits beside vsu's
index register 250 um east, where its 128 data inputs are, while its select comes from vlu and its output goes
back to vlu's adder. Placement by wire length alone does that.

Fix: timing-driven global placement at the cluster (``timing_driven_placement`` in its setup; the lane keeps
the wire-length mode, which took over half an hour less on it). In a scratch build on the same floorplan:

.. list-table::
   :header-rows: 1

   * - Flow
     - Placement (ideal clocks)
     - Clock tree stage
   * - Sixth pass (synthesis's fanout buffers)
     - not recorded
     - -213.2 ps, TNS -2,288.6 ps, 171 endpoints
   * - Buffers taken out, no fanout limit
     - -563.4 ps, TNS -3.75 us
     - not run
   * - Fanout limit 24
     - -109.0 ps, TNS -16,480 ps
     - -175.0 ps, TNS -6,880 ps, 315 endpoints
   * - Fanout limit 24, timing-driven placement
     - +8.2 ps
     - -47.7 ps, TNS -389 ps, 24 endpoints

The timing-driven trial reached global routing with 6,615 hold buffers and was stopped there, since the
cluster build on the new lane abstract followed.

Lane: a clock tree of the project's own
---------------------------------------

The stock tree builder roots its H-tree at the middle of the lane, so the south half of the registers, nearest
the pin, is reached through the lane's centre; its variants came to 333 to 355 ps by estimate. The new tree
(flow/vpu_lane/clock.tcl, described in the specification's Clocking section) starts at the pin: a spine of
four nodes north along the middle, branch buffers, taps and leaves, clock gates hung by depth with a buffer
beside each large gate, LVT gates, and delay cells only on early branches. Estimates on the lane's placement
(SS), from a study in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers, min / mean / max
     - Skew
     - Clock buffers
   * - Stock (``clock_tree_synthesis``)
     - 311.4 / 333.6 / 355.2 ps
     - 43.9 ps
     - 1,052
   * - Own, without the LVT gates
     - 255.7 / 271.4 / 291.6 ps
     - 35.9 ps
     - 673
   * - Own
     - 248.7 / 265.8 / 283.0 ps
     - 34.3 ps
     - 693

The lane build:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis (unchanged) to detailed placement
     - about 10 min
     - 73,022 cells synthesized
   * - Clock tree
     - about 7 min on 11 threads
     - setup +19.2 ps after repair (sixth pass, stock tree: +9.9 ps)
   * - Global route
     - about 19 min on 11 threads
     - setup +7.3 ps, hold +11.4 ps, no overflow; 2,318 hold buffers (sixth pass: -4.0 ps, +8.7 ps, 675)
   * - Detailed route
     - 28 min on 10 threads, peak 13.0 GB
     - 0 violations (17,538 after iteration 0); sixth pass: 1 h 28 min, 26.8 GB
   * - Threshold-voltage ECO and final stage
     - 5 min
     - 5 SLVT swaps; setup +15.1 ps, hold +11.5 ps on the flow's own extraction

Sign-off, one whole run (``signoff run signoff/vpu_lane.toml --record``, 27 min, beside the cluster's
placement)::

    SIGNOFF PASS vpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    drop/VDD  0.32524 % (at most 0.4), 2.05 mV at clock_bank_499 (10.422, 175.23)
    drop/VSS  0.30397 % (at most 0.4), 1.92 mV at clock_bank_499 (10.422, 174.96)
    slew/func/TT  55.56 ps (at most 60), u_seq.rem[0][42]_reg/CLK; 0 of 7695 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass (stock tree)
     - Seventh pass (own tree)
   * - Clock latency at SS, mean
     - 293.8 ps
     - 245.9 ps
   * - Clock skew
     - 48.6 ps
     - 46.6 ps
   * - Clock slew at TT, worst
     - 37.4 ps
     - 55.6 ps
   * - Setup, hold (extracted, all modes and corners)
     - +5.1 ps, +3.0 ps
     - +15.1 ps, +11.5 ps
   * - IR drop VDD, VSS
     - 0.335%, 0.307%
     - 0.325%, 0.304%
   * - Virus power at SS
     - 57.50 mW
     - 57.99 mW

The own scripts: ``make utilization`` 52.71% (rounds to the 53% target, passes), ``make scan-lane`` 4 chains
flush. The latency now lies within the 250 ps that the re-derived split leaves the lane. The skew, 46.6 ps
against the plan's 40 ps inside a lane, is still open (``signoff/pending``, row ``lane_skew``): the tree's
estimate was 34.3 ps and the extracted figure was not traced to its branches. The worst clock edge, 55.6 ps at
TT against the 60 ps bar, is on registers that a five-flop gate drives directly. The gates in the layout are
the LVT variant of the RTL's ``ICGx1_ASAP7_75t_R``, as the flow's other Vt swaps are; sign-off's equivalence
and gate-level simulation pass on that netlist.

Cluster build on the new lane abstract
--------------------------------------

The cluster was then built in its own build folder on this lane's routed abstract (``make cluster-grt
FLOW_THREADS=8``, with the lane's outputs given to make as old). The new abstract gives 254.5 ps of lane
insertion at SS (mean of its clock tree paths), against about 294 ps before.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement (ideal clocks)
     - setup +5.6 ps
   * - Clock tree
     - setup -28.1 ps (TNS -222.8 ps); lane pins at 333.9 ps, lanes' registers at 588.4 ps (estimate); the
       top's flip-flops spread by 68.4 ps early and 81.3 ps late (about 40 ps on the old abstract), since the
       lanes' registers now come before the latest leaves of the top's tree, which no delay can bring earlier
   * - Global route
     - hold repair inserted 70 buffers and left -18.0 ps at ``u_vlu.e_base[31]_reg/SI`` (RSZ-0064); then
       global routing stopped::

           [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (586, 137) usage=65457 limit=3300

A usage of 65,457 on one gcell edge is a counter run below zero in 16 bits, not congestion. Global routing
alone on the clock tree database, in a scratch folder, stopped the same way. That database carries 483 clock
nets on non-default rules: the trunk's double-width rule of the clock script and the tree builder's own rule
on its root nets. A second trial with every rule taken off was started and was still in its extra iterations
when the session ended, so it gave no result. The clock script now gives no clock net a non-default rule
(``-apply_ndr none`` on the tree builder, no trunk rule); the fifth pass's seven detailed-route violations
were on the trunk rule too, and extraction gives a wide wire no less resistance. The next cluster build is
the test of that change.
