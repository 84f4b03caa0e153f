Fifth full pass: the cluster's route and sign-off
=================================================

This record continues the fifth full pass (record "Fifth full pass") on the same databases: the routed lane
of that pass and the cluster that was placed, given its clock tree and routed globally on the lane's clock
tree stage abstract. Nothing upstream of the cluster's global route was run again; the commit is 272ebfd
for every run below unless one is named.

Cluster detailed route
----------------------

The detailed route ran alone on 14 threads (``make -o build/vpu_cluster/6_grt.odb
build/vpu_cluster/7_route.odb FLOW_THREADS=14``; the ``-o`` keeps the cluster's floorplan key, which the
routed lane's timing views changed, from rebuilding the cluster). The earlier start of the pass, beside the
lane's sign-off run, the CI dry run and the power comparison, was killed by the out-of-memory killer at
26.9 GB. Alone, the first iteration took 45 minutes, the whole route 3 h 58 min, at a peak of 28.4 GB::

    [INFO DRT-0199]   Number of violations = 22253.      (iteration 0)
    [INFO DRT-0199]   Number of violations = 2988.       (1)
    [INFO DRT-0199]   Number of violations = 2073.       (2)
    [INFO DRT-0199]   Number of violations = 127.        (3)
    [INFO DRT-0199]   Number of violations = 22.         (4)
    [INFO DRT-0199]   Number of violations = 7.          (11, then 7 to 19 until the last iteration)
    route: 7 violations after detailed routing

The seven that stayed are all on the clock trunk's double-width rule (``7_route.drc.rpt``)::

    Metal Spacing  inst:u_lane_0 net:clock_leaf_net3694  M5 at (105.36, 85.27)
    Metal Spacing  inst:u_lane_1 net:clock_leaf_net3695  M4 at (219.84, 85.27)
    Metal Spacing  inst:u_lane_2 net:clock_leaf_net3696  M4 at (334.32, 85.27)
    Metal Spacing  inst:u_lane_3 net:clock_leaf_net3697  M4 at (448.80, 85.27)
    Rect Only      net:core_clk                          M4 at (0.10, 2.98), three markers

Each leaf net reaches its lane's ``core_clk`` pin at the lane's south edge at 0.12 um, beside the lane's
obstruction, and the port net meets the M4 port pin with a 0.12 um wire that the router can only draw as a
notched shape. More iterations cannot remove either. The clock script now leaves the port net and the four
leaf nets at the default rule and keeps the double width for the trunk, hub and pair stages, for the next
cluster build; this route is left with the seven (pending row ``vpu_cluster:routing:*``).

The threshold-voltage ECO swapped 430 cells to SLVT, and the final stage read, on its own extraction at SS and
FF with the routed lane's views::

    7_vt_before: setup WNS -100.3 ps, TNS -2677.0 ps; hold WNS -10.3 ps, TNS -64.2 ps (extracted)
    final: setup WNS -100.3 ps, TNS -345.6 ps; hold WNS -10.3 ps, TNS -64.2 ps (extracted)

A check of the final layout in OpenSTA before sign-off (one corner and mode a session on ``final.spef``, a
script of this session, not kept) read hold -10.3 ps at FF in func on 28 scan inputs, shift hold +31.0 ps
at SS and +1.1 ps at FF, and 23 pins over the 320 ps slew limit. The worst slews are the cause of a class:

    output5485/A      1400.6 ps   scan_out[13]'s port buffer at the west edge (0.65, 289.7 um)
    block_fanout_3031/A  1317.1 ps  test_mode's port drives the four lanes' fanout buffers, unbuffered
    output5496/A      1263.4 ps   scan_out[5]'s port buffer

The lanes' chains end at their south pins, and the ``scan_out`` ports stand on the west edge at y = 274 to
290 um, north of the strip's rows; the nets run over the lanes on M7, where no buffer can stand. And
``buffer_ports`` skips an input under case analysis, so ``test_mode`` had no port buffer: the global route
stage now lifts the case on ``test_mode`` as it did on ``scan_en``. Moving the ``scan_out`` pins beside the
chains' ends is a pin-plan change for the next cluster floorplan.

Diagnosis: hold cells and the setup misses at global route
----------------------------------------------------------

The global route stage's hold repair on placement parasitics found 9,621 endpoints and inserted 9,180 delay
cells (1,466 in the fourth pass); the repair after global routing added more, 9,641 in all in
``6_grt.odb``. A walk over the database (a script of this session, not kept in the project) that follows
each chain of delay cells back to its first driver and forward to its loads gives::

    drivers: top flip-flops 8,659, other logic 507, ports 240, lanes' outputs 235
    loads:   top flip-flops' SI pins 8,221, other logic 1,408, SRAM pins 295

So nearly every delay cell serves a scan hop, the direct link from one top flip-flop's output to the next
one's scan input, in the functional mode, where the scan input's hold check stands although ``scan_en`` is 0.
The top's register tree reaches its flip-flops at 594 to 643 ps early and 678 to 728 ps late (clock tree
report), 480 ps of it after the hub and a chain of up to five 24 ps delay buffers before each leaf, added to
match the lanes' registers at 647.7 ps; the 5% derate on that unshared path and the skew leave a direct hop
short of its hold.

