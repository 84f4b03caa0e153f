Integration notes
=================

The cluster is one hard macro, ``vpu_cluster``, which the chip places twice,
for the uplink and the downlink. Both copies are the same layout, a
503.982 x 301.860 um block in ASAP7 with the four ``vpu_lane`` blocks along
its north edge and the shared units and SRAMs along its south edge. The
command, completion and ring ports and both clocks enter on the west edge,
and the AXI4 manager port is on the south edge. VDD and VSS come only from
bumps over the cluster. The ports and registers are specified in the
Nottoway-VPU interface, and the organization, floorplan and budgets in the
Nottoway-VPU specification.

Views
-----

The hand-off holds these views of the cluster, and the same views of the
lane for flat analysis.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - File
     - Content
   * - ``vpu_cluster.gds``
     - Layout, with the lanes and the kit's cells merged in
   * - ``vpu_cluster.lef``
     - Outline, signal pins and obstructions
   * - ``vpu_cluster_SS.lib``, ``vpu_cluster_TT.lib``, ``vpu_cluster_FF.lib``
     - Timing views, one per corner
   * - ``vpu_cluster.v``
     - Netlist for logic simulation, without fill, decap and tap cells
   * - ``vpu_cluster.physical.v``
     - Netlist with every cell and the supply connections
   * - ``vpu_cluster_SS.spef``, ``vpu_cluster_TT.spef``,
       ``vpu_cluster_FF.spef``
     - Extracted parasitics
   * - ``vpu_cluster.func.sdc``, ``vpu_cluster.shift.sdc``
     - Constraints of the functional and shift modes (see Port budgets)
   * - ``ir_map_VDD.png``, ``ir_map_VSS.png``
     - Static drop of each rail at 1.25 times the power-virus power

Outline and pins
----------------

The die is 503.982 x 301.860 um (152,132 um2, width over height 1.670), with
its origin at the southwest corner. The core is inset 0.540 um on every side.
The four lanes stand in R0 at x = 49.248, 163.728, 278.208 and 392.688 um,
y = 83.700 um, each 106.272 x 212.490 um.

Every pin is a 0.024 x 0.192 um rectangle at the die edge. The west edge holds
228 pins on M4 and the south edge 394 pins on M5. The north and east edges
have none. The table gives the span of each group, and the LEF gives the
exact place of each pin.

.. list-table::
   :header-rows: 1
   :widths: 10 8 58 24

   * - Edge
     - Layer
     - Ports
     - Span (um)
   * - West
     - M4
     - ``core_clk``
     - y = 2.976 to 3.000
   * - West
     - M4
     - ``core_rst_n``, ``ring_rst_n``, ``ring_clk``, ``ring_in_valid``,
       ``ring_in[7:0]``, ``ring_out_valid``, ``ring_out[7:0]``
     - y = 140.496 to 151.944
   * - West
     - M4
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[127:0]``
     - y = 154.368 to 204.024
   * - West
     - M4
     - ``cmp_valid``, ``cmp_ready``, ``cmp_data[31:0]``
     - y = 206.400 to 220.008
   * - West
     - M4
     - ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - y = 223.104 to 299.400
   * - South
     - M5
     - Read address channel (``axi_arid``, ``axi_araddr``, ``axi_arlen``,
       ``axi_arsize``, ``axi_arburst``, ``axi_arvalid``, ``axi_arready``)
     - x = 5.424 to 45.480
   * - South
     - M5
     - Read data channel (``axi_rid``, ``axi_rdata``, ``axi_rresp``,
       ``axi_rlast``, ``axi_rvalid``, ``axi_rready``)
     - x = 46.224 to 155.160
   * - South
     - M5
     - Write address channel (``axi_awid``, ``axi_awaddr``, ``axi_awlen``,
       ``axi_awsize``, ``axi_awburst``, ``axi_awvalid``, ``axi_awready``)
     - x = 264.576 to 322.104
   * - South
     - M5
     - Write data channel (``axi_wdata``, ``axi_wstrb``, ``axi_wlast``,
       ``axi_wvalid``, ``axi_wready``)
     - x = 323.232 to 491.208
   * - South
     - M5
     - Write response channel (``axi_bid``, ``axi_bresp``, ``axi_bvalid``,
       ``axi_bready``)
     - x = 492.336 to 500.424

