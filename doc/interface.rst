Nottoway-VPU interface
======================

The cluster is driven by the modem's control core through three ports on its
west edge: a command port (``cmd_``), a completion port (``cmp_``) and an 8-bit
register ring (``ring_``). It reaches memory through one 128-bit AXI4 manager
port on its south edge (``axi_``). This page gives everything that can be seen
at these ports, the vector instruction set, and the register map. The
partition boundary of ``vpu_lane`` is described at the end, for integration of
the lanes inside the cluster.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Dir
     - Function
   * - ``core_clk``
     - in
     - 983.04 MHz functional clock (period 1.017253 ns), all ports but the ring
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous assertion. Also the reset of the AXI link.
   * - ``ring_clk``
     - in
     - 100 MHz ring clock, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - 1 in scan test, 0 in functional use
   * - ``scan_en``
     - in
     - Scan shift enable, 0 in functional use
   * - ``scan_in[19:0]``
     - in
     - Scan chain inputs: bits 4L to 4L+3 feed lane L, bits 16 to 18 the top's
       ``core_clk`` chains, bit 19 the top's ``ring_clk`` chain
   * - ``scan_out[19:0]``
     - out
     - Scan chain outputs, numbered as ``scan_in``

Command port
------------

A command is one 128-bit word transferred when ``cmd_valid`` and
``cmd_ready`` are both high at a rising edge of ``core_clk``. Commands are
executed in the order they arrive. ``cmd_ready`` is low while the 4-entry
command queue is full. A ``FETCH`` that waits for room in the completion queue
keeps its command queue entry.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - ``cmd_valid``
     - in
     - A command is offered
   * - ``cmd_ready``
     - out
     - The cluster accepts the command
   * - ``cmd_data[127:0]``
     - in
     - The command word below

Bits 127 to 124 give the command type. Unused bits must be zero. A command
of any other type is accepted and discarded.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Type
     - Name
     - Fields
   * - 1
     - ``FETCH``
     - ``[63:0]`` scalar, written to ``s0`` when the block starts;
       ``[76:64]`` vector length; ``[87:80]`` block address (instruction
       memory word); ``[111:96]`` block tag, returned on completion
   * - 2
     - ``WRITE_SREG``
     - ``[63:0]`` value; ``[82:80]`` scalar register number
   * - 3
     - ``WRITE_AREG``
     - ``[31:0]`` value; ``[82:80]`` address register number
   * - 4
     - ``WRITE_IMEM``
     - ``[63:0]`` instruction word; ``[87:80]`` instruction memory address
   * - 5
     - ``SET_NREGS``
     - ``[69:64]`` number of vector registers ``R``, 1 to 32. Other values
       leave ``R`` unchanged.

``FETCH`` runs the instruction block that starts at the block address, up to
and including its first ``STOP``. The fetch address wraps from 255 to 0. The vector length of the block is the
command's length, limited to the largest length that ``R`` allows,
``32 * floor(128 / R)``. A length of 0 executes every instruction with no
element.

``SET_NREGS`` is a barrier. It takes effect only after every earlier block has
completed in all four lanes and received all of its write responses. Register
and memory writes by commands take effect in command order, so a
``WRITE_IMEM`` never changes a word that an earlier ``FETCH`` still has to
read, and a ``WRITE_SREG`` or ``WRITE_AREG`` never changes a value that an
earlier block uses. After reset ``R`` is 32 and every scalar and address
register is zero. The instruction memory keeps its contents through a core
reset, and is undefined after power-up.

Completion port
---------------

