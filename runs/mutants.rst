Mutants of the first passing bench
==================================

Sign-off's mutants check was run on the cluster once every bench run passed
(``signoff run signoff/vpu_cluster.toml --only mutants -j 4``, about 16
minutes). The first run caught 24 of the 30 mutants drawn over all modules,
under the bar of 26, and 17 of the 20 in control logic::

    FAIL  mutants      1 of 2 items passed, 980 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Four survivors got a better test, each seen to catch its mutant in a scratch
build of the mutated bench, and each seen to pass without the mutant.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - New test
   * - 24
     - The clock gate of lane 2's activity counters always open
     - ``+test=virus`` also fails when a bank counter exceeds ``CYCLES``: the
       mutant kept counting after the counters stopped (4,672 reads in 3,713
       cycles)
   * - 19
     - The top's logic released with the lanes, four edges early
     - ``+test=reset_core`` slides a core reset of 0.4 cycle across a ring
       read in 0.5 ns steps; the span that answers status 1 must cover at
       least five ``core_clk`` periods (8.0 ns on the design, 3 to 4 ns on the
       mutant)
   * - 106
     - The clock gate of scalar register 6 not opened by the reset
     - The reset case stores ``s6`` before anything writes it and expects
       zeros, and ends by writing it, so every replay after a core reset
       starts with ``s6`` non-zero
   * - 109
     - A retirement counter of ``cmp_unit`` reset to a wrong value
     - ``+test=ring`` runs a VL 16 load whose last eight elements belong to
       lane 1 alone, with one beat held 400 cycles by the memory; the block
       must not complete before it arrives

The second run passed both items: 26 of 30 over all modules and 19 of 20 in
control logic. Five survivors remain. For each, no sequence at the ports was
found that changes an output, for the reason given. None was removed by a
change of the design or of the draw.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no test at the ports sees it
   * - 4
     - Bit 3 of ``vlu``'s oldest sequence number inverted
     - It drives only the store unit's stall when it runs 64 or more
       operations ahead. A load that is not retired lacks a beat in its lane,
       so the lane caps what issues after it at its window and queue, well
       under the 56 operations the mutant needs.
   * - 18
     - Clock of one ``vsu`` receive slot inverted
     - The slot then captures at the falling edge the same data, from lane
       flip-flops, that it would take at the next rising edge. Its readers
       wait for the buffer count, which still moves on the rising edge. This
       is a change of timing only, which a zero-delay simulation cannot show.
   * - 20
     - Reset of lane 0's busy flag inverted
     - The flag reaches only ``STATUS`` bit 0, ORed with "a block is in
       flight", which covers every cycle in which a lane is busy.
   * - 29
     - Bit 14 of the instruction memory's write data stuck at 0
     - Instruction bits 35 to 0 are zero by the specification and are never
       decoded, so the bit is stored and never read.
   * - 105
     - The store queue's odd-beat register loaded every cycle
     - The register is read only in the cycle after a load, when the mutant
       loads the same value.

The lane's own draw
-------------------

The lane's whole sign-off run of the second full pass drew its own mutants
from the lane's RTL and ran them through the same bench, with every lane
instance mutated. It caught 23 of 30 over all modules, under the bar of 85%::

    FAIL  mutants      1 of 2 items passed, 1430 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
            pass control: 85 % (at least 70), 17 of 20 caught (5 others proved equivalent)

Three of the seven survivors act only on particular window entries (1, 4, 5
and 7). The window hands out the lowest free entry, so the existing cases did
not place the instructions that show them there. The new case ``window``
starts each block on an empty window, so instruction n of a block takes
entry n, and holds the early entries with loads from the slow region or with
instructions that wait for an older result. It runs in ``+test=chain``
after the ``chain`` case, from a core reset, because the bench already has
the twelve runs that sign-off allows.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - What the ``window`` case does
   * - 16
     - The load-index bit of entry 7 inverted where the oldest load is picked,
       so a unit-stride load there skips its hazard check
     - A VLD in entry 7 writes the register of a VMUL in entry 1. The mutant
       writes it before the VMUL, so the VMUL's result is left in memory
       (52 words differ)
   * - 24
     - ``!rd_busy[1]`` stuck at 1 for the MAC candidate in entry 5
     - A VMAC in entry 5 becomes ready in the cycle after a VADD in entry 4
       issues. The mutant issues it at once, its ``va`` read meets the VADD's
       ``vb`` read in bank 0, and the VMAC takes the VADD's operand (8 words
       differ)
   * - 27
     - The age check of entry 5 against entry 1 inverted when entry 1 is
       three groups ahead
     - A VL 96 VMAC in entry 5 reads the result of the VMAC in entry 1 as
       ``va``. The mutant waits until entry 1 is freed, and the block takes 72
       cycles against 67 for the same block with an independent VMAC. The
       plan's chaining rule fixes this: a producer of three groups per lane
       holds the MAC units longer than the chaining latency

Each was applied by hand to a scratch copy of ``rtl/lane_seq.sv``, restricted
to the entries that the draw names, and the bench built with Verilator from
that copy. ``+test=chain`` fails on each and passes on the RTL::

    mutant 16: ERROR case window: 52 memory words differ from mem_expect (cycle 4948)
    mutant 24: ERROR case window: 8 memory words differ from mem_expect (cycle 4948)
    mutant 27: ERROR VL 96 VMAC reading the previous result as va took 5 cycles more than an independent one (cycle 4953)
    RTL:       VL 96 block 3: 67 cycles from FETCH to completion
               VL 96 block 4: 67 cycles from FETCH to completion
               BENCH PASS

