Lane clock trims
================

The eleventh full pass left the lane's skew at 46.6 ps against the plan's 40 ps (pending row ``lane_skew``,
seen since the seventh pass and not traced), the flat timing script failing on the tool's warning 1010 while
every slack passed, and the clock insertion script reading 79.1 ps of skew and 303 ps of insertion inside
each lane. This pass traced all three on the eleventh pass's views, added a clock ECO stage to the lane and a
crossing check to the flat timing script, and rebuilt the lane from its detailed route and the cluster from
its floorplan on the new lane.

Where the lane's skew comes from
--------------------------------

Scratch sessions on the lane's ``final.odb`` with sign-off's SS extraction, arrivals of the rising edge at
every register clock pin with the constraints' derate (scratch scripts, not committed):

- On placement parasitics with the clock wires taken on M5, as the tree stage balances them, the registers
  lie between 248.7 and 283.0 ps (34.3 ps, the figure that the tree stage reports). On the extraction they lie
  between 243.1 and 290.5 ps (47.4 ps). Each leaf moves by -9 to +17 ps. The earliest leaves are clock gate
  leaves of ``u_seq`` that came 4 to 6 ps earlier than estimated; the latest are leaves such as
  ``clock_leaf_125`` (47.9 ps of slew) and ``clock_leaf_104`` that came 8 to 14 ps later. The leaf nets are
  routed on M2 to M4, whose resistance is two to three times the M5 figure of the estimate.
- The four banks' clock pins come at 316.5 to 326.2 ps, 26 to 36 ps after the latest register. Each bank
  hangs on a ``BUFx8`` beside its two clock pins (50 fF), which takes 71 to 79 ps with an 88 ps edge. Sign-off's
  skew counts the registers only; the clock insertion script counts the banks too, and its 79.1 ps of skew and
  303 ps of insertion inside each lane are the banks' arrivals. Every path into a bank keeps at least 137 ps
  of setup and 99 ps of hold slack, and every path out of one at least 240 ps of setup.

The clock ECO of the lane
-------------------------

A new stage on the routed lane (``flow/vpu_lane/clock_eco.tcl``, between the detailed route and the
threshold-voltage ECO) reads an extraction made in a session of its own (``flow/common/extract.tcl``), groups
the registers by the cell that drives their clock, and puts one ``BUFx12f`` trim ahead of each leaf, or clock
gate that drives its registers itself, whose earliest register comes more than 34 ps before the latest one.
It resizes each bank's clock buffer to ``BUFx16f`` where the bank comes after the latest register, repairs
slew and hold (10 ps at FF) on the extraction, and routes only the changed nets, with the shared procedures of
``flow/common/eco_route.tcl``, which the cluster's clock ECO and ``flow/common/route_eco.tcl`` now use too.

A first trial with one round on a scratch copy of the signed-off lane's ``7_route.odb``::

    clock_eco: before 7695 registers on 417 drivers from 243.1 to 290.5 ps, skew 47.4 ps
    clock_eco: 90 drivers trimmed, 0 kept
    clock_eco: 0 violations after detailed routing
    clock_eco: after 7695 registers on 417 drivers from 252.2 to 290.5 ps, skew 38.3 ps
    7_clock: setup WNS 14.9 ps, TNS 0.0 ps; hold WNS 4.0 ps, TNS 0.0 ps (extracted)

The trims took 3.2 to 30.6 ps (17.3 ps on average). The earliest registers afterwards were on four leaves that
had no trim (``clock_leaf_81``, ``_87``, ``_86``, ``_95``) and came 4 to 9 ps earlier than before: a trim takes
a leaf's place on its tap's net, that net is routed again, and the other leaves on it move. The stage
therefore runs twice in the flow. The hold repair sees the trims without their wires (it found nothing at
5 ps and the routed trims took hold to 4.0 ps at FF), so its margin went to 10 ps.

