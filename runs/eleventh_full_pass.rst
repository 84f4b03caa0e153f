Eleventh full pass: make signoff from a clean clone, and the clock tap ECO routing only what it changes
========================================================================================================

The tenth pass left the cluster with SIGNOFF FAIL on one clock leaf's slew (79.6 ps against 60 ps at TT),
hold -1.0 ps at FF on two endpoints and two long M2 nets over the 320 ps slew bar, and ``make signoff`` from a
clean checkout not yet run. This pass read the tenth pass's routed cluster again, changed the cluster's clock
tap ECO and its slew margin at global routing, and ran ``make signoff`` in a fresh clone.

What the tenth pass's routed cluster showed
-------------------------------------------

Scratch sessions on the tenth pass's ``7_route.odb`` (the first detailed route, before the clock tap ECO), with
its extraction (``7_clock_before.spef``):

- **The estimate's table.** ``extract_parasitics`` and ``write_def`` of the routed cluster, then a least-squares
  fit of each net's extracted capacitance and resistance to its wire length by layer (36,759 nets,
  619,609 um; scratch script, not committed)::

      layer   C fit (fF/um)  kit table   R fit (ohm/um, vias included)  kit table
      M2      0.175          0.185       41.3                           46.2
      M3      0.130          0.154       48.7                           36.3
      M4      0.191          0.189       23.0                           20.3
      M5      0.125          0.172       19.8                           19.3
      M6      0.229          0.176       13.6                           11.9

  The kit's table holds on average. The trunk net that feeds the west column's clock gate tap,
  ``clock_trunk_net12858``, has 246 um of wire (172 um on M4, 74 um on M5), 4,742 ohm (19.3 ohm/um, as the
  tree stage's M5 estimate takes it) and 23.5 fF (0.096 fF/um against the estimate's 0.172): few wires run
  beside it in the sparse band. Half the difference times its resistance is the 44 ps by which extraction
  finds that tap early. So no level sets estimates of its own; the flow reads ``flow/<level>/wire_rc.tcl``
  where one exists (commit c62dfde), and none does.
- **The clock leaf.** On sign-off's bar (60 ps at TT), the first route already had 20 register clock pins at
  about 80 ps: the leaf of ``u_vlu.u_staging.g_held[1]`` (a BUFx16f at (48.1, 53.5) um and 12 registers
  within 23 x 5 um) with 99 um of wire, 66 um of it on M5 and 21 um on M6 (80.0 ps at TT, 82.8 ps at SS;
  scratch script reading the stage's database and SPEF at one corner). The tenth pass's pending row laid the
  slow leaf to the ECO's whole re-route, which had given the leaf of ``g_held[0]`` the same kind of wire;
  the first route had done it to its neighbour.
- **The long M2 nets.** Global routing's estimate gave ``output14130/A`` 253.1 ps and ``place10560/A``
  267.5 ps at SS, where sign-off's extraction read 380.4 and 338.4 ps; both nets run some 130 um along the
  south edge on M2.

The clock tap ECO, routing only what it changes
-----------------------------------------------

The tenth pass's ECO routed the whole block again because routing only the changed nets had crashed
(9,800 nets read as broken). That session had extracted the database before routing. The same stage with the
extraction read from a file (``CLOCK_ECO_SPEF``) routed the one changed net and kept every other wire: total
wire 666,494 um against 666,520 um, 1 violation after the first iteration and 0 after the third (scratch run,
6 threads). So the stage now takes its extraction from a session of its own (``flow/vpu_cluster/extract.tcl``)
and, before routing, repairs on the extracted wires what global routing's estimate could not see (commit
260a827 and the next):

1. the tap buffers as before (one BUFx4 ahead of ``clock_gates_0``, 41.6 ps early);
2. a buffer at the centre of each group of register clock pins slower than 55 ps at SS;
3. ``repair_design`` with 5% margins (slew and capacitance);
4. ``repair_timing -hold`` at FF with the kit's delay cells, 5 ps of hold margin, 10 ps of setup kept.

