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

![Routed cluster of the ninth full pass, 507 x 303 um: load staging SRAMs (red) at the west end, four lanes along the north, the top's logic in the band below them, store staging register files in the southeast](runs/cluster.png)

## Status

**Neither level gives SIGNOFF PASS on the committed RTL, and release 1.0 is not made.** In this ninth full
pass the cluster was routed again on the 5:3 outline: with every clock net at the default rule its detailed
route ends with 0 violations in 33 minutes (the fifth pass: 3 h 58 min, 7 left). Its second whole
`signoff run` passes 25 checks, DRC, LVS, routing, clocks and IR drop among them (VDD 1.837%, VSS 1.835%
against 2%), with setup +4.5 ps; what fails is hold by 0.1 ps at FF on two endpoints, one scan-out port
buffer's slew (329.4 ps against 320 ps), the size bar (45,436 logic cells against 45,000), and `levels`. The
IR margin script passes on both rails (2.70% and 2.67% against 3% at 1.25 times the virus power). The lane's
whole run on this pass's RTL failed only `gatesim`: the new AXI enables let `axi_arvalid` start at 1 before
the first clock edge from a random start. The RTL is fixed (commit cf7d4c5; the lane's `gatesim` passes 24 of
24 on it), but the routed cluster predates the fix, so the cluster is to be built again and both whole runs
repeated (run record "Ninth full pass", [runs/ninth_full_pass.rst](runs/ninth_full_pass.rst)).

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Lane outline | at most 23,000 um2, 0.49 to 0.51 | 106.272 x 212.490 um, 22,581.7 um2, 0.500 | 3c8a320, fifth full pass, sign-off `goals` |
| Lane utilization | 53% on the final routed lane | 52.71% (cells 10,597.7 um2 with banks 1,123.6 um2 over a 22,238.6 um2 core) | own script `make utilization`, seventh full pass |
| Lane, whole sign-off run | SIGNOFF PASS | ninth pass, on 825dc88's RTL: **SIGNOFF FAIL**, 27 checks pass, `gatesim` 0 of 24 (the cluster's AXI enables start at 1 before the first clock edge); on cf7d4c5's RTL `gatesim` passes 24 of 24 (`--only gatesim`), the whole run not repeated. Seventh and eighth passes: SIGNOFF PASS, 28 checks, same layout | ninth full pass, `signoff run signoff/vpu_lane.toml --record -j 4`; eighth full pass on 9024506 |
| Lane setup and hold, sign-off (extracted, func and shift, SS/TT/FF) | 0 or better | setup +15.1 ps, hold +11.5 ps | ninth full pass, lane's whole run (same layout as the seventh and eighth) |
| Lane static IR drop | 0.4% per rail (the lane's share) | 0.325% VDD (2.05 mV), 0.304% VSS (1.92 mV) at the west bank's clock buffer | ninth full pass, same run |
| Lane power under the virus, SS | (for IR) | 57.99 mW (internal 35.81, switching 10.48, leakage 1.70, banks 31.91) | seventh full pass, same run |
| Lane clock, sign-off | built tree; re-derived share: 250 ps pin to registers, 40 ps skew | `clocks` passes: own tree, latency 245.9 ps at SS (mean; sixth pass, stock tree: 293.8 ps), skew 46.6 ps (over 40, open), clock slew 55.6 ps at TT | seventh full pass, same run |
| Virus against sustained standard-cell power, SS | virus higher at both levels | lane 14.371 against 9.803 mW (1.47 x), PASS; top's own cells on the routed cluster 10.482 against 11.238 mW on whole runs, FAIL, and 16.531 mW over the virus window (open) | own script `make power-compare`, fifth full pass |
| Lane routing, DRC, LVS, electrical, clocks, mutants | pass | pass | seventh full pass, same run |
| Lane detailed route | 0 violations | 0, 28 min on 10 threads, peak 13.0 GB (sixth pass: 1 h 28 min, 26.8 GB) | seventh full pass |
| Cluster outline | at most 165,000 um2, 1.62 to 1.72 | 507.006 x 303.480 um, 153,866 um2, 1.671 | e374399, floorplan check `make ci-cluster-floorplan` |
| Cluster global route | no overflow, setup near 0 | no overflow (12.34%); setup -3.7 ps (TNS -5.7 ps), hold -16.2 ps at FF on three `cmd_valid` paths. Eighth pass: -56.7 ps at `axi_bready` behind the core reset synchronizer and on the first hold repair's delay cells | 825dc88 (flow dc9148a), ninth full pass |
| Cluster staging SRAM pin access | no DRT-0073 | none in the detailed route | 825dc88, ninth full pass, cluster route (and fifth pass) |
| Cluster detailed route | 0 violations | **0** after 6 iterations, 33 min on 13 threads, peak 12.6 GB; 0 antenna violations (fifth pass: 7 left on the clock trunk's double-width rule after 3 h 58 min) | 825dc88, ninth full pass |
| Cluster setup and hold, flow's own extraction (SS, FF) | 0 or better | setup +10.2 ps (92 SLVT swaps, 10 ps margin), hold -0.5 ps at FF (one RVT swap for hold); first final stage +2.6 ps and -4.1 ps | fa857c2, ninth full pass, final stage |
| Cluster, whole sign-off run | SIGNOFF PASS | **SIGNOFF FAIL**: 25 checks pass (DRC, LVS, routing, clocks, IR, power, crossings, equivalence, RTL, gate-level runs, mutants among them); `slack` (hold -0.1 ps) and `levels` (the lane's failed run) fail; `size` and `electrical` open | fa857c2 (RTL 825dc88), ninth full pass, second `signoff run signoff/vpu_cluster.toml --record -j 10` |
| Cluster setup and hold, sign-off (extracted, func and shift, SS/TT/FF) | 0 or better | setup **+4.5 ps** at func SS; hold -0.1 ps at FF on 2 endpoints (0.27 ps in all: `u_vsu.s_write_ptr[1]` scan input, `u_vlu.g_rb[1].beat[121]`), open. First run: -3.1 ps and -3.7 ps | same run |
| Cluster electrical, sign-off | no slew, capacitance or fanout violation | one pin over 320 ps: the `scan_out[12]` port buffer at 329.4 ps (SS), driven along the strip above the lanes (open); capacitance passes (fifth pass: 25 pins, up to 1.45 ns) | same run |
| Cluster DRC and LVS, sign-off | clean | `drc` and `lvs` pass (the fifth pass's `drc` had not ended in 100 minutes) | same run |
| Cluster static IR drop | 2.0% per rail (the top's share) | VDD 1.837%, VSS 1.835% (11.6 mV at `u_vsu.u_stage_high.u_mem`); fifth pass VDD 2.82%. Sign-off counts each SRAM at its Liberty power plus the specification's figure, so the figure errs high | same run |
| IR margin, lane plus top at 1.25 x the virus power | at most 3% per rail | VDD 2.702%, VSS 2.673% (worst points added), PASS; the maps' worst point 2.42% and 2.45% at `u_lane_0/clock_bank_499` ([runs/ir_map_VDD.png](runs/ir_map_VDD.png), [runs/ir_map_VSS.png](runs/ir_map_VSS.png)) | own scripts `make ir-margin`, `make ir-maps`, ninth full pass, on the two whole runs above |
| Flat timing, both extracted netlists | setup and hold 0 or better, both modes, SS/TT/FF | setup -12.1 ps at func SS (TNS -426.7 ps) on registers behind `axi_wready`; hold -0.1 ps at FF; each lane's reset and count-clear pin at least 86.5 ps of setup and 98.2 ps of hold slack (open) | own script `make flat-timing`, ninth full pass, on the first final stage's sign-off views |
| Clock insertion, flat, func SS | port to registers 595 ps (derated); skew 100 ps; re-derived split: port to lane pins 315 ps within 15 ps, lane pin to registers 250 ps | 702.5 ps; 131.5 ps; lane pins 347.1 to 353.6 ps, 6.5 ps apart (passes); lane pin to registers 303 ps and skew inside a lane 79.1 ps (derated; the lane's own sign-off reads 245.9 ps and 46.6 ps); open. Fifth pass: 775.8 ps, 160.8 ps, 381.9 to 402.6 ps | own script `make clock-insertion`, ninth full pass, same views |
| SLVT share | at most 32% | lane 16.06%, cluster 9.49% | own script `make slvt`, fifth full pass |
| Scan shift | every chain flushes | lane 4 chains flush (sixth full pass); cluster 20 chains flush (fifth full pass) | own scripts `make scan-lane`, `make scan-cluster` |
| 128-element VMAC | 16 cycles | 16 cycles | 019eded, `+test=sustained`; sign-off bench, fifth full pass |
| Load stream | 128 bits per cycle | 128 | 019eded, `+test=sustained` |
| Store stream | 128 bits per cycle | 128 | 019eded, `+test=sustained` |
| MAC-to-MAC chaining | at most 9 cycles | 8 as `va`, 6 as `vd` | 019eded, `+test=chain` |
| Power virus bank duty | 100% read and write, every bank | 100% on all 16 banks | 019eded, `+test=virus` |
| Coverage, lines and branches | at least 90% | cluster 99.8% and 99.4%, lane 99.8% and 99.1% | 019eded, CI |
| Lane cells | about 28,000 | 73,022 synthesized | fifth full pass |
| Top's own cells | about 15,000 | 50,339 synthesized, 45,436 of them logic cells (sign-off's `size`: at most 45,000 against the locked 30,000, open); 64,814 placed | ninth full pass |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with its record; this pass is in
[runs/ninth_full_pass.rst](runs/ninth_full_pass.rst), the eighth in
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
- The lane's layout: SIGNOFF PASS in one whole run in the seventh and eighth passes, IR drop included, with
  its own clock tree at 245.9 ps of latency; its ninth-pass run on the new cluster RTL failed only `gatesim`,
  which passes on the fixed RTL.
- The cluster's layout on the 5:3 outline (ninth pass): detailed route with 0 violations and no pin access
  failure at the staging SRAMs; sign-off's DRC, LVS, routing, grid, clocks (slew and port skew), IR drop
  (1.84% on each rail against 2%), power, placement, crossings, equivalence, RTL match, gate-level runs and
  mutants pass; setup +4.5 ps.
- IR margin at 1.25 times the virus power, lane and top added: 2.70% and 2.67% against 3%; both rails'
  maps are committed.
- The lanes' reset and count-clear inputs, each with its own driver, pass flat timing with at least 86.5 ps;
  both levels' scan chains flush; the SLVT share is 16.06% (lane) and 9.49% (cluster, fifth pass) against 32%.
- Every testbench run passes on the RTL, and sign-off's `lock`, `design`, `bench` and `coverage` pass at both
  levels, in CI. The memory ordering is model-checked (`make model`), and each review finding has its
  covering run ([doc/design_review.rst](doc/design_review.rst)).
- The project's own scripts reject their bad inputs: scan shift, flat timing and clock insertion, IR margin,
  power comparison, utilization and SLVT share, the bump feed points, the floorplan outline, the hand-off
  folder and the IR maps.

Open (each with its best figure above and its cause in `signoff/pending` or the run record):

- The routed cluster predates the RTL fix of cf7d4c5 (an AND at each AXI port group's enable), so the cluster
  is to be built again on it and both whole runs repeated before any sign-off.
- Cluster hold -0.1 ps at FF on two endpoints and one slew pin (`scan_out[12]`, 329.4 ps): each needs a cell
  and a new route of a few nets, and the route ECO stage (`7_eco`) stays outside the chain.
- Size: the synthesized top has 45,436 logic cells against sign-off's 45,000 (1.5 times the locked 30,000); with
  `NUM_MAC` = 2 the lane is 2.6 times and the top 3.4 times the requirements' estimates. Nothing was padded or
  cut, and the locked cell limits are twice the estimates (`signoff/pending`).
- Flat timing: setup -12.1 ps at func SS on the registers behind `axi_wready`, whose port buffer and fanout
  buffer are BUFx2 with 117 to 133 ps edges; sign-off, which times the lanes by their abstract, reads +4.5 ps.
- The clock insertion target: port to registers 702.5 ps against 595 ps, skew 131.5 ps against 100 ps, the
  lane pins at 347 to 354 ps against the re-derived 315 ps, and the lane's own skew 46.6 ps against 40 ps.
- The power comparison of the top's own cells (fifth pass: 10.482 against 11.238 mW on whole runs, 16.531 mW
  over the virus window) was not run again in this pass.
- `make signoff` from a clean checkout, the hand-off views and release 1.0 were not run. With the cluster's
  detailed route now at 33 minutes, a clean rebuild of both levels (about 2 h 30 min) with both whole runs
  (the lane's about 30 min, the cluster's about 1 h 15 min) fits a session.
- Icarus 13 cannot elaborate the lane sources, so the four-state check runs on the Yosys-elaborated RTL.
- CI (`.ci/run`) passed in dry runs on cf7d4c5 and on 7abba56 (clean clones with an empty HOME), about 14
  minutes each.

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