The read channels lie below the load staging SRAMs and the load unit at the
west end, and the write channels below the store unit at the east end.

Connections
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Ports
     - What you must provide
   * - ``cmd_``, ``cmp_``
     - The modem's control core, on ``core_clk``, with the valid and ready
       handshakes of the Nottoway-VPU interface (Command port, Completion
       port)
   * - ``axi_``
     - A subordinate port of 128-bit data, 32-bit address and 4-bit ID that
       accepts INCR bursts of up to 16 beats. Tie the cache, protection, lock,
       QoS and region signals of your interconnect to normal non-cacheable
       memory, because the cluster has no such ports. The subordinate must be
       reset with ``core_rst_n`` (see Resets).
   * - ``ring_``
     - Chain the two copies in the register ring like any other node. A
       cluster answers the request whose hop count reaches zero at it, so the
       two copies are told apart by their place in the chain, with no
       identity pin.
   * - ``scan_en``, ``test_mode``
     - 0 in functional use (see Scan test)

The vector registers and the instruction memory are undefined after
power-up, and both keep their contents through a core reset. Software must
write the instruction memory and a vector register before it uses them.

Clocks
------

``core_clk`` enters on the west edge 3 um above the southwest corner, within
the 10 um that the specification allows. Drive it at 983.04 MHz from the
modem's divider. The root buffer stands beside the pin, and a trunk along the
south edge feeds a hub below the lane row, from which an H-tree reaches the
four lanes and taps feed the top's registers (Nottoway-VPU specification,
Clocking).

``ring_clk`` enters on the west edge at y = 141.648 to 141.672 um. Drive it
at 100 MHz, asynchronous to ``core_clk``. It clocks only the ring node in the
top, with its reset synchronizer, and never enters a lane.

The timing views give each clock pin's insertion to the registers as its
``min_clock_tree_path`` and ``max_clock_tree_path``, at each corner. Balance
your tree to the ``core_clk`` pin of each copy with that insertion, so that
the cluster's registers are clocked together with the registers outside that
exchange data with them. The port budgets below assume this.

Layers
------

The cluster uses M1 to M7 for its cells and signals, and M8 and M9 for power
only. The LEF obstructs the whole outline on every layer from M1 to M9, so
you cannot route over the cluster on any of them. The only connections that
you make above it are the bump pads and their V9 cuts, at the positions given
under Power and bumps.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Use in the cluster
   * - M1
     - Cell pins, follow-pin rails
   * - M2
     - Signals, follow-pin rails
   * - M3
     - Signals
   * - M4
     - Signals, clock, west-edge pins
   * - M5
     - Signals, clock, south-edge pins, 0.12 um straps in VDD and VSS pairs at
       a 5.4 um pitch, and at a 1.08 um pitch over the SRAMs
   * - M6
     - Signals, clock, 0.288 um straps in VDD and VSS pairs at a 5.4 um
       pitch, the supply pins of the lanes
   * - M7
     - Signals, clock, 0.544 um straps in VDD and VSS pairs at a 10.8 um
       pitch, which land on the lanes' M6 supply pins
   * - M8
     - Power only, horizontal straps 2.0 um wide in VDD and VSS pairs at a
       6.0 um pitch
   * - M9
     - Power only, vertical straps 2.0 um wide in VDD and VSS pairs at a
       6.0 um pitch, where the bumps land

Power and bumps
---------------

The cluster has no supply pins. The LEF gives VDD and VSS no pin, and both
rails enter only through bumps that land on the M9 straps. The VDD straps
are centred at x = 9 + 6k um and the VSS straps at x = 6 + 6k um, each 2.0 um
wide.

The bumps stand at a 50 um pitch in both directions from (25, 25) um, VDD and
VSS in a checkerboard. A column exists at x = 25 + 50i um wherever the pad
edge, 8 um beyond the centre, stays inside the die, and rows likewise. The
cluster draws neither the pads nor V9, so your bump array must put a pad of
the right net at each position below on both copies. Sign-off models each
bump as feed points on the M9 straps of its net under a 16 x 16 um pad,
which covers two or three of those straps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Pitch
     - 50 um in x and y
   * - Columns
     - 10, at x = 25 to 475 um
   * - Rows
     - 6, at y = 25 to 275 um
   * - Bumps
     - 60, of which 30 VDD and 30 VSS
   * - Nets
     - VDD at (25, 25) um and wherever column plus row index is even, VSS
       where it is odd
   * - Pad
     - 16 x 16 um, centred on the bump

