Nottoway-VPU specification
==========================

Nottoway-VPU is a four-lane vector DSP cluster for a cellular modem baseband,
delivered as one hard macro in the ASAP7 kit and clocked at 983.04 MHz. The
chip places it twice, for the uplink and the downlink. The modem's RV32
control core runs the strip-mine loop and pushes vector-fetch commands; the
cluster fetches and decodes its own blocks of vector instructions, streams
data over one 128-bit AXI4 manager port, and executes complex int16 and
packed complex int8 arithmetic in four lanes. The organization follows the
vector-fetch model, access/execute decoupling, element groups striped across
register banks and the software-sized register file of the Hwacha V4
presentation (sections "Vector Fetch Programming model", "Decoupling",
"Reconfigurable Vector Register File", "Vector Lane Organization",
"Sequencer" and "Systolic Bank Execution"). Its floating point, virtual
memory and instruction set are not carried.

Everything visible at the ports and registers is specified in the interface
page (Nottoway-VPU interface). This page gives the organization, the
pipeline, the floorplan, the clocking and the budgets, and derives their
sizes.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Item
     - Name
     - Value
   * - Hardened partition
     - ``vpu_lane``
     - Four instances ``u_lane_0`` to ``u_lane_3``, all R0, one abstract
   * - Top level
     - ``vpu_cluster``
     - Shared units, five SRAMs, the four lanes as macros
   * - Functional clock
     - ``core_clk``
     - 983.04 MHz (1.017253 ns), 32 times the 30.72 Msps base rate, enters
       at the southwest corner
   * - Ring clock
     - ``ring_clk``
     - 100 MHz, asynchronous to ``core_clk``, top level only
   * - Resets
     - ``core_rst_n``, ``ring_rst_n``
     - Active low, asserted asynchronously, released through a two-flop
       synchronizer in each domain. ``ring_rst_n`` also has one on
       ``core_clk`` for the core side of the ring handshake.
   * - Modes
     - ``func``, ``shift``
     - ``shift`` has ``scan_en`` = 1 and ``test_mode`` = 1, with both clocks
       at 100 MHz

Every flip-flop except the reset synchronizers has a synchronous reset,
because no ASAP7 scan flip-flop has an asynchronous one. Each lane receives
its reset already synchronized and registered by the top, so its design file
states a synchronous reset. ``ring_clk`` never enters a lane.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Unit
     - Level
     - Function
   * - ``cmd_queue``
     - top
     - 4-entry command FIFO on the ``cmd_`` port
   * - ``vfu``
     - top
     - Instruction memory (256x64), fetch, decode, scalar and address
       registers, vector length and register count, dispatch of memory
       operations
   * - ``bcast``
     - top
     - Broadcast pipeline to the lanes, one register stage per lane position,
       credit flow control per lane; carries the load beats to the lanes. The
       lanes' store beats go straight into the receive buffers of ``vsu``,
       which are the top's boundary registers for ``st_``
   * - ``vlu``
     - top
     - Load address generation (unit, constant and indexed stride), AXI read
       channels, load staging (2 x 256x128)
   * - ``vsu``
     - top
     - Store and index beats from the lanes, store staging (2 x 64x64), AXI
       write channels and write responses
   * - ``cmp_unit``
     - top
     - Completion of each block on the ``cmp_`` port
   * - ``ring_node``
     - top
     - Ring protocol engine on ``ring_clk``, register access across the
       clock crossing
   * - ``reset_ctrl``
     - top
     - Reset synchronizers, the stretched internal reset and the port enables
   * - ``lane_iq``
     - lane
     - Instruction queue (4 entries) that returns credits to ``bcast``
   * - ``lane_seq``
     - lane
     - 8-entry window, hazards per element group, bank port reservation,
       issue
   * - ``lane_exp``
     - lane
     - Expands each issued element group into per-bank micro-operations,
       one bank per cycle
   * - ``lane_rxbar``, ``lane_wxbar``
     - lane
     - Read crossbar with operand latches, write crossbar
   * - ``lane_cmac``
     - lane
     - Complex MAC unit, ``NUM_MAC`` copies (2 built, 1 to 2 accepted)
   * - ``lane_alu``
     - lane
     - One ALU with saturation per bank
   * - ``lane_ldq``, ``lane_stq``
     - lane
     - Load beat buffer and writeback; store and index readout

Lane pipeline
-------------