The flow's first run stopped in legalization (``DPL-0033``, 3 overlaps): the tree stage fixes its buffers in
place (``FIRM``), so the placer could not move a resized bank buffer off its neighbours. Changed cells are
now freed before legalization.

The lane in this pass
---------------------

In the clean clone of the eleventh pass (its ``build/`` kept), the lane's stages up to the detailed route
kept their keys and were not run again; from the clock ECO on they ran at commit 078a1be (8 threads, 09:10 to
09:41), and no later commit changed a lane input:

.. list-table::
   :header-rows: 1

   * - Stage
     - Skew of the registers (extraction, derated)
     - Setup WNS
     - Hold WNS at FF
   * - detailed route (eleventh pass)
     - 47.4 ps (243.1 to 290.5 ps)
     - +15.1 ps
     - +11.5 ps
   * - clock ECO, first round: 90 trims, 4 bank buffers, 32 slew and 2 hold buffers
     - 38.3 ps (252.2 to 290.5 ps)
     - +14.9 ps
     - +3.6 ps
   * - clock ECO, second round: 6 trims, 1 slew and 6 hold buffers
     - 33.8 ps (256.7 to 290.5 ps)
     - +5.8 ps
     - +8.1 ps
   * - threshold-voltage ECO (no swap needed at its 2 ps margin)
     - 33.8 ps
     - +5.8 ps
     - +8.1 ps

The banks' clock pins came to 298.4 to 307.3 ps on the final extraction, 19 ps earlier than before but still
8 to 17 ps after the latest register. The second round leaves a bank buffer that is already a ``BUFx16f``.

The lane's whole run (``signoff run signoff/vpu_lane.toml -j 4 --record``, in ``make signoff``)::

    SIGNOFF PASS vpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (lane sign-off)
     - Eleventh pass
     - This pass
   * - Setup, worst (func SS)
     - +15.1 ps
     - +5.8 ps
   * - Hold, worst (FF)
     - +11.5 ps
     - +8.1 ps
   * - Clock latency, mean at SS
     - 245.9 ps
     - 250.3 ps
   * - Spread of the registers' latencies at SS, TT and FF
     - 44.9, 44.3 and 46.6 ps
     - 33.0, 36.3 and 40.7 ps
   * - ``clock_skew_ns`` (the largest of the three)
     - 46.6 ps
     - 40.7 ps
   * - Clock slew at TT
     - 55.6 ps
     - 55.6 ps
   * - IR drop, VDD and VSS
     - 0.325% and 0.304%
     - 0.375% and 0.297%, at ``clock_bank_500``
   * - Power under the virus (SS)
     - 57.99 mW
     - 58.20 mW

