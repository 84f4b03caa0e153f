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

![Routed cluster of the tenth full pass, 507 x 303 um: load staging SRAMs (red) at the west end, four lanes along the north, the top's logic in the band below them, store staging register files in the southeast](runs/cluster.png)

## Status

**The lane is signed off; the cluster is not, and release 1.0 is not made.** In this tenth full pass the
lane's whole `signoff run` gives SIGNOFF PASS on the committed RTL (28 checks), and so does its `--release`
run (29). The cluster, built again from synthesis on the committed RTL (cf7d4c5) with a clock tap ECO after
detailed routing, gives SIGNOFF FAIL in its whole run: 25 checks pass, DRC, LVS, routing, IR drop (VDD 1.836%,
VSS 1.833% against 2%), setup (+7.1 ps), power, crossings and the gate-level runs among them; `clocks` fails
on the clock slew (79.6 ps against 60 ps at TT on 20 of 10,881 clock pins, one leaf net that the ECO's second
detailed route detoured), and three items stay open: hold -1.0 ps at FF on 2 endpoints, two long nets on M2
over the 320 ps slew limit, and the size bar (45,755 logic cells against 45,000). `make signoff` from a
clean checkout was not run: both levels were built in place from content-keyed stages (run record "Tenth
full pass", [runs/tenth_full_pass.rst](runs/tenth_full_pass.rst)).

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Lane outline | at most 23,000 um2, 0.49 to 0.51 | 106.272 x 212.490 um, 22,581.7 um2, 0.500 | tenth full pass, lane's whole run, `goals` |
| Lane utilization | 53% on the final routed lane | 52.71% (cells 10,597.7 um2 with banks 1,123.6 um2 over a 22,238.6 um2 core) | own script `make utilization`, tenth full pass |
| Lane, whole sign-off run | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks; `--release`: SIGNOFF PASS, 29 checks | 14346da's flow (lane stages of f02dd39, byte for byte the seventh pass's layout), tenth full pass, `signoff run signoff/vpu_lane.toml --record -j 4` and `--release` |
| Lane setup and hold, sign-off (extracted, func and shift, SS/TT/FF) | 0 or better | setup +15.1 ps, hold +11.5 ps | same run |
| Lane static IR drop | 0.4% per rail (the lane's share) | 0.325% VDD (2.05 mV), 0.304% VSS (1.92 mV) at the west bank's clock buffer | same run |
| Lane power under the virus, SS | (for IR) | 57.99 mW (internal 35.81, switching 10.48, leakage 1.70, banks 31.91) | same run |
| Lane clock, sign-off | built tree; re-derived share: 250 ps pin to registers, 40 ps skew | `clocks` passes: latency 245.9 ps at SS, skew 46.6 ps (over 40, open), clock slew 55.6 ps | same run |
| Virus against sustained standard-cell power, SS | virus higher at both levels | lane 15.103 against 10.603 mW (1.42 x), PASS; top's own cells on the routed cluster 10.308 against 11.008 mW on whole runs, FAIL, and 15.757 mW over the virus window (open) | own script `power_compare.py` per level (`make power-compare` runs both), tenth full pass, final databases |
| Lane routing, DRC, LVS, electrical, mutants | pass | pass | tenth full pass, lane's whole run |
| Cluster outline | at most 165,000 um2, 1.62 to 1.72 | 507.006 x 303.480 um, 153,866 um2, 1.671 | tenth full pass, cluster's whole run, `goals` |
| Cluster global route | no overflow, setup near 0 | no overflow (12.26%); setup +8.8 ps, hold +12.3 ps at FF (ninth pass -3.7 and -16.2 ps) | f02dd39, tenth full pass |
| Cluster detailed route | 0 violations | 0 after the first route (21 min 33 s, 10 threads) and after the clock tap ECO's route (17 min 59 s, 12 threads, peak 15.4 GB); 0 antenna violations; no DRT-0073 | 14346da, tenth full pass |
| Cluster clock taps after routing | gated and ungated top registers together | the west column's gated registers 41.6 ps ahead of the register taps on extraction (setup -38.2 ps, hold -20.6 ps on 418 endpoints); after one delay buffer: top sinks 429.9 to 534.2 ps, setup -4.4 ps, hold -6.9 ps before the threshold-voltage ECO | 14346da, tenth full pass, clock tap ECO stage |
| Cluster setup and hold, flow's own extraction (SS, FF) | 0 or better | setup +7.1 ps, hold -1.0 ps at FF (76 threshold-voltage swaps) | 14346da, tenth full pass, final stage |
| Cluster, whole sign-off run | SIGNOFF PASS | **SIGNOFF FAIL**: 25 checks pass (DRC, LVS, routing, grid, IR, power, crossings, equivalence, RTL, gate-level runs 24 of 24, mutants, levels among them); `clocks` fails (clock slew); `size`, `slack` and `electrical` open | 14346da, tenth full pass, `signoff run signoff/vpu_cluster.toml --record -j 10` |
| Cluster, `--release` run | nothing open | SIGNOFF FAIL: 26 checks pass; `size`, `slack`, `clocks` and `electrical` fail under the release bars | 14346da, tenth full pass, `signoff run signoff/vpu_cluster.toml --release -j 5` |
| Hand-off views | every view built, the folder's own check passes | both GDS, LEFs, Liberty at SS/TT/FF, netlists, SPEF, SDC and IR maps in `build/handoff`; `check_handoff.py`: PASS, 4,159 checks | `make build/handoff_work/views`, tenth full pass, on the final databases |
| Cluster setup and hold, sign-off (extracted, func and shift, SS/TT/FF) | 0 or better | setup **+7.1 ps** at func SS; hold -1.0 ps at FF on 2 endpoints (`u_vlu.range_in_stride[19]`, the odd staging SRAM's `wd_in[74]`), open | same run |
| Cluster clocks, sign-off | slew 60 ps, port skew | clock slew 79.6 ps at TT on 20 pins of one leaf (fail); port skew 30.9 ps, latency 551.4 ps at SS, skew 118.8 ps (ninth pass: slew 55.3 ps) | same run |
| Cluster electrical, sign-off | no slew, capacitance or fanout violation | two pins over 320 ps at the end of long nets routed on M2: the `axi_wdata[4]` port buffer 380.4 ps and `place10560` 338.4 ps at SS (open); capacitance passes | same run |
| Cluster DRC and LVS, sign-off | clean | `drc` and `lvs` pass | same run |
| Cluster static IR drop | 2.0% per rail (the top's share) | VDD 1.836%, VSS 1.833% (11.6 mV at `u_vsu.u_stage_high.u_mem`). Sign-off counts each SRAM at its Liberty power plus the specification's figure, so the figure errs high | same run |
| IR margin, lane plus top at 1.25 x the virus power | at most 3% per rail | VDD 2.702%, VSS 2.671%, PASS; the maps' worst point 2.42% and 2.45% at `u_lane_0/clock_bank_499` ([runs/ir_map_VDD.png](runs/ir_map_VDD.png), [runs/ir_map_VSS.png](runs/ir_map_VSS.png)) | own scripts `make ir-margin`, `make ir-maps`, tenth full pass, on both whole runs |
| Flat timing, both extracted netlists | setup and hold 0 or better, both modes, SS/TT/FF | setup **+7.1 ps** at func SS (ninth pass -12.1 ps), hold -1.0 ps at FF in func and shift (the two sign-off endpoints); each lane's reset and count-clear pin at least 155.6 ps of setup and 85.7 ps of hold slack; tool warning 1010 counts as a problem (open) | own script `make flat-timing`, tenth full pass, on both whole runs' views |
| Clock insertion, flat, func SS | port to registers 595 ps (derated); skew 100 ps; re-derived split: port to lane pins 315 ps within 15 ps, lane pin to registers 250 ps | 681.3 ps; 122.4 ps; lane pins up to 345.5 ps, 12.0 ps apart (passes); lane pin to registers 303 ps and skew inside a lane 79.1 ps (derated; the lane's own sign-off reads 245.9 ps and 46.6 ps); open. Ninth pass: 702.5 ps, 131.5 ps, 347.1 to 353.6 ps | own script `make clock-insertion`, tenth full pass, same views |
| SLVT share | at most 32% | lane 16.27%, cluster 5.68% | own script `make slvt`, tenth full pass |
| Scan shift | every chain flushes | lane: 4 chains flush; cluster: 20 chains flush (16 lane chains of 1,923 or 1,924 flip-flops, 3 top chains of 3,581 or 3,582, 1 ring chain of 126) | own scripts `make scan-lane`, `make scan-cluster`, tenth full pass |
| 128-element VMAC | 16 cycles | 16 cycles | sign-off bench, tenth full pass |
| Load stream | 128 bits per cycle | 128 | sign-off bench, tenth full pass |
| Store stream | 128 bits per cycle | 128 | sign-off bench, tenth full pass |
| MAC-to-MAC chaining | at most 9 cycles | 8 as `va`, 6 as `vd` | sign-off bench, tenth full pass |
| Power virus bank duty | 100% read and write, every bank | 100% on all 16 banks | 019eded, `+test=virus` |
| Coverage, lines and branches | at least 90% | cluster 99.8% and 99.4%, lane 99.8% and 99.1% | tenth full pass, both whole runs |
| Lane cells | about 28,000 | 73,022 synthesized | tenth full pass, lane's `size` |
| Top's own cells | about 15,000 | 50,712 synthesized, 45,755 of them logic cells (sign-off's `size`: at most 45,000 against the locked 30,000, open); 64,610 placed | tenth full pass, cluster's `size` |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with its record; this pass is in
[runs/tenth_full_pass.rst](runs/tenth_full_pass.rst), the ninth in
[runs/ninth_full_pass.rst](runs/ninth_full_pass.rst), the eighth in
[runs/eighth_full_pass.rst](runs/eighth_full_pass.rst), the seventh in
[runs/seventh_full_pass.rst](runs/seventh_full_pass.rst), the fifth in
[runs/fifth_full_pass.rst](runs/fifth_full_pass.rst) and
[runs/fifth_pass_cluster.rst](runs/fifth_pass_cluster.rst).

## Closed and open

Closed at this stage:

- The lane: SIGNOFF PASS in one whole run and in a `--release` run on the committed RTL, with IR drop, its own
  clock tree and 53% utilization; its layout is byte for byte that of the seventh pass.
- The outlines: the lane at 53% and the cluster at 5:3 with every SRAM upright, both within the
  specification's goals; the floorplan check holds them in CI and rejects the fourth pass's 1.454 outline.
- The cluster on the committed RTL: detailed route with 0 violations and no pin access failure at the staging
  SRAMs; sign-off's DRC, LVS, routing, grid, IR drop (1.84% on each rail against 2%), power, placement,
  crossings, equivalence, RTL match, gate-level runs, mutants and `levels` pass; setup +7.1 ps.
- The top's clock taps measured on the routed extraction and brought together by a scripted ECO stage.
- IR margin at 1.25 times the virus power, lane and top added: 2.70% and 2.67% against 3%; both rails'
  maps are committed.
- Both levels' scan chains flush; the SLVT share is 16.27% (lane) and 5.68% (cluster) against 32%.
- Every testbench run passes on the RTL, and sign-off's `lock`, `design`, `bench` and `coverage` pass at both
  levels, in CI. The memory ordering is model-checked (`make model`), and each review finding has its
  covering run ([doc/design_review.rst](doc/design_review.rst)).
- The project's own scripts reject their bad inputs: scan shift, flat timing and clock insertion, IR margin,
  power comparison, utilization and SLVT share, the bump feed points, the floorplan outline, the hand-off
  folder and the IR maps.

Open (each with its best figure above and its cause in `signoff/pending` or the run record):

- Cluster clock slew 79.6 ps against 60 ps on one leaf net that the clock tap ECO's second detailed route
  detoured to 110 um; the ECO routes the whole block again, and its clock wires were not compared with the
  first route's.
- Cluster hold -1.0 ps at FF on two endpoints, gated registers of the west column into the register tree:
  the ECO adds only whole delay buffers (24.9 ps), and a second one broke the AXI read data inputs' hold.
- Cluster slew: two long east-west nets that global routing put on M2, the kit's most resistive horizontal
  layer (380.4 and 338.4 ps against 320 ps); a wire length limit in the repairs at global routing is not yet
  tried.
- Size: the synthesized top has 45,755 logic cells against sign-off's 45,000 (1.5 times the locked 30,000);
  with `NUM_MAC` = 2 the lane is 2.6 times and the top 3.4 times (50,712 cells) the requirements' estimates. Nothing was
  padded or cut, and the locked cell limits are twice the estimates (`signoff/pending`).
- Flat timing: hold -1.0 ps at FF on the two sign-off endpoints (setup +7.1 ps at func SS now passes); the
  clock insertion targets: port to registers 681.3 ps against 595 ps, skew 122.4 ps against 100 ps, the lane
  pins at up to 345.5 ps against the re-derived 315 ps, and the lane's own skew 46.6 ps against 40 ps.
- The power comparison of the top's own cells: the virus draws less than the sustained workload as whole-run
  averages (10.308 against 11.008 mW), more over the virus window (15.757 mW).
- `make signoff` from a clean checkout and release 1.0: not run. Both levels were built in place, each stage
  keyed by the content of its inputs; the lane's threshold-voltage and final stages' keys changed with this
  pass's flow edits (the routed stage's name) and were not run again, so a clean build runs them once more.
  The hand-off views were built from these final databases (`make handoff`), and the folder's own check
  passes (4,159 checks) once the cluster's LEF leaves out the supply pins that the abstract writer made of the
  grid's straps (the first check failed on them).
- Icarus 13 cannot elaborate the lane sources, so the four-state check runs on the Yosys-elaborated RTL.
- CI (`.ci/run`) passed in dry runs on 14346da and 20b1faf (clean clones with an empty HOME), in 17 and 19 minutes.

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
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` at the lane and then the cluster, every own script, and the results table `build/signoff/results.rst` (hours) |
| `make model` | The Murphi models of the memory ordering (outside CI) |
| `make xprop` | The four-state reset check in Icarus |
| `make lane-gds`, `make lane-abstract`, `make cluster-gds` | Each level through synthesis, floorplan, placement, clock tree, global and detailed routing (the cluster then through its clock tap ECO, `make cluster-clock-eco`), threshold-voltage ECO, fill and GDS; the lane's abstract from its routed layout |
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