Each ``FETCH`` completes exactly once, in command order, with one 32-bit
completion word, transferred when ``cmp_valid`` and ``cmp_ready`` are both
high. A block completes when every instruction of it has retired in all four
lanes and every write response for its stores has arrived. Other commands
give no completion. A block starts only while fewer than four earlier blocks
are running or hold a completion word not yet taken, the word offered on
``cmp_data`` included. Until then its ``FETCH`` waits.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - ``cmp_valid``
     - out
     - A completion word is offered
   * - ``cmp_ready``
     - in
     - The control core takes it
   * - ``cmp_data[15:0]``
     - out
     - Block tag of the ``FETCH``
   * - ``cmp_data[16]``
     - out
     - Bus error: some read or write of the block had a ``SLVERR`` or
       ``DECERR`` response
   * - ``cmp_data[17]``
     - out
     - Illegal instruction: an unknown opcode, or a register field that the
       opcode uses holding a number not below ``R``, ended the block at that
       instruction
   * - ``cmp_data[31:18]``
     - out
     - Zero

Vector model
------------

A vector element is 32 bits. Its format is named by each arithmetic
instruction.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Format
     - Bits of an element
   * - complex int16 (``fmt`` = 0)
     - ``[15:0]`` real part, ``[31:16]`` imaginary part, two's complement
   * - packed complex int8 (``fmt`` = 1)
     - ``[7:0]`` real 0, ``[15:8]`` imaginary 0, ``[23:16]`` real 1,
       ``[31:24]`` imaginary 1

With ``R`` registers, register ``r`` has ``floor(128 / R)`` rows in each bank,
starting at row ``r * floor(128 / R)``. Element ``e`` of register ``r`` is in
lane ``(e / 8) mod 4``, bank ``(e / 2) mod 4``, half ``e mod 2`` (half 0 is
bits 31 to 0 of the 64-bit entry) and row ``r * floor(128 / R) + e / 32``.
Elements at or beyond the vector length are never written: every operation,
including loads and the splat, leaves them as they were. The vector
registers are undefined after power-up and keep their contents through a
core reset. A change of ``R`` does not move data, so a register then reads
whatever the rows it now covers hold.

Only the register fields that an opcode uses are checked against ``R``:
``vd`` for every operation but ``STOP``, ``va`` for ``VMAC``, ``VMUL``,
``VADD``, ``VSUB``, ``VADDS``, ``VCONJ`` and ``VSRA``, and ``vb`` for
``VMAC``, ``VMUL``, ``VADD``, ``VSUB``, ``VLDX`` and ``VSTX``.

Instruction set
---------------

An instruction is a 64-bit word of the instruction memory.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Bits
     - Field
     - Meaning
   * - ``[63:58]``
     - ``opcode``
     - Operation, below
   * - ``[57:53]``
     - ``vd``
     - Destination vector register; the source of a store
   * - ``[52:48]``
     - ``va``
     - First source vector register
   * - ``[47:43]``
     - ``vb``
     - Second source vector register; the index register of indexed accesses
   * - ``[42]``
     - ``fmt``
     - Register format
   * - ``[41:39]``
     - ``sreg``
     - Scalar register: shift, scalar operand, splat value or byte stride
   * - ``[38:36]``
     - ``areg``
     - Address register: base address of loads and stores
   * - ``[35:0]``
     - 
     - Zero

