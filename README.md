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

![Placed cluster on the R0 fallback outline: four lanes along the north, the top's logic and upright SRAMs in the south band](runs/cluster.png)

## Status

**Not signed off.** This is the first full pass, and it has not reached GDS.
Both levels have their clock trees and hold repair. The lane routed globally
with no overflow, but its detailed routing did not converge in the time there
was (1,611 violations in the fourth iteration, about 50 minutes an iteration;
run: first full pass). The unbuffered 7,700-pin `scan_en` net is one cause
that the router names. The placement stage now buffers it, and the lane
placed again met setup (+19.3 ps) without the router's large-net warning, but
that version was not detail-routed. The cluster
reached global routing. The whole sign-off runs, flat timing and IR drop on
routed data are not done yet (see Open).

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Lane setup WNS at global route (SS, 5% OCV, 30 ps, propagated clock) | 0 or better | -5.8 ps, TNS -5.8 ps (estimate) | f9665dd, first full pass |
| Lane hold WNS at global route (SS and FF) | 0 or better | +9.3 ps, after 6,885 hold buffers (estimate) | f9665dd, first full pass |
| Lane global route overflow | 0 | 0 (33% of tracks used) | f9665dd, first full pass |
| Lane detailed route violations | 0 | 1,611, stopped in the fourth iteration | f9665dd, first full pass |
| Cluster placed WNS, on the lane abstract (estimate) | 0 or better | +19.3 ps, TNS 0 | 32fb8e4, R0 fallback |
| 128-element VMAC | 16 cycles | 16 cycles | 019eded, `+test=sustained` |
| Load stream | 128 bits per cycle | 128 | 019eded, `+test=sustained` |
| Store stream | 128 bits per cycle | 128 | 019eded, `+test=sustained` |
| MAC-to-MAC chaining | at most 9 cycles | 8 as `va`, 6 as `vd` | 019eded, `+test=chain` |
| Power virus bank duty | 100% read and write, every bank | 100% on all 16 banks | 019eded, `+test=virus` |
| Coverage, lines and branches | at least 90% | cluster 99.8% and 99.4%, lane 99.8% and 99.1% | 019eded, CI |
| Lane cells | about 28,000 | 73,022 synthesized, 82,625 after hold repair | f9665dd, first full pass |
| Top's own cells | about 15,000 | 47,545 synthesized, 50,562 placed | 32fb8e4, R0 fallback |
| SLVT share | at most 32% per level | lane 17.7% at global route, top 10.0% after its clock tree | own script, f9665dd and 32fb8e4, first full pass |
| Cluster shape | about 5:3 | 477.360 x 318.330 um (1.50), R0 fallback | 32fb8e4, R0 fallback |
| Lane utilization | 53% on the final routed lane | 49.0% at global route (cells 10,351 um2, banks 1,124 um2); the same area gives 53% in 104.976 x 210.060 um | own script, f9665dd, first full pass |
| Insertion from `core_clk`, 5% late derate | at most 595 ps | about 715 ps at the lanes' registers (estimate) | 32fb8e4, R0 fallback |
| Port to lane pin, spread at the lane pins | 260 ps, 15 ps | 332 to 372 ps, 0.7 ps | 32fb8e4, R0 fallback |
| Lane pin to lane registers, skew inside a lane | 300 ps, 40 ps | 300 to 355 ps from the driven pin, 55 ps spread (placement estimate) | f9665dd, lane clock tree |
| Virus against sustained standard-cell power | virus higher | 11.37 against 7.08 mW (placed lane) | own script, second placement |
| Static IR drop at 1.25 x virus power | 3% per rail | not run | |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with its record.

## Closed and open

Closed at this stage:

- Every testbench run passes on the RTL (twelve runs), and sign-off's `lock`,
  `design`, `bench` and `coverage` pass at both levels, in CI.
- Mutants: 26 of 30 caught over all modules and 19 of 20 in control logic;
  the five survivors are argued in [runs/mutants.rst](runs/mutants.rst).
- The memory ordering is model-checked (`make model`), and each of the plan's
  review findings and the second review's cases has its covering run
  ([doc/design_review.rst](doc/design_review.rst)).
- The four-state reset check (`make xprop`, in CI) finds no unknown control
  output after reset, on the RTL as Yosys elaborates it, and fails on a copy
  without the command queue's count reset.
- The project's own scripts are written and each rejects its bad inputs:
  scan shift (`make scan-selftest`), flat timing and clock insertion
  (`make flat-selftest`), IR margin and power comparison
  (`make power-selftest`, in CI), lane utilization and SLVT share
  (`make util-selftest`, in CI). On the placed netlists, every scan chain
  of both levels flushes (4 lane chains of 1,923 to 1,924 flops, 20 at the
  cluster ports).

Open:

- Size. With `NUM_MAC` = 2, which the throughput requirement needs, the lane
  is 2.6 times and the top 3.2 times the requirements' estimates. Nothing was
  padded or cut. The locked limits set twice the estimates, so sign-off's
  size check passes while the design is off the estimate; this is listed in
  `signoff/pending`.
- Shape. The R270 SRAMs have no pin access point for the router, so the
  cluster is built on the specification's fallback with every SRAM upright,
  at 1.50 instead of 5:3. This needs the customer's decision.
- Clock budgets. The trunk and H-tree reach the lane pins in 332 to 372 ps
  against 260 ps (the far lane pin is about 510 um of wire from the port), and
  the lane's own tree takes up to about 320 ps from its pin against 300 ps, so
  insertion from the port is about 715 ps against the requirement's 595 ps.
- Routing. The lane's detailed routing did not converge (above), and the
  cluster's global routing still had overflow after 34 extra iterations.
  Both carry an unbuffered `scan_en` net (7,754 and 10,923 pins), which the
  placement stage now buffers; that change has not been routed yet.
- Not run: GDS, the whole sign-off run at each level, flat timing, IR drop on both rails, the routed lane's
  utilization (49.0% at global route against 53%), and the scan and power scripts on
  the final netlists.
- Icarus 13 cannot elaborate the lane sources themselves (member selects of
  arrays of structs, selects after a variable index), so
  `tests/xprop/run.sh rtl` fails at compilation; the four-state check runs on
  the Yosys-elaborated RTL instead, whose multiplexers are more pessimistic
  about X than the source.
- The reset's `set_max_delay` to the AXI valid and ready outputs misses by
  up to 137 ps after the cluster's clock tree, because the bound does not
  allow for the clock latency that the port's input delay now carries.

## Using the repository

You need the machine's installed tools: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, rumur for the ordering models, and
`signoff`, the installed sign-off command, which is the only judge of
SIGNOFF PASS.

The test command is `make ci` (CI runs it through `.ci/run`).

| Command | What it does |
|---|---|
| `make ci` | Model tests, case check, `signoff run --only lock,design,bench,coverage` at both levels with mutants at the cluster, the lane flow through global placement, `signoff run --early` at both levels, the floorplan and scan check and its rejection of a bad input, the four-state reset check, and the self-tests of the utilization, SLVT, IR margin and power scripts |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` at the lane and then the cluster, every own script, and the results table `build/signoff/results.rst` (hours) |
| `make model` | The Murphi models of the memory ordering (outside CI) |
| `make xprop` | The four-state reset check in Icarus |
| `make lane-gds`, `make lane-abstract`, `make cluster-gds` | Each level through synthesis, floorplan, placement, clock tree, global and detailed routing, fill and GDS; the lane's abstract from its routed layout |
| `make scan-lane`, `make scan-cluster`, `make flat-timing`, `make clock-insertion`, `make utilization`, `make slvt`, `make power-compare`, `make ir-margin` | The project's own scripts on the final layouts and sign-off's views |
| `make lane-picture`, `make cluster-picture` | The layout pictures |
| `python3 model/gen_cases.py` | Regenerates the testbench cases from the reference model |

`build/` holds every generated file; make it a link to a roomy disk.