Each MAC unit completes one complex int16 multiply-accumulate per cycle, or
two packed complex int8 ones. The two units of a lane consume one bank entry
(two elements) per cycle, so the cluster performs 8 complex int16 MACs per
cycle and a 128-element ``VMAC`` issues in 16 cycles.

The MAC pipeline is counted in clock edges after the sequencer issues an
element group to bank 0. Banks 1 to 3 follow one edge apart. The bank SRAM
registers its address, so read data appears in the cycle after the edge that
samples the address.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Stage
   * - 0
     - Issue
   * - 1, 2, 3
     - Bank reads of ``va``, ``vb`` and ``vd``, each latched at the next edge
   * - 4, 5
     - M1 and M2: partial products and carry-save reduction of the four
       products; ``vd`` is shifted left by ``s``
   * - 6
     - M3: complex combine and accumulate
   * - 7
     - M4: round, shift right by ``s``, saturate
   * - 8
     - Write crossbar; bank write sampled

The accumulate adder is 34 bits wide or more, so
``sat16((P + (vd << s) + 2^(s-1)) >> s)`` is exact for every ``s`` from 0 to
15. A MAC element group uses three of every four read slots of a bank and
one of its four write slots.

Chaining latency is the number of edges from a producer element group's
issue to the issue of the dependent group on the same elements, with the MAC
units free. A dependent ``VMAC`` that reads the result as ``va`` can issue at
edge 8, and one that reads it as ``vd`` at edge 6, within the limit of 9.
With ``NUM_MAC`` = 1 the banks are staggered two edges apart, the halves of
an entry are written with the bank's write mask, and chaining is exactly 9.
When the MAC units are busy with the producer's later groups, the sequencer
may interleave the dependent's groups between them. A producer with three or
more groups in each lane keeps the MAC units busy for longer than the
chaining latency, so a dependent ``VMAC`` behind it must complete as early as
an independent one in its place.

The sequencer holds up to eight instructions in its window and tracks up to
16 instructions from issue to retirement. An instruction frees its window
entry and its tag as soon as its last bank write (or last beat) is done, so
entries free out of order, and only the retirement pulse to the top waits for
program order. A window that held entries until in-order retirement would let
a load that lags one block behind keep the next block's store and ALU work
out, and leave read slots empty in the power virus.

A bank read and a write of the same row in one cycle never happen, because
the sequencer's reservation of bank ports prevents them. The load writeback
and the store readout reserve their bank slots through ports of their own
into the reservation table, beside the sequencer's single issue port. The
per-bank ALU has a write-only splat, so every bank can be read and written in
every cycle:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Per bank, per 4 cycles, in the power virus
     - Reads
     - Writes
   * - MAC element group
     - 3
     - 1
   * - Store stream at 128 bits per cycle
     - 0.5
     -
   * - Load stream at 128 bits per cycle
     -
     - 0.5
   * - One-operand ALU operation
     - 0.5
     - 0.5
   * - Scalar splat
     -
     - 2
   * - Total
     - 4
     - 4

Memory system
-------------

The load unit keeps enough bursts outstanding to fill its staging, so a
unit-stride load moves 128 bits per cycle when memory answers every cycle.
Every unit-stride burst uses ARID 0, so its beats return in order and are
never interleaved with another burst. The two single-port load staging SRAMs
work as one 256-bit memory by fixed time division: even cycles write a pair
of beats collected in a pair register, and odd cycles read a pair into a
two-beat output register that feeds the broadcast pipeline one beat per
cycle. Writes and reads therefore never compete, and a lane stall only holds
the output register. A lone beat writes one SRAM alone. The two store staging
register files hold the low and high halves of each beat, so they take one
beat from the lanes and send one to the W channel in the same cycle. A word
rotator with one held beat on each path realigns unit-stride accesses that
start on any multiple of 4 bytes.

The ordering rules are model-checked (Memory ordering). The stride address
generator is a one-cycle loop (next address = address + stride, 32 bits,
registered every cycle), never multicycled or split.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 32 10

   * - Use
     - Kit macro
     - Count
     - Place and orientation
     - IR power (mW each)
   * - Lane register banks, 1R1W 128x64
     - ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 4 per lane
     - Two columns at the lane's east and west edges, pins facing inward
       (west MY, east R0)
     - 2.5
   * - Vector instructions, 256x64
     - ``fakeram_256x64`` (16.72 x 42.0 um)
     - 1
     - West strip above the load staging SRAMs, MY (pins east)
     - 3.0
   * - Load staging, 256x128
     - ``fakeram_256x128`` (16.72 x 84.0 um)
     - 2
     - West end, 10 um off the south edge, facing each other across a
       9.96 um channel (west MY, east R0)
     - 4.0
   * - Store staging, 1R1W 64x64
     - ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 2
     - South edge, east part, R0
     - 1.5

