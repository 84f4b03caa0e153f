Sixth full pass: the lane rebuilt with the row-end straps, and the cluster's clock derived again
==============================================================================================

This pass started from an empty build folder: the databases of the fifth full pass were gone, so both levels
were rebuilt from the committed files. The lane was built with the flow of commit 38a4c56 (synthesis to
global route with ``make lane-grt FLOW_THREADS=11``, then ``make lane-gds FLOW_THREADS=10`` and ``make
lane-abstract``), and its whole sign-off run gives SIGNOFF PASS. The cluster was laid out to global routing
three times to try the clock and floorplan changes below: twice on an abstract of the lane's global route
stage (``LANE_ABSTRACT_SOURCE=6_grt FLOW_THREADS=4``) while the lane was routed, and once on the routed lane's
abstract (``FLOW_THREADS=6``). It was not routed in this pass.

Lane
----

The lane's flow is that of the fifth full pass plus the strap pair at the east row ends (flow/vpu_lane/grid.tcl).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to detailed placement
     - 16 min
     - 73,022 cells synthesized
   * - Clock tree and global route
     - 28 min on 11 threads
     - setup -4.0 ps, hold +8.7 ps at global route, no overflow
   * - Detailed route
     - 1 h 28 min on 10 threads (beside the cluster's runs on 4), peak 26.8 GB
     - 0 violations (18,891 after iteration 0)
   * - Threshold-voltage ECO and final stage
     - 5 min
     - 3 SLVT swaps; setup +5.1 ps, hold +3.0 ps on the flow's own extraction

Sign-off, first whole run (``signoff run signoff/vpu_lane.toml --record``, 23 min): 27 checks pass, and
``ir`` fails only on its two pending rows, since the drop now meets the lane's share:

::

    drop/VDD  0.33508 % (at most 0.4), 2.11 mV at clkbuf_bank_1 (10.422, 175.23)
    drop/VSS  0.30651 % (at most 0.4), 1.93 mV at clkbuf_bank_1 (10.422, 175.5)

The fifth pass read 0.58% and 0.57% at the east bank's clock buffer. With the strap pair at the east row
ends the worst point moved to the west bank column's clock buffer, 0.07 to 0.09 points inside the share. The
rows were removed from ``signoff/pending`` and the whole run was made again (``--record``, 24 min)::

    SIGNOFF PASS vpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +5.11 ps and hold +2.97 ps (extracted, func and shift, SS, TT and FF), power 57.50 mW
under the virus at SS, clock latency 293.8 ps at SS with 48.6 ps of skew and a 37.4 ps clock edge, port skew
22.4 ps. The project's own scripts on this lane: ``make utilization`` 53.09% (passes), ``make scan-lane``
4 chains flush.

One slip: while the lane was routed, a ``make cluster-cts`` on the lane's global-route abstract saw the
changed ``flow/common/place.tcl`` (below) in the lane's placement key and started to rebuild the lane from
its placement. It was stopped in the lane's clock tree stage. The lane's ``4_place.odb`` and its placement
and clock tree logs in the build folder come from that rebuild; the clock tree, route and final databases,
from which every lane figure here comes, are those of the flow of 38a4c56. Later make runs protected the
lane's global route database with ``-o``. The change to ``place.tcl`` and ``grt.tcl`` (repair with the case
on ``test_mode`` lifted as well) will reach the lane at its next build and was not measured on the lane.

The cluster's clock, derived again
----------------------------------

The fifth pass's trunk reached the lane pins at 382 to 403 ps against the plan's 260 ps. The plan had taken
the 0.16 um trunk wire at a fifth of M6's minimum-width resistance. In a scratch design (a chain of BUFx12
100 um apart, routed with and without the double-width rule and extracted with the kit's rules), each 99 um
M6 segment came out at 1,180 ohm both times: the kit's extraction rules hold one width a layer, so every wire
gets the minimum-width resistance, and so does sign-off, which extracts from the kit.

Buffered lines of 540 um at SS, estimated at M6's 11.9 ohm/um (scratch script; each row is one run):

::

    BUFx12  180 um stages: 124.8 ps a stage, 220 ps edge, 0.693 ps/um
    BUFx12  120 um       :  78.7 ps, 106 ps edge, 0.656 ps/um
    BUFx12   60 um       :  43.9 ps,  35 ps edge, 0.731 ps/um
    BUFx12f  68 um       :  40.2 ps,  40 ps edge, 0.592 ps/um
    BUFx12f  90 um       :  52.2 ps,  63 ps edge, 0.580 ps/um
    INVx11   68 um       :  38.0 ps,  51 ps edge, 0.559 ps/um
    BUFx16f  68 um       :  42.6 ps,  38 ps edge, 0.626 ps/um

