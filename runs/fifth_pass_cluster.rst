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
notched shape. More iterations cannot remove either. The route's log has no DRT-0073 (a pin without an access point), at the staging SRAMs or elsewhere. The clock script now leaves the port net and the four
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

The cluster's whole run, ``signoff run signoff/vpu_cluster.toml --record``, on the final layout (flow files of
272ebfd, pending list of e528392, whose port buffer row the run found stale and which is removed after it),
every check in one run::

    PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
          placement, grid, power, parasitics, corners, drc, lvs, constrained, exceptions, sdc
    N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
    OPEN  slack        37 of 42 items passed
    FAIL  electrical   7 of 14 items passed
    FAIL  clocks       13 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.052994 ns (at most 0.050863), axi_wdata[106]_reg/CLK at 0.6054,
             mean 0.6584; 12 of 1010 port registers over
        fail slew/func/TT: 173.96 ps (at most 60), u_vlu.u_staging.g_held[0].beat[8]_reg/CLK; 19 of 10715 pins over
        fail slew/shift/TT: the same

The two clock items stand in ``signoff/pending`` after the run; the leaf behind the 19 slow clock pins was
not read in this pass. The drop analysis of the 5:3 grid then ended::

    OPEN  ir           1 of 2 items passed, 8348 s
        fail drop/VDD: 2.8205 % (at most 2), 17.8 mV at u_vsu.u_stage_low.u_mem (481.162, 14.496)

VSS passed within 2% (its figure is in the run's report, not yet written at landing). Against the fourth
pass's 8.20% and 10.48%, the grid redesigned from the current brings the drop to the store staging SRAM in
the southeast corner, the one place still over; its feed is left for the next grid.
At this landing, 2 h 20 min into the run, ``macros``, ``routing``, ``levels``, ``goals`` and ``record`` had not ended: the drop analysis waits for the
timing audit's memory, and no verdict line was printed. The run can end no better than SIGNOFF FAIL, since
``electrical`` failed on a stale pending row; the run's verdict and the ``--record`` update
of ``runs/signoff.csv`` are not in this landing.

The parts that decide the next build::

    OPEN  slack        37 of 42 items passed
        fail setup/func/SS: -0.08354 ns (at least 0), axi_wready to u_vsu.g_wbuf[0].u_buffer_cg.u_icg/ENA;
             6 of 22993 endpoints miss, by 0.2382 ns in all
        fail hold/func/FF: -0.010251 ns (at least 0), u_cluster_regs.scratch[21]_reg/QN to
             u_vsu.g_rx_lane[1].g_rx_slot[3].slot_data[5]_reg/SI; 23 of 22993 endpoints miss, by 0.06944 ns in all
        (hold/func/TT, hold/shift/TT and hold/shift/FF the same path: -3.4, -3.4 and -10.3 ps)
    FAIL  electrical   7 of 14 items passed
        fail pending/port_buffers: nothing fails under the pending row vpu_cluster:electrical:port_buffers
        fail slew/func/SS: 25 pins over; worst block_fanout_3031/A 1.453 ns (at most 0.32), output5485/A 1.408 ns
    PASS  drc          3 of 3 items passed   (the deck ran on 317 of the die's 1581 windows)
    PASS  lvs, power, parasitics, corners, placement, gatesim, equiv, rtl, mutants, coverage, bench

The port buffer row was written before the run on a check of the global-route database that counted the
input ports with two or four buffers behind them (``scan_en``, ``test_mode``) as unbuffered; sign-off counts
them as buffered, so nothing failed under the row, and the check failed on the stale row. The slew items
are open under their row, so the electrical check's only failure is the stale row.

Project scripts on the routed cluster
-------------------------------------

- Flat timing (``make flat-timing`` on sign-off's views of both levels, each lane's SPEF under its instance):
  FAIL, setup -67.4 ps at func SS (TNS -165.0 ps), all on four clock gate enables (``u_vsu.g_wbuf[0]``,
  ``u_vsu.u_head_cg``, ``u_vsu.g_wbuf[1]``, ``u_cmp_unit.g_backlog[1]``); the lanes' reset and count-clear
  inputs, which the fourth pass missed by 136.3 ps through one driver, are off the list now that each lane
  has its own buffer.
  Hold -10.3 ps (TNS -64.2 ps) at FF in func and in shift, on the scan inputs that sign-off names; 60
  problems in all, counting tool warning 1010 in each session.
- Clock insertion (``make clock-insertion``, func SS): FAIL, 13 problems::

      Group     Registers       Pin  Earliest    Latest      Mean
      top           10592         -     615.0     775.8     703.0
      u_lane_0       7699     402.6     673.8     751.6     697.1
      u_lane_1       7699     395.0     665.1     742.9     688.4
      u_lane_2       7699     387.0     656.8     734.6     680.0
      u_lane_3       7699     381.9     651.7     729.4     675.0

  Port to registers 775.8 ps (derated) against 595 ps, skew across lanes and top 160.8 ps against 100 ps,
  port to lane pins 381.9 to 402.6 ps against 260 ps and 20.7 ps apart against 15 ps, pin to registers 312.5
  to 313.2 ps against 300 ps and skew inside a lane 74 ps against 40 ps. The trunk reaches the lane pins
  about 140 ps later than the plan's 260 ps; the estimate at the clock tree stage was 372 ps.
- Power comparison (``make power-compare``, routed netlists at SS): lane PASS, virus 14.371 against
  sustained 9.803 mW of standard-cell power (internal 8.311, switching 4.750, leakage 1.309, clock 2.793;
  banks 21.765 mW on typical-only views); the top's own cells FAIL as whole runs, virus 10.482 against
  sustained 11.238 mW (internal 5.905, switching 3.486, leakage 1.091, clock 4.543; SRAMs 19.285 mW on
  typical-only views), and 16.531 mW over the virus window alone. The virus run's preload, store and ring
  phases leave the top idle for most of its 14,278 ns.
- SLVT share (``make slvt``): lane 16.06% (13,383 of 83,317 cells), cluster 9.49% (6,263 of 65,963), limit 32%.
- Scan shift (``make scan-lane``, ``make scan-cluster``): all 4 lane chains and all 20 cluster chains flush on
  the final netlists.
- Not run in this landing: the IR margin script and the IR maps, which read the run's report as well as its
  voltage files, and so the hand-off's check. ``make handoff``'s views were built from the final databases
  (both GDS, LEF and Liberty at SS, TT and FF of both levels, netlists with and without physical cells,
  SPEF at each corner from sign-off's parasitics, and both modes' SDC); the hand-off check finds only the two
  IR maps missing and leaves the contents uncompared while they are.
