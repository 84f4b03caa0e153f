Design review
=============

This table holds the faults found in the plan before the RTL was written,
each with a concrete failing case. Rows 1 to 13 come from the first review of
the plan and rows 14 to 18 from a second set of cases. The fix of each now
stands in the specification (the plan and the interface pages). A serious
fault is covered by a testbench run, a model check or a layout run in this
repository, named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A younger store overtakes an older overlapping load: ``vld v1`` at
       0x4000 (two bursts), then ``vst v1`` at 0x4010. The store's first
       bursts leave before the load's second burst is read, so elements 64
       to 67 of ``v1`` get the new data. Stores on different AWIDs can also
       reorder.
     - serious
     - A store that can overlap an older load holds its AW until that load's
       last R beat. Indexed accesses overlap everything. Every store uses
       AWID 0.
     - Murphi ordering model (``make model``); ``+test=stride`` (the case
       above), ``+test=random`` and ``+test=far_ahead`` (a store over a load
       whose read data is held, 141 sequence numbers after it)
   * - 2
     - A core reset alone leaves the AXI link out of step: after AW and 5 of
       16 W beats the subordinate still expects 11 beats and takes the next
       store's data; after an AR, old R beats land in a new load's slots.
       ``cmd_ready`` is still high at the edge that resets the command queue.
     - serious
     - ``core_rst_n`` is also the AXI link's reset. Port valid and ready
       outputs are gated by enables that are set only after the logic behind
       them is out of reset.
     - ``+test=reset_core``: a reset in mid-burst on each AXI channel and on
       ``cmd_``, then AR, AW and a command in the first cycle after release;
       the bench memory drops its outstanding transactions and fails on any
       stale beat
   * - 3
     - The register count changes while earlier blocks still run: block N
       waits on a slow load with R = 32, the next command sets R = 16, and
       the waiting ``vmac`` computes its rows for R = 16.
     - serious
     - ``SET_NREGS`` is a barrier until every earlier block has completed. VL
       and R travel with each broadcast instruction.
     - ``+test=barrier``
   * - 4
     - Load staging interleaved by beat parity falls to 64 bits per cycle
       when read beats of two IDs interleave (A0 B0 A1 B1), and loses drain
       slots for good after a one-cycle lane stall.
     - serious
     - Unit-stride bursts share one ARID. The two staging SRAMs work as one
       256-bit memory by time division, and a stall holds only the output
       register.
     - ``+test=sustained`` (128 bits per cycle with lane stalls);
       ``+test=axi`` (interleaved read beats)
   * - 5
     - A ring reset in mid-packet leaves the next node out of frame: the
       next node takes the following packet's first bytes as the missing
       data bytes.
     - serious
     - A packet is one run of ``ring_in_valid`` with an idle cycle between
       packets. Short runs are discarded. After its reset a node waits for
       ``ring_in_valid`` low. Packets passing a node in reset are lost and the
       master times out.
     - ``+test=reset_ring`` (a reset at each byte position, a release in
       mid-packet, a packet in the first ring cycle after release)
   * - 6
     - The power virus cannot write every bank every cycle: per bank and per
       four cycles a MAC takes 3 reads and 1 write and the streams 0.5 and
       0.5, and every ALU write needs a read.
     - serious
     - A write-only scalar splat in the per-bank ALU. Loads and stores reserve
       bank slots outside the sequencer's issue port. The virus mix gives 4
       reads and 4 writes per bank in four cycles.
     - ``+test=virus`` prints each bank's read and write duty and fails below
       100%
   * - 7
     - Accumulating ``vd`` before the scaling shift loses the accumulator:
       in Q15 with s = 15, 0.5 x 0.5 + 0.25 gives 0.25, not 0.5.
     - serious
     - ``vd`` is shifted left by s ahead of the accumulate. The result is
       ``sat16((P + (vd << s) + 2^(s-1)) >> s)`` with an adder of at least
       34 bits.
     - Reference model tests; ``+test=chain`` (chains at s = 0, 7 and 15, in
       both formats)
   * - 8
     - Gated registers never see their synchronous reset: a configuration
       group whose gate enable resets to 0 gets no clock edge during reset
       and stays unknown or stale.
     - serious
     - The ``clock_gate`` wrapper ORs the domain's reset into its enable. The
       internal reset lasts at least eight cycles.
     - ``+test=reset_core`` checks the configuration registers after a
       mid-traffic reset, and the reset case stores scalar register ``s6``,
       whose clock gate is closed, before anything writes it (this caught a
       mutant that removed the reset from that gate); Icarus four-state run
       after reset
   * - 9
     - The rotated SRAMs have no proven pin access: ``fakeram_256x128`` in
       R270 has its M4 pins on the north edge beside the M4 blockage, and its
       M4 rails now run parallel to M5.
     - serious
     - M6 straps cross the rails with stacked vias, with no new M5 within
       1 um of the pin edge. The rotated macros' nets are detail-routed alone
       before the rest of the top. The fallback is an outline of about
       320 x 245 um with the macros in R0.
     - Run record "Rotated SRAMs routed alone": the router found no access
       point on the rotated pins (DRT-0073), so the cluster is now built on
       the fallback, every SRAM upright at 477.360 x 318.330 um (run record
       "R0 fallback floorplan"), and the shape is open with the customer;
       the grid and macros checks of sign-off on the routed cluster
   * - 10
     - The lane outline was sized from the area before scan insertion:
       28,000 cells at 0.14 um2 give 51.5% before scan and about 56% after.
     - minor
     - Outline about 72 x 144 um, derived again from the first routed lane.
       Utilization is measured on the final routed lane.
     - Own floorplan check in CI
   * - 11
     - The lane's insertion budget was below what this kit gives: a
       28,000-cell lane tree comes to about 280 ps in LVT, against 250 ps.
     - minor
     - Trunk 260 ps, lane 300 ps, total within 595 ps with the 5% late
       derate.
     - Own insertion and skew script on flat timing (first full pass)
   * - 12
     - With ``NUM_MAC`` = 1 the chaining latency is exactly 9, not 8,
       because one unit holds each entry for two cycles.
     - minor
     - The specification gives the ``NUM_MAC`` = 1 pipeline and its chaining
       of 9.
     - Specification table; the built design uses ``NUM_MAC`` = 2
   * - 13
     - Chaining latency was not defined for a busy MAC unit: back to back at
       VL = 128 the dependent MAC starts at edge 16 because the units are
       busy.
     - minor
     - Chaining is measured with the MAC units free. The sequencer may
       interleave the dependent's groups.
     - ``+test=chain`` at VL = 32, and the VL 96 pair of its ``window``
       case
   * - 14
     - An asynchronous reset drops ``cmd_ready`` or ``cmp_valid`` at any
       phase of ``core_clk``, inside the setup window of the control core's
       flip-flops, so some of them see the transfer and others do not. A
       synchronous input could not meet the budgets either (510 ps in,
       510 ps out and 30 ps of uncertainty exceed the period).
     - serious
     - ``cmd_ready`` and ``cmp_valid`` are cleared by a ``core_clk``
       flip-flop at the first edge of the reset, and the logic behind them is
       reset one edge later. Only the AXI outputs, whose partner is reset
       with the cluster, are gated asynchronously.
     - ``+test=reset_core`` (``cmd_ready`` and ``cmp_valid`` change only at
       clock edges); timing of the enables as ordinary register outputs
   * - 15
     - After a core reset shorter than a cycle the top runs from the third
       edge, while the lanes, reset through two registers, are reset at
       edges 3 and 4. A lane output register still loads an old credit or
       retirement, the top takes it, and its credit count ends one above the
       queue depth.
     - serious
     - The internal reset lasts at least eight cycles from assertion.
       Release is ordered: the lanes, then the top's logic, then the port
       enables.
     - ``+test=reset_core`` with a pulse shorter than one cycle in
       mid-traffic
   * - 16
     - Two copies of the macro on one register ring cannot be told apart: a
       node address compared with a constant gives both the same address.
     - serious
     - Nodes are selected by position: the header carries a hop count that
       each node decrements, and the node that receives zero answers.
     - ``+test=ring`` with a bench ring node ahead of the cluster
   * - 17
     - A unit-stride load from 0x1004 returns three beats holding 3, 4 and 1
       useful elements. Without realignment, element 3 lands in the wrong
       slot, and stores fail the same way.
     - serious
     - Unit-stride addresses may be any multiple of 4. The load and store
       paths have a word rotator with one held beat, and the extra beat is
       counted in bursts and staging.
     - ``+test=stride`` and ``+test=random`` (unaligned starts)
   * - 18
     - A strip-mined accumulation runs with VL 8 and then VL 5. Writing whole
       element groups destroys elements 5 to 7 of the first strip.
     - serious
     - Elements at or beyond the vector length keep their values. Bank write
       masks at half-entry granularity follow the length for MAC, ALU,
       splat and load writes.
     - ``+test=tail``; reference model tests

