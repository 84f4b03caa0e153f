Ninth full pass: the cluster's AXI enables and the first hold repair's cells, and the cluster routed again
=========================================================================================================

The build folder of the eighth pass was still on the machine, with the lane of that pass (signed off) and the
cluster's third build at global routing. This pass read that build's paths, fixed the two causes that they
showed, built the cluster again from synthesis to global routing, and routed it in detail.

The third build's paths
-----------------------

A session on the third build's global routing database (SS, global-route parasitics, functional case) listed
80 endpoints under 0 ps. Two causes stood behind all of them:

- ``axi_bready`` and ``axi_wvalid`` (-56.7 and -56.0 ps): ``reset_ctrl`` gated the AXI handshakes with the
  core reset synchronizer's output, which stood at (42, 129) um beside ``core_rst_n`` on the west edge, while
  the write ports are at x = 493 to 500 um on the south edge. The path ran through an OR, five placement
  buffers and an inverter, with 22 to 63 ps of wire before each buffer input.
- Every other miss had a delay cell of the first hold repair in series: on the load staging beats from the
  load return pointer (``hold25120``, HB4xp67, 132.7 ps, on ``g_held[1].beat[52]`` at -50.9 ps; ``hold24992``,
  110.4 ps, on ``t_ordered[2]`` at -32.4 ps), and on the command queue from ``cmd_valid`` (``hold24231``,
  129.3 ps, -24.8 ps). The same session's hold paths through ``hold25120`` and ``hold24992`` had +211.0 and
  +170.4 ps of hold slack on the routed estimate: the repair had put them in on the placement estimate, which
  had the gated registers' clocks wrong by that much.

Fixes
-----

- RTL of commit 825dc88: the AXI read and write port groups each take a copy of the core reset synchronizer
  and an enable register that the copy clears, so the handshakes still fall with the reset itself and rise
  with the port enable, but from a register of their own with no gate after it. Synthesis keeps the copies
  (``(* keep *)`` on the synchronizer's process; without it Yosys merged them into one). The crossings list of
  the sign-off configuration names the copies. ``signoff run signoff/vpu_cluster.toml --only
  lock,design,bench,coverage,mutants`` passed on it (16 benches, 3 coverage items, 2 mutant items).
- Flow of commit dc9148a: at global routing, a delay cell of the first repair whose output misses setup by more
  than ``route_setup_margin`` is taken out if every path through it keeps more hold slack than its own delay
  plus ``route_hold_margin``, in the functional and shift cases (``remove_blocking_delay_cells`` in
  flow/common/route_repairs.tcl, set for the cluster by ``route_delay_cell_removal``). A trial on the third
  build's database (SS only, functional and shift) took out 53 cells: TNS -1,314.7 to -248.4 ps, WNS still
  -56.7 ps at ``axi_bready``, worst hold +23.4 ps before and after. OpenROAD's ``remove_buffers`` takes the
  names as separate words, and given names that it cannot find it removes every buffer of the design (the
  first trial did that and crashed in the global router); the procedure now checks the names first.
- The shift-mode hold repair at global routing now holds ``test_mode`` at 1 with ``scan_en``, as the shift
  constraints do.

Build on commit dc9148a
-----------------------

``make cluster-synth``, then the cluster to global routing (``FLOW_THREADS=8``, the lane's outputs given to
make as old):

.. list-table::
   :header-rows: 1

   * - Stage
     - Eighth pass, third build
     - This build
   * - Synthesis
     - 50,553 cells
     - 50,339 cells (LVT 11,499, RVT 34,331, SLVT 4,509; SLVT 9.0%)
   * - Detailed placement, setup
     - +20.7 ps
     - +21.5 ps
   * - Clock tree stage, setup
     - +20.4 ps
     - +20.1 ps (TNS 0)
   * - Lane pins (early), spread
     - 346.4 to 348.9 ps, 2.5 ps
     - 331.2 to 332.5 ps, 1.3 ps
   * - Top flip-flops' spread, early / late
     - 31.2 / 35.6 ps
     - 40.1 / 47.3 ps
   * - First hold repair
     - 2,817 delay cells
     - 3,720 delay cells, and ``RSZ-0064`` (not every check within the margin)
   * - Delay cells taken out
     - (trial: 53)
     - 0
   * - Setup repair at global routing
     - 
     - 1,075 endpoints, from -175.3 ps (``axi_bready``) to +10.2 ps on its estimate
   * - Hold repair at global routing
     - 
     - 1,094 endpoints, -55.2 ps (``u_odd`` SRAM data input) to -16.2 ps, one cell
   * - Global routing
     - no overflow, 12.20%
     - no overflow, 12.34%
   * - Setup, hold at global routing
     - -56.7 ps (TNS -1,314.7 ps), -4.0 ps
     - **-3.7 ps** (TNS -5.7 ps; ``g_held[1].beat[120]`` and ``range_in_stride[29]``), hold -16.2 ps at FF
       (TNS -50.5 ps)

Setup at global routing is within 4 ps of 0 on two endpoints. The three hold misses are the command queue's
``count[0]``, ``count[1]`` and ``ready_q`` from ``cmd_valid`` at FF (-16.2, -14.7 and -15.8 ps): no delay cell
on the path, whose capture clock arrives 82 ps after the port budget's reference (440.0 against 357.8 ps at
FF), with a minimum input delay of 0; the hold repair at global routing put one cell in and stopped
(``RSZ-0064``), since these paths also carry the 410 ps setup budget of ``cmd_valid``.

