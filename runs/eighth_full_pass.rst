Eighth full pass: the cluster to global routing without non-default clock rules
===============================================================================

The machine of this pass started with an empty build folder, so both levels were rebuilt from the committed
files. The lane (``make lane-grt FLOW_THREADS=11``, ``make lane-gds FLOW_THREADS=10``, ``make lane-abstract
FLOW_THREADS=10``, 41 minutes in all) came out as in the seventh pass, figure for figure: 2,318 hold buffers,
setup +7.3 ps and hold +11.4 ps at global routing, 0 violations after detailed routing, +15.1 ps and +11.5 ps
on the final extraction. Its whole sign-off run on this build (``signoff run signoff/vpu_lane.toml --record -j
4``) gave the same result::

    SIGNOFF PASS vpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The cluster was built three times to global routing on that lane's abstract (``make cluster-grt
FLOW_THREADS=8``, with the lane's outputs given to make as old), each build fixing the cause that the one
before showed.

First build: the clock without non-default rules, and taps raised
-----------------------------------------------------------------

Flow of commit 5806ffc. Two changes to the clock script against the seventh pass's build, which had stopped
on ``GRT-0228``:

- no clock net gets a non-default rule (no trunk rule, ``-apply_ndr none`` on the tree builder);
- a tap whose latest leaf comes after the lanes' registers takes its clock from the trunk one stage earlier,
  while that brings the leaf nearer (``raise_tap``). The gate taps of columns 0 and 2 rose by 4 and 1 stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh pass build
     - First build
   * - Clock tree stage, setup
     - -28.1 ps (TNS -222.8 ps)
     - -18.4 ps (TNS -137.1 ps)
   * - Top flip-flops' spread, early / late (estimate)
     - 68.4 / 81.3 ps
     - 33.8 / 42.0 ps
   * - Global routing
     - stopped, ``GRT-0228``
     - no overflow, 12.17% of the resources
   * - Setup, hold at global routing
     - none
     - -57.4 ps (TNS -856.8 ps, 31 endpoints), -0.2 ps

So global routing passes without the rules, which confirms their part in ``GRT-0228``. Of the 31 failing
endpoints, 22 were one path in vlu and vsu: ``range_ptr`` selects an entry's fields, and the range unit forms
``base + span`` and the wrap test in 48 bits, into the entry's range registers (some 30 cells, all SLVT
already, -57.4 ps). The others were the indexed load address (``e_element`` to ``axi_araddr``, -42.9 ps),
two output ports behind the core reset synchronizer (-30.8 ps) and input paths from ``axi_awready`` and
``cmp_ready`` (-21.1 and -15.4 ps).

Second build: range unit inputs registered
------------------------------------------

RTL of commit 7c62255: vlu and vsu register the selected entry's fields ahead of the range unit, so a range
ends one cycle later (doc/memory_ordering.rst; an entry counts as spanning every address until then).
``signoff run signoff/vpu_cluster.toml --only lock,design,bench,coverage,mutants`` passed on it (16 benches,
coverage, 2 mutant items). Synthesis: 50,553 cells (49,971 before).

.. list-table::
   :header-rows: 1

   * - Stage
     - First build
     - Second build
   * - Detailed placement, setup
     - +5.6 ps
     - +20.7 ps
   * - Clock tree stage, setup
     - -18.4 ps
     - +20.4 ps (TNS 0)
   * - Top flip-flops' spread, early / late
     - 33.8 / 42.0 ps
     - 31.2 / 35.6 ps
   * - Lane pins (early)
     - 330.9 to 332.9 ps
     - 346.4 to 348.9 ps
   * - First hold repair (placement parasitics)
     - 106 buffers, RSZ-0064
     - 1,198 buffers
   * - Global routing
     - no overflow
     - no overflow, 12.19%
   * - Setup, hold at global routing
     - -57.4 ps (TNS -856.8 ps), -0.2 ps
     - -64.9 ps (TNS -4,792.9 ps, 155 endpoints), -8.0 ps

The range path is gone from the list. The 155 endpoints now are the command queue's entries from
``cmd_valid`` (83, worst -60.8 ps), the load staging registers from the return pointer (42, -54.9 ps), the
completion backlog from ``cmp_ready`` (24) and ``axi_bready`` and ``axi_wvalid`` behind the core reset
synchronizer (-64.9 ps). Reading the paths (a session on the stage's database at SS with global-route
parasitics) showed the cause of the first three: delay cells of the first hold repair, which works on the
placement estimate, in series on them::

    cmd_valid -> input14340 -> _62704_ -> _63068_ -> hold23972 (HB4xp67, 178.0 ps) -> ... entries[364]_reg/D   -60.8
    rb_read_ptr_reg -> ... -> hold25317 (137.3 ps) -> ... -> hold25318 (153.9 ps) -> ... beat[81]_reg/D       -54.9
    cmp_ready -> input14341 -> ... -> hold24538 (159.2 ps) -> ... backlog[35]_reg/D                            -15.4

The repair keeps setup slack at 0 or more on the placement estimate, and the first build showed that the
estimate loses about 39 ps by global routing. The ``axi_bready`` path is a chain of four placement buffers of 60
to 85 ps each between the reset synchronizer and the port, a placement fault not yet fixed.

Third build: hold repair with a setup margin
--------------------------------------------

Flow of commit ca517e2: the first hold repair keeps 50 ps of setup slack on every path that it delays
(``hold_setup_margin`` in the cluster's setup); what it leaves is repaired on the routed estimate. Only the
global routing stage was run again, on the second build's clock tree database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second build
     - Third build
   * - First hold repair
     - 1,198 delay cells
     - 2,817 delay cells (kept off paths with under 50 ps of setup slack)
   * - Global routing
     - no overflow, 12.19%
     - no overflow, 12.20%
   * - Setup at global routing
     - -64.9 ps, TNS -4,792.9 ps, 155 endpoints
     - -56.7 ps, TNS -1,314.7 ps, 601 endpoints before the stage's setup repair
   * - Hold at global routing
     - -8.0 ps
     - -4.0 ps (``u_vlu.u_staging.g_held[0].beat[75]_reg``)

The margin took the command queue's misses from -60.8 to -24.8 ps and the completion backlog's to -24.7 ps,
and TNS to a quarter. The worst paths now, from the stage's report (not yet read in full):

- ``axi_bready`` and ``axi_wvalid`` (-56.7 and -56.0 ps): the chain of placement buffers from the core reset
  synchronizer to the ports, as in the second build; the synchronizer sits far from the AXI ports;
- the load staging registers of vlu (``u_vlu.u_staging.g_held[*].beat[*]``, -50.9 ps) and the order flags
  ``u_vlu.t_ordered[*]`` (-32.4 ps), behind the load return pointer.

The cluster was not routed in detail in this pass: setup at global routing is not near 0, and a detailed route
of this cluster took 3 h 58 min in the fifth pass, longer than the time left.

What comes next
---------------

- Place the core reset synchronizer's output path to ``axi_bready`` and ``axi_wvalid`` at its cause (the
  synchronizer beside the ports, or a register per port domain), and read the load return pointer's paths.
- Then the cluster's detailed route, final stage and whole sign-off run, flat timing and clock insertion on
  the routed levels, the IR maps and the hand-off views.