The repair put the delay cell at the driver, and 1,408 functional loads ended up behind delay cells with
the scan input. The worst register-to-register setup miss at global route shows it: ``lb_lane[0]_reg`` drives
a 128.8 ps ``HB4xp67`` cell whose output feeds both the next scan input and the load staging queue's logic,
and ``u_vlu.u_staging.queue_read[2]_reg`` misses setup by 51.3 ps with that cell on its path (func, SS,
global-route parasitics, propagated clocks). The clock gate enables behind the AXI ready inputs
(``axi_wready`` to ``u_vsu.g_wbuf[0].u_buffer_cg``, -90.1 ps) are the other class: the gate's clock now
comes from the hub's input, about 70 ps ahead of the leaves, against a 460 ps input budget and 131 ps of long
wire buffers from the pin.

Fixes for the next cluster build, to be judged at global route:

- The scan hops get their own delay: each scan input that a neighbour's output drives directly is given a
  delay cell at the scan input before the hold repair, so that the repair never places a cell where
  functional loads share it, and the functional loads behind the 9,180 cells go back to their driver.
- The top's register tree shares more of its path with the lanes' branch (the tap after the hub stage that
  feeds the lanes), so that the derate's unshared part and the delay chains before the leaves shrink.
- The clock gates behind the AXI inputs take their clock from the hub's output as their leaves do, or their
  gated groups are split so that each gate sits beside its registers.

Scan hops with delay cells of their own: trial to global route
--------------------------------------------------------------

The first fix was tried on the pass's clock tree database (``5_cts.odb``): the global route stage, in a build
folder of its own on 2 threads beside the route, with a delay cell (``HB1xp67``) put at every scan input whose
net also feeds functional loads before the hold repair. Against the pass's global route::

    grt: 10629 scan inputs given a delay cell of their own
    [INFO RSZ-0046] Found 5784 endpoints with hold violations.      (9,621 in the pass)
    [INFO RSZ-0032] Inserted 5487 hold buffers.                      (9,180)
    6_grt: setup WNS -91.4 ps, TNS -783.8 ps; hold WNS 14.7 ps       (-90.1, -828.1, +15.0)

The load staging queue's endpoints left the list of misses (worst register-to-register setup -51.3 to
-35.5 ps, now at ``u_vlu.free_slots[9]_reg``), but the clock gate enables still set the worst slack, and the
top holds 16,685 delay cells instead of 9,641 (104,587 against 104,336 um2 of cells), since every shared scan
input got one, not only those that miss hold. The procedure is committed in the global route stage and
switched off in the cluster's settings until it is narrowed to the scan inputs that miss hold.

Lane grid at the row ends: trial to global route
------------------------------------------------

The lane's IR drop of the fifth pass (0.58% VDD, 0.57% VSS against 0.4%) sits at the ends of the rows that
stop at the east bank column's halo: the last whole core strap pair stands at x = 92.58 to 92.89 um and the
halo starts at 96.29 um, so those cells hang on the follow-pin rails alone for up to 3.3 um. The grid script
now measures that gap for each bank column and, where it exceeds half the strap pitch (2.7 um), adds one core
strap pair 0.4 um clear of the halo. On the west column the gap is 1.66 um, so only the east column gets the
pair::

    grid: row-end straps at x = 95.570 um, 3.33 um from the last core strap pair to the halo of g_bank\[3\].u_bank.u_mem
    VSS M5 x 95.510-95.630 y 0.517-211.797
    VDD M5 x 95.702-95.822 y 0.787-211.973

The lane was taken from its synthesized netlist through floorplan, placement, clock tree and global route
with this grid in a build folder of its own, on 2 threads beside the cluster's route. Placement and the tree
came out as in the pass (5_cts: WNS +9.9 ps, 11,138 um2 of cells, both equal), and global routing carried the
extra pair with no overflow and the same timing::

    M2              265767        178617           67.21%             0 /  0 /  0
    M3              486202        291278           59.91%             0 /  0 /  0
    M5              521135        201426           38.65%             0 /  0 /  0
    6_grt: setup WNS -4.0 ps, TNS -4.0 ps; hold WNS 8.7 ps, TNS 0.0 ps (global_routing)

(the pass's lane: M2 67.42%, M3 60.18%, setup -4.0 ps, hold +7.0 ps). The drop itself needs the routed lane:
its detailed route needs about 26 GB and could not run beside the cluster's in this session, so the drop with
the new pair is not measured. The grid change is committed, so the next lane build carries it.

Sign-off
--------

The cluster's whole run (``signoff run signoff/vpu_cluster.toml --record``) started on the final layout at
18:14; its result is added here when it ends.