Scratch runs of the stage on the tenth pass's routed cluster, each then through the threshold-voltage ECO
(flow's extraction):

.. list-table::
   :header-rows: 1

   * - Stage version
     - after the ECO
     - after the threshold-voltage ECO
     - clock slew at TT (scratch)
   * - tenth pass: whole re-route
     - setup -4.4, hold -6.9 ps
     - setup +7.1, hold -1.0 ps
     - 79.6 ps, 20 pins (sign-off)
   * - tap buffer, changed nets only
     - setup -14.4, hold -6.6 ps
     - setup +3.8, hold -2.3 ps
     - not measured
   * - with slew and hold repairs (4 slew buffers, 154 hold cells)
     - setup -14.2, hold +5.2 ps
     - setup +4.0, hold +5.6 ps; 1 pin at 320.5 ps
     - 80.0 ps, 20 pins
   * - with the shared clock split at 55 ps (3 calls, none changed the slow leaves)
     - setup -14.2, hold +5.2 ps
     - not run
     - 80.2 ps, 20 pins

The shared clock split (``split_slow_clock_nets``) gives a leaf whose sinks all lie within 15 um a stronger
driver, and these leaves already have the strongest, so it changed nothing; the stage now puts a BUFx8 at the
centre of each group of slow pins instead.

On the clean clone's own route (below) the stage added one tap buffer, four clock buffers (the leaves of
``g_held[0]`` and ``g_held[1]`` at 83.9 and 78.9 ps at SS, and two single registers on delay nets at 55.2 and
63.7 ps), no slew buffer (global routing's 35% margin had repaired the long nets) and 107 hold cells; its
route ended with 0 violations. The single registers' buffers were not needed for sign-off's bar: at TT those
pins were under 50 ps (the tenth pass's route, scratch session). One of them, the scan input of
``u_cmp_unit.g_retired[3].u_count_cg.enable_reg``, read -6.4 ps of hold after the stage, since the repair
timed the new buffer's nets without their wires, and +3.4 ps after the threshold-voltage ECO gave its
launching register the RVT flavour.

The cluster's slew margin at global routing
-------------------------------------------

``route_slew_margin`` goes from 20% to 35% at the cluster (``flow/vpu_cluster/setup.tcl``), so that the repair
aims at 320 / 1.5 ps. A scratch global route on the tenth pass's clock tree database with it: setup +9.8 ps,
hold +5.9 ps (tenth pass +8.8 and +12.3 ps), no overflow; the clean clone's global route gave the same
figures.

make signoff from a clean clone
-------------------------------

A clone of main at c62dfde in ``/var/cache`` with an empty ``build/`` link (``git clone``, then ``ln -s`` to an
empty folder), and ``../shared`` beside it as CI has it:

1. ``make lane-gds lane-abstract`` (02:46 to 03:32, 8 threads) and ``make cluster-synth`` beside it. The lane
   came out byte for byte as the signed-off lane of the seventh to tenth passes: ``7_route.odb``,
   ``final.odb``, the LEF and the three Liberty views have the same SHA-256 as before (``4_place.odb`` and
   ``6_grt.odb`` differ in bytes, the GDS in its time stamp). The top's synthesis: 50,712 cells, as in the
   tenth pass.
2. The clone pulled 260a827 (the ECO and the slew margin, cluster files only), and at 03:37 ``make signoff
   SIGNOFF_RECORD=--record`` started: the lane's stages had nothing to do; the lane's whole run ran beside the
   cluster's build. During the cluster's detailed route the clone pulled 52f357d (the clock buffers in the
   ECO), and before the cluster's sign-off run 4fccee8 (pending rows only). Neither touched a file that a
   finished stage had read, and every stage is keyed by the content of its inputs, so the result is that of
   a clean build of 4fccee8.

The cluster's stages in the clone (8 threads, beside sign-off runs):

- floorplan to clock tree 03:37 to 03:56; clock tree: setup +19.8 ps at SS, the top's flip-flops 530.2 to
  572.3 ps (early), lane pins within 2.4 ps, the west gate tap raised by 4 trunk stages (as in the tenth pass);
- global routing to 04:24: no overflow (12.26%), 6 clock split buffers, 51 clock gate enables buffered,
  setup +9.8 ps, hold +5.9 ps at FF;
- detailed routing to 04:52: 0 violations, 24 min 32 s, peak 11.8 GB, 0 antenna violations;
- clock tap ECO to 05:10 (extraction in its own session first)::

      7_clock_before: setup WNS -29.3 ps, TNS -545.4 ps; hold WNS -25.0 ps, TNS -3407.4 ps (extracted)
      clock_eco: clock_gates_012864 42.0 ps early, 1 delay buffers ahead of it
      clock_eco: 4 clock buffers ahead of slow register clock pins
      [INFO RSZ-0032] Inserted 107 hold buffers.
      clock_eco: 0 violations after detailed routing
      7_clock: setup WNS -10.7 ps, TNS -49.5 ps; hold WNS -6.4 ps, TNS -6.4 ps (extracted)

- threshold-voltage ECO::

      7_vt_before: setup WNS -45.7 ps, TNS -93.0 ps; hold WNS -6.4 ps, TNS -6.4 ps (extracted)
      vt: 0 pins over the 320.0 ps limit after the swaps
      vt: round 1, 36 cells swapped in all, setup WNS 10.2 ps
      vt: hold at u_cmp_unit.g_retired[3].u_count_cg.enable_reg/SI 3.4 ps after the slower flavours
      7_vt: setup WNS 10.2 ps, TNS 0.0 ps; hold WNS 3.4 ps, TNS 0.0 ps (extracted)

  The setup figure before the swaps (-45.7 ps) is this session's extraction of the ECO's database; the ECO's
  own session, extracting after it saved, read -10.7 ps. The difference was not traced.
- final stage and GDS to 05:16.

The worst register clock pin of the ECO's database is 47.5 ps at TT (``u_vfu.out_end_q``; scratch session on
``7_clock.odb`` and ``7_clock.spef``), against 80 ps before.

The whole runs
--------------

``make signoff`` ran the lane's whole run beside the cluster's build, and the cluster's whole run after it;
``signoff run --release`` at both levels ran beside them in the clone, each with its own ``--out``:

- ``signoff run signoff/vpu_lane.toml -j 4 --record`` (03:37 to 04:12)::

      SIGNOFF PASS vpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  setup +15.1 ps, hold +11.5 ps, IR drop 0.325% (VDD) and 0.304% (VSS), clock latency 245.9 ps at SS, skew
  46.6 ps, clock slew 55.6 ps: the tenth pass's figures, on the same layout.
- ``signoff run signoff/vpu_lane.toml --release -j 4 --out build/signoff/release/vpu_lane``::

      SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``signoff run signoff/vpu_cluster.toml -j 10 --record`` (05:17 to 06:29)::

      SIGNOFF OPEN vpu_cluster (not signed off): 28 passed; open: size; not applicable: frozen, antenna,
      rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Eleventh pass (clean clone)
     - Tenth pass
   * - ``slack``
     - passes, 48 of 48: setup +10.2 ps at func SS (``u_vsu.rx_read[0]`` into the low store staging register
       file's ``wdata_in[44]``); hold +3.4 ps at FF, +14.0 ps at TT, +18.4 ps at SS, in func and shift
     - hold -1.0 ps at FF on 2 endpoints (pending)
   * - ``clocks``
     - passes, 16 of 16: clock slew 47.5 ps at TT (``u_vfu.out_end_q``), 0 of 10,881 pins over 60 ps; port
       skew 31.8 ps against 50.9 ps; latency 552.0 ps at SS; skew 121.3 ps
     - fails: 79.6 ps on 20 pins
   * - ``electrical``
     - passes, 13 of 13
     - 2 pins over 320 ps (pending)
   * - ``ir``
     - passes: VDD 1.836%, VSS 1.834% (11.6 mV at ``u_vsu.u_stage_high.u_mem``)
     - 1.836%, 1.833%
   * - ``power``
     - 281.1 mW at SS under the virus (lanes and SRAMs 265.2 mW)
     - 281.0 mW
   * - ``drc``, ``lvs``, ``routing``, ``levels``, ``goals``
     - pass
     - pass
   * - ``size``
     - open: 45,755 logic cells against 45,000 (pending row ``vpu_cluster:size:cells``)
     - open

- ``signoff run signoff/vpu_cluster.toml --release -j 5 --out build/signoff/release/vpu_cluster``, beside the
  whole run::

      SIGNOFF FAIL vpu_cluster (not signed off): 29 passed; failed: size; not applicable: frozen, antenna,
      rebuilt, faults

The own scripts (``make signoff``'s own checks, on the final databases and sign-off's views):

- ``xprop``, ``scan-lane`` (4 chains flush), ``scan-cluster`` (20 chains flush: 16 lane chains of 1,923 or
  1,924, top chains of 3,581, 3,582 and 3,582, the ring chain of 126), ``utilization`` (52.71%), ``slvt``
  (lane 16.27%, cluster 5.77%): pass.
- ``flat-timing``: every slack passes (setup +10.2 ps at func SS, hold +3.4 ps at FF in func and shift; lane
  reset and count-clear pins at least 161.3 ps of setup and 84.8 ps of hold slack), and the script fails on 54
  lines of the tool's warning 1010, which it counts as problems (pending row ``flat_timing``).
- ``clock-insertion``: fails, 12 problems: port to registers 683.2 ps (595), skew 125.2 ps (100), lane pins up
  to 346.6 ps (315) and 12.2 ps apart (15, passes), lane pin to registers 303 ps (250), skew inside a lane
  79.1 ps (40) (pending row ``clock_insertion``).
- ``power-compare``: the lane passes (virus 15.103 mW against sustained 10.603 mW of standard cells, 1.42
  times); the top's own cells fail as whole-run averages (10.349 against 11.051 mW) and draw 15.828 mW over the
  virus window (pending row ``power_compare``).
- ``ir-margin``: passes; at 1.25 times the virus power, lane plus top, VDD 0.4065% + 2.295% = 2.702% and VSS
  0.38% + 2.292% = 2.672% against 3%. ``make ir-maps`` on the same runs: worst 2.42% (VDD) and 2.45% (VSS) at
  ``u_lane_0/clock_bank_499``, the lane's share about a sixth and the top's the rest, as in the tenth pass
  (``runs/ir_map_VDD.png``, ``runs/ir_map_VSS.png``).

``make signoff`` ended at 07:10 (3 h 33 min after it started, the lane's 46 min of stages before it) with
exit status 2, as it must while own scripts fail; its results table (``build/signoff/results.rst``, not
committed) ends::

    results: own          clock-insertion      FAIL     exit 2, log build/own/clock-insertion.log
    results: own          flat-timing          FAIL     exit 2, log build/own/flat-timing.log
    results: own          ir-margin            PASS     exit 0, log build/own/ir-margin.log
    results: own          power-compare        FAIL     exit 2, log build/own/power-compare.log
    results: own          scan-cluster         PASS     exit 0, log build/own/scan-cluster.log
    results: own          scan-lane            PASS     exit 0, log build/own/scan-lane.log
    results: own          slvt                 PASS     exit 0, log build/own/slvt.log
    results: own          utilization          PASS     exit 0, log build/own/utilization.log
    results: own          xprop                PASS     exit 0, log build/own/xprop.log
    results: not signed off

Hand-off and release
--------------------

``make handoff HANDOFF_THREADS=2`` in the clone, from the final databases (06:50 to 06:55, beside the last
own scripts)::

    check_handoff: PASS: 4159 checks

The cluster's timing views state ``core_clk`` insertion (``min_clock_tree_path`` and ``max_clock_tree_path``)
of 498.1 and 640.0 ps at SS, 380.6 and 265.0 ps at TT, 312.8 and 225.0 ps at FF; at TT and FF the maximum lies
below the minimum, as in the tenth pass, not traced.

Release 1.0 is commit 4fccee8, the clean build of this pass, with these verdicts: the lane's whole run SIGNOFF
PASS (28 checks) and its ``--release`` run SIGNOFF PASS (29); the cluster's whole run SIGNOFF OPEN (28 checks
pass, ``size`` open) and its ``--release`` run SIGNOFF FAIL on ``size`` alone. The cluster in release 1.0 is
therefore not signed off; the hand-off views above come from this build. The release leaves open what the next
section lists.

What this pass leaves open
--------------------------

- The size bar (45,755 logic cells against 45,000; pending).
- The clock insertion targets and the lane's own skew (pending rows ``clock_insertion`` and ``lane_skew``).
- The flat timing script's count of the tool's warning 1010 (pending row ``flat_timing``).
- The top's power comparison as whole-run averages (pending row ``power_compare``).
- The clock tap ECO's clock buffers ahead of single registers that are slow at SS but not at TT, which cost one
  of them 6.4 ps of hold before the threshold-voltage ECO; and the setup figure that differs between the
  ECO's session (-10.7 ps) and the next session's extraction of its database (-45.7 ps), not traced.
- Repeated code that this pass added: the clock tap ECO repeats the pin grouping of ``split_slow_clock_nets``
  (``flow/common/route_repairs.tcl``) and the changed-cell and legalization block of
  ``flow/common/route_eco.tcl`` (``duplicates --change --base 9f7ae9d``: two pairs). Shared procedures would
  edit ``route_repairs.tcl``, which both levels' global routing keys hold.