Sign-off's skew is the largest spread of the registers' clock latencies over the three corners (read from its
``timing/func/*/sta.tsv``), and this pass's comes at FF: the store queue slots behind their clock gates are the
earliest registers there (139.0 ps at ``u_stq.g_slot[0].beat[63]``, against 179.8 ps at ``alu_result[130]``),
while at SS they lie inside the ECO's 34 ps window (238.4 ps against 236.8 to 269.9 ps). The ECO judges SS
alone, so the lane's skew stays open at 40.7 ps against 40 ps (pending row ``lane_skew``). Trimming by the
arrivals of both corners would be the next step; it needs the lane and then the cluster built again.

The crossings in flat timing
----------------------------

The flat timing script counts every tool warning as a problem, and each report in each session printed
warning 1010 (no common period of ``core_clk`` and ``ring_clk``). OpenSTA searches up to 100 periods of the
faster clock for a common edge, and when it finds none it keeps the closest edges it met. A scratch session
at func TT on the eleventh pass's views listed every path between the two clocks::

    probe: ring_clk -> core_clk max: 50 ends, 50 path-delay ends; roles setup 50
    probe: ring_clk -> core_clk min: 0 ends, 0 path-delay ends; roles
    probe: core_clk -> ring_clk max: 34 ends, 34 path-delay ends; roles setup 34
    probe: core_clk -> ring_clk min: 0 ends, 0 path-delay ends; roles

So every crossing ends under the ``set_max_delay`` of the constraints, no hold check crosses, and the edges that
the warning concerns bound no check. Each session now makes that count for every pair of clocks whose
periods are not whole multiples of each other and fails on any end without a path delay exception; the
driver lets warning 1010 for a pair stand only where the session showed both directions bounded (commit
38a094d). On the eleventh pass's views the script passes::

    [func SS] flat: crossing core_clk to ring_clk bounded: 34 setup ends under a max delay, 0 hold ends
    [func SS] flat: crossing ring_clk to core_clk bounded: 50 setup ends under a max delay, 0 hold ends
    flat timing: PASS

The new case ``tests/cases/flat_unbounded_crossing`` removes the exceptions from ``ring_clk`` to ``core_clk``,
and the session fails as it must::

    FAIL crossing ring_clk to core_clk: 50 of 50 setup ends and 50 of 50 hold ends without a path delay exception

The flow's keys
---------------

With the lane's new Liberty the cluster ran its floorplan again and went straight on to its clock ECO: only
the floorplan's key held the lane's views, though every stage reads them. That run was stopped, and every
stage's key now holds the level's hardened-block views (commit c05f84f), so the cluster was built again from
its floorplan.

The cluster's global routing on the new lane
--------------------------------------------

The first build of the cluster on the new lane stopped in global routing::

    [ERROR EST-0104] inconsistent parasitics state

A scratch copy of the stage with a line before each repair showed the cause in ``split_slow_clock_nets``
(``flow/common/route_repairs.tcl``)::

    dbg: replace_cell clock_delay13210/Y clock_delay_net13210
    dbg: insert_buffer clknet_4_2__leaf_u_vlu.u_staging.g_held[0].held_clk 13
    [ERROR EST-0104] inconsistent parasitics state

On this clock tree one slow leaf qualified for a stronger driver, which ``replace_cell`` gives outside the
resizer's incremental parasitics; the next ``insert_buffer`` found the estimate stale and stopped. The
eleventh pass's tree had only leaves to split. The procedure now strengthens drivers after every split buffer
is in, and the same scratch stage then went on (``grt: 8 clock split buffers inserted or drivers
strengthened``). The lane's global routing does not split clock nets, but the file is among the lane's stage
inputs, so the lane was built again from its global route.

After the fix (commit 570a124) the lane was built again from its global route in the same clone (11:08 to
12:15, 8 threads): ``7_route.odb``, both rounds of the clock ECO, ``final.odb``, ``final.v``, the LEF and the three
Liberty views came out with the same SHA-256 as at 078a1be, so the lane's whole run and ``--release`` run above
stand for it. On that lane the project's utilization script reads 52.84% (rounds to 53%, passes), and the lane's
four scan chains flush (``make scan-lane``).

The cluster on the new lane
---------------------------

In the same clone the cluster was built from its floorplan on the new lane's abstract: floorplan to clock tree
at c05f84f (09:54 to 10:17), global routing to GDS at 570a124 (12:15 to 13:32), 8 threads. The lane's views
give its clock pin 219.2 to 282.1 ps of insertion at SS (eleventh pass 208.9 to 300.1 ps), and the tree stage
balanced the top's flip-flops to the lanes' registers at 584.6 ps.

- Clock tree: setup +20.0 ps at SS; lane pins within 2.4 ps (early) and 3.3 ps (late).
- Global routing: no overflow (12.24%), 8 clock split buffers or stronger drivers, 42 clock gate enables
  buffered; setup -1.1 ps and hold +1.0 ps on the routed estimate (eleventh pass +9.8 and +5.9 ps).
- Detailed routing: 0 violations in 21 min 28 s (peak 11.7 GB).
- Clock ECO (one round)::

      7_clock_before: setup WNS -29.1 ps, TNS -249.3 ps; hold WNS -21.8 ps, TNS -1310.6 ps (extracted)
      clock_eco: clock_gates_012870 32.7 ps early, 1 delay buffers ahead of it
      clock_eco: 12 pins of clknet_4_0__leaf_u_vlu.u_staging.g_held[1].held_clk, up to 81.5 ps at SS, behind clock_eco_split_0
      [INFO RSZ-0032] Inserted 52 hold buffers.
      clock_eco: 0 violations after detailed routing
      7_clock: setup WNS -13.5 ps, TNS -59.0 ps; hold WNS 3.1 ps, TNS 0.0 ps (extracted)

  The threshold-voltage stage's own extraction read the same -13.5 ps before its swaps, where the eleventh
  pass's read -45.7 ps against the ECO's -10.7 ps; the difference did not recur, and its cause stays untraced.
- Threshold-voltage ECO: 24 SLVT swaps, setup +10.1 ps, hold +3.1 ps at FF (extracted).

The cluster's whole run and the project's scripts
-------------------------------------------------

``signoff run signoff/vpu_cluster.toml -j 10 --record`` (13:35 to 14:44)::

    SIGNOFF OPEN vpu_cluster (not signed off): 28 passed; open: size; not applicable: frozen, antenna,
    rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Eleventh pass
     - This pass
   * - Setup, worst (func SS)
     - +10.2 ps
     - +10.1 ps (``u_vsu.rx_read[3]`` into the low store staging register file)
   * - Hold, worst (FF)
     - +3.4 ps
     - +3.1 ps
   * - Clock slew at TT
     - 47.5 ps
     - 48.9 ps
   * - Clock latency at SS, skew, port skew
     - 552.0, 121.3 and 31.8 ps
     - 542.1, 79.1 and 32.9 ps
   * - IR drop, VDD and VSS
     - 1.836% and 1.834%
     - 1.836% and 1.833%
   * - Power under the virus (SS)
     - 281.1 mW
     - 281.7 mW
   * - Flat timing (own script)
     - every slack passes; script fails on warning 1010
     - PASS: setup +5.8 ps (inside a lane), hold +3.1 ps at FF
   * - Clock insertion, port to registers (own script, derated)
     - 683.2 ps
     - 645.9 ps against 595 ps
   * - Skew across lanes and top (own script, derated)
     - 125.2 ps
     - 94.5 ps against 100 ps, passes
   * - Port to lane pins; spread
     - 346.6 ps; 12.2 ps
     - 330.1 ps against 315 ps; 4.3 ps
   * - Lane pin to registers; skew inside a lane
     - 303 ps; 79.1 ps
     - 285 ps against 250 ps; 48.2 ps against 40 ps
   * - IR margin at 1.25 x (own script)
     - 2.702% and 2.672%
     - 2.763% and 2.663%
   * - Power comparison of the top's own cells (own script)
     - 10.349 against 11.051 mW, fails
     - 10.169 against 10.865 mW, fails (15.592 mW over the virus window)

The other own scripts pass: both levels' scan chains flush, SLVT 16.25% (lane) and 5.77% (cluster), the
lane's utilization 52.84%, the four-state reset check. The results table (``signoff/scripts/results.py``) says
"not signed off", since the cluster is OPEN and the clock insertion and power comparison scripts fail.

What this pass did not do: the cluster's ``--release`` run and ``make handoff`` were not run on this build, so
release 1.0 and its views stay those of 4fccee8; the build ran stage by stage in the eleventh pass's clone
(``make lane-gds lane-abstract``, ``make cluster-gds bumps-check``, the two whole runs and each own script),
not as one ``make signoff`` from an empty ``build/``. The lane picture (``runs/lane.png``) and the cluster
picture (``runs/cluster.png``) and both IR maps come from this pass's final databases and runs.