No cell comes below about 0.56 ps/um, so the 530 um from the port to the farthest lane pin take at least
about 300 ps: the plan's 260 ps cannot hold, and the split was derived again in the specification (Clocking):
315 ps to the lane pins and 250 ps in the lane, (315 + 250) x 1.05 = 593 ps within the requirement's 595 ps.
The clock insertion script now holds those two budgets.

The lane's stock tree was tried on a copy of the lane's placement with other buffer lists, clusters and
buffer distances (estimates at M5's resistance): the latest register came at 333 to 355 ps against 355 ps
for the flow's settings, and splitting the lane's clock gates into copies of at most 16 pins made it later
(361 to 387 ps), since the tree builder gives the gates a macro tree of their own and balances the
registers to it. The lane's tree of 250 ps needs a tree of the project's own; it was not built in this pass.

Cluster trials to global route
------------------------------

Changes tried on the cluster:

- the trunk of BUFx12f stages about 70 um apart, with an arm buffer between the hub and each pair buffer
  (kept);
- the top's sinks on taps in the column of the nearest lane pin, each tap beside that lane's leaf buffer
  (kept);
- every clock gate split into copies of at most 16 pins (556 copies, 723 gates in all; tried, left out);
- the store staging register files moved up to stand halfway between the first two bump rows (kept; its drop
  not measured, below);
- repair of slew and capacitance with the case on ``scan_en`` and ``test_mode`` lifted, at placement and at
  global route (kept).

The first two trials ran on the abstract of the lane's global route stage, the third (no split) on the
routed lane's abstract, from the floorplan. Clock tree stage, estimates at M5's resistance
(``build/vpu_cluster/reports/5_cts.clock.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - One tap pair at the hub, gates split
     - Taps in each column, gates split
     - Taps in each column, no split
   * - Lane pins, mean of early and late (fifth pass: 394 ps late)
     - 340.5 ps
     - 344.3 ps
     - 341.5 ps
   * - Lanes' registers (pins' mean and the abstract's mean insertion)
     - 615.9 ps
     - 619.6 ps
     - 612.9 ps
   * - Top flip-flops, late, and their skew
     - 646.5 to 699.9 ps, 53.4 ps
     - 648.6 to 688.0 ps, 39.5 ps
     - 635.7 to 677.6 ps, 41.9 ps
   * - Top flip-flops, mean
     - 627.5 ps
     - 617.5 ps
     - 612.7 ps
   * - Clock buffers (of which delay buffers)
     - 5,452 (2,613)
     - 3,489 (574)
     - 2,563 (643)
   * - Setup at the clock tree stage (WNS, TNS)
     - -88.2 ps, -1,900.2 ps
     - -78.6 ps, -1,749.8 ps
     - -123.0 ps, -545.9 ps

With one tap pair at the hub, the tree builder's tree below the taps ran from the hub (242 ps) to a leaf at
680 ps through four levels and five delay buffers; with a pair in each column the taps each needed 1 to 8
delay buffers to wait for the lanes' registers, and the top's skew fell to about 40 ps.

Global route of the split trial (on the lane's global-route abstract): no overflow (13.66% of the tracks),
setup -111.0 ps (TNS -7,358.5 ps), hold -20.7 ps after repair (TNS -2,676.0 ps), 2,598 and 980 hold buffers
in the two repairs (the fifth pass: 9,641 delay cells). The worst setup path (``axi_wready`` to
``u_vsu.g_wbuf[0].u_buffer_cg.u_icg_split8/ENA``, -109.3 ps) read: input at 460 ps after the reference
register's clock (632.0 ps), 87.8 ps on one long wire from the port's area, 95 ps of buffers that fan the
enable out to the gate's 12 copies, and the copy's clock at 477.5 ps (early) with 72 ps of setup time. The
worst hold path at the clock tree stage (``cmd_data[1]`` to ``u_cmd_queue.entries[1]_reg/D``, -66.7 ps at FF)
had its capture clock behind a leaf of 20 gate copies (56 fF, 75 ps at FF). Splitting moved the enable's delay
from the gate's tree to the enable's fan-out and loaded the gates' leaves, so it is left out.

Without the split, the same gates lead the list at the clock tree stage (placement estimates):

::

    u_vsu.g_wbuf[1].u_buffer_cg.u_icg/ENA            -109.6
    u_vsu.g_wbuf[0].u_buffer_cg.u_icg/ENA             -87.3
    u_vsu.u_head_cg.u_icg/ENA                         -67.3
    u_cmp_unit.g_backlog[1].u_entry_cg.u_icg/ENA      -65.7
    u_cmp_unit.g_backlog[2].u_entry_cg.u_icg/ENA      -44.3
    u_cmp_unit.g_backlog[0].u_entry_cg.u_icg/ENA      -44.1
    u_cmp_unit.u_out_cg.u_icg/ENA                     -20.2
    (next: u_vlu.g_entry[0].u_op_cg.u_icg/ENA         +20.3)

Every failing endpoint is a clock gate whose enable comes from ``axi_wready`` or ``cmp_ready`` through
logic. The specification's port budgets make every AXI input one register from the pin (Port budgets), which
these enables break: a gate takes its clock before its flip-flops, so the tree cannot give it the time. The
cause is in the RTL, and its fix (register the ready inputs ahead of the gates' enables, or hold those
registers with a data enable instead of a clock gate) is for the next pass with its own test.

Global route of the no-split trial (on the routed lane's abstract, ``make cluster-grt FLOW_THREADS=6``): no
overflow (13.62% of the tracks), hold +11.4 ps after 8,608 and 260 hold buffers in the two repairs, and
setup -132.2 ps (TNS -940.2 ps) by the stage's own report. A session of its own at SS on the same database
(global-route parasitics) listed these endpoints, the worst at -105.4 ps::

    u_vsu.g_wbuf[0].u_buffer_cg.u_icg/ENA              -105.4
    u_vsu.u_head_cg.u_icg/ENA                           -94.5
    u_vsu.g_wbuf[1].u_buffer_cg.u_icg/ENA               -87.2
    u_cmd_queue.g_entry[1].u_entry_cg.u_icg/ENA         -66.3
    u_cmd_queue.g_entry[3].u_entry_cg.u_icg/ENA         -62.6
    u_cmp_unit.g_backlog[1].u_entry_cg.u_icg/ENA        -44.8
    u_cmp_unit.g_backlog[2].u_entry_cg.u_icg/ENA        -28.6
    u_cmd_queue.ready_q_reg/D                           -23.2
    u_cmp_unit.g_backlog[0].u_entry_cg.u_icg/ENA        -19.3
    u_cmd_queue.g_entry[0].u_entry_cg.u_icg/ENA         -14.9
    u_cmd_queue.g_entry[2].u_entry_cg.u_icg/ENA         -14.6
    axi_wvalid (output)                                  -8.7
    axi_bready (output)                                  -1.0

The two figures differ by 26.8 ps; the stage reports from a session with the SS and FF views loaded, and the
difference was not traced in this pass. Nine of the thirteen endpoints are clock gates whose enables come from
``axi_wready``, ``cmp_ready`` or ``cmd_valid``. After this trial the RTL gives those registers (the ``vsu``
write buffer and output register, the completion unit's output and backlog registers, and the command
queue's entries) data enables in place of clock gates; the sign-off bench and coverage pass on that RTL, but
no layout of it was made in this pass. The hold buffers of the first repair (8,608 here, 2,598 with the gates
split) were not traced to their endpoints in this pass.

The RTL with the data enables was laid out once to the clock tree stage on the routed lane's abstract
(``make cluster-cts FLOW_THREADS=6``, at the end of the pass): top flip-flops at a mean of 610.7 ps against
the lanes' 612.0 ps, 2,401 clock buffers, and setup -213.2 ps (TNS -2,288.6 ps, 171 endpoints after repair)
with the worst at ``u_bcast.g_ld_stage[3].u_stage_cg.u_icg/ENA``, another clock gate enable, which failed on
none of the earlier trials. Its path was not read in this pass; the data enables are therefore not shown to
help, and the next pass starts by reading it.

Drop of the moved register files
--------------------------------

Sign-off's ``power`` and ``ir`` were run on the split trial's global-route database through a copy of the
configuration with that database as its layout (``signoff run ... --only power,ir``): both stopped with
"extraction found no routed net", since the workload's power needs extracted wires. The register files'
drop is therefore not measured in this pass; it waits for the next routed cluster.