Every SRAM sits behind a wrapper (``mem_rf_128x64``, ``mem_sp_256x64``,
``mem_sp_256x128``, ``mem_rf_64x64``). The kit ships no usable model for the
register-file macros, so the project has its own behavioural models of all
four macros. The SRAM Liberty files are typical-only, so their timing carries
a 10% derate and every figure that rests on them is an estimate.

Every SRAM is placed R0, MY, MX or R180, never turned by 90 degrees. The
kit's macros have their pins as M4 squares on one vertical edge, and turned
by 90 degrees they have no router access point (run: rotated SRAMs routed
alone). A production FinFET SRAM cannot be turned against its poly direction
either. A macro whose logic lies to its east is mirrored (MY), so that its
west-edge pins face the logic.

Floorplan
---------

The plan's first estimate sized the lane from 28,000 cells. The first
synthesis gave 79,298 cells for the lane and 76,829 for the top's own logic,
so the outlines were derived again from the netlists, as the plan asks. The
lane has since come down to 73,022 cells and the top to 47,545 without any
loss of function (runs: first and second placement). Neither is near the
estimate: the sequencer's pairwise hazard check, the two MAC units with their
separate int16 and int8 paths, and the boundary buffers for the load and
store streams are the largest items.

The lane outline comes from the routed lane of the fourth full pass, whose
10,662.9 um2 of cells and 1,123.6 um2 of banks sat at 50.3% of its core. At
53% and 1:2 the same area needs a 106.259 x 212.517 um die, which is
106.272 x 212.490 um on the grid (the width a multiple of 0.432 um, the height
a whole number of 0.270 um rows). The core is inset 0.54 um, so utilization
is taken over 105.192 x 211.410 um (22,238 um2).

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Item
     - Value
   * - Lane die
     - 106.272 x 212.490 um (1:2, 22,581 um2)
   * - Lane row
     - Four lanes in R0 at a pitch of 114.480 um (8.208 um apart), their
       north edges 5.67 um below the die's
   * - Load staging SRAMs
     - x = 0.540 um (MY) and 27.216 um (R0), y = 9.990 um, a 9.96 um
       channel between them
   * - First lane
     - x = 49.248 um, the first multiple of 0.432 um that leaves 4 um and
       the 1.08 um halo east of the staging SRAMs
   * - Cluster die
     - 503.982 x 301.860 um (1.670, 152,132 um2)
   * - South band
     - 83.70 um from the south edge to the lanes, the trunk 4 um below them

The width follows from the staging SRAMs, the four lanes and 5 um at the east
edge. The height is the width over 5:3, rounded to whole rows, and the lanes
sit 5 um below the north edge, which leaves the band below them.

The 84 um load staging SRAMs cannot stand upright in that band under a lane
row that spans the die, so they stand at the west end, west of lane 0. They
face each other (the west one MY, the east one R0) across a 9.96 um channel
(every channel is at most 10 um) that holds the staging write and read
registers, and they stand 10 um off the south edge, which leaves the corner for
the ``core_clk`` pin and the clock root. They reach 10.3 um above the bottom of
the lane row, where no lane stands.

The strip west of lane 0 and above the staging SRAMs holds the command
queue, ``vfu``, completion and the ring node beside their west pins, with the
instruction memory (MY, pins to the east) in the strip's northwest corner.
The band holds, from west to east, ``vlu`` directly east of the staging
SRAMs, the broadcast stage, and ``vsu`` with the store staging register files
(R0) at the east end. Inside a lane, the banks sit in the north two thirds,
the MAC units and crossbars between the bank columns, and the queue,
sequencer, expander, load and store units next to the south pins.

