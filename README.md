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

![Routed cluster of the fifth full pass, 507 x 303 um: load staging SRAMs (red) at the west end, four lanes along the north, the top's logic in the band below them, store staging register files in the southeast](runs/cluster.png)

## Status

**The lane is signed off; the cluster is not.** In this eighth full pass both levels were rebuilt from the
committed files on an empty build folder. The lane (106.272 x 212.490 um, 53%, with its own clock tree) gives
**SIGNOFF PASS** in one whole `signoff run` (28 checks), figure for figure as in the seventh pass. The
cluster (5:3, 507.006 x 303.480 um) was built three times to global routing on that lane's abstract: with no
non-default rule on its clock nets, global routing now completes with no overflow (the seventh pass stopped
on `GRT-0228`); its taps take the clock earlier where their tree is slow, which halved the top registers'
spread; and the range unit's inputs in vlu and vsu are now registered, which took the worst path off the
list (clock tree stage +20.4 ps). A 50 ps setup margin for the first hold repair took the
delay cells off the input paths (TNS -4,792.9 to -1,314.7 ps), but setup at global routing is still -56.7 ps,
at `axi_bready` behind the core reset synchronizer and on vlu's load staging registers (run record "Eighth
full pass", [runs/eighth_full_pass.rst](runs/eighth_full_pass.rst)). The cluster was
not routed in this pass; its routed figures below are the fifth pass's. Release 1.0 is not made.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Lane outline | at most 23,000 um2, 0.49 to 0.51 | 106.272 x 212.490 um, 22,581.7 um2, 0.500 | 3c8a320, fifth full pass, sign-off `goals` |
| Lane utilization | 53% on the final routed lane | 52.71% (cells 10,597.7 um2 with banks 1,123.6 um2 over a 22,238.6 um2 core) | own script `make utilization`, seventh full pass |
| Lane, whole sign-off run | SIGNOFF PASS | **SIGNOFF PASS**: 28 checks pass | seventh full pass (flow of 86f3951); eighth full pass rebuilt from an empty folder on 9024506, same figures, whole `signoff run signoff/vpu_lane.toml --record -j 4` |
| Lane setup and hold, sign-off (extracted, func and shift, SS/TT/FF) | 0 or better | setup +15.1 ps, hold +11.5 ps | seventh full pass, same run |
| Lane static IR drop | 0.4% per rail (the lane's share) | 0.325% VDD (2.05 mV), 0.304% VSS (1.92 mV) at the west bank's clock buffer (sixth pass: 0.335% and 0.307%) | seventh full pass, same run |
| Lane power under the virus, SS | (for IR) | 57.99 mW (internal 35.81, switching 10.48, leakage 1.70, banks 31.91) | seventh full pass, same run |
| Lane clock, sign-off | built tree; re-derived share: 250 ps pin to registers, 40 ps skew | `clocks` passes: own tree, latency 245.9 ps at SS (mean; sixth pass, stock tree: 293.8 ps), skew 46.6 ps (over 40, open), clock slew 55.6 ps at TT | seventh full pass, same run |
| Virus against sustained standard-cell power, SS | virus higher at both levels | lane 14.371 against 9.803 mW (1.47 x), PASS; top's own cells on the routed cluster 10.482 against 11.238 mW on whole runs, FAIL, and 16.531 mW over the virus window (open) | own script `make power-compare`, fifth full pass |
| Lane routing, DRC, LVS, electrical, clocks, mutants | pass | pass | seventh full pass, same run |
| Lane detailed route | 0 violations | 0, 28 min on 10 threads, peak 13.0 GB (sixth pass: 1 h 28 min, 26.8 GB) | seventh full pass |
| Cluster outline | at most 165,000 um2, 1.62 to 1.72 | 507.006 x 303.480 um, 153,866 um2, 1.671 | e374399, floorplan check `make ci-cluster-floorplan` |
| Cluster global route | no overflow, setup near 0 | eighth pass, third build: no overflow (12.20% of the resources); setup -56.7 ps (TNS -1,314.7 ps) at `axi_bready` behind the core reset synchronizer and on vlu's load staging registers, hold -4.0 ps (open). Second build: -64.9 ps (TNS -4,792.9 ps) on the first hold repair's delay cells, since given a setup margin; first build: -57.4 ps on the range unit's path, since registered. Seventh pass: stopped on `GRT-0228` with non-default clock rules | ca517e2 (RTL 7c62255), eighth full pass, third build |
| Cluster staging SRAM pin access | no DRT-0073 | none in the detailed route | 272ebfd, fifth full pass, cluster route |
| Cluster detailed route | 0 violations | 7 after 64 iterations (3 h 58 min on 14 threads, 28.4 GB), all on the clock trunk's double-width rule at the `core_clk` port and the lane pins (open; fix committed for the next build) | 272ebfd, fifth full pass, cluster route |
| Cluster setup and hold, flow's own extraction (SS, FF) | 0 or better | setup -100.3 ps (TNS -345.6 ps after 430 SLVT swaps), hold -10.3 ps at FF on 28 scan inputs (open) | 272ebfd, fifth full pass, final stage |
| Cluster, whole sign-off run | SIGNOFF PASS | not ended at this landing; 21 checks pass, `slack` and `ir` open, `electrical` FAIL on a stale pending row (its slew items open), `clocks` FAIL (clock slew 174 ps at TT on 19 pins against 60, port skew 53.0 ps against 50.9); `macros`, `routing`, `levels`, `goals` and `record` had not ended | e528392, fifth full pass, `signoff run signoff/vpu_cluster.toml --record` |
| Cluster setup and hold, sign-off (extracted, func and shift, SS/TT/FF) | 0 or better | setup -83.5 ps at func SS (6 endpoints, TNS -238.2 ps) on clock gate enables behind `axi_wready`; hold -10.3 ps at FF on 23 scan inputs (open) | same run |
| Cluster electrical, sign-off | no slew, capacitance or fanout violation | 25 pins over 320 ps at SS, worst 1.45 ns on `test_mode`'s unbuffered port net and 1.41 ns at the `scan_out` port buffers (open); capacitance passes | same run |
| Cluster DRC and LVS, sign-off | clean | `drc` passes on 317 of 1,581 windows, `lvs` passes | same run |
| Cluster static IR drop | 2.0% per rail (the top's share) | VDD 2.82% (17.8 mV at `u_vsu.u_stage_low.u_mem`, southeast corner) against 2%, open; VSS within 2% (its figure is in the run's report, which had not been written at landing); the fourth pass read 8.20% and 10.48% | same run |
| IR margin, lane plus top at 1.25 x the virus power | at most 3% per rail | not run: the script reads the run's report, not written at landing | own script `make ir-margin`, fifth full pass |
| Flat timing, both extracted netlists | setup and hold 0 or better, both modes, SS/TT/FF | setup -67.4 ps at func SS (TNS -165.0 ps) on four clock gate enables; the lanes' reset and count-clear inputs now pass ; hold -10.3 ps at FF in func and shift (open) | own script `make flat-timing`, fifth full pass |
| Clock insertion, flat, func SS | port to registers 595 ps (derated); skew 100 ps; re-derived split: port to lane pins 315 ps within 15 ps, lane pin to registers 250 ps | fifth pass: 775.8 ps; 160.8 ps; 381.9 to 402.6 ps, 20.7 ps apart; pin to registers 313 ps, skew inside a lane 74 ps against 40 (open). Sixth pass, cluster at the clock tree stage (estimate): lane pins 341.5 ps, 1.3 ps apart; lane tree 293.8 ps at the lane's sign-off (open) Eighth pass, cluster at the clock tree stage (estimate, second build): lane pins 346.4 to 348.9 ps, lanes' registers 588.8 ps with the lane's 254.5 ps, top flip-flops spread 31.2 ps early and 35.6 ps late | own script `make clock-insertion`, fifth full pass; sixth full pass |
| SLVT share | at most 32% | lane 16.06%, cluster 9.49% | own script `make slvt`, fifth full pass |
| Scan shift | every chain flushes | lane 4 chains flush (sixth full pass); cluster 20 chains flush (fifth full pass) | own scripts `make scan-lane`, `make scan-cluster` |
| 128-element VMAC | 16 cycles | 16 cycles | 019eded, `+test=sustained`; sign-off bench, fifth full pass |
| Load stream | 128 bits per cycle | 128 | 019eded, `+test=sustained` |
| Store stream | 128 bits per cycle | 128 | 019eded, `+test=sustained` |
| MAC-to-MAC chaining | at most 9 cycles | 8 as `va`, 6 as `vd` | 019eded, `+test=chain` |
| Power virus bank duty | 100% read and write, every bank | 100% on all 16 banks | 019eded, `+test=virus` |
| Coverage, lines and branches | at least 90% | cluster 99.8% and 99.4%, lane 99.8% and 99.1% | 019eded, CI |
| Lane cells | about 28,000 | 73,022 synthesized | fifth full pass |
| Top's own cells | about 15,000 | 47,545 synthesized, 51,272 placed | fifth full pass |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with its record; this pass is in
[runs/eighth_full_pass.rst](runs/eighth_full_pass.rst), the seventh in
[runs/seventh_full_pass.rst](runs/seventh_full_pass.rst), the sixth in
[runs/sixth_full_pass.rst](runs/sixth_full_pass.rst), the fifth in
[runs/fifth_full_pass.rst](runs/fifth_full_pass.rst) and
[runs/fifth_pass_cluster.rst](runs/fifth_pass_cluster.rst), the fourth in
[runs/fourth_full_pass.rst](runs/fourth_full_pass.rst).

## Closed and open

Closed at this stage:

- The outlines: the lane at 53% (utilization script on the routed lane) and the cluster at 5:3 with every
  SRAM upright, both within the specification's goals; the customer's question on the cluster's shape is
  answered by this outline.
- The floorplan check holds the outline goals, the SRAM orientations, the staging SRAMs' place and the lane
  row, in CI, and rejects the fourth pass's 1.454 outline.
- The lane: SIGNOFF PASS in one whole run (seventh full pass, and again on the eighth pass's rebuild from an
  empty folder), IR drop included, with its own clock tree at 245.9 ps of latency.
- The cluster's global routing completes with no overflow now that no clock net carries a non-default rule
  (eighth pass); the seventh pass's build had stopped on `GRT-0228`.
- The cluster was routed on the 5:3 outline in the fifth full pass: sign-off's DRC (sampled windows), LVS, grid, placement, power,
  parasitics, corners, equivalence, RTL match, gate-level simulation, mutants and coverage pass on it, and
  the staging SRAMs route with no pin access failure.
- The lanes' reset and count-clear inputs, each now with its own driver, pass flat timing; both levels' scan
  chains flush; the SLVT share is 16.06% (lane) and 9.49% (cluster) against 32%.
- Every testbench run passes on the RTL, and sign-off's `lock`, `design`, `bench` and `coverage` pass at both
  levels, in CI. The memory ordering is model-checked (`make model`), and each review finding has its
  covering run ([doc/design_review.rst](doc/design_review.rst)).
- The project's own scripts reject their bad inputs: scan shift, flat timing and clock insertion, IR margin,
  power comparison, utilization and SLVT share, the bump feed points, the floorplan outline, the hand-off
  folder and the IR maps.

Open (each with its best figure above and its cause in `signoff/pending` or the run record):

- The cluster is not signed off and was not routed in the eighth pass: setup at global routing is -56.7 ps
  (TNS -1,314.7 ps), at `axi_bready` and `axi_wvalid` behind a chain of placement buffers from the core reset
  synchronizer and on vlu's load staging registers behind the load return pointer, with hold -4.0 ps; the
  indexed load address (-42.9 ps in the first build) is still to read (run record "Eighth full pass"). Its last routed figures (fifth pass):
  setup -83.5 ps and hold -10.3 ps at sign-off, IR VDD 2.82% against 2%, clock slew and port skew over their
  bars, 7 router violations on the clock trunk's non-default rule, which the clock script no longer uses.
- The clock insertion target: the kit's extraction sets a floor of about 300 to 315 ps to the lane pins; the
  lane's own tree now gives 245.9 ps (sign-off), within the 250 ps of the re-derived split, but its skew is
  46.6 ps against 40 ps, and the cluster's lane pins come at 346 to 349 ps by the clock tree stage's
  estimate, over the split's 315 ps; no routed cluster has been measured flat since the fifth pass.
- Hold at the cluster's scan inputs: the global route trials put 2,598 to 8,608 hold buffers in the first
  repair (run record).
- The IR drop of the moved register files is not measured: sign-off's `power` and `ir` need a routed layout.
- The power comparison of the top's own cells judges whole runs, where the virus run leaves the top idle for
  most of its length: 10.482 against 11.238 mW on the routed cluster, 16.531 mW over the virus window.
- Size: with `NUM_MAC` = 2 the lane is 2.6 times and the top 3.2 times the requirements' estimates; nothing
  was padded or cut, and the locked cell limits are twice the estimates (`signoff/pending`).
- `make signoff` from a clean checkout and release 1.0 were not run. In this pass the lane took 2 h 15 min from
  synthesis to GDS and 23 min of sign-off; the cluster's detailed route took 4 h in the fifth pass, so a clean
  rebuild of both levels with both sign-off runs is longer than a session on this machine.
- The route ECO stage (`7_eco`) stays outside the chain, and Icarus 13 cannot elaborate the lane sources, so
  the four-state check runs on the Yosys-elaborated RTL.
- CI (`.ci/run`) passed in a dry run on ca517e2 (a clean clone with an empty HOME) in about 24 minutes, with a cluster global routing run beside it.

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
| `make lane-gds`, `make lane-abstract`, `make cluster-gds` | Each level through synthesis, floorplan, placement, clock tree, global and detailed routing, fill and GDS; the lane's abstract from its routed layout |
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