In the table, ``S`` is scalar register ``sreg`` (64 bits), ``A`` is address
register ``areg`` (32 bits) and ``s`` is ``S[3:0]``. Every arithmetic result
part is saturated to the part's width (16 bits, or 8 bits in the packed
format). ``rnd(x, s)`` is ``(x + 2^(s-1)) >> s`` for ``s`` > 0 and ``x`` for
``s`` = 0, with an arithmetic shift.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Opcode
     - Name
     - Operation on each element below the vector length
   * - 0x00
     - ``STOP``
     - Ends the block
   * - 0x01
     - ``VMAC``
     - ``vd = sat(rnd(va * vb + (vd << s), s))``, complex product, exact
       before the shift
   * - 0x02
     - ``VMUL``
     - ``vd = sat(rnd(va * vb, s))``
   * - 0x08
     - ``VADD``
     - ``vd = sat(va + vb)``, each part
   * - 0x09
     - ``VSUB``
     - ``vd = sat(va - vb)``, each part
   * - 0x0A
     - ``VADDS``
     - ``vd = sat(va + S[31:0])``, each part, with ``S[31:0]`` read as an
       element of the same format
   * - 0x0B
     - ``VCONJ``
     - ``vd = (re(va), sat(-im(va)))``
   * - 0x0C
     - ``VSRA``
     - ``vd = rnd(va, s)``, each part
   * - 0x0D
     - ``VSPLAT``
     - ``vd = S[31:0]``
   * - 0x10
     - ``VLD``
     - ``vd[e] = M[A + 4e]``
   * - 0x11
     - ``VLDS``
     - ``vd[e] = M[A + S[31:0] * e]``
   * - 0x12
     - ``VLDX``
     - ``vd[e] = M[A + vb[e]]``
   * - 0x14
     - ``VST``
     - ``M[A + 4e] = vd[e]``
   * - 0x15
     - ``VSTS``
     - ``M[A + S[31:0] * e] = vd[e]``
   * - 0x16
     - ``VSTX``
     - ``M[A + vb[e]] = vd[e]``

The complex product of ``a`` and ``b`` has real part
``re(a) * re(b) - im(a) * im(b)`` and imaginary part
``re(a) * im(b) + im(a) * re(b)``. In the packed format the two complex values
of an element are computed separately. Addresses are byte addresses computed
modulo 2^32, and bits 1 and 0 of every element address are ignored. A
unit-stride access may start at any multiple of 4.

Memory ordering
---------------

Loads and stores of one block, and of successive blocks, behave as if they
ran one at a time in program order, with these exceptions that software can
see only by watching the AXI port:

- Read data returns in any order between IDs.
- A load that can overlap an older store waits for that store's last write
  response. A store that can overlap an older load holds its first AW until
  that load's last read beat has arrived. An indexed access is taken to
  overlap every address.
- Two accesses to the same address in one store are written in element order.

A load and a store that overlap therefore always see program order. Every
store uses AWID 0, so writes reach the subordinate in order.

AXI4 port
---------

The port is an AXI4 manager with 128-bit data, 32-bit addresses and 4-bit
IDs. ``axi_awburst`` and ``axi_arburst`` are always INCR. ``axi_awcache``,
``prot``, ``lock``, ``qos`` and ``region`` are not present and should be tied
by the integrator to normal non-cacheable memory.

.. list-table::
   :header-rows: 1
   :widths: 32 70

   * - Access
     - Bursts
   * - Unit stride
     - INCR bursts of up to 16 beats of 16 bytes (``size`` = 4), never
       crossing a 4 KiB boundary. ARID 0 for every load burst. A start that
       is not 16-byte aligned begins with a partial beat, and its AR or AW
       carries the address rounded down to 16 bytes. The write strobes mark
       exactly the elements below the vector length.
   * - Constant stride and indexed
     - One 4-byte transfer (``len`` = 0, ``size`` = 2) per element. Loads use
       ARIDs 1 to 15 in turn, running on across loads and blocks and starting
       at 1 after a core reset.

Reads may have several bursts outstanding. Write data does not wait for
``AWREADY``: the W beats of a burst can be sent before, with or after its AW,
and bursts keep their AW order on the W channel. A ``SLVERR`` or ``DECERR`` read response still delivers its data
beats, which are written to the register; the block then completes with the
bus error bit set.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. A packet is a run of bytes
on ``ring_in[7:0]`` with ``ring_in_valid`` high, with at least one idle cycle
between packets. The ring master sends one request at a time and waits for its
response.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Request
   * - 0
     - Hop count: the number of nodes to pass before the target
   * - 1
     - ``[7]`` 0 for a request; ``[6]`` 1 for a write, 0 for a read; other bits zero
   * - 2, 3
     - Register byte address, high byte first
   * - 4 to 7
     - Write data, high byte first (writes only)

