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

![Routed cluster, 504 x 302 um: load staging SRAMs (red) at the west end, four lanes along the north, the top's logic in the band below them, store staging register files in the southeast](runs/cluster.png)

## Status

**The lane is signed off. The cluster's whole run gives SIGNOFF OPEN: every check passes but `size`, which
stands in `signoff/pending`, so the cluster is not signed off. Release 1.0 (commit 4fccee8) is unchanged; the
figures below are the fourteenth full pass's, built at f6ce368.**
Both levels are laid out from synthesis, routed with no violation and closed by scripted ECO stages on their
routed extraction (clock trims or taps, then threshold-voltage swaps). The lane gives SIGNOFF PASS (28 checks).
The cluster gives SIGNOFF OPEN with 28 checks passing (setup +10.0 ps, hold +5.7 ps at FF, clock slew 38.2 ps,
IR drop 1.594% and 1.565% against 2%, DRC and LVS among them). The project's own scripts pass, flat timing
across both extracted netlists among them (setup +5.8 ps, hold +5.7 ps), except the clock insertion targets
(637.7 ps against 595 ps) and the top's power comparison; the lane's skew is 40.7 ps at FF against 40 ps.
Run record "Fourteenth full pass", [runs/fourteenth_full_pass.rst](runs/fourteenth_full_pass.rst).

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Lane outline | at most 23,000 um2, 0.49 to 0.51 | 106.272 x 212.490 um, 22,581.7 um2, 0.500 | f6ce368, fourteenth full pass, lane's whole run (`signoff run signoff/vpu_lane.toml -j 4 --record`), `goals` |
| Lane utilization | 53% on the final routed lane | 52.84% (cells 10,626.8 um2 with banks 1,123.6 um2 over a 22,238.6 um2 core), rounds to 53% | own script `make utilization`, fourteenth full pass, on the lane after its clock ECO |
| Lane, whole sign-off run | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | f6ce368, fourteenth full pass, lane's whole run |
| Lane setup and hold, sign-off (extracted, func and shift, SS/TT/FF) | 0 or better | setup +5.8 ps, hold +8.1 ps at FF | same run |
| Lane static IR drop | 0.4% per rail (the lane's share) | 0.375% VDD (2.36 mV), 0.297% VSS (1.87 mV) at the bank clock buffer `clock_bank_500` | same run |
| Lane power under the virus, SS | (for IR) | 58.20 mW (internal 35.98, switching 10.51, leakage 1.71, banks 31.91) | same run |
| Lane clock, sign-off | built tree; re-derived share: 250 ps pin to registers, 40 ps skew | `clocks` passes: latency 250.3 ps at SS, skew **40.7 ps** at FF (33.0 ps at SS, 36.3 ps at TT; over 40, open), clock slew 55.6 ps | same run |
| Virus against sustained standard-cell power, SS | virus higher at both levels | lane 15.262 against 10.752 mW (1.42 x), PASS; top's own cells on the routed cluster 10.246 against 10.940 mW on whole runs, FAIL, and 15.673 mW over the virus window (open) | own script `make power-compare`, fourteenth full pass, final databases |
| Lane routing, DRC, LVS, electrical, mutants | pass | pass | same run |
| Cluster outline | at most 165,000 um2, 1.62 to 1.72; channels at most 10 um | 503.982 x 301.860 um, 152,132 um2, 1.670; load staging channel 9.96 um | f6ce368, fourteenth full pass, cluster's whole run (`signoff run signoff/vpu_cluster.toml -j 10 --record`), `goals`; floorplan check |
| Cluster global route | no overflow, setup near 0 | no overflow (12.64%); setup +0.4 ps, hold +9.9 ps on the routed estimate | 0fd6ac3, thirteenth full pass (the fourteenth keeps its routed database) |
| Cluster detailed route | 0 violations | 0 after the first route (22 min 38 s, 8 threads, peak 11.9 GB) and after the clock ECO's route of the changed nets; the ECO flips one register whose pin stopped the router's incremental run (DRT-1231) | 896dad1, thirteenth full pass |
| Cluster clock taps after routing | gated and ungated top registers together | one delay buffer ahead of the west column's gate tap (27.6 ps early on extraction), one clock buffer ahead of 10 slow register clock pins and 10 hold cells, only the changed nets routed | 896dad1, thirteenth full pass, clock ECO stage |
| Cluster setup and hold, flow's own extraction (SS, FF) | 0 or better; 25 ps on paths from input ports | setup +10.0 ps, hold +2.4 ps; paths from input ports +26.9 ps (76 threshold-voltage swaps) | f6ce368, fourteenth full pass, threshold-voltage ECO |
| Cluster, whole sign-off run | SIGNOFF PASS | **SIGNOFF OPEN**: 28 checks pass (DRC, LVS, routing, grid, IR, power, clocks, electrical, slack, crossings, equivalence, RTL, gate-level runs 24 of 24, mutants, levels among them); `size` open | f6ce368, fourteenth full pass, cluster's whole run |
| Cluster, `--release` run | nothing open | not run on this build; the eleventh pass's gave SIGNOFF FAIL on `size` alone | 4fccee8, eleventh full pass |
| Hand-off views | every view built, the folder's own check passes | `make handoff` built every view of both levels, and `make handoff-check` passed (4,159 checks); release 1.0's hand-off (4fccee8) is unchanged | f6ce368, fourteenth full pass |
| Cluster setup and hold, sign-off (extracted, func and shift, SS/TT/FF) | 0 or better | setup **+10.0 ps** at func SS (`u_vsu.rx_read[0]_reg` into `u_vsu.u_stage_high.u_mem`); hold **+5.7 ps** at FF (+17.7 ps at TT, +20.0 ps at SS) | same whole run |
| Cluster clocks, sign-off | slew 60 ps, port skew | clock slew **38.2 ps** at TT (`u_bcast.ld_stage_valid[2]`); port skew 26.8 ps, latency 541.3 ps at SS, skew 72.9 ps | same whole run |
| Cluster electrical, sign-off | no slew, capacitance or fanout violation | passes, 13 of 13 items | same whole run |
| Cluster DRC and LVS, sign-off | clean | `drc` and `lvs` pass | same whole run |
| Cluster static IR drop | 2.0% per rail (the top's share) | VDD 1.594%, VSS 1.565% (10.0 mV at `u_vsu.u_stage_high.u_mem`). Sign-off counts each SRAM at its Liberty power plus the specification's figure, so the figure errs high | same whole run |
| IR margin, lane plus top at 1.25 x the virus power | at most 3% per rail | VDD 2.462%, VSS 2.327%, PASS; the maps' worst points 2.21% and 2.29% ([runs/ir_map_VDD.png](runs/ir_map_VDD.png), [runs/ir_map_VSS.png](runs/ir_map_VSS.png)) | own scripts `make ir-margin`, `make ir-maps`, fourteenth full pass, on both whole runs |
| Flat timing, both extracted netlists | setup and hold 0 or better, both modes, SS/TT/FF | **PASS**: setup +5.8 ps at func SS (inside the lanes; from an input port +8.2 ps, `cmd_data[23]` into `u_cmd_queue.entries[407]_reg`), hold +5.7 ps at FF and +19.6 ps at SS; every crossing under its `set_max_delay` | own script `make flat-timing`, fourteenth full pass, on both whole runs' views |
| Clock insertion, flat, func SS | port to registers 595 ps (derated); skew 100 ps; re-derived split: port to lane pins 315 ps within 15 ps, lane pin to registers 250 ps | 637.7 ps (open); skew **87.9 ps** (passes); lane pins up to 322.0 ps (open), 12.9 ps apart (passes); lane pin to registers 285 ps and skew inside a lane 48.2 ps, set by the banks' clock pins (open) | own script `make clock-insertion`, fourteenth full pass, same views |
| SLVT share | at most 32% | lane 16.25%, cluster 5.21% | own script `make slvt`, fourteenth full pass |
| Scan shift | every chain flushes | lane: 4 chains flush; cluster: 20 chains flush (top chains 3,577, 3,577, 3,578 and 125) | own scripts `make scan-lane`, `make scan-cluster`, fourteenth full pass |
| 128-element VMAC | 16 cycles | 16 cycles | sign-off bench, fourteenth full pass |
| Load stream | 128 bits per cycle | 128 | sign-off bench, fourteenth full pass |
| Store stream | 128 bits per cycle | 128 (also against a subordinate that takes W ahead of AW, `+test=axi,axi_wfirst`) | sign-off bench, fourteenth full pass |
| MAC-to-MAC chaining | at most 9 cycles | 8 as `va`, 6 as `vd` | sign-off bench, fourteenth full pass |
| Power virus bank duty | 100% read and write, every bank | 100% on all 16 banks | 019eded, `+test=virus` |
| Coverage, lines and branches | at least 90% | cluster 99.8% and 99.4%, lane 99.8% and 99.1% | fourteenth full pass, both whole runs |
| Lane cells | about 28,000 | 73,022 synthesized | fourteenth full pass, lane's `size` |
| Top's own cells | about 15,000 | 50,537 synthesized, 45,545 of them logic cells (sign-off's `size`: at most 45,000 against the locked 30,000, open); 65,274 placed | fourteenth full pass, cluster's `size` |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with its record; this pass is in
[runs/fourteenth_full_pass.rst](runs/fourteenth_full_pass.rst), the thirteenth in
[runs/thirteenth_full_pass.rst](runs/thirteenth_full_pass.rst), the twelfth in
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

- The function that the tests exercise: the W channel reads the store staging once a burst's AW is queued,
  whatever the subordinate does with `AWREADY` (`axi_wfirst`); zero-length memory operations leave the
  operation table (`zero_length`); a ring access across a core reset is answered done only if performed
  (`ring_reset_race`); every flip-flop of the top but the reset synchronizer stages is on a scan chain (the
  floorplan and scan check); the load unit takes no load 64 or more sequence numbers ahead of the oldest
  store (`far_ahead`, run `stride,far_ahead` since 0a89ca5: 63 load bursts leave before a write response
  held 2,500 cycles, and a load of the stored addresses 141 sequence numbers later reads the new data).
- The lane: SIGNOFF PASS in one whole run, with IR drop, its own clock tree and 53% utilization; the twelfth
  pass's `--release` run, with the same recorded figures, passed.
- The cluster: every sign-off check but `size` passes in one whole run, among them DRC, LVS, routing, clocks
  (clock slew 38.2 ps), electrical, slack (setup +10.0 ps, hold +5.7 ps at FF), IR drop (1.59% and 1.57%
  against 2%), power, crossings, equivalence, the gate-level runs and `levels`.
- Flat timing across both extracted netlists: setup and hold pass in both modes at SS, TT and FF. The cluster's
  threshold-voltage ECO keeps 25 ps of setup margin on the paths from its input ports, since the flat timing
  counts their budget from a later reference than the cluster alone (`flow/vpu_cluster/vt.tcl`).
- The top's clock taps measured on the routed extraction and brought together by a scripted ECO stage, which
  also repairs slow register clock pins, slew and hold on the extracted wires and routes only what it changed.
- The clock skew across lanes and top: 87.9 ps against 100 ps on flat extracted timing.
- The lane's clock measured on its routed extraction and trimmed by a scripted ECO stage, in two rounds.
- The outlines: the lane at 53% and the cluster at 5:3 with every SRAM upright and the load staging channel at
  9.96 um, all within the specification's goals; the floorplan check holds them in CI (channels at most 10
  um) and rejects the fourth pass's 1.454 outline.
- IR margin at 1.25 times the virus power, lane and top added, within 3% on both rails; both rails' maps are
  committed.
- Both levels' scan chains flush; the SLVT share is 16.25% (lane) and 5.21% (cluster) against 32%.
- Every testbench run passes on the RTL, and sign-off's `lock`, `design`, `bench` and `coverage` pass at both
  levels, in CI. The memory ordering is model-checked (`make model`), and each review finding has its
  covering run ([doc/design_review.rst](doc/design_review.rst)).
- The project's own scripts reject their bad inputs: scan shift, flat timing and clock insertion, IR margin,
  power comparison, utilization and SLVT share, the bump feed points, the floorplan outline and scan count,
  the hand-off folder and the IR maps.
- `make signoff` ran as one command on this pass's build (the stages that it found current were not run
  again): both whole runs, every own script and the results table.