Outline revision
----------------

The rotated staging SRAMs had no router access point (run record "Rotated
SRAMs routed alone"), and the lanes came out three times larger than the
first estimate, so the floorplan, clock tree and power grid were revised to
keep every SRAM upright at 5:3. Rows 19 to 25 hold the faults found in that
revision.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 19
     - At 5:3 a lane row 212.5 um tall across the die leaves a south band of
       about 47 um, too low for the 84 um load staging SRAMs upright.
     - serious
     - The staging SRAMs stand at the west end, west of lane 0, which widens
       the die by about 50 um. The specification's goals hold the cluster at
       most 165,000 um2 and 1.62 to 1.72 wide over tall.
     - Floorplan check in CI (``make ci-cluster-floorplan``), which also
       must reject the fourth full pass's 1.454 outline; the goals in the
       cluster's whole sign-off run
   * - 20
     - The lane's utilization reads 52% when taken over the die: 11,786.5 um2
       over 22,581.7 um2.
     - wrong
     - None needed. Utilization is taken over the core, inset 0.54 um, which
       gives 53.0% over 22,238 um2.
     - Utilization script (``make utilization``) on the final routed lane
   * - 21
     - M8 and M9 straps cannot cover half of each layer for each net: beside
       a 2.0 um strap the spacing table asks for 1.0 um.
     - minor
     - 2.0 um straps, VDD and VSS side by side at a 6.0 um pitch, give each
       net a third of both layers (see Power grid and IR drop in the
       specification).
     - Sign-off's ``ir`` on the placed cluster before routing and in the
       whole run; the IR margin script (``make ir-margin``)
   * - 22
     - A trunk on M7 runs against the layer's direction, and double width is
       not in its width table.
     - minor
     - The trunk's wires were held to widths that the table allows (0.12 um
       on M4 and M5, 0.16 um on M6 and M7) at double spacing up to the
       seventh full pass; since the eighth, every clock net keeps the default
       rule, since the wide rule earned no resistance in the kit's extraction
       and stopped global routing (specification, Clocking).
     - Clock insertion script (``make clock-insertion``) on flat extracted
       timing
   * - 23
     - Two staging SRAMs mirrored and abutted put the west one's pins against
       the east one's blockage, and a clock pin within 10 um of the corner
       lands behind the west macro.
     - minor
     - The two face each other (MY and R0) across a 9.96 um channel that
       holds the staging registers, and stand 10 um off the south edge, so
       the corner keeps the clock pin and root.
     - Cluster detailed route with no DRT-0073; the floorplan check; the
       clock insertion script
   * - 24
     - With ``vfu`` between the staging SRAMs and ``vlu``, 534 SRAM nets
       cross the fetch unit.
     - minor
     - ``vlu`` stands directly east of the staging SRAMs. The instruction
       memory stands in the west strip above them.
     - Unit positions of the cluster's placement
       (``build/vpu_cluster/reports/4_place.units.txt``) in the run record
   * - 25
     - The load path from the SRAM pins to the far end of lane 3 is 460 to
       510 um, not 430 um.
     - minor
     - The length is corrected. The path is registered beside the SRAMs and
       again in the broadcast stage before the lanes.
     - Cluster setup at SS in sign-off and the flat timing script