The same pair was also run at VL 64 and 128, and with the second VMAC
reading the result as ``vd``. The design gives equal times in all six.

The other four survivors change nothing that the bench can see:

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Why no test at the ports sees it
   * - 7
     - Reset of the lane's ``sts_busy`` inverted
     - Out of reset the mutant holds ``sts_busy`` low. The flag reaches only
       ``STATUS`` bit 0, ORed with "a block is in flight", which rises at the
       FETCH and falls only after the top has counted the lane's last
       retirement, later than the lane's flag. A scratch build that counted
       the cycles with a lane busy and no block in flight found none in the
       twelve runs (about 410,000 cycles with a lane busy). The mutant's one
       high cycle comes inside the reset, while the top's logic is held and
       a ring read gets status 1. This is the cluster draw's mutant 20 again.
   * - 19
     - Bit 1 of the distance so far forced to 1 in the comparison of the
       write-after-write distance ``w_old - w_new + 1``
     - The write offsets are 4, 5 and 8, so that distance is -3, -2, 0, 1, 2
       or 4, and the forced bit changes the comparison only for 1 and 2. The
       margin is the distance less 2, clipped at 0, so both give margin 0
       whatever the other hazards add.
   * - 30
     - ``w_old - 1`` read as ``w_old`` in the comparison of the ``vb``
       distance (the assigned value is still ``w_old - 1``)
     - The distance before it is 0 or ``w_old``, and for both
       ``w_old - 1 > d`` and ``w_old > d`` agree.
   * - 31
     - The issued group's live mask reset to 1 instead of 0 in cycles with
       no grant
     - In those cycles ``iss_valid`` is low, and ``lane_exp`` reads the mask
       only under the valid bit of its stage.

For 19 and 30 an enumeration of the sequencer's hazard margin over every
pair of opcodes, with every pattern of equal register fields among three
numbers, gave the same margin and hit bit with and without each mutant.

After the ``window`` case the draw passes both items
(``signoff run signoff/vpu_lane.toml --only mutants -j 2``), and its row was
removed from ``signoff/pending``::

    PASS  mutants      2 of 2 items passed, 1027 s
            pass all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
            pass control: 85 % (at least 70), 17 of 20 caught (5 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lane draw
     - Second full pass
     - With the ``window`` case
   * - All modules, caught of 30
     - 23 (76.7%)
     - 26 (86.7%)
   * - Control logic, caught of 20
     - 17 (85%)
     - 17 (85%)

The control draw's survivors 91, 106 and 113 were not looked at, since that
item passes.

The load unit's sequence limit
------------------------------

A one-line fault outside sign-off's draw: ``rtl/vlu.sv`` without the line ``assign lead = op.seq -
st_oldest_seq;``, so the load unit's lead over the oldest store is undriven and its limit of 64 sequence
numbers (Memory ordering, Ranges and ages) stops nothing. It was applied to a scratch copy of the sources and
the bench built with sign-off's own Verilator command for it. The twelve runs of commit 9455614 all gave
``BENCH PASS`` on it (``+verilator+seed+1``). A scratch build of the bench that read both units' leads at
every accepted operation showed why: no run took a load more than 8 sequence numbers ahead of the oldest
store, and the unit's compare goes wrong only at 128 and above.

Commit 0a89ca5 adds ``+test=far_ahead`` and runs it after ``stride``, in the run ``stride,far_ahead``,
because the bench already has the twelve runs that sign-off allows. It holds a store's write response for
2,500 cycles behind 140 one-burst loads elsewhere and then a load of the stored addresses 141 sequence
numbers later, and fails when more than 63 load bursts leave before the write response. Its second part
holds a load's first read beat for 2,500 cycles behind 140 stores and a store over the load's addresses.
Both parts check every memory word against the bench's program-order model.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Build
     - ``+test=stride,far_ahead``
   * - RTL
     - ``63 load bursts issued before the store's write response``, ``15 store bursts issued before the load's
       first read beat``, all 4096 memory words match in both parts, ``BENCH PASS``
   * - Fault, first draft of the test (data checked, burst count after the program)
     - ``ERROR case far ahead: 140 loads past a store with its write response late: 2 memory words differ
       from mem_expect``: the last load read the old data at 0x4000; the same with Verilator seeds 1, 2, 3,
       7 and 42
   * - Fault, the test as it stands (0900763)
     - ``ERROR 141 load bursts issued before the store's write response, at most 63 allowed (cycle
       12942)``, ``BENCH FAIL``

The stores of the second part stop at 15 bursts, and over every run of the bench (scratch build as above)
a store was accepted at most 19 sequence numbers ahead of the oldest load: the held load's instruction keeps
lane 0's 16 in-flight tags and then its instruction queue full, so the store unit's own limit is not reached,
as the reason for mutant 4 above says.

On commit 0900763 ``make bench-cluster`` passed (lock, design, bench 16 of 16, coverage with lines 99.842%
and branches 99.412%, mutants 26 of 30 and 19 of 20 with the survivors 4, 18, 20, 30 and 105), and so did
``make bench-lane`` (lock, design, bench, coverage). The gate-level runs of the new run were not made: they
need both levels' netlists from a layout, and the fourteenth full pass's whole runs ran the bench before
this test.
