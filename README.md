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

**Neither level is signed off.** This is the fifth full pass, on the outlines that the specification now sets
as goals: the lane at 106.272 x 212.490 um (53%) and the cluster at 5:3 (507.006 x 303.480 um, 1.671) with the
load staging SRAMs at the west end. The lane's whole `signoff run` gives **SIGNOFF OPEN**: 28 checks pass, and
its static IR drop, 0.58% (VDD) and 0.57% (VSS) against its 0.4% share at the ends of the rows beside the east
bank column, stands in `signoff/pending` with its cause. The cluster is now routed, with 7 router violations
left on the clock trunk's double-width rule at the `core_clk` port and at the four lane pins, setup -100.3 ps
and hold -10.3 ps by the flow's own extraction; its whole `signoff run` had not ended at this landing and can end no better than SIGNOFF FAIL, since its `electrical` check failed on a stale pending row (run record "Fifth
full pass: the cluster's route and sign-off", [runs/fifth_pass_cluster.rst](runs/fifth_pass_cluster.rst)).
The fixes found on this layout (a strap pair at the lane's east row ends, the port and lane-pin clock nets at
the default rule, a port buffer on `test_mode`) are committed for the next build of both levels, which was
not run in this pass. Release 1.0 is not made.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Lane outline | at most 23,000 um2, 0.49 to 0.51 | 106.272 x 212.490 um, 22,581.7 um2, 0.500 | 3c8a320, fifth full pass, sign-off `goals` |
| Lane utilization | 53% on the final routed lane | 53.08% (cells 10,681.7 um2 with banks 1,123.6 um2 over a 22,238.6 um2 core) | own script `make utilization`, fifth full pass |
| Lane, whole sign-off run | SIGNOFF PASS | **SIGNOFF PASS**: 28 checks pass | flow of 38a4c56, sixth full pass, second whole `signoff run signoff/vpu_lane.toml --record` |
| Lane setup and hold, sign-off (extracted, func and shift, SS/TT/FF) | 0 or better | setup +5.1 ps, hold +3.0 ps | sixth full pass, same run |
| Lane static IR drop | 0.4% per rail (the lane's share) | 0.335% VDD (2.11 mV), 0.307% VSS (1.93 mV) at the west bank's clock buffer, with the strap pair at the east row ends (fifth pass: 0.58% and 0.57%) | sixth full pass, same run |
| Lane power under the virus, SS | (for IR) | 57.50 mW (internal 35.39, switching 10.39, leakage 1.71, banks 31.90) | sixth full pass, same run |
| Lane clock, sign-off | built tree; re-derived share: 250 ps pin to registers, 40 ps skew | `clocks` passes: latency 293.8 ps at SS, skew 48.6 ps (both over the plan's figures, open), clock slew 37.4 ps | sixth full pass, same run |
| Virus against sustained standard-cell power, SS | virus higher at both levels | lane 14.371 against 9.803 mW (1.47 x), PASS; top's own cells on the routed cluster 10.482 against 11.238 mW on whole runs, FAIL, and 16.531 mW over the virus window (open) | own script `make power-compare`, fifth full pass |
| Lane routing, DRC, LVS, electrical, clocks, mutants | pass | pass | sixth full pass, same run |
| Lane detailed route | 0 violations | 0, 1 h 28 min on 10 threads, 26.8 GB | sixth full pass |
| Cluster outline | at most 165,000 um2, 1.62 to 1.72 | 507.006 x 303.480 um, 153,866 um2, 1.671 | e374399, floorplan check `make ci-cluster-floorplan` |
| Cluster global route | no overflow, setup near 0 | no overflow (13.8% of the tracks); setup -90.1 ps (TNS -828.1 ps) on clock gate enables behind the AXI ready inputs; hold +15.0 ps | 1f738c1, fifth full pass |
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
| Clock insertion, flat, func SS | port to registers 595 ps (derated); skew 100 ps; port to lane pins 260 ps within 15 ps | 775.8 ps; 160.8 ps; 381.9 to 402.6 ps, 20.7 ps apart; pin to registers 313 ps against 300, skew inside a lane 74 ps against 40 (open) | own script `make clock-insertion`, fifth full pass |
| SLVT share | at most 32% | lane 16.06%, cluster 9.49% | own script `make slvt`, fifth full pass |
| Scan shift | every chain flushes | lane 4 chains and cluster 20 chains flush on the final netlists | own scripts `make scan-lane`, `make scan-cluster`, fifth full pass |
| 128-element VMAC | 16 cycles | 16 cycles | 019eded, `+test=sustained`; sign-off bench, fifth full pass |
| Load stream | 128 bits per cycle | 128 | 019eded, `+test=sustained` |
| Store stream | 128 bits per cycle | 128 | 019eded, `+test=sustained` |
| MAC-to-MAC chaining | at most 9 cycles | 8 as `va`, 6 as `vd` | 019eded, `+test=chain` |
| Power virus bank duty | 100% read and write, every bank | 100% on all 16 banks | 019eded, `+test=virus` |
| Coverage, lines and branches | at least 90% | cluster 99.8% and 99.4%, lane 99.8% and 99.1% | 019eded, CI |
| Lane cells | about 28,000 | 73,022 synthesized | fifth full pass |
| Top's own cells | about 15,000 | 47,545 synthesized, 51,272 placed | fifth full pass |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with its record; this pass is in
[runs/fifth_full_pass.rst](runs/fifth_full_pass.rst), the fourth in
[runs/fourth_full_pass.rst](runs/fourth_full_pass.rst).

## Closed and open

Closed at this stage:

- The outlines: the lane at 53% (utilization script on the routed lane) and the cluster at 5:3 with every
  SRAM upright, both within the specification's goals; the customer's question on the cluster's shape is
  answered by this outline.
- The floorplan check holds the outline goals, the SRAM orientations, the staging SRAMs' place and the lane
  row, in CI, and rejects the fourth pass's 1.454 outline.
- The lane's routed layout passes every sign-off check but its IR drop: timing at every corner and mode,
  electrical, clocks, routing, DRC, LVS, gate-level simulation, power and mutants.
- The cluster is routed on the 5:3 outline: sign-off's DRC (sampled windows), LVS, grid, placement, power,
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

- The lane's IR drop: 0.58% and 0.57% against 0.4%, at the ends of the rows that stop at the east bank
  column, 3.3 um from the last core strap. The grid script now adds a strap pair there; a lane built with it
  routed globally with no overflow and unchanged timing, but its drop needs the routed lane of the next build.
- The cluster's clock: the trunk reaches the lane pins at 382 to 403 ps against 260 ps, so the whole insertion
  is 776 ps against 595 ps and the skew across lanes and top 161 ps against 100 ps. The next build needs the
  trunk re-derived from the routed wire (doc/plan.rst, Clocking).
- The cluster's setup at the clock gates behind the AXI ready inputs (-83.5 ps in sign-off), whose gates take
  their clock from the hub's input; its hold at FF on 23 scan inputs (-10.3 ps); 9,641 delay cells, nearly
  all on scan hops, and 1,408 functional loads behind them (run record "Fifth full pass: the cluster's route
  and sign-off").
- The cluster's slew: `test_mode`'s port had no buffer (fixed in the global route stage for the next build)
  and the `scan_out` ports stand on the west edge far from the chains' ends (a pin-plan change for the next
  floorplan); 7 router violations on the clock's double-width rule at the port and the lane pins (fixed in
  the clock script for the next build).
- The power comparison of the top's own cells judges whole runs, where the virus run leaves the top idle for
  most of its length: 10.482 against 11.238 mW on the routed cluster, 16.531 mW over the virus window.
- Size: with `NUM_MAC` = 2 the lane is 2.6 times and the top 3.2 times the requirements' estimates; nothing
  was padded or cut, and the locked cell limits are twice the estimates (`signoff/pending`).
- `make signoff` from a clean checkout and release 1.0 were not run: the next lane and cluster builds carry
  the fixes above, and a clean rebuild of both levels took about 9 h of flow (the cluster's detailed route alone 4 h) and 3 h of sign-off in this pass, more than a session on this machine.
- The route ECO stage (`7_eco`) stays outside the chain, and Icarus 13 cannot elaborate the lane sources, so
  the four-state check runs on the Yosys-elaborated RTL.
- CI (`.ci/run`) took 21 to 22 minutes on this machine, against about 20.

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