The bumps of one rail are therefore 70.7 um apart. The drop limit of the
specification (Power grid and IR drop) covers the cluster from its bumps to
its cells, lanes included, so the drop in your package and bumps comes on
top of it. The current of each rail at the virus power is in the table of
figures at the end.

Port budgets
------------

Every budget counts from the mean clock arrival at the cluster's registers.
The minimum input and output delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 44 14 21 21

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - ``axi_*``
     - ``core_clk``
     - 460 ps
     - 4 ns
   * - ``cmd_*``
     - ``core_clk``
     - 410 ps
     - 4 ns
   * - ``cmp_*``
     - ``core_clk``
     - 510 ps
     - 4 ns
   * - ``ring_in*``, ``ring_out*``
     - ``ring_clk``
     - 5 ns
     - 4 ns
   * - ``test_mode``, ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``core_clk``
     - 510 ps
     - 4 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``ring_clk``
     - 510 ps
     - 4 ns

The two resets are asynchronous inputs, so their budgets count from the
clock edge at the clock port. ``core_rst_n`` has an input delay of 510 ps on
``core_clk`` and ``ring_rst_n`` one of 510 ps on ``ring_clk`` (4 ns in shift),
each within a bound of one period of its clock from the port and with no hold
or removal check. The AXI valid and ready outputs (``axi_awvalid``,
``axi_wvalid``, ``axi_bready``, ``axi_arvalid``, ``axi_rready``) also fall
through the asynchronous clear of the reset synchronizer, and the path from
``core_rst_n`` to them is bounded at two ``core_clk`` periods (2,034.506 ps
in functional mode).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Value
   * - Driver of every input
     - ``BUFx4_ASAP7_75t_R``
   * - Load on every output
     - 5 fF
   * - Clock uncertainty, both clocks, both modes
     - 30 ps for setup, 10 ps for hold
   * - Derate on cells and wires
     - 0.95 early, 1.05 late
   * - Derate on SRAM cell delays
     - 0.90 early, 1.10 late
   * - Corners
     - Setup at SS (0.63 V, 100 C), hold at SS and FF

The constraint files of both modes begin by sourcing ``/opt/signoff/sdc.tcl``,
the SDC procedures installed with the sign-off command. Their port delays
take the clock reference from one of them, ``at_mean_arrival``, which gives
``-clock`` with ``-reference_pin`` set to the clock pin of the register whose
arrival is nearest the mean at every corner. You therefore need that script
to read the files as they are. Without it, replace ``{*}$core_outside`` and
``{*}$ring_outside`` by ``-clock core_clk`` and ``-clock ring_clk``, add the
mean register arrival of the corner to every input delay and subtract it
from every output delay. The reset delays and the bounds already count from
the port and need no change. The files also set OpenSTA's
``sta_preset_clear_arcs_enabled``, so that the clear arc to the AXI valid and
ready outputs is timed. Another timer needs its own setting to time that
arc. The timing views need none of this, because they were written from
constraints that do not use these procedures.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer on its own
clock, so you can drive it from any clock domain. Every other register has a
synchronous reset, so the clock must run while the reset takes effect. Each
domain can be reset alone, in the middle of traffic, and the Nottoway-VPU
interface (Reset behaviour) gives the full behaviour.

When ``core_rst_n`` falls, the AXI valid and ready outputs fall at once,
without a clock edge, and ``cmd_ready`` and ``cmp_valid`` fall at the first
``core_clk`` edge. Commands, blocks and AXI transactions in flight are lost,
and no completion is given for them. The AXI subordinate must therefore be
reset with ``core_rst_n``, because after the reset the cluster has no
outstanding access and would take a stale R or B beat for a new one. However
short the pulse, the cluster holds its lanes in reset for at least four
edges and its top logic for at least six. Release is ordered as follows,
counted in ``core_clk`` edges after ``core_rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - 2
     - The reset synchronizer releases.
   * - 5
     - The lanes' reset is released. Each lane registers it once more at its
       boundary.
   * - 7
     - The top logic's reset is released, two edges after the lanes'.
   * - 8
     - The port enables are set, so ``cmd_ready`` and the AXI handshakes can
       rise.
   * - 9
     - The first command can be accepted.