The load path runs from the staging SRAMs to the far end of lane 3's south
edge, about 460 to 510 um. The SRAM output is registered in the channel
between the two macros, and the broadcast stage's register that drives a
lane's ``ld_`` pins is placed by the placer along the band, so that each leg
stays within one cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Ports
   * - Cluster west
     - ``core_clk`` (within 10 um of the south corner), ``core_rst_n``,
       ``ring_clk``, ``ring_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``ring_*``, ``cmd_*``, ``cmp_*``
   * - Cluster south
     - ``axi_*``
   * - Lane south (all lane pins)
     - ``core_clk`` (centre of the edge), ``core_rst_n``, ``bc_*``,
       ``ld_*``, ``st_*``, ``rt_*``, ``cfg_*``, ``sts_*``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``

Lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.

Clocking
--------

The root is at the southwest corner, below the load staging SRAMs. A placed
trunk of BUFx12f stages about 70 um apart runs east along the south edge and
north to a hub in the middle of the lane row, 4 um below the lanes, where an
H-tree of equal branches (an arm buffer halfway to a pair buffer between two
lanes, then a leaf below each lane's pin) reaches the ``core_clk`` pins of
the four lanes. The top's own sinks go to the column of the nearest lane
pin, and each column has two taps beside that lane's leaf, on the leaf's
input: one for the ungated flip-flops and one for the clock gates. Each tap
is delayed until its latest leaf meets the lanes' mean register arrival.
SRAM clock pins hang on the register tree, not on a separate macro tree.
The tree is balanced on placement parasitics, which make a long clock wire
in the sparse band slower than extraction does; a tap that the tree stage
took from the trunk some stages up came out early once routed (tenth full
pass: the west column's gated registers 41.6 ps ahead of the register taps).
That tap hangs on a 246 um wire on M4 and M5, which extraction gives
19.3 ohm/um, as the estimate does, but 0.096 fF/um against the estimate's
0.172 fF/um, since few wires run beside it. The kit's table is not the
cause: a fit of every routed net's extracted capacitance and resistance to
its wire length by layer (eleventh full pass, on the tenth pass's routed
cluster) gives 0.175, 0.130, 0.191, 0.125 and 0.229 fF/um on M2 to M6
against the table's 0.185, 0.154, 0.189, 0.172 and 0.176 fF/um, so no
level sets estimates of its own (``flow/<level>/wire_rc.tcl``, which the
flow reads where it exists).
After detailed routing a clock tap ECO measures each tap on an extraction
made in a session of its own and puts whole delay buffers ahead of a tap
that comes early, never past the register taps; in the same stage the
resizer repairs slew and capacitance and then hold at FF on the extracted
wires, and only the changed nets are routed again in detail.
A clock gate takes its clock ahead of its flip-flops, so no clock gate's
enable may come from an input port through logic: the write buffer and
output register of ``vsu`` (behind ``axi_wready``), the completion unit's
output and backlog registers (behind ``cmp_ready``) and the command queue's
entries (behind ``cmd_valid``) use data enables.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Budget
     - Limit
     - Derivation
   * - Insertion, port to lane pin
     - 260 ps
     - The first split, which assumed the wide wire's resistance; re-derived
       below as 315 ps
   * - Insertion, lane pin to lane registers
     - 300 ps
     - LVT clock buffers; a 28,000-cell lane tree measured about 280 ps in
       this kit
   * - Insertion from the port, with the 5% late derate
     - 595 ps
     - (260 + 300) x 1.05 = 588 ps, inside the requirement
   * - Skew inside a lane
     - 40 ps
     -
   * - Arrival spread at the four lane pins
     - 15 ps
     - Equal branches of the H-tree
   * - Skew across lanes and top
     - 100 ps
     - 40 + 15 inside the lanes leaves 45 ps for matching the top's branch

The longest path from the port to a lane pin is about 530 um: 352 um of
trunk (274 um east and 78 um north to the hub), then the H-tree's arms of
114.5 um to a pair buffer and 57.2 um to a leaf, and 4 um to the pin. M6 runs
east to west in the kit and its width table allows 0.16 um. Up to the
seventh full pass the trunk and the H-tree were routed at 0.16 um on M6 and M7
and 0.12 um on M4 and M5, at double spacing. Since the eighth pass every clock
net keeps the default rule: the wide rule earns no resistance in the kit's
extraction (below), its shapes left the fifth pass's only detailed-route
violations, and with it global routing stopped with ``GRT-0228`` in the
seventh pass.

The first derivation of the 260 ps budget took the 0.16 um M6 wire at
2.4 ohm/um, a fifth of its minimum-width figure, and gave five stages of
about 40 ps. The fifth full pass's routed cluster measured 382 to 403 ps at
the lane pins. The kit's extraction rules hold one width for each layer, and
the extractor gives a wire of any width the minimum-width resistance: a
100 um M6 wire, routed once at 0.032 um and once at 0.16 um in a scratch
design and extracted with the kit's rules, measured 1,180 ohm along its 99 um
of M6 both times (11.9 ohm/um). Sign-off extracts afresh from the kit, so a
wide trunk earns no resistance there, and the derivation is redone at
11.9 ohm/um (M6) and 0.176 fF/um.

A line of equal buffers on M6 at SS (LVT, estimated at those values; the
estimate of the fifth pass's trunk, 394 ps, was within 12 ps of its routed
figures):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cell, stage length
     - Stage delay
     - Edge at the end
     - ps per um
     - 530 um
   * - BUFx12, 180 um (fifth pass)
     - 125 ps
     - 220 ps
     - 0.69
     - 367 ps
   * - BUFx12, 120 um
     - 79 ps
     - 106 ps
     - 0.66
     - 348 ps
   * - BUFx12f, 68 um
     - 40 ps
     - 40 ps
     - 0.59
     - 314 ps
   * - BUFx12f, 90 um
     - 52 ps
     - 63 ps
     - 0.58
     - 307 ps
   * - INVx11 pairs, 68 um
     - 38 ps
     - 51 ps
     - 0.56
     - 296 ps
   * - BUFx16f, 68 um
     - 43 ps
     - 38 ps
     - 0.63
     - 332 ps

No cell and stage length comes below about 0.56 ps/um, so the port to the
lane pins takes at least about 300 to 315 ps, and the plan's 260 ps cannot
hold in this kit's extraction. The trunk is now built of BUFx12f stages
about 70 um apart (five on the trunk, then the hub, an arm buffer halfway to
each pair buffer, the pair and the leaf), which keeps each edge near 40 ps:
about 320 ps to the lane pins.

Re-derived split. The requirement is 595 ps from the port with the 5% late
derate, so port to lane pin and lane pin to registers together may take
567 ps. With about 315 ps to the lane pins, the lane's own tree may take
about 250 ps, against the 290.7 ps (sign-off, lane alone) and 313 ps (flat)
of the fifth pass's lane. Its floor by the same figures: the farthest
register is about 265 um from the lane's pin (0.59 x 265 = 156 ps), then a
leaf buffer and, for gated registers, the clock gate, about 35 ps each,
about 226 ps in all. The sum of both floors, (313 + 226) x 1.05 = 566 ps,
lies within the requirement, so it can be met only with both trees near
their floors: a lane tree of stages about 70 um long with its gates close to
their flip-flops, which the stock tree builder (root at the middle
of the lane, four levels of 30 um, a delay buffer ahead of the register tree
to match the gated branches) does not give.

The lane therefore has a tree of its own (flow/vpu_lane/clock.tcl). A spine
runs north from the pin along the middle of the lane, with BUFx16f nodes at
1, 62 and 124 um and a BUFx24 at 170 um. Each node drives the next, one
branch buffer and, from the third node on, express buffers that give the
clock gates of the north their clock one node early, since the gate and its
buffer add two stages. Ungated flip-flops go to BUFx12f leaves of 20, leaves
to taps of 10, and each tap to the nearest node. A clock gate with more than
one leaf drives a single buffer beside it, and the gates are the LVT variant
of ``ICGx1``. Balancing only delays early branches, in steps of about 30 ps
ahead of taps and trims of one or two cells ahead of leaves, never past the
latest register. On the lane's placement it gives 248.7 to 283.0 ps (mean
265.8 ps, skew 34.3 ps) by estimate, where the stock tree gave 311.4 to
355.2 ps (mean 333.6 ps, skew 43.9 ps); the stock tree's routed figures at
sign-off were a 293.8 ps mean and 48.6 ps of skew. Until a routed cluster is
measured flat on this lane, the insertion target stays open
(``signoff/pending``, row ``clock_insertion``).

The estimate takes every clock wire on M5, but the leaves are routed on M2
to M4 at two to three times its resistance, and extraction moves each leaf by
-9 to +17 ps: the routed lane read 243.1 to 290.5 ps (47.4 ps of skew with
the late derate). A clock ECO on the routed lane
(flow/vpu_lane/clock_eco.tcl) therefore measures every register on the
extraction and puts one BUFx12f trim ahead of each leaf whose earliest
register comes more than 34 ps before the latest one. A trim reroutes its
tap's net and moves the other leaves on that tap by up to 9 ps, so the stage
runs twice. The same stage gives each bank's clock buffer a BUFx16f where
the bank is clocked after the latest register, since paths into and out of
the banks keep more than 99 ps of slack.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Budget, re-derived
     - Limit
     - Derivation
   * - Insertion, port to lane pin
     - 315 ps
     - About 530 um at 0.59 ps/um
   * - Insertion, lane pin to lane registers
     - 250 ps
     - 567 less 315 ps
   * - Insertion from the port, with the 5% late derate
     - 595 ps
     - (315 + 250) x 1.05 = 593 ps, the requirement
   * - Skew inside a lane; spread at the lane pins; across lanes and top
     - 40 ps; 15 ps; 100 ps
     - As before

Port budgets
------------

Budgets count from the mean clock arrival at the registers. The drivers are
``BUFx4_ASAP7_75t_R`` and the loads 5 fF. Clock uncertainty is 30 ps for
setup and 10 ps for hold in both modes, with 5% OCV. Setup is signed off at
SS (0.63 V, 100 C) and hold at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 46

   * - Interface
     - Clock
     - External delay
     - Internal share of the 1,017 ps period, less 30 ps
   * - ``axi_*``
     - ``core_clk``
     - 460 ps
     - 527 ps, so every AXI input and output is one register from the pin
   * - ``cmd_*``
     - ``core_clk``
     - 410 ps
     - 577 ps
   * - ``cmp_*``
     - ``core_clk``
     - 510 ps
     - 477 ps, so ``cmp_valid`` and ``cmp_data`` come straight from
       flip-flops
   * - ``ring_*``
     - ``ring_clk``
     - 5 ns
     - 4.97 ns
   * - Other ports in ``func``
     - 
     - 510 ps
     -
   * - Every port in ``shift``
     - 
     - 4 ns
     -

The AXI valid and ready outputs are also gated asynchronously by the reset;
that path has a ``set_max_delay`` with its reason in the constraints. Every
lane port is registered at the lane boundary on both sides, so a path across
the boundary is a register-to-register path with the channel wire in it, and
the lane's own port budgets in its configuration follow from that split.

Power grid and IR drop
----------------------

The drop limit is 3% per rail at 1.25 times the power-virus power. Static
drop in a resistive grid is linear in the load current, so this is 2.4% at
the virus power, which is what sign-off measures. It is shared out as 0.4%
inside a lane (lane pins to lane cells) and 2.0% at the top (bumps to top
cells and lane pins), because the two drops add. The delivered IR maps are
drawn at 1.25 times the virus power. Power is taken at SS, with the SRAM
powers of the table above added to each instance.

The lane grid has M1 and M2 follow-pin rails, M5 vertical and M6 horizontal
straps, and its supply pins on M6 across the whole lane. Straps are denser
over the MAC units and sparser over the crossbars, which are the congestion.
The top grid adds M7 vertical straps that land on the lane M6 pins, and M8
horizontal and M9 vertical straps. The bump array has a 50 um pitch in both
directions, starting at (25, 25) um, with VDD and VSS alternating in a
checkerboard, so each rail's bumps are 70.7 um apart. Each bump is modelled
as feed points 2 um apart along every M9 strap of its net under its
16 x 16 um pad.

The top grid is sized from the current that it carries, with the
resistances that sign-off takes (about 0.4 ohm a square on M5 to M9, and
6.3 to 11.8 ohm a cut on V4 to V8).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Virus power, fourth full pass
     - 279 mW, 443 mA a rail at 0.63 V
   * - Lanes' share
     - 4 x 57.7 mW, 366 mA a rail
   * - Bumps over the lane row
     - 36 (rows at 125 to 275 um, columns at 75 to 475 um), 18 a rail
   * - Current of one bump over a lane
     - about 20 mA
   * - Top's share of the drop
     - 2.0%, 12.6 mV
   * - Resistance allowed from a bump to the lane pins that it feeds
     - 12.6 mV / 20 mA = 0.63 ohm

A 1.6 um M9 strap 25 um long is already 6 ohm, so the straps are sized for
density rather than length. M8 and M9 carry only power, at the widest strap
that the kit allows (2.0 um). The spacing table asks for 1.0 um beside it, so
a VDD and VSS pair at a 6.0 um pitch gives each net a third of both layers,
about 1.2 ohm a square in each direction with vias at every crossing of the
net's straps. A 16 um pad then lies over two or three straps of its own
net. The current of one bump spreads from its pad (an effective radius of
about 5 um) to the edge of the area that it feeds (5,000 um2, a radius of
40 um), which costs

   I x R_sq / (2 pi) x (ln(40 / 5) - 1/2) = 20 mA x 1.2 / 6.28 x 1.58 = 6.0 mV,

about 1.0%. The fourth full pass measured 2.3 times this model's figure for
its sparser mesh, which puts the new mesh near 1.6%, inside 2.0% with little
to spare, so sign-off's ``ir`` is the judge.

Below the mesh, M7 straps 0.544 um wide at a 10.8 um pair pitch take the
current from every M8 strap of their net, 6 um apart, and hand it to the lane
M6 pins at every crossing. A lane has about 650 such crossings a rail, so each
V6 array of about 20 cuts carries 0.14 mA, and each V7 array (about 100 cuts)
0.26 mA: both are below 0.1 mV. The SRAMs have M5 straps of their own at a
1.08 um pitch, as the lane's banks have, because sign-off counts each at its
Liberty power plus the table's figure (about 8 mW for a bank), and the
fourth full pass read its worst drop at a store staging register file with
one or two straps over it.

Test
----

Every flip-flop is scanned except the reset synchronizers, whose
asynchronous-reset flip-flops have no scan version in the kit. Each lane has
four chains, and the top has three on ``core_clk`` and one on ``ring_clk``.
The 16 lane chains and 4 top chains go to the cluster ports directly. A chain
never mixes clocks and never ends on a synchronizer's first stage. Clock
gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper ``clock_gate``, with the
test enable driven by ``scan_en``. The wrapper ORs its domain's reset into
the enable, so gated registers see their synchronous reset. The chains are
stitched by placement. Every scan port of the cluster passes an AND gate
with ``scan_en``, so that in functional mode the long wires between the
lanes' scan pins and the west edge carry a constant and need no timing
exception, while shift mode keeps its 4 ns budget.

Verification
------------

The Python reference model (``model/vpu_model.py``) is exact at element
level and generates every testbench case with its expected memory image and
completion words. The testbench ``vpu_cluster_tb`` is written from the
interface page by a different author from the RTL. It drives commands, an
AXI memory with random latency, back-pressure and response order, and the
ring, and checks memory and completions against the model. The lanes are
tested where they stand, through this testbench.

Power virus
~~~~~~~~~~~

With R = 8 the vector length limit is 512, so every instruction of the virus
runs 16 element groups in each lane. One iteration is one block and lasts
128 cycles at full rate. Two blocks alternate, so no instruction waits on
data loaded in the same iteration:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Block A
     - Block B
   * - ``VLD v0`` from ``a0``
     - ``VLD v1`` from ``a0``
   * - ``VST v5`` to ``a1``
     - ``VST v5`` to ``a1``
   * - ``VADDS v6, v6, s1``
     - ``VADDS v6, v6, s1``
   * - ``VMAC v3, v1, v2`` and ``VMAC v4, v1, v2``
     - ``VMAC v3, v0, v2`` and ``VMAC v4, v0, v2``
   * - ``VSPLAT v7, s3``, four times
     - ``VSPLAT v7, s3``, four times

Per bank and per iteration this is 96 MAC reads, 16 store reads and 16 ALU
reads, and 32 MAC writes, 16 load writes, 16 ALU writes and 64 splat writes:
128 of each in 128 cycles. The sequencer reaches it with this schedule of bank
0's ports, repeated every eight cycles (the other banks follow one edge
apart):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Cycle
     - Read
     - Write
   * - 0
     - store readout
     - MAC
   * - 1
     - MAC ``va``
     - splat
   * - 2
     - MAC ``vb``
     - splat
   * - 3
     - MAC ``vd``
     - splat
   * - 4
     - ``VADDS``
     - MAC
   * - 5
     - MAC ``va``
     - load writeback
   * - 6
     - MAC ``vb``
     - splat
   * - 7
     - MAC ``vd``
     - ``VADDS``

Forty iterations give about 5,000 cycles. The registers start from random
full-swing data and the memory answers every cycle. The testbench runs the
activity counters once the pipeline is full and stops them before the
traffic ends, then reads every bank's counters and fails if any bank's read
or write duty is below 100%.