Open (each with its best figure above and its cause in `signoff/pending` or the run record):

- Size: the synthesized top has 45,545 logic cells against sign-off's 45,000 (1.5 times the locked 30,000);
  with `NUM_MAC` = 2 the lane is 2.6 times and the top 3.4 times (50,537 cells) the requirements' estimates.
  Nothing was padded or cut, and the locked cell limits are twice the estimates (`signoff/pending`). This one
  item keeps the cluster at SIGNOFF OPEN and its `--release` run at SIGNOFF FAIL, so release 1.0 (4fccee8)
  hands off a cluster that is not signed off.
- The clock insertion targets: port to registers 637.7 ps against 595 ps, the lane pins at up to 322.0 ps
  against the re-derived 315 ps, and 285 ps from a lane pin to its registers against 250 ps, with 48.2 ps of
  skew inside a lane that the banks' clock pins set. The lane's own skew at sign-off is 40.7 ps against 40 ps
  at FF (33.0 ps at SS); its clock ECO trims by the SS arrivals alone.
- The power comparison of the top's own cells: the virus draws less than the sustained workload as whole-run
  averages (10.246 against 10.940 mW), more over the virus window (15.673 mW).
- The cluster's `--release` run was not run on this build, and no release was cut from it; release 1.0 and its
  hand-off views remain those of 4fccee8. `make signoff` has not run from an empty build on this RTL.
