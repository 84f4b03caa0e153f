Integration notes
=================

The cluster is one hard macro, ``vpu_cluster``, which the chip places twice
(uplink and downlink). This page lists what you must provide around it and
what you must not assume about it. The ports and registers are specified in
the interface page (Nottoway-VPU interface), the organization and budgets in
the specification (Nottoway-VPU specification).

Connections
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - What you must provide
   * - ``core_clk``
     - 983.04 MHz from the modem divider, entering at the cluster's southwest
       corner (the pin lies within 10 um of that corner on the west edge)
   * - ``core_rst_n``
     - The reset of the core domain. It must also reset the AXI subordinate
       that serves the cluster, because no AXI transaction survives a core
       reset: after a reset the cluster starts with no outstanding access and
       would take a stale R or B beat for a new one.
   * - ``ring_clk``, ``ring_rst_n``
     - 100 MHz, asynchronous to ``core_clk``, with its own reset
   * - Register ring
     - Chain the two clusters in the ring like any other node. A cluster
       answers the request whose hop count reaches zero at it, so the two
       copies are told apart by their place in the chain, with no identity
       pin.
   * - AXI4
     - A subordinate port of 128-bit data, 32-bit address, 4-bit ID, with
       INCR bursts of up to 16 beats. Tie the cache, protection, lock, QoS and
       region signals of your interconnect to normal non-cacheable memory:
       the cluster has no such ports.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``, ``scan_en``, ``test_mode``
     - Twenty chains: 16 through the lanes, three through the top on
       ``core_clk`` and one on ``ring_clk``. Hold ``scan_en`` and
       ``test_mode`` at 0 in functional use.
   * - Power
     - VDD and VSS from the bump array at 50 um pitch, VDD and VSS in a
       checkerboard, onto the cluster's M9 straps. M8 and M9 carry power only.

Timing at the boundary
----------------------

Every ``axi_``, ``cmd_`` and ``cmp_`` input and output is one register from
its pin, timed against the external delays of the specification (AXI 460 ps,
command 410 ps, completion 510 ps) counted from the mean clock arrival at the
cluster's registers. ``cmd_ready`` and ``cmp_valid`` change only at
``core_clk`` edges, also when a reset is asserted. The AXI valid and ready
outputs, by contrast, fall as soon as ``core_rst_n`` is asserted, through the
reset synchronizer's asynchronous clear, because the AXI partner is reset
with the cluster. The ring ports carry a 5 ns budget on ``ring_clk``.

Cautions
--------

- Every SRAM stands upright (R0 or MY), so the cluster is 477.360 x
  318.330 um, not the requested 5:3. A floorplan that turns the tall SRAMs
  R270 to reach 5:3 gets no pin access from the router, and it would be
  possible only with abstract macros: a production FinFET SRAM cannot be
  turned against its poly direction.
- The SRAM timing views are typical only. Every figure that rests on them,
  and every figure of the top that rests on the lane's abstract, is an
  estimate.
- The vector registers are undefined after power-up and keep their contents
  through a core reset. Software must write a register before it reads it.
