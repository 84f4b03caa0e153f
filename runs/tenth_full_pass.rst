Tenth full pass: the cluster on the committed RTL, and a clock tap ECO after routing
====================================================================================

The build folder of the ninth pass was on the machine: the lane of the seventh and eighth passes (signed off)
and the cluster routed on the RTL of 825dc88, which the lane's whole run had failed in ``gatesim``. The RTL of
cf7d4c5 fixes that. This pass built the cluster again on it, from synthesis, and ran both levels' whole
sign-off runs.

The lane
--------

The ninth pass had changed ``flow/common/grt.tcl`` and ``flow/common/route_repairs.tcl``, so the lane's keys of
global routing and detailed routing had changed; both stages ran again at 8 threads (global routing 12 min,
detailed routing 21 min to 0 violations). Their databases came out byte for byte the same as before: the
final stage's key, which holds the hashes of ``7_route.odb`` and ``7_vt.swaps``, did not change, and ``make
lane-gds lane-abstract`` then had nothing to do. The lane's layout and abstract are those of the seventh and
eighth passes.

- ``signoff run signoff/vpu_lane.toml --record -j 4`` (commit f02dd39's flow, 37 min)::

      SIGNOFF PASS vpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  setup +15.1 ps (func SS), hold +11.5 ps (FF), IR drop 0.325% (2.05 mV), clock latency 245.9 ps at SS, skew
  46.6 ps, clock slew 55.6 ps, 57.99 mW under the virus at SS; ``gatesim`` 24 of 24 on the committed RTL.
- ``signoff run signoff/vpu_lane.toml --release -j 4 --out build/signoff/release/vpu_lane`` (36 min)::

      SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- Own scripts on the lane: ``make scan-lane`` flushes all 4 chains (1,923, 1,924, 1,924 and 1,924 flip-flops,
  chain 0 inverting); ``make utilization`` 52.71%, rounds to the 53% target.

The threshold-voltage ECO for the launching register
----------------------------------------------------

Of the ninth pass's two hold misses at sign-off, the scan input of ``u_vsu.s_write_ptr[1]`` had no cell
between it and the register that drives it (``u_vsu.c_held[90]``), so the ECO's slower flavours found nothing
to slow. The ECO now gives the launching register of such a path the RVT flavour last, and takes the swap back
where the register's own data inputs then miss hold (commit f02dd39). A scratch run of the stage on the ninth
pass's routed cluster::

    vt: hold at u_vsu.s_write_ptr[1]_reg/SI 10.5 ps after the slower flavours     (ninth pass: -0.1 ps)
    vt: hold at u_vlu.g_rb[1].beat[121]_reg/D -0.5 ps after the slower flavours   (unchanged)
    7_vt: setup WNS 10.2 ps, TNS 0.0 ps; hold WNS -0.5 ps, TNS -0.9 ps (extracted)

The lane sets no ``vt_hold_slowdown``, so its swaps did not change.

The cluster from synthesis to detailed routing
----------------------------------------------

``make cluster-gds FLOW_THREADS=10`` with the lane's outputs given to make as old:

- synthesis: 50,721 cells (ninth pass 50,339);
- clock tree stage: setup +19.8 ps at SS; the top's flip-flops 530.2 to 572.3 ps early (42.1 ps), lane pins
  within 2.4 ps, lane registers taken at 588.4 ps; the tap of the west column's clock gates raised by 4 trunk
  stages;
- global routing: no overflow (12.26% of the resources), setup +8.8 ps, hold +12.3 ps at FF (ninth pass -3.7
  and -16.2 ps); 6 clock split buffers, 56 clock gate enables buffered, 0 delay cells taken out;
- detailed routing: 0 violations, 21 min 33 s on 10 threads, peak 12.1 GB.

The flow's extraction of the routed cluster then read far worse than global routing::

    7_vt_before: setup WNS -38.2 ps, TNS -504.2 ps; hold WNS -20.6 ps, TNS -3220.2 ps (extracted)
    vt: round 1, 166 cells swapped in all, setup WNS -20.2 ps
    vt: 54 cells given the RVT flavour for hold
    7_vt: setup WNS -20.2 ps, TNS -50.5 ps; hold WNS -16.4 ps, TNS -2743.3 ps (extracted)

Diagnosis
---------

A session on the routed database with the stage's extraction (``7_vt.spef``) listed 418 hold endpoints under 0
ps at FF (``u_vlu`` 220, ``u_cmp_unit`` 64, ``u_vfu`` 44, ``u_cmd_queue`` 41, the rest in the broadcast stage
and the top's own registers) and 46 setup endpoints at SS. The worst hold path runs from
``u_vlu.u_staging.g_held[1].beat[74]`` into the odd load staging SRAM's ``wd_in[74]`` (-20.6 ps): its launch
clock comes through the west column's clock gate tap at 297.7 ps, the SRAM's clock through the west column's
register tap at 383.0 ps.

The same session on placement parasitics, which the clock tree stage balances on (the tree's wires taken on
M5), had the two clocks at 348.0 and 349.4 ps: balanced. The gate tap takes its clock from the trunk four
stages up, where the tree stage raised it, over the trunk net ``clock_trunk_net12858``: 245 um from
(238.0, 3.0) um to the tap at (105.4, 77.0) um, 171.6 um of it on M4 and 73.8 um on M5. Extraction gives that
net 23.3 fF and 2.9 kohm in all, where the M5 estimate takes 0.17 fF and 19.3 ohm a micron; at FF the tap's
input came 44.5 ps earlier than estimated (106.2 against 150.7 ps). The register tap's branch runs through the
hub, arm and pair stages with shorter wires, and moved less.

The stage's own measure of each tap on the extraction, SS, mean of early and late at the sinks below it
(flip-flops and SRAM clock pins, through the clock gates)::

    clock_registers_0   1281 sinks  mean 467.4 ps      clock_gates_0   3769 sinks  mean 426.8 ps
    clock_registers_1    416 sinks  mean 465.2 ps      clock_gates_1   2654 sinks  mean 450.3 ps
    clock_registers_2     83 sinks  mean 486.4 ps      clock_gates_2   1509 sinks  mean 479.1 ps
    clock_registers_3    442 sinks  mean 471.2 ps      clock_gates_3    606 sinks  mean 473.8 ps
    lanes' registers (lane pins' mean plus the abstract's insertion): 535.9 ps

The west column's gated registers were 41.6 ps ahead of the register taps' mean (468.5 ps), and the
second column's 18.1 ps.

The clock tap ECO
-----------------

The fix is a stage after detailed routing (``flow/vpu_cluster/clock_eco.tcl``, ``7_clock.odb``, commit
14346da): it extracts the routed cluster, measures each tap as above, and puts delay buffers (BUFx4) ahead of a
tap that comes early, then routes. The threshold-voltage ECO and the final stage take ``7_clock.odb`` at the
cluster (``ROUTED_STAGE``), ``7_route.odb`` at the lane. Three runs:

1. Two buffers on the west gate tap (41.6 ps rounded to two 18 ps steps, an assumed step) and one on the
   second (18.1 ps), routing only the changed nets on the routed database: the router read some 9,800 nets as
   broken in its first pass (``pin not visited``) and crashed (segmentation fault). Stopped there.
2. The step measured on the tree's own chained delay buffers (median of 149: 24.9 ps at SS), two buffers on
   the west gate tap and one on the second, every wire dropped and the block routed again on its global
   routing guides: 0 violations after detailed routing, 18 min 23 s on 12 threads, peak 15.4 GB, 0 antenna
   violations. The stage read setup -0.9 ps and hold -3.7 ps, but it saved its database after extraction,
   and the next stage read hold -19.8 ps (TNS -74.3 ps) on the AXI read data inputs into the load return
   buffer (``u_vlu.g_rb[*].beat[110..118]``), gated registers of the west column whose capture clock the two
   buffers had moved 40 ps later against the ports' budget; after the threshold-voltage ECO, setup +10.7 ps,
   hold -12.7 ps. A database written after extraction had lost some of the router's wires before
   (``flow/common/vt_eco.tcl``), so the stage now saves first.
3. Whole buffers only up to a tap's earliness (floor, not round), so that no tap comes after the register
   taps, and the database saved before extraction: one buffer on the west gate tap, none on the second::

       clock_eco: after clock_gates_0     3769 sinks, mean 446.8 ps (before 426.8 ps)
       clock_eco: after top sinks 429.9 to 534.2 ps (before 410.2 to 535.9 ps)
       clock_eco: 0 violations after detailed routing       (17 min 59 s on 12 threads, peak 15.4 GB)
       7_clock: setup WNS -4.4 ps, TNS -4.4 ps; hold WNS -6.9 ps, TNS -60.0 ps (extracted)
       7_vt_before: setup WNS -4.4 ps, TNS -4.4 ps; hold WNS -6.9 ps, TNS -51.0 ps (extracted)
       vt: round 1, 27 cells swapped in all, setup WNS 10.0 ps
       final: 76 threshold-voltage swaps applied
       final: setup WNS 7.1 ps, TNS 0.0 ps; hold WNS -1.0 ps, TNS -1.1 ps (extracted)

   The two reads before the threshold-voltage ECO now agree on setup and differ by 9 ps of hold TNS. The
   hold left is ``u_vlu.range_in_stride[19]`` (-1.0 ps) and the odd staging SRAM's ``wd_in[74]`` (-0.0 ps).

Whole sign-off run of the cluster
---------------------------------

``signoff run signoff/vpu_cluster.toml --record -j 10`` on the final stage of the third ECO run (commit
14346da), 1 h 18 min, beside the ``--release`` run below::

    SIGNOFF FAIL vpu_cluster (not signed off): 25 passed; failed: clocks; open: size, slack, electrical;
        not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``drc``, ``lvs``, ``routing``, ``grid``, ``macros``, ``placement``, ``parasitics``, ``corners``,
       ``power``, ``crossings``, ``equiv``, ``rtl``, ``structure``, ``gatesim`` (24 of 24), ``mutants``,
       ``bench``, ``coverage``, ``sdc``, ``constrained``, ``exceptions``, ``levels``, ``goals``, ``ir``
     - pass; ``lvs`` passes on the ECO's database, which was saved before extraction; ``levels`` passes on
       the lane's whole run of this pass
   * - ``ir``
     - VDD 1.836%, VSS 1.833% (11.6 mV) at ``u_vsu.u_stage_high.u_mem``, against the top's 2%
   * - ``power``
     - 281.0 mW over the virus window at SS, of which sign-off's macro column is 265.2 mW
   * - ``slack``
     - setup +7.1 ps at func SS (shift +4,857.7 ps); hold -1.0 ps at FF in func and shift on 2 endpoints,
       ``u_vlu.range_in_stride[19]`` from ``u_vlu.g_entry[3].op_fields[55]`` and the odd staging SRAM's
       ``wd_in[74]`` (-0.05 ps); TT and SS hold +7.8 and +8.9 ps (pending rows)
   * - ``clocks``
     - fails: clock slew 79.6 ps at TT against 60 ps on 20 of 10,881 pins, worst
       ``u_vlu.u_staging.g_held[0].beat[83]``, whose leaf net (8 registers within 29 x 8 um) came out of the
       ECO's detailed route with 110 um of wire on M2 to M6; port skew 30.9 ps, latency 551.4 ps at SS, skew
       118.8 ps. The ninth pass's route passed at 55.3 ps. A pending row now names it
       (``vpu_cluster:clocks:slew/*``)
   * - ``electrical``
     - two pins over 320 ps at SS: the ``axi_wdata[4]`` port buffer (380.4 ps), which a BUFx2 drives over 131 um
       of M2, and ``place10560`` (338.4 ps), which a BUFx12f drives over 135 um of M2 (pending row); M2 took
       183,364 um of the 666,520 um of wire
   * - ``size``
     - 45,755 cells in the synthesized top, buffers and ties aside (50,712 in all), against 45,000 (pending
       row)

The ``--release`` run (``signoff run signoff/vpu_cluster.toml --release -j 5 --out
build/signoff/release/vpu_cluster``), at the same time on the same layout: ::

    SIGNOFF FAIL vpu_cluster (not signed off): 26 passed; failed: size, slack, clocks, electrical;
        not applicable: frozen, antenna, rebuilt, faults

(the release bars fail each open item).

Own scripts on both levels
--------------------------

- ``make ir-margin``: VDD lane 0.4065% + top 2.295% = 2.702%, VSS 0.38% + 2.292% = 2.671% at 1.25 times the
  virus power, against 3%: PASS. ``make ir-maps``: worst point 2.42% (VDD) and 2.45% (VSS) at
  ``u_lane_0/clock_bank_499`` (62.7, 260.5) um; the maps are ``runs/ir_map_VDD.png`` and
  ``runs/ir_map_VSS.png``.
- ``power_compare.py --levels lane`` and ``--levels cluster`` on the final databases and their extraction, SS:

  .. list-table::
     :header-rows: 1

     * - Level, workload
       - internal
       - switching
       - leakage
       - cells
       - clock
       - macro
     * - lane, virus
       - 8.917
       - 4.888
       - 1.298
       - 15.103
       - 3.523
       - 21.766
     * - lane, sustained
       - 6.526
       - 2.657
       - 1.420
       - 10.603
       - 3.439
       - 21.713
     * - top's own cells, virus
       - 5.982
       - 3.458
       - 0.868
       - 10.308
       - 3.912
       - 19.230
     * - top's own cells, sustained
       - 6.389
       - 3.758
       - 0.860
       - 11.008
       - 4.108
       - 19.237

  In mW, whole-run averages. The lane passes (1.42 times); the top fails, since the virus run's preload,
  store and ring phases leave the top idle, and over the virus window alone it draws 15.757 mW (the lane
  25.943 mW). The macro column rests on the kit's typical-only SRAM views.
- ``make scan-lane`` and ``make scan-cluster``: every chain flushes (lane 4; cluster 20: the 16 lane chains,
  three top chains of 3,581 to 3,582 flip-flops, the ring chain of 126).
- ``make slvt``: lane 16.27%, cluster 5.68% against 32%. ``make utilization``: 52.71%.
- ``make flat-timing`` (both whole runs' netlists and parasitics, each lane's under its instance): setup +7.1 ps
  at func SS (the ninth pass -12.1 ps on the ``axi_wready`` paths), hold +17.8 ps at SS and -1.0 ps at FF in
  func and shift, on the two endpoints that sign-off reads; every lane's reset and count-clear pin with at
  least 155.6 ps of setup (func SS) and 85.7 ps of hold (func FF); FAIL, 58 problems, of which 54 are tool
  warning 1010 (``core_clk`` and ``ring_clk`` have no common period), counted as problems.
- ``make clock-insertion`` (func SS, derated): port to registers 681.3 ps against 595 ps, skew across lanes
  and top 122.4 ps against 100 ps, lane pins up to 345.5 ps against 315 ps and 12.0 ps apart (passes 15 ps),
  lane pin to registers 303.0 to 303.3 ps against 250 ps, skew inside a lane 79.1 ps against 40 ps: FAIL, 12
  problems (ninth pass 702.5 ps, 131.5 ps, 347.1 to 353.6 ps).

Hand-off views
--------------

``make handoff HANDOFF_THREADS=2`` from the two final databases built every view (both GDS, both LEFs,
Liberty of both levels at SS, TT and FF, each written in a session of its own from an SDC without a driving
cell, netlists with and without physical-only cells, sign-off's SPEF of both levels at each corner, both
modes' SDC, both IR maps). Its check then failed::

    check_handoff: FAIL vpu_cluster.lef: pin VDD is not in the database
    check_handoff: FAIL vpu_cluster.lef: pin VSS is not in the database
    check_handoff: FAIL: 2 of 4161 checks failed

The cluster has no supply pins (its rails come only from the bumps, doc/integration.rst, Power and bumps),
but the abstract writer gave the LEF a VDD and a VSS pin made of the grid's straps (M5 and up, 243,000 of the
LEF's 248,600 lines). The abstract stage now leaves out the PIN of a supply net that has no pin in the
database (``flow/common/abstract.tcl``); the lane's supply pins are in its database and stay. The cluster's
three timing views were written again (one corner a session), and ``make build/handoff_work/views`` (the
lane's abstract given to make as old) and ``check_handoff.py build/handoff`` then passed::

    check_handoff: PASS: 4159 checks

The cluster's SS view written twice from the same database differed in 12 lines (a pin's arcs listed against
``core_clk`` in one and ``ring_clk`` in the other), so the timing views do not repeat exactly; the cause was
not traced. The views' ``core_clk`` insertion is 498.5 and 638.1 ps (min and max clock tree path) at SS, 380.2
and 264.1 ps at TT, 312.4 and 224.3 ps at FF: at TT and FF the maximum lies below the minimum, as written by
the tool, not traced.

What this pass leaves open
--------------------------

- The clock slew on one leaf after the ECO's second route, the hold of -1.0 ps and the two long M2 nets (see
  the pending rows).
- ``make signoff`` from a clean checkout was not run, so release 1.0 is not made. Both levels here come from
  content-keyed stages in a build folder that holds earlier stages; this pass's flow edits (the routed
  stage's name in the threshold-voltage and final stages) changed the lane's keys of those two stages, which
  were not run again, since the lane's signed-off layout stood under sign-off runs of this pass.