- The cluster's clock ECO flips one named register (`u_vsu.c_index[138]_reg`) so that the router's incremental
  run does not stop at its pin (DRT-1231). The name holds for this layout only; a new layout that moves the
  register needs the step looked at again.
- The hold repairs at global routing (on estimates) and in the clock tap ECO (new buffers' nets timed without
  wires) put in delay cells that the routed layout partly does not need: on the cluster's input paths 52 to 114
  ps of hold slack at FF beside cells of 46 to 69 ps. The threshold-voltage ECO speeds such cells up where setup
  needs it, but does not take them out.
- Repeated code: the cluster's clock ECO (`flow/vpu_cluster/clock_eco.tcl`) repeats the pin grouping of
  `split_slow_clock_nets` (`flow/common/route_repairs.tcl`), and `duplicates --change --base 135d999` finds
  two pairs: the session opening and the repair and routing steps of the lane's clock ECO against the
  cluster's, and the opening against `flow/common/vt_eco.tcl`. Folding them in changes the lane's clock ECO
  inputs, so it waits for the next rebuild of the lane.
- Mutants: the cluster's draw leaves five survivors (26 of 30 and 19 of 20 caught), each shown in a scratch
  build to change nothing at the ports (run records "Mutants of the first passing bench" and "Thirteenth full
  pass: repairs and a new layout"). The store unit's own sequence limit is reached by no bench run (stores
  at most 19 ahead of the oldest load, since the lanes retire in program order), so `far_ahead` checks it
  only in the direction of the loads.
- The gate-level runs of `stride,far_ahead` have not been made: they need both levels' netlists from a
  layout, and the fourteenth full pass's whole runs ran the bench before `far_ahead` (0a89ca5). Its RTL run,
  coverage and mutants pass (`make bench-cluster`, `make bench-lane`).
- Icarus 13 cannot elaborate the lane sources, so the four-state check runs on the Yosys-elaborated RTL.
- CI (`.ci/run`) passed in a dry run on 62a9f8f (about 19 minutes), in a clean clone with an empty HOME.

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
