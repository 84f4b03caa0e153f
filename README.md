# Nottoway-VPU

Nottoway-VPU is a four-lane vector DSP cluster for a cellular modem baseband,
delivered as one hard macro in ASAP7 at 983.04 MHz. The modem's control core
pushes vector-fetch commands; the cluster fetches its own instruction blocks,
streams data over a 128-bit AXI4 port and runs complex int16 and packed
complex int8 multiply-accumulates in four lanes (`vpu_lane`, hardened once
and placed four times in `vpu_cluster`). The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

![Routed cluster of the twelfth full pass, 507 x 303 um: load staging SRAMs (red) at the west end, four lanes along the north, the top's logic in the band below them, store staging register files in the southeast](runs/cluster.png)

## Status

**The lane is signed off. The cluster's whole run gives SIGNOFF OPEN: every check passes but `size`, which
stands in `signoff/pending`, so the cluster is not signed off. Release 1.0 (commit 4fccee8) is unchanged; the
figures below are this twelfth pass's, built at 570a124.**
In this twelfth full pass the lane gained a clock ECO on its routed wires (trims ahead of early leaves and
stronger bank clock buffers, `flow/vpu_lane/clock_eco.tcl`), was rebuilt from its detailed route, and gives
SIGNOFF PASS in its whole run (28 checks) and in its `--release` run (29), with sign-off's skew down from
46.6 to 40.7 ps (still over the plan's 40 ps at FF, 33.0 ps at SS; pending row `lane_skew`). The cluster was
built again from its floorplan on the new lane in the eleventh pass's clone and gives SIGNOFF OPEN with 28
checks passing (setup +10.1 ps, hold +3.1 ps at FF, clock slew 48.9 ps, IR drop 1.836% and 1.833% against
2%, DRC and LVS among them). Across both levels the skew falls from 125.2 to 94.5 ps and now meets the 100 ps
target; insertion falls from 683.2 to 645.9 ps against 595 ps (open). The flat timing script now proves that
every crossing between `core_clk` and `ring_clk` ends under its `set_max_delay` and passes. The cluster's
open item is `size`: the synthesized top has 45,755 logic cells, and sign-off's bar is 45,000 (1.5 times the
locked 30,000). The design is neither padded nor cut to meet it, and the locked cell limits are themselves
twice the requirements' estimates (pending rows `vpu_cluster:size:cells` and `locked_cells`). Run record
"Lane clock trims", [runs/lane_clock_trims.rst](runs/lane_clock_trims.rst).

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Lane outline | at most 23,000 um2, 0.49 to 0.51 | 106.272 x 212.490 um, 22,581.7 um2, 0.500 | 078a1be (lane built from its detailed route on), twelfth full pass, lane's whole run (`signoff run signoff/vpu_lane.toml -j 4 --record` in `make signoff`), `goals` |
| Lane utilization | 53% on the final routed lane | 52.84% (cells 10,626.8 um2 with banks 1,123.6 um2 over a 22,238.6 um2 core), rounds to 53% | own script `make utilization`, twelfth full pass, on the lane after its clock ECO |
| Lane, whole sign-off run | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks; `--release`: SIGNOFF PASS, 29 checks | 078a1be (lane built from its detailed route on), twelfth full pass, lane's whole run (`signoff run signoff/vpu_lane.toml -j 4 --record` in `make signoff`), and `signoff run signoff/vpu_lane.toml --release -j 4` beside it |
| Lane setup and hold, sign-off (extracted, func and shift, SS/TT/FF) | 0 or better | setup +5.8 ps, hold +8.1 ps at FF (eleventh pass +15.1 and +11.5 ps, before the clock ECO) | same run |
| Lane static IR drop | 0.4% per rail (the lane's share) | 0.375% VDD (2.36 mV), 0.297% VSS (1.87 mV) at the bank clock buffer `clock_bank_500`, now a BUFx16f (eleventh pass 0.325% and 0.304%) | same run |
| Lane power under the virus, SS | (for IR) | 58.20 mW (internal 35.98, switching 10.51, leakage 1.71, banks 31.91) | same run |
| Lane clock, sign-off | built tree; re-derived share: 250 ps pin to registers, 40 ps skew | `clocks` passes: latency 250.3 ps at SS, skew **40.7 ps** at FF (33.0 ps at SS, 36.3 ps at TT; over 40, open; eleventh pass 46.6 ps), clock slew 55.6 ps | same run |
| Virus against sustained standard-cell power, SS | virus higher at both levels | lane 15.262 against 10.750 mW (1.42 x), PASS; top's own cells on the routed cluster 10.169 against 10.865 mW on whole runs, FAIL, and 15.592 mW over the virus window (open) | own script `make power-compare`, twelfth full pass, final databases |
| Lane routing, DRC, LVS, electrical, mutants | pass | pass | same run |
| Cluster outline | at most 165,000 um2, 1.62 to 1.72 | 507.006 x 303.480 um, 153,866 um2, 1.671 | 570a124, twelfth full pass, cluster's whole run (`signoff run signoff/vpu_cluster.toml -j 10 --record`), `goals` |
| Cluster global route | no overflow, setup near 0 | no overflow (12.24%); setup -1.1 ps, hold +1.0 ps at FF on the routed estimate (eleventh pass +9.8 and +5.9 ps) | 570a124, twelfth full pass |
| Cluster detailed route | 0 violations | 0 after the first route (21 min 28 s, 8 threads, peak 11.7 GB) and after the clock ECO's route of the changed nets; no DRT-0073 | 570a124, twelfth full pass |
| Cluster clock taps after routing | gated and ungated top registers together | the west column's gate tap 32.7 ps ahead of the register taps on extraction (setup -29.1 ps, hold -21.8 ps before the ECO); one delay buffer, one clock buffer ahead of 12 slow register clock pins and 52 hold cells, then only the changed nets routed: setup -13.5 ps, hold +3.1 ps | 570a124, twelfth full pass, clock ECO stage |
| Cluster setup and hold, flow's own extraction (SS, FF) | 0 or better | setup +10.1 ps, hold +3.1 ps at FF (24 SLVT swaps) | 570a124, twelfth full pass, threshold-voltage ECO |
| Cluster, whole sign-off run | SIGNOFF PASS | **SIGNOFF OPEN**: 28 checks pass (DRC, LVS, routing, grid, IR, power, clocks, electrical, slack, crossings, equivalence, RTL, gate-level runs 24 of 24, mutants, levels among them); `size` open | 570a124, twelfth full pass, cluster's whole run (`signoff run signoff/vpu_cluster.toml -j 10 --record`) |
| Cluster, `--release` run | nothing open | not run in this pass; the eleventh pass's gave SIGNOFF FAIL on `size` alone | 4fccee8, eleventh full pass |
| Hand-off views | every view built, the folder's own check passes | not rebuilt in this pass; the eleventh pass's `make handoff` built every view of release 1.0 and its check passed (4,159 checks) | 4fccee8, eleventh full pass |
| Cluster setup and hold, sign-off (extracted, func and shift, SS/TT/FF) | 0 or better | setup **+10.1 ps** at func SS (`u_vsu.rx_read[3]` into the low store staging register file); hold **+3.1 ps** at FF (+13.9 ps at TT, +16.7 ps at SS) | same whole run |
| Cluster clocks, sign-off | slew 60 ps, port skew | clock slew **48.9 ps** at TT (`u_vlu.u_staging.g_held[0].beat[83]`); port skew 32.9 ps, latency 542.1 ps at SS, skew 79.1 ps (eleventh pass 121.3 ps) | same whole run |
| Cluster electrical, sign-off | no slew, capacitance or fanout violation | passes, 13 of 13 items | same whole run |
| Cluster DRC and LVS, sign-off | clean | `drc` and `lvs` pass | same whole run |
| Cluster static IR drop | 2.0% per rail (the top's share) | VDD 1.836%, VSS 1.833% (11.6 mV at `u_vsu.u_stage_high.u_mem`). Sign-off counts each SRAM at its Liberty power plus the specification's figure, so the figure errs high | same whole run |
| IR margin, lane plus top at 1.25 x the virus power | at most 3% per rail | VDD 2.763%, VSS 2.663%, PASS; the maps' worst point 2.49% and 2.45% in `u_lane_0` at (63.1, 295.1) um ([runs/ir_map_VDD.png](runs/ir_map_VDD.png), [runs/ir_map_VSS.png](runs/ir_map_VSS.png)) | own scripts `make ir-margin`, `make ir-maps`, twelfth full pass, on both whole runs |
| Flat timing, both extracted netlists | setup and hold 0 or better, both modes, SS/TT/FF | **PASS**: setup +5.8 ps at func SS (inside a lane), hold +3.1 ps at FF in func and shift (+16.7 ps at SS); each lane's reset and count-clear pin at least 86.1 ps of setup and 83.1 ps of hold slack; every crossing between `core_clk` and `ring_clk` under its `set_max_delay` (34 and 50 setup ends, no hold end), so the tool's warning 1010 stands | own script `make flat-timing`, twelfth full pass, on both whole runs' views |
| Clock insertion, flat, func SS | port to registers 595 ps (derated); skew 100 ps; re-derived split: port to lane pins 315 ps within 15 ps, lane pin to registers 250 ps | 645.9 ps (open); skew **94.5 ps** (passes); lane pins up to 330.1 ps (open), 4.3 ps apart (passes); lane pin to registers 285 ps and skew inside a lane 48.2 ps, set by the banks' clock pins (derated; the lane's own sign-off reads 250.3 ps and 40.7 ps). Eleventh pass: 683.2 ps, 125.2 ps | own script `make clock-insertion`, twelfth full pass, same views |
| SLVT share | at most 32% | lane 16.25%, cluster 5.77% | own script `make slvt`, twelfth full pass |
| Scan shift | every chain flushes | lane: 4 chains flush; cluster: 20 chains flush | own scripts `make scan-lane`, `make scan-cluster`, twelfth full pass |
| 128-element VMAC | 16 cycles | 16 cycles | sign-off bench, eleventh full pass |
| Load stream | 128 bits per cycle | 128 | sign-off bench, eleventh full pass |
| Store stream | 128 bits per cycle | 128 | sign-off bench, eleventh full pass |
| MAC-to-MAC chaining | at most 9 cycles | 8 as `va`, 6 as `vd` | sign-off bench, eleventh full pass |
| Power virus bank duty | 100% read and write, every bank | 100% on all 16 banks | 019eded, `+test=virus` |
| Coverage, lines and branches | at least 90% | cluster 99.8% and 99.4%, lane 99.8% and 99.1% | eleventh full pass, both whole runs |
| Lane cells | about 28,000 | 73,022 synthesized | twelfth full pass, lane's `size` |
| Top's own cells | about 15,000 | 50,712 synthesized, 45,755 of them logic cells (sign-off's `size`: at most 45,000 against the locked 30,000, open); 64,846 placed | twelfth full pass, cluster's `size` |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with its record; this pass is in
[runs/lane_clock_trims.rst](runs/lane_clock_trims.rst), the eleventh in
[runs/eleventh_full_pass.rst](runs/eleventh_full_pass.rst), the tenth in
[runs/tenth_full_pass.rst](runs/tenth_full_pass.rst), the ninth in
[runs/ninth_full_pass.rst](runs/ninth_full_pass.rst), the eighth in
[runs/eighth_full_pass.rst](runs/eighth_full_pass.rst), the seventh in
[runs/seventh_full_pass.rst](runs/seventh_full_pass.rst), the fifth in
[runs/fifth_full_pass.rst](runs/fifth_full_pass.rst) and
[runs/fifth_pass_cluster.rst](runs/fifth_pass_cluster.rst).

## Closed and open

Closed at this stage:

- `make signoff` from a clean clone: both levels rebuilt to GDS, both whole runs, every own script and the
  results table, in one command (eleventh full pass: the lane's stages 46 min, then `make signoff` 3 h 33 min on 8
  flow threads; the target ends in failure, as it must while own scripts fail).
- The lane: SIGNOFF PASS in one whole run and in a `--release` run on the committed RTL, with IR drop, its own
  clock tree and 53% utilization; the clean build gave its layout byte for byte again.
- The cluster: every sign-off check but `size` passes in one whole run, among them DRC, LVS, routing, clocks
  (clock slew 48.9 ps), electrical, slack (setup +10.1 ps, hold +3.1 ps at FF), IR drop (1.84% on each rail
  against 2%), power, crossings, equivalence, the gate-level runs and `levels` (twelfth pass, on the new lane).
- The top's clock taps measured on the routed extraction and brought together by a scripted ECO stage, which
  also repairs slow register clock pins, slew and hold on the extracted wires and routes only what it changed.
- Flat timing across both levels: every slack passes in both modes at SS, TT and FF, and the script passes,
  since every crossing between `core_clk` and `ring_clk` is shown to end under its `set_max_delay` (eleventh
  and twelfth passes' views).
- The clock skew across lanes and top: 94.5 ps against 100 ps on flat extracted timing (twelfth pass).
- The lane's clock measured on its routed extraction and trimmed by a scripted ECO stage, in two rounds:
  sign-off's skew 46.6 to 40.7 ps, with the lane still at SIGNOFF PASS.
- The outlines: the lane at 53% and the cluster at 5:3 with every SRAM upright, both within the
  specification's goals; the floorplan check holds them in CI and rejects the fourth pass's 1.454 outline.
- IR margin at 1.25 times the virus power, lane and top added, within 3% on both rails; both rails' maps are
  committed.
- Both levels' scan chains flush; the SLVT share is 16.25% (lane) and 5.77% (cluster) against 32%.
- Every testbench run passes on the RTL, and sign-off's `lock`, `design`, `bench` and `coverage` pass at both
  levels, in CI. The memory ordering is model-checked (`make model`), and each review finding has its
  covering run ([doc/design_review.rst](doc/design_review.rst)).
- The project's own scripts reject their bad inputs: scan shift, flat timing and clock insertion, IR margin,
  power comparison, utilization and SLVT share, the bump feed points, the floorplan outline, the hand-off
  folder and the IR maps.

Open (each with its best figure above and its cause in `signoff/pending` or the run record):

- Size: the synthesized top has 45,755 logic cells against sign-off's 45,000 (1.5 times the locked 30,000);
  with `NUM_MAC` = 2 the lane is 2.6 times and the top 3.4 times (50,712 cells) the requirements' estimates.
  Nothing was padded or cut, and the locked cell limits are twice the estimates (`signoff/pending`). This one
  item keeps the cluster at SIGNOFF OPEN and its `--release` run at SIGNOFF FAIL, so release 1.0 (4fccee8)
  hands off a cluster that is not signed off.
- The clock insertion targets: port to registers 645.9 ps against 595 ps, the lane pins at up to 330.1 ps
  against the re-derived 315 ps, and 285 ps from a lane pin to its registers against 250 ps, with 48.2 ps of
  skew inside a lane that the banks' clock pins set. The lane's own skew at sign-off is 40.7 ps against 40 ps
  at FF (33.0 ps at SS); its clock ECO trims by the SS arrivals alone.
- The power comparison of the top's own cells: the virus draws less than the sustained workload as whole-run
  averages (10.169 against 10.865 mW), more over the virus window (15.592 mW).
- The cluster's `--release` run and `make handoff` were not run on this pass's build; release 1.0 and its
  hand-off views remain those of 4fccee8. This pass's build ran stage by stage in the eleventh pass's clone,
  not as one `make signoff` from an empty `build/` (run record "Lane clock trims").
- The clock tap ECO's hold repair times new buffers' nets without wires (eleventh pass: -6.4 ps of hold until
  the threshold-voltage ECO). The eleventh pass's difference between the ECO's setup figure (-10.7 ps) and the
  next session's (-45.7 ps) did not recur (-13.5 ps in both) and was not traced.
- Repeated code: the cluster's clock ECO (`flow/vpu_cluster/clock_eco.tcl`) repeats the pin grouping of
  `split_slow_clock_nets` (`flow/common/route_repairs.tcl`). The changed-cell and legalization steps now stand
  in `flow/common/eco_route.tcl`, but `duplicates --change --base 135d999` finds two pairs that this pass added:
  the session opening and the repair and routing steps of the lane's clock ECO against the cluster's, and the
  opening against `flow/common/vt_eco.tcl`. Folding them in changes the lane's clock ECO inputs, so it waits
  for the next rebuild.
- Icarus 13 cannot elaborate the lane sources, so the four-state check runs on the Yosys-elaborated RTL.
- CI (`.ci/run`) passed in dry runs on 52f357d and 3841b64 (19 and 18 minutes) and on c05f84f (about 14 minutes
  beside flow runs), each in a clean clone with an empty HOME.
- The flow's stage timings in this pass ran beside sign-off runs on a shared machine, so they are longer than
  on an idle one.

## Using the repository

You need the machine's installed tools: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, rumur for the ordering models, and
`signoff`, the installed sign-off command, which is the only judge of
SIGNOFF PASS.

The test command is `make ci` (CI runs it through `.ci/run`).

| Command | What it does |
|---|---|
| `make ci` | Model tests, case check, `signoff run --only lock,design,bench,coverage` at both levels with mutants at the cluster, the lane flow through global placement, `signoff run --early` at both levels, the floorplan and scan check of the lane and of the cluster's floorplan (on a lane abstract from global placement) with its rejection of bad inputs and of the 1.454 outline, the bump feed points, the four-state reset check, and the self-tests of the utilization, SLVT, IR margin, power, hand-off and IR map scripts |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` at the lane beside the cluster's build and then at the cluster, every own script, and the results table `build/signoff/results.rst` (3 h 33 min after the lane's 46 min of stages, on 8 flow threads, in the eleventh full pass) |
| `make model` | The Murphi models of the memory ordering (outside CI) |
| `make xprop` | The four-state reset check in Icarus |
| `make lane-gds`, `make lane-abstract`, `make cluster-gds` | Each level through synthesis, floorplan, placement, clock tree, global and detailed routing, its clock ECO on the routed extraction (`make lane-clock-eco`: trims on early leaves, two rounds; `make cluster-clock-eco`: delay buffers on early taps), threshold-voltage ECO, fill and GDS; the lane's abstract from its routed layout |
| `make scan-lane`, `make scan-cluster`, `make flat-timing`, `make clock-insertion`, `make utilization`, `make slvt`, `make power-compare`, `make ir-margin` | The project's own scripts on the final layouts and sign-off's views |
| `make lane-picture`, `make cluster-picture` | The layout pictures |
| `make ir-maps` | Both rails' static IR maps of the cluster with each lane's own drop added, at 1.25 times the virus power, from both levels' sign-off runs, into `runs/` |
| `make handoff`, `make handoff-check` | The hand-off views of both levels from the final databases into `build/handoff`, and the check of that folder against the databases and netlists |
| `make bumps-check`, `make bumps-selftest` | Compare the committed bump feed points with what the cluster's floorplan wrote; the self-test must fail on a moved point |
| `make lane-vt`, `make cluster-vt` | The threshold-voltage ECO on the routed database (its swaps are applied by the final stage) |
| `DRT_END_ITER=N`, `LANE_ABSTRACT_SOURCE=5_cts` | Make variables: stop detailed routing after iteration N (default 64), and build the cluster on a lane abstract from an earlier lane stage |
| `POWER_CLUSTER_ODB`, `POWER_CLUSTER_SPEF` | Make variables: the cluster database and parasitics of `make power-compare` (default the final ones; an empty SPEF estimates parasitics from placement) |
| `python3 model/gen_cases.py` | Regenerates the testbench cases from the reference model |

`build/` holds every generated file; make it a link to a roomy disk.
