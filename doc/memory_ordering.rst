Memory ordering
===============

The load unit (``vlu``) and the store unit (``vsu``) run their operations
independently, each in program order, and meet only at the AXI port. Each unit
keeps an operation table of four entries. An entry is written when the unit
accepts an operation from its input queue in ``vfu`` and carries the
operation's sequence number and the byte range it can touch. A load entry
counts until the last read beat of the load has arrived, a store entry until
the last write response of the store. Each unit exports its table and the
sequence number waiting at its own input to the other unit.

Before the first AR of a load, ``vlu`` checks its oldest unissued load against
the store table. The load waits while a store that is older and whose range
overlaps is still in the table, or while the operation waiting at the input of
``vsu`` is older. ``vsu`` makes the same check before the first AW of a store,
against the load table and the operation waiting at the input of ``vlu``. Later
bursts of the same operation are not checked again.

Ranges and ages
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Range used for the check
   * - Unit stride
     - ``base`` to ``base + 4 * vl - 1``
   * - Constant stride
     - ``base + min(0, d)`` to ``base + max(0, d) + 3``, with
       ``d = stride * (vl - 1)`` taken signed
   * - Indexed
     - Every address
   * - Any range that wraps past 2^32
     - Every address

The ranges of a table are computed one entry at a time, in acceptance order,
by one shift-and-add unit, whose inputs are the registered fields of the
entry in turn. A unit-stride, indexed, empty or one-element range is ready two
cycles after acceptance, and a constant-stride range 15 cycles after it; the
unit takes the next entry in the second cycle after a range ends. Until its range is ready an entry is exported as covering every
address, which only delays the other unit and never lets an access through. Sequence numbers are
8 bits and wrap, so an entry is older when ``seq - own_seq``, taken as a signed
8-bit number, is negative. This holds only while no two operations compared
are 128 or more apart. A unit can run far ahead of the other when the other
waits on a slow access, so each unit also exports the sequence number of its
oldest operation (the oldest table entry, or the one at its input), and a unit
does not accept an operation that is 64 to 127 ahead of it. Below this
limit, how far a unit runs ahead of the other is free. Because ``vfu``
dispatches in program order into input queues of two entries, the distance
grows by at most a few per accepted operation and never jumps past this
window.

The result of the check is registered. It is used only in the cycle after it
was computed and only if the unit is still looking at the same table entry, so
a check made for one operation never releases the next.

Ordering ports
--------------

The two units are connected by these ports. ``vlu`` drives the ``ld_`` ports
and ``vsu`` the ``st_`` ports. ``ORD_OPS`` is 4.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Port
     - Width
     - Function
   * - ``ld_ord_valid``, ``st_ord_valid``
     - ``ORD_OPS``
     - Entry holds a load without its last R beat, or a store without its
       last B
   * - ``ld_ord_seq``, ``st_ord_seq``
     - ``ORD_OPS`` x 8
     - Sequence number of the entry
   * - ``ld_ord_low``, ``st_ord_low``
     - ``ORD_OPS`` x 32
     - Lowest byte address of the entry
   * - ``ld_ord_high``, ``st_ord_high``
     - ``ORD_OPS`` x 32
     - Highest byte address of the entry
   * - ``ld_ord_all``, ``st_ord_all``
     - ``ORD_OPS``
     - Entry covers every address
   * - ``ld_wait_valid``, ``st_wait_valid``
     - 1
     - An operation waits at the unit's input (``op_valid``)
   * - ``ld_wait_seq``, ``st_wait_seq``
     - 8
     - Its sequence number
   * - ``ld_oldest_valid``, ``st_oldest_valid``
     - 1
     - The unit holds an operation, in its table or at its input
   * - ``ld_oldest_seq``, ``st_oldest_seq``
     - 8
     - Sequence number of its oldest operation

Note that an indexed load reaches both units, because ``vsu`` forwards its
index beats. While it waits at the input of ``vsu`` it holds younger loads,
because stores queued behind it can be older than those loads.

Load staging
------------

The two 256 x 128 SRAMs hold 512 staging slots, one beat each, with even slots
in one SRAM and odd slots in the other. A burst reserves its slots when its AR
is issued, and an operation's beats take consecutive slots, so read data that
returns out of order between IDs is written to the place given at issue.
Unit-stride beats arrive in order on ARID 0 and pass a word rotator with one
held beat, so slot ``i`` of an operation holds elements ``4i`` to ``4i + 3``. A
start that is not 16-byte aligned needs one more memory beat than lane beats,
and that extra beat is reserved with the burst and released when the last
burst of the operation is issued. Elements of constant-stride and indexed
loads are collected four at a time in an assembly register before they are
written to their slot.

