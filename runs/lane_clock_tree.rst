Lane clock tree
===============

The lane's first tree was built with the tree builder's stock handling of the banks and the clock gates, on
the placement of run "second placement". It missed the specification's lane budgets (Nottoway-VPU
specification, Clock tree) by a wide margin, so the banks were taken off the tree and the clock gates were
clustered before a second build. Both trees were measured at SS on placement parasitics, with the wires taken
on M5, before timing repair. Arrival counts from the lane's clock pin, driven by the SDC's BUFx4 driving cell,
whose own delay at the pin is 36 to 55 ps of each figure.

First tree
----------

The tree builder put the four banks (8 clock pins) and the 61 clock gates on a macro tree of their own, with
16 buffers whose sinks averaged 222 um of wire, and then balanced the register tree against it::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 65 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 4069 sinks.
    [INFO CTS-0036]  inserted 22 delay buffers

Four delay buffers (about 100 ps) stood on the register tree's root, ahead of a five-level tree. The
registers' arrival ranged from 340 to 437 ps, with a median of 403 ps.

Second tree
-----------

Three changes followed from that path:

- The banks' clock pins are taken off the net before the tree is built. Afterwards each bank gets a BUFx8
  beside its clock pins, fed from the input of the nearest leaf buffer of the register tree, so that it is
  clocked with the registers around it.
- The clock gates, which the builder still treats as macro sinks, are clustered by eight within 40 um.
- The rest is unchanged: LVT buffers, BUFx12 root, registers in clusters of 20 within 30 um.

.. list-table::
   :header-rows: 1

   * - Tree
     - Delay buffers
     - Registers, min (ps)
     - 10th percentile
     - Median
     - 90th percentile
     - Max
     - Banks (ps)
   * - First
     - 22
     - 340
     - 365
     - 403
     - 413
     - 437
     - not measured
   * - Second
     - 11
     - 300
     - 323
     - 336
     - 348
     - 355
     - 364 to 378

What remains
------------

The second tree still misses the lane budgets: from the pin, the registers arrive at up to about 320 ps
(budget 300 ps), and they spread over 55 ps (budget 40 ps). The early side is the load queue's slots, whose
clock gates sit at the macro tree's leaves, and the late side is the sequencer's entries. The banks arrive
about 25 ps after the latest registers. The flat insertion and skew figures of the routed cluster stand in
the run table and the README.