What was not as planned:

- The global placer put both new enable registers and their synchronizer copies at about (118, 36) um, beside
  the read ports and the reset counter that feeds them, not beside the write ports at x = 493 to 500 um. The
  path to ``axi_bready`` was the worst before the stage's setup repair (-175.3 ps); the repair's buffering
  took it off the list, and it is not among the misses at the stage's end.
- The removal took out no cell in this build. The trial had SS alone; the stage has SS and FF, and FF's hold
  slack decides. The cells' FF hold slack was not read in this pass, so this is a likely cause, not a finding.

Detailed route
--------------

``make build/vpu_cluster/7_route.odb FLOW_THREADS=13`` (the global routing database and the lane's outputs
given to make as old), alone on the machine but for a CI dry run in its first 25 minutes::

    [INFO DRT-0199]   Number of violations = 19536.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 2226.      (1)
    [INFO DRT-0199]   Number of violations = 1083.      (2)
    [INFO DRT-0199]   Number of violations = 28.        (3)
    [INFO DRT-0199]   Number of violations = 2.         (4, 5)
    [INFO DRT-0199]   Number of violations = 0.         (6)
    route: 0 violations after detailed routing
    [INFO ANT-0002] Found 0 net violations.

33 minutes from start to the saved database, at a peak of 12.6 GB. The fifth pass's route of this outline,
with the double-width clock rule, took 3 h 58 min on 14 threads at 28.4 GB and ended with 7 violations, all on
that rule; with every clock net at the default rule the route ends clean, and the log has no ``DRT-0073``.

Threshold-voltage ECO and final stage
-------------------------------------

``make cluster-gds FLOW_THREADS=13`` (same ``-o`` list). The flow's own extraction, SS and FF::

    7_vt_before: setup WNS -9.3 ps, TNS -269.6 ps; hold WNS -4.1 ps, TNS -8.2 ps (extracted)
    vt: 9 drivers of slow pins given the SLVT flavour
    vt: 1 pins over the 320.0 ps limit after the swaps
    vt: round 1, 49 cells swapped in all, setup WNS 2.6 ps
    final: setup WNS 2.6 ps, TNS 0.0 ps; hold WNS -4.1 ps, TNS -8.2 ps (extracted)