No port therefore accepts a transfer while any logic behind it is in reset,
and no stale credit or retirement from a lane reaches the running top. A
ring request that reaches the core domain during a core reset, or that a core
reset cuts short, receives a response with status 1 and was not performed, so
the ring master can repeat it once the cluster is out of reset.

``ring_rst_n`` resets only the ring node and, through a synchronizer of its
own on ``core_clk``, the core domain's side of the ring handshake. The
configuration registers live in the core domain and keep their values. A packet that passes a node in reset
is lost and ``ring_out_valid`` stays low, so a ring reset of either copy
also drops packets for the copy behind it, and the ring master times out.
After its reset ends the node ignores ``ring_in`` until it has seen
``ring_in_valid`` low, so a packet already running at the release is dropped
to its end.

SRAMs and orientation
---------------------

Every SRAM of the cluster and its lanes stands upright, in R0, MY, MX or R180,
and is never turned by 90 degrees. The kit's SRAM macros have their pins as
M4 squares on one vertical edge, the west edge in R0, and the router finds no
access point on them when the macro is turned (run record "Rotated SRAMs
routed alone"). A production FinFET SRAM cannot be turned against its poly
direction either. The same rule holds for each copy of the cluster, so you
must place it in R0, MY, MX or R180. A mirrored copy mirrors its pin edges and
its bump positions with it.

.. list-table::
   :header-rows: 1
   :widths: 34 20 22 10 14

   * - Instance
     - Macro
     - Lower-left corner (um)
     - Orientation
     - Pins face
   * - ``u_vlu.u_staging.u_even.u_mem``
     - ``fakeram_256x128``
     - (0.540, 10.032)
     - MY
     - east
   * - ``u_vlu.u_staging.u_odd.u_mem``
     - ``fakeram_256x128``
     - (27.216, 10.032)
     - R0
     - west
   * - ``u_vfu.u_imem.u_mem``
     - ``fakeram_256x64``
     - (0.540, 96.144)
     - MY
     - east
   * - ``u_vsu.u_stage_high.u_mem``
     - ``fakeregfile_64x64``
     - (453.978, 35.952)
     - R0
     - west
   * - ``u_vsu.u_stage_low.u_mem``
     - ``fakeregfile_64x64``
     - (473.958, 35.952)
     - R0
     - west
   * - ``g_bank[0].u_bank.u_mem`` in each lane
     - ``fakeregfile_128x64``
     - (0.540, 178.224) in the lane
     - MY
     - east
   * - ``g_bank[1].u_bank.u_mem`` in each lane
     - ``fakeregfile_128x64``
     - (0.540, 143.376) in the lane
     - MY
     - east
   * - ``g_bank[2].u_bank.u_mem`` in each lane
     - ``fakeregfile_128x64``
     - (97.362, 178.224) in the lane
     - R0
     - west
   * - ``g_bank[3].u_bank.u_mem`` in each lane
     - ``fakeregfile_128x64``
     - (97.362, 143.376) in the lane
     - R0
     - west

The two load staging SRAMs face each other across a 9.96 um channel at the
west end, 10 um above the south edge, which leaves the corner to the clock
pin and root. The instruction memory stands above them, and the store staging
register files at the east end of the south band. A lane's banks form two
columns at its west and east edges, in its north part. The cluster holds 21
SRAMs, five in the top and four in each lane.

Scan test
---------

The cluster has 20 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
No chain mixes clocks. Every flip-flop is scanned except the reset
synchronizers, for which the kit has no scan flip-flop with an asynchronous
reset.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flip-flops
   * - 0 to 15
     - ``core_clk``
     - Lane ``L`` holds chains ``4L`` to ``4L + 3``
   * - 16 to 18
     - ``core_clk``
     - The top's ``core_clk`` flip-flops, in three bands from west to east
   * - 19
     - ``ring_clk``
     - The top's ``ring_clk`` flip-flops

To shift, you hold ``scan_en`` and ``test_mode`` at 1 with both resets
released and clock ``core_clk`` and ``ring_clk`` at 100 MHz. Each edge moves
the chains of its clock by one flip-flop. The clock gates open on
``scan_en`` (and in the lanes also on ``test_mode``), so the gated registers
shift too. The kit's scan flip-flop has only a ``QN`` output, so each
flip-flop passes its bit on inverted, and a chain with an odd number of
flip-flops gives its pattern back inverted.

In the top level every scan port passes an AND gate with ``scan_en``. With
``scan_en`` at 0, ``scan_out[19:0]`` are held low and ``scan_in[19:0]`` are
ignored, so the long wires to the lanes' scan pins stay quiet in functional
use. Sign-off times two modes, functional and shift, and no separate
capture mode.

In the fourteenth full pass each lane chain held 1,923 or 1,924 flip-flops
(run record "Fourteenth full pass"). The project's scan shift simulation traces every
chain of the final netlists, shifts a random pattern through all twenty at
once with the settings above, and reports each chain's length and whether
it inverts. These figures are listed at the end.

Estimates
---------

Some of the delivered figures rest on models rather than on the design
itself, and you should treat them as estimates.

- The SRAM Liberty views of the kit are typical only. Their delays carry
  twice the derate of the cells (see Port budgets), and every timing figure
  on a path through an SRAM is an estimate.
- The cluster's own sign-off times the lanes through the lane's abstract
  timing view. The project's flat timing across both netlists, with each
  lane's parasitics under its instance, is the check on the lane
  boundary.
- The SRAM power is typical only as well. Sign-off's IR analysis counts each
  SRAM at its Liberty power plus the figure of the specification (Memories),
  so the SRAMs' share of each rail's current and the drop are pessimistic.

Figures from the final sign-off run
-----------------------------------

The figures below come from the fourteenth full pass at f6ce368 (run record "Fourteenth full pass"): the
cluster's whole sign-off run on its routed layout, which is not signed off (SIGNOFF OPEN: the size bar is
open; see the README), the lane's whole run, which is, the project's IR margin script on both, and the scan
shift simulation of the final netlists; the timing views are those that ``make handoff`` wrote from the same
databases. The rail current is the power at the virus over the supply of the slow corner, 0.63 V. Release 1.0
(4fccee8) was handed off from the eleventh full pass's layout, and its figures differ from these.