A node that receives a request with a hop count above zero passes it on to
``ring_out`` two ``ring_clk`` cycles later, byte for byte and whatever its
length, with only the hop count changed (decremented). A
node that receives a request with a hop count of zero takes it, does the
access and sends an 8-byte response in its place. A response is forwarded
unchanged. The chip's two clusters are therefore reached at hop counts 0 and
1 (or their place in the ring) with no identity input.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Response
   * - 0
     - Zero
   * - 1
     - ``[7]`` 1; ``[6]`` write flag of the request; ``[5:2]`` zero; ``[1:0]`` status: 0 done, 1 not performed because of a core reset
   * - 2, 3
     - Register byte address
   * - 4 to 7
     - Read data (the write data for a write), high byte first

A request for this node that ends before its length (4 bytes for a read, 8
for a write) is discarded and not answered. Bytes beyond the length are ignored.

Status 1 means that the access was not performed: a write changed no register,
and the read data is zero. Status 0 means that it was performed, and a read
returns the register's value at that time, even if a core reset follows before
the response is sent.

Registers
---------

The registers are 32 bits wide and live in the ``core_clk`` domain.
Addresses not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Address
     - Name
     - Function
   * - 0x000
     - ``ID``
     - Reads 0x4E565055
   * - 0x004
     - ``STATUS``
     - ``[0]`` a block has started and not yet completed (Completion port),
       or a lane still holds an instruction; ``[1]`` a bus error has been seen;
       ``[2]`` an illegal instruction has been seen. Bits 1 and 2 clear when
       written with 1.
   * - 0x008
     - ``CONTROL``
     - ``[0]`` activity counters run; ``[1]`` written with 1 clears every
       activity counter, and reads as 0
   * - 0x00C
     - ``SCRATCH``
     - Read and write, no function, reset value 0
   * - 0x010
     - ``CYCLES``
     - ``core_clk`` cycles while the counters run
   * - 0x100 + 0x20 L + 4 b
     - ``BANK_READS``
     - Lane ``L``, bank ``b`` (0 to 3): cycles in which the bank was read
       while the counters run, 16 bits, wrapping
   * - 0x110 + 0x20 L + 4 b
     - ``BANK_WRITES``
     - Lane ``L``, bank ``b``: cycles in which the bank was written, 16 bits,
       wrapping

``ID``, ``CYCLES`` and the bank counters ignore writes.

Reset behaviour
---------------

A core reset (``core_rst_n`` low) returns every ``core_clk`` register to its
reset value, including the registers above. The instruction memory keeps its
contents. Commands, blocks and AXI transactions in flight
are lost, and no completion is given for them. The AXI subordinate must be
reset with the cluster. The ring engine keeps running, and a ring request that
reaches the core domain while the top's logic is in reset, or that a core
reset cuts short, receives a response with status 1. However short the pulse on ``core_rst_n``, that span covers at
least six ``core_clk`` edges.

``cmd_ready`` and ``cmp_valid`` are cleared by the first ``core_clk`` edge
after ``core_rst_n`` falls, and the logic behind them is reset one edge later.
The AXI valid and ready outputs fall as soon as the reset is asserted,
without waiting for a clock edge. However short the pulse on ``core_rst_n``,
the port enables stay clear for at least eight ``core_clk`` cycles from its
assertion, and within that span the lanes see at least four reset edges and
the top's logic at least six. Release is ordered: first the lanes, then the
top's logic, and last the port enables, so no port accepts a transfer while
any logic behind it is in reset, and no stale credit or retirement from a
lane reaches the running top. The first command can be accepted at the ninth
``core_clk`` edge after ``core_rst_n`` rises.