Setup is met on the flow's extraction for the first time at the cluster (the fifth pass read -100.3 ps). The
three hold misses are at FF: ``u_vlu.g_rb[1].beat[121]`` and ``g_rb[0].beat[121]`` from ``axi_rdata[121]``
(-4.1 and -4.0 ps; an input buffer and an AND, 57.9 ps from the port, against a capture clock 47.7 ps after
the port budget's reference) and the scan input of ``u_vsu.s_write_ptr[1]`` (-0.1 ps). The pin over the slew
limit is the ``scan_out[12]`` port buffer (329.4 ps at SS), at the west edge at y = 287.8 um, which a BUFx24 at
x = 177 um drives over 177 um of the strip above the lanes: the fifth pass's cause (pending row
``vpu_cluster:electrical:slew/*``), smaller by 4.5 times.

Flat timing and clock insertion
-------------------------------

Both scripts on sign-off's views of the two levels (the lane's from the eighth pass's whole run, the cluster's
from this pass's run, which had written its netlist and parasitics): ``make flat-timing`` and ``make
clock-insertion``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass
     - This pass
   * - Flat setup, func SS
     - -67.4 ps (TNS -165.0 ps)
     - -12.1 ps (TNS -426.7 ps)
   * - Flat hold, func and shift FF
     - -10.3 ps
     - -0.1 ps (``u_vsu.s_write_ptr[1]`` scan input); SS +15.5 ps
   * - Port to registers (5% late derate)
     - 775.8 ps
     - 702.5 ps, against 595 ps
   * - Skew across lanes and top (derated)
     - 160.8 ps
     - 131.5 ps, against 100 ps
   * - Port to lane pins
     - 381.9 to 402.6 ps, 20.7 ps apart
     - 347.1 to 353.6 ps, 6.5 ps apart (within 15 ps); against the re-derived 315 ps
   * - Lane pin to registers, skew inside a lane (derated)
     - 313 ps, 74 ps
     - 302.9 to 303.5 ps, 79.1 ps; against 250 and 40 ps

The flat setup misses are ``u_vsu.buffer_beat[*]``, ``axi_wdata[*]`` and one completion backlog register, all
behind ``axi_wready``: its port buffer (BUFx2) drives 20.3 fF with a 116.9 ps edge, and a BUFx2 fanout buffer
after the enable's OR drives 24 loads with a 133.4 ps edge; the input delay of 460 ps is referenced to the
registers' mean arrival, which the flat design takes as a lane leaf at 620.4 ps. Tool warning 1010 (core_clk
and ring_clk have no common period) stays counted as a problem (108 lines).

The script printed each lane pin's slack 10^12 times too large: it passed a path end's slack, which is already
in ps, through ``sta::format_time``. The printed figures were not judged; the line is fixed (commit of this
record) and the figures below are from the run after the fix.

First whole sign-off run of the cluster
---------------------------------------

``signoff run signoff/vpu_cluster.toml --record -j 12`` on the final stage above (flow of commit dc9148a, 49
threshold-voltage swaps), 1 h 15 min::

    SIGNOFF FAIL vpu_cluster (not signed off): 22 passed; failed: size, routing, ir, clocks, levels;
        open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``drc``, ``lvs``, ``grid``, ``macros``, ``placement``, ``parasitics``, ``corners``, ``power``,
       ``crossings``, ``equiv``, ``rtl``, ``structure``, ``gatesim``, ``mutants``, ``sdc``, ``constrained``,
       ``exceptions``, ``goals``
     - pass; ``drc`` reported 47 minutes into the run (in the fifth pass it had not ended after 100 minutes)
   * - ``routing``
     - 0 violations, 0 opens, 0 shorts, 669,804 um of wire; fails only on the fifth pass's pending row, which
       nothing fails under any more (row removed)
   * - ``ir``
     - VDD 1.837%, VSS 1.835% (11.6 mV) at ``u_vsu.u_stage_high.u_mem`` (461.2, 49.9 um), against the top's
       2%; fails only on the stale pending row (removed). The fifth pass read 2.82% on VDD
   * - ``clocks``
     - clock slew 55.3 ps at TT against 60 ps, port skew 32.1 ps at SS against 50.9 ps, latency 570.0 ps at
       SS; fails only on the two stale pending rows (removed)
   * - ``power``
     - 280.9 mW over the virus window at SS in all, of which sign-off's macro column is 265.3 mW (each lane
       at its own run's 57.99 mW, the SRAMs at their Liberty power plus the specification's figure)
   * - ``slack``
     - setup -3.1 ps at func SS (17 of 23,306 endpoints, 33.7 ps in all) from ``axi_wready`` to
       ``u_vsu.buffer_beat[19]``; hold -3.7 ps at FF in func and shift on 3 endpoints (``axi_rdata[121]`` into
       ``u_vlu.g_rb[*].beat[121]``); TT and every other check pass (pending rows)
   * - ``electrical``
     - one pin over 320 ps of slew: the ``scan_out[12]`` port buffer, 329.4 ps at SS (pending row)
   * - ``size``
     - 45,436 cells in the synthesized top, buffers and ties aside, against 45,000 (new pending row
       ``vpu_cluster:size:cells``)
   * - ``levels``
     - the lane's report of the eighth pass predates this pass's RTL change (``rtl/sync_reset.sv`` and the
       cluster's files are among the lane run's inputs); the lane's whole run is repeated below

The flow's extraction read +2.6 ps on the path that sign-off read at -3.1 ps, so the threshold-voltage ECO
keeps 10 ps of setup margin at the cluster now (``vt_setup_margin``). The three hold misses have no cell that
a faster flavour put there: the ECO may now give the cells of such paths the slower RVT flavour, where setup
keeps the margin (``vt_hold_slowdown``). Its first try crashed in OpenSTA (an assertion in the vertex table)
when it read a path found before a swap; it now takes the endpoints first and finds each path again.

Second final stage (flow of commit fa857c2; the earlier stages' databases given to make as old, since the new
settings are read by the threshold-voltage stage alone)::

    vt: round 1, 92 cells swapped in all, setup WNS 10.2 ps
    vt: hold at u_vlu.g_rb[1].beat[121]_reg/D -0.5 ps after the slower flavours
    vt: hold at u_vlu.g_rb[0].beat[121]_reg/D -0.3 ps after the slower flavours
    vt: hold at u_vsu.s_write_ptr[1]_reg/SI -0.1 ps after the slower flavours
    vt: 1 cells given the RVT flavour for hold
    final: 93 threshold-voltage swaps applied
    final: setup WNS 10.2 ps, TNS 0.0 ps; hold WNS -0.5 ps, TNS -1.0 ps (extracted)

The one slower cell is the LVT input buffer of ``axi_rdata[121]``; the AND behind it is RVT already, and the
scan input of ``s_write_ptr[1]`` has no cell between the two registers. What is left needs a delay cell and
so a new route of those nets.

The lane's whole run again, and a start-up fault of the AXI enables
-------------------------------------------------------------------

The lane's sign-off run reads the cluster's RTL too (its gate-level runs put the lane's netlists into the
cluster's bench), so it was run again after this pass's RTL change: ``signoff run signoff/vpu_lane.toml
--record -j 4``, on the eighth pass's lane layout::

    FAIL  gatesim      0 of 24 items passed, 1684 s
        fail synth/test=sustained: fails from seed1: BENCH FAIL, after: ERROR axi: valid driven in reset
            (ar 1 aw 0 w 0) (cycle 0)
    SIGNOFF FAIL vpu_lane (not signed off): 27 passed; failed: gatesim

Every other check passed as in the eighth pass. The fault is the RTL of commit 825dc88: each AXI enable
register is cleared by its synchronizer copy's falling edge, and a copy that a random start leaves low never
makes that edge, so the register keeps its start value until the first clock edge: ``axi_arvalid`` at 1 in
cycle 0 with the reset held. The cluster's own run had passed its gate-level runs (its reset_ctrl is in gates
there), and the RTL bench starts every register at 0. The enable is now the copy's output AND the register
(RTL of this record's commit), which is low from the reset's first instant as the eighth pass's gate was; the
copy stands beside the register, so the gate adds no long wire. The cluster's layout of this pass predates that
change, so it is to be built again on it.

Second whole sign-off run of the cluster
----------------------------------------

``signoff run signoff/vpu_cluster.toml --record -j 10`` on the second final stage (flow of commit fa857c2, RTL
of commit 825dc88), 1 h 15 min, beside the lane's run::

    SIGNOFF FAIL vpu_cluster (not signed off): 25 passed; failed: slack, levels; open: size, electrical;
        not applicable: frozen, antenna, rebuilt, faults, record

- ``slack``: setup **+4.5 ps** at func SS (``u_vsu.buffer_beat[9]`` from ``axi_wready``), so the setup row is
  taken out of ``signoff/pending`` (the run failed ``slack`` only because that row had nothing under it);
  hold -0.1 ps at FF in func and shift on 2 endpoints (0.27 ps in all): the scan input of
  ``u_vsu.s_write_ptr[1]``, which the register ``u_vsu.c_held[90]`` drives with no cell between, and
  ``u_vlu.g_rb[1].beat[121]``.
- ``ir``: VDD 1.837%, VSS 1.835% (11.6 mV at ``u_vsu.u_stage_high.u_mem``), against 2%: pass.
- ``clocks``: pass (latency 570.0 ps at SS, clock slew 55.3 ps at TT, port skew 32.1 ps at SS against
  50.9 ps, skew 122.1 ps); ``routing``, ``drc``, ``lvs`` and the rest pass.
- ``electrical``: the ``scan_out[12]`` port buffer at 329.4 ps (pending row); ``size``: 45,436 cells (pending
  row).
- ``levels``: the lane's report is its failed run on the older RTL (above).

IR margin and maps
------------------

``make ir-margin`` and ``make ir-maps`` on the two whole runs (the lane's of this pass, on the eighth pass's
lane layout, and the cluster's second)::

    ir_margin: VDD: at 1.25 x, lane 0.4065% + top 2.296% = 2.702% (17.1 mV), limit 3.0%: PASS
    ir_margin: VSS: at 1.25 x, lane 0.38% + top 2.293% = 2.673% (16.9 mV), limit 3.0%: PASS
    ir_maps: VDD: worst 2.42% (15.2 mV) at u_lane_0/clock_bank_499 (62.7, 260.5) um, within the 3% limit
    ir_maps: VSS: worst 2.45% (15.4 mV) at u_lane_0/clock_bank_499 (62.7, 260.3) um, within the 3% limit

The margin script adds the two levels' worst points wherever they are; the maps add each lane's own drop at
its place to the top's drop there, so their worst is lower. At the worst point of the maps, lane 0's bank
clock buffer, the lane's own drop is about a sixth of the total (the lane's 0.41% of the point's 2.42%);
the top's grid carries the rest. ``runs/ir_map_VDD.png`` and ``runs/ir_map_VSS.png`` are generated by
``signoff/scripts/ir_maps.py``.

What this pass leaves
---------------------

- The committed RTL (commit cf7d4c5) differs from the routed cluster's (825dc88) in two AND gates at the AXI
  enables. The cluster is to be built again on it, and both whole runs repeated; the lane's layout is
  unchanged, and its run failed only ``gatesim``, which passes on the new RTL (``--only gatesim``, 24 of 24).
- Hold -0.1 ps on two endpoints and one slew pin at ``scan_out[12]``: both need a delay cell or buffer and so
  a new route of a few nets, the route ECO stage that stays outside the chain.
- The size bar (45,436 against 45,000), the clock insertion targets (702.5 against 595 ps, lane pins at 347
  to 354 ps against 315 ps), the flat setup on the ``axi_wready`` paths (-12.1 ps), and release 1.0.