.. list-table:: Figures from the final sign-off run
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Power of the cluster at the power virus, SS (over the virus window)
     - 281.7 mW, of which 266.1 mW in the lanes (58.20 mW each) and the
       SRAMs
   * - VDD current at the power-virus power
     - 447 mA
   * - VSS current at the power-virus power
     - 447 mA
   * - Static drop per rail at the virus power, the cluster's own grid
     - VDD 1.594% (10.0 mV), VSS 1.565% (9.9 mV), at ``u_vsu.u_stage_high.u_mem``
   * - Static drop per rail at 1.25 times the power-virus power, lanes and
       top added
     - VDD 2.462%, VSS 2.327% (worst points added); the maps' worst point
       2.21% and 2.29%, in ``u_lane_2`` and ``u_lane_0``
   * - ``core_clk`` insertion in the timing views (``min_clock_tree_path``
       and ``max_clock_tree_path``, rise and fall, at SS, TT and FF)
     - SS minimum 489.3 and 522.5 ps, maximum 311.1 and 624.1 ps; TT
       minimum 372.8 and 390.1 ps, maximum 246.4 and 261.9 ps; FF minimum
       305.1 and 315.7 ps, maximum 209.9 and 224.8 ps (as the views state
       them: the rising maximum lies below the minimum, which was not traced)
   * - ``ring_clk`` insertion in the timing views, minimum and maximum
       (rise), at SS, TT and FF
     - SS 56.2 and 76.8 ps; TT 42.8 and 61.6 ps; FF 35.2 and 53.4 ps
   * - Mean clock arrival at the registers, ``core_clk`` and ``ring_clk``,
       at SS, TT and FF
     - ``core_clk`` 541.3, 412.8 and 339.7 ps; ``ring_clk`` 84.6, 62.5 and
       51.2 ps
   * - Length and inversion of each of the 20 scan chains
     - Chains 0 to 15 (lanes): 1,923 flip-flops and inverting for chains
       0, 4, 8 and 12, 1,924 and not inverting for the rest; chains 16 and
       17: 3,577, inverting; chain 18: 3,578, not inverting; chain 19
       (``ring_clk``): 125, inverting. All 20 flush.