A ring reset (``ring_rst_n`` low) resets only the ring engine, including the
core domain's side of its handshake. The configuration registers keep their
values. The ring reset takes effect at the
first ``ring_clk`` edge after ``ring_rst_n`` falls, so a packet that the node
is sending is cut there. A packet that passes the node during its reset is
lost, and ``ring_out_valid`` stays low. After the reset ends the node ignores
``ring_in`` until it has seen ``ring_in_valid`` low. The node takes a request
whose first byte is sampled at the fourth ``ring_clk`` edge after
``ring_rst_n`` rises or later, and drops an earlier one without an answer.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A load and an older store that overlap
     - The load waits for the store's last write response and reads the new data
   * - A store and an older load that overlap
     - The store's AW waits for the load's last read beat; the load reads the old data
   * - Read and write of one bank row in one cycle
     - Never happens: the lane's reservation of bank ports prevents it
   * - ``WRITE_IMEM`` behind a ``FETCH`` of the same word
     - The fetch reads the old word (commands run in order)
   * - ``SET_NREGS`` behind blocks still running
     - Applied after they complete; later blocks use the new ``R``
   * - Two ring requests at once
     - Not allowed; the master waits for each response
   * - Ring access during a core reset
     - Response with status 1
   * - ``cmp_valid`` held with ``cmp_ready`` low
     - Later blocks keep running and their completions wait in order. A
       ``FETCH`` waits while four earlier blocks are running or hold a word not
       yet taken (Completion port).

Lane partition boundary
-----------------------

Every lane input is registered at the lane boundary, and every lane output
comes from a flip-flop. The top drives the four lanes through one register
stage per lane position, so lane ``L`` sees a broadcast ``L + 1`` cycles after
the top's first stage.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``core_clk``
     - in
     - Clock, at the centre of the south edge
   * - ``core_rst_n``
     - in
     - Synchronous reset, active low, already synchronized by the top; the
       lane registers it once more at its boundary, one flip-flop per unit
   * - ``scan_en``, ``test_mode``
     - in
     - Scan controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Four scan chains; outputs low until the chains are stitched
   * - ``bc_valid``, ``bc_data``
     - in
     - Broadcast instruction (``bc_instr_t``), one per cycle at most
   * - ``bc_credit``
     - out
     - One pulse for each instruction queue entry freed (depth 4)
   * - ``ld_valid``, ``ld_data[127:0]``
     - in
     - Load data beat for this lane
   * - ``ld_credit``
     - out
     - One pulse for each load beat buffer freed (depth 8)
   * - ``st_valid``, ``st_data[127:0]``
     - out
     - Store data or index beat from this lane
   * - ``st_credit``
     - in
     - One pulse for each receive buffer freed in the top (4 per lane)
   * - ``rt_valid``
     - out
     - One pulse for each instruction retired, in program order
   * - ``cfg_cnt_en``, ``cfg_cnt_clr``, ``cfg_cnt_sel[2:0]``
     - in
     - Activity counters: run, clear, and select (0 to 3 bank reads, 4 to 7
       bank writes)
   * - ``sts_cnt[15:0]``
     - out
     - The selected activity counter
   * - ``sts_busy``
     - out
     - An instruction is in the lane

A beat carries four elements, element ``4i + q`` of beat ``i`` in bits
``32q + 31`` to ``32q`` (the memory's byte order). The beats of one vector,
numbered ``i = 0, 1, ...``, go to or come from lane ``(i / 2) mod 4``: even
beats hold banks 0 and 1 of an element group, odd beats banks 2 and 3. Only
beats that hold an element below the vector length are sent. In a store or
index beat that a lane sends, the slots at or beyond the vector length carry
the register's current contents, so the top masks them with the write strobes
and ignores those index slots.

The lanes have no position input, because all four share one abstract. The
broadcast stage of lane ``L`` therefore rewrites the vector length as
``max(VL - 8L, 0)``, the length seen from that lane: lane ``L`` then holds
element ``j`` of its element group ``k`` (``32k + j`` in its own numbering)
exactly when ``32k + j`` is below that length. For a load, each lane receives its beats in order
and knows from the instruction which register and length they belong to. For
a store, each lane sends the beats of the source register; for an indexed
access, it sends per element group the two beats of the index register,
followed, for a store, by the two beats of the data. Every instruction reaches
every lane and retires in every lane, even with no element there.