Each SRAM has its own held beat, which is written on the next even cycle. On
odd cycles both SRAMs are read, up to two slots in order, into the two-beat
output register, one beat for each SRAM with no multiplexer between them. The
read decision is made on the preceding even cycle from registered counts, so
an operation queued into an empty queue waits one read cycle. A read is made
only when every beat now in the output register will have left when the read
data lands, judged from the lane credits in hand. The read data input has a two-entry buffer behind a registered
``axi_rready``, which falls when the buffer holds two beats.

Models
------

Two Murphi models in ``model/murphi`` check the rules above. Run them with
``make model``, or with ``model/murphi/run.sh`` followed by an output folder.
The script compiles each model with rumur and cc, runs the models as they are
designed, and then runs each model once with every design choice turned off in
turn. Every such run must end in a counterexample, which shows that the check
it exercises can fail. Idle queue entries and staging slots are undefined with
the ``undefine`` statement, so that they do not multiply the states.

``mem_order.m`` is the message model. Four operations, each a load or a store,
run over two addresses. Each is one of: a unit-stride burst of two beats, a
one-beat burst at either address, or two 4-byte transfers (constant stride or
indexed, which overlap every address). Every program of four such operations is
a start state. Operations pass from the fetch unit in program order into the
two input queues, then into tables of two entries. Loads use ARID 0 for bursts
and IDs 1 and 2 in turn for element transfers, each with one transfer
outstanding. The subordinate returns R beats from the head of any ID and
interleaves them freely, takes W beats only for an AW it holds, and returns B
in AW order after any delay. The staging has three slots. The model checks
that every R and B finds an outstanding request, that a slot is written only
by the burst that owns it and never twice, that beats leave the staging in
program and beat order, that each load returns the value of the latest older
store to its address, that a block completes only after every B of its stores,
and that the model never stops before every block has completed.

``load_staging.m`` is the pipeline model, one rule per clock edge. It has six
slots, two lane credits, the held beats, the read data buffer with its
registered ready, the odd-cycle reads and the output register. Each edge
chooses freely whether a unit-stride or an element beat arrives, whether a
new slot is reserved and whether a credit returns. It checks that beats leave
in slot order, that a slot is given to one burst at a time, that a held beat
waits for its own SRAM, that neither the buffer nor the output register
overflows, that every state can still drain to empty, and that
``axi_rready`` falls only while an element slot is in the staging.

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 42

   * - Model
     - States
     - Time
     - Result
   * - ``mem_order.m``
     - 1,164,718
     - 5 s
     - No error, no deadlock
   * - ``load_staging.m``
     - 680,340
     - 44 s
     - No error, every state drains

Both figures are with four verifier threads, and the time excludes
compilation.

The models leave out the following, which the testbench must cover:
wrapping of sequence numbers and the limit on how far a unit runs ahead,
operations of length 0, error responses, resets, more than two
addresses, the 4 KiB split, the word rotation, element assembly, the store
staging and its strobes, and any stall of the address and write channels.
The message model checks order through the value each load returns. It has no
timing, so it says nothing about throughput.

Findings
--------

Each design choice below was found necessary by a counterexample from the
model with that choice removed. The first column names the constant in the
model that turns it off.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Choice
     - Counterexample without it
   * - ``LOAD_HOLD``
     - A store of both addresses, then a load of both. The load reads before
       the W beats and returns the old data.
   * - ``STORE_HOLD``
     - A load of both addresses, then a store of both. The W beat lands before
       the R beat is served and the load returns the new data.
   * - ``INPUT_HEAD_CHECKED``
     - A store waits in the input queue of ``vsu`` while the younger load is
       accepted by ``vlu``. The load sees no store in the table and reads the
       old data. The input queues of ``vfu`` are per unit, so this case occurs
       in the design.
   * - ``HOLD_CLEARED_ON_NEW_HEAD``
     - A load at address 0, a store of both addresses, a load of both. The
       clear check of the first load is still set when the third becomes the
       head, and the third reads before the store.
   * - ``ORDERED_AFTER_EVERY_R``
     - A two-element load whose IDs return out of order, then a store. If the
       load leaves the table at the R beat of its last issued transfer, the
       store overtakes the other transfer.
   * - ``DONE_AFTER_EVERY_B``
     - A two-element store, then a load. If the store leaves the table at its
       first B, the load overtakes the second write.
   * - ``SLOTS_AT_ISSUE``
     - A two-element load, then a unit-stride load. If slots are taken when
       data returns, an early R beat on ID 2 takes the first slot and the
       lanes receive the beats out of order.
   * - ``READ_WHEN_EMPTY_AT_LANDING``
     - A read made while the output register still holds beats without
       credits lands on them and overflows the register.
   * - ``REGISTERED_READY_MARGIN``
     - With ``axi_rready`` high while the buffer holds two beats, two held
       beats of the same SRAM parity block the buffer and a third beat
       overflows it.
   * - ``SLOT_ADDRESSED_WRITE``
     - A beat placed in the held register of the other parity is written to
       the wrong SRAM.

The staging model also showed that the unit-stride stream alone never lowers
``axi_rready``. When a constant-stride or indexed load sits between two
unit-stride loads, two beats of the same parity can follow each other and cost
one read cycle at the boundary.

Decisions
---------

These points were open in the interface contract and were decided as follows.

- A load error is reported once per load operation, when the operation leaves
  the table, with ``err_block`` of that operation.
- A store of length 0 gives one ``done_valid`` with no error, so that the
  completion count of its block is met.
- An AW is queued only when every beat of its burst is in the store staging,
  so a burst never waits for lane data on the W channel. Its W beats are read
  from the staging as soon as the AW is queued, without waiting for
  ``AWREADY``, because a subordinate can wait for ``WVALID`` before it asserts
  ``AWREADY`` (AMBA AXI protocol specification, write transaction
  dependencies). The ordering holds act on the AW.
- Unit-stride bursts end at every 256-byte boundary as well as after 16 beats,
  which keeps them inside 4 KiB without a 4 KiB test in the address loop.
- A staging read never takes slots of two operations, so an operation with an
  odd number of beats leaves one cycle without a beat to the lanes. A
  128-element load has 32 beats and loses nothing.
- Element transfers use IDs 1 to 15 in turn with one transfer outstanding per
  ID. Element reads therefore stall when fifteen are outstanding.
- ``axi_rlast`` and ``axi_bid`` are not used, because beats and responses are
  counted per operation. ``axi_bready`` is the write channels' enable register itself (``axi_write_enable`` of reset_ctrl).
- ``op_ready`` falls during reset and while the table is full, and also while
  the operation offered is 64 or more ahead of the other unit's oldest.

Testbench cases
---------------

Each counterexample above becomes a case for the cluster testbench, as do two
faults that the directed test of the RTL found outside the models: an
operation of length 0 left its table entry before the issue pointer had passed
it, and a unit ran more than 128 sequence numbers ahead of the other.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What the bench must do
   * - Load after overlapping store
     - Store 64 elements, then load 32 of them. Delay the B by at least
       50 cycles and make writes visible only at the B. The load must return
       the new data.
   * - Store after overlapping load
     - Load 128 elements, then store over them. Delay the second read burst
       by at least 50 cycles and apply writes at the W beat. The load must
       return the old data.
   * - Older store still in the input queue
     - Fill the store table with four slow stores, then issue a store and a
       load that overlap it. The load must return the new data.
   * - Hold check of the previous load
     - Load at A, store over A + 64 and B, load at B, with the store's data
       late from the lanes. The second load must return the new data.
   * - Element transfers out of order
     - Indexed load, then an overlapping store. Return the R beat of the
       last issued ID first and delay the others by 50 cycles. The load must
       return the old data.
   * - Store of several bursts
     - Constant-stride store of 20 elements, then a load of the same
       addresses, with the B of the first transfer early and the rest late.
       The load must return the new data, and the block completes after the
       last B.
   * - ID-interleaved returns
     - Constant-stride load followed by a unit-stride load, with R beats of
       ID 0 and the element IDs interleaved beat by beat. Every lane must
       receive its beats in order.
   * - Lane stall
     - Unit-stride load of 128 elements while one lane returns a credit only
       every 30 cycles. No beat may be lost or repeated.
   * - Operations of length 0
     - Mix loads and stores of length 0 with others in one block. Every later
       operation must complete, and each store of length 0 gives one
       completion.
   * - Load of length 0 between loads
     - Store 64 elements with its B delayed by 200 cycles, a constant-stride
       load of 20 elements elsewhere, a load of length 0, then a load of the
       stored addresses. The last load must return the new data. (The check
       made for the empty load must not release the next one.)
   * - Unit far ahead
     - A store whose B comes 2,500 cycles late, 140 one-burst loads
       elsewhere, then a load of the stored addresses 141 sequence numbers
       after the store, where a compare without the limit takes the store
       for the younger. At most 63 load bursts may leave before the B, and
       the last load must return the new data. Then a load whose first read
       beat comes 2,500 cycles late, 140 one-burst stores elsewhere, a store
       over the load's addresses and the same load again. At most 63 store
       bursts may leave before the read beat, the first load must return the
       old data and the second the new.

The testbench runs the last case as ``+test=far_ahead``, in the run ``stride,far_ahead``. The loads reach
the limit: 63 load bursts leave before the store's B, and the next load waits for it. The stores stop at 15
bursts before the load's read beat, well short of it. The held load's instruction stays in lane 0 until its
data arrives, the lane retires in program order with at most 16 instructions in flight and then holds four
more in its instruction queue, and ``vfu`` numbers an operation only when the lanes take it. A scratch build
that read the units' leads at each accepted operation found stores at most 19 sequence numbers ahead of the
oldest load over every run of the bench, and loads 63 ahead of the oldest store in this case and at most 8 in
every other run (run record "Mutants of the first passing bench", section "The load unit's sequence
limit"). No run reaches the store unit's limit from the ports.
