Fourteenth full pass
====================

The flat timing of the thirteenth pass's layout failed at func SS by 5.4 ps on one path from an input port.
This pass mends its cause in the cluster's threshold-voltage ECO, on the routed database that the thirteenth
pass left: nothing was placed or routed again. Both levels' whole sign-off runs and the project's own scripts
then ran on the result, as one ``make signoff SIGNOFF_RECORD=--record`` on the existing build (the stages
that it found current were not run again), on this machine with 8 flow threads.

The fault
---------

The flat timing script failed with::

    FAIL setup func SS: WNS -5.4 ps, TNS -5.4 ps

The path runs from ``cmp_ready`` through 370 ps of logic and a 106.5 ps delay cell (``hold25352``, from the
global routing stage's hold repair) into ``cmp_data[17]_reg``. Two things lie behind it.

**The reference of the port budget.** Both the cluster's constraints and the flat script count an input's
budget from the register nearest the mean clock arrival (``at_mean_arrival``). Alone, the cluster sees only its
own registers, and sign-off took ``st_ord_high[52]_reg/CLK`` (581.9 ps late at SS). Flat, the lanes' registers
count too, and the script took a lane register's clock pin (591.7 ps). So every path from an input reads 9.8 ps
less in flat timing than at the cluster's sign-off. The flow's own extraction at the threshold-voltage ECO read
the same path at +13.3 ps, sign-off at +4.3 ps and the flat script at -5.4 ps: 18.7 ps between the ECO's figure
and the flat one, against the ECO's 10 ps margin.

**Delay cells that the routed layout does not need.** A scratch session on the flat design (both sign-off
netlists and parasitics, func, SS and FF) listed every delay cell of the top with its setup slack at SS and
its hold slack and delay at FF. Every cell on a path with less than 30 ps of setup slack stood on a path from
an input port, all of them ``HB4xp67`` of the RVT flavour:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Cells
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Delay, FF (ps)
     - Path
   * - ``hold25352``
     - -5.4
     - 78.3
     - 47.8
     - ``cmp_ready`` to ``cmp_data[17]_reg``
   * - ``hold16960``, ``hold25460``
     - +2.3
     - 76.3
     - 50.3, 55.5
     - ``cmp_ready`` to ``u_cmp_unit.out_valid_q_reg``
   * - ``hold25671``
     - +3.8
     - 52.2
     - 46.4
     - ``axi_awready`` to the enable of ``u_vsu.u_aw_queue.u_back_cg``
   * - three in series on each of 7 bits (21 cells)
     - +8.2 to +19.5
     - 61.4 to 114.2
     - 47.5 to 68.8
     - ``cmd_data[3,7,12,15,22,23,125]`` to ``u_cmd_queue.entries``
   * - ``hold25209``
     - +9.4
     - 72.0
     - 50.4
     - ``cmd_valid`` to ``u_cmd_queue.entries[390]_reg``
   * - ``hold25386``, ``hold25049``, ``hold25058``, ``hold25061``, ``hold25065``
     - +18.2 to +25.0
     - 66.2 to 82.6
     - 47.9 to 56.0
     - ``cmp_ready`` to ``u_cmp_unit.backlog_read[0]_reg`` and ``cmp_data[2,4,5,11]_reg``

All but ``hold25671``, which the clock ECO's hold repair put in, are in the global routing stage's database.
Each of these cells holds more than it needs on the routed extraction: a path keeps 52 to 114 ps of hold slack
at FF beside the cell's own 46 to 69 ps. The global routing stage repairs hold on estimates, before the clock
tap ECO; the clock ECO's repair times new buffers' nets without wires; and the threshold-voltage ECO left the
delay cells out of its setup swaps.

The mend
--------

``flow/common/vt_eco.tcl`` takes two level settings, which the cluster gives in ``flow/vpu_cluster/vt.tcl``, a
file that only this stage reads:

- ``vt_input_setup_margin`` (25 ps): after the setup rounds, every data cell on the worst path to each endpoint
  that a path from an input port reaches with less than this margin takes the SLVT flavour, in rounds; the RVT
  hold step keeps a swap only where such paths keep it. 25 ps against the 18.7 ps above leaves about 6 ps in
  flat timing.
- ``vt_delay_cells`` with ``vt_delay_cell_hold_margin`` (10 ps): the delay cells of hold repair may take the
  SLVT flavour on a path short of setup margin, and the hold step takes such a swap back unless every path
  through the cell keeps 10 ps of hold slack at FF.

The lane sets neither, and its stage wrote the same swaps file as before (no swap), so its final database and
abstract were not rebuilt. On the cluster the stage logged::

    vt: round 1, 58 cells swapped in all, setup WNS 10.0 ps
    vt: worst setup from an input port 13.3 ps (cmp_ready to cmp_data[17]_reg/D), 3 endpoints under 25.0 ps
    vt: input round 1, 74 cells swapped in all, worst setup from an input port 26.9 ps (cmd_data[23] to u_cmd_queue.entries[407]_reg/D), 0 endpoints under 25.0 ps
    vt: 1 swaps taken back for hold; 73 cells keep the SLVT flavour
    vt: 3 cells given the RVT flavour for hold
    7_vt: setup WNS 10.0 ps, TNS 0.0 ps; hold WNS 2.4 ps, TNS 0.0 ps (extracted)

The input round swapped 16 cells on the paths from ``cmp_ready`` and ``axi_awready``; the hold step took one
back, and 15 keep the SLVT flavour, ``hold25352``, ``hold16960`` and ``hold25460`` among them. The ``cmd_data``
paths already had 25 ps on this stage's extraction and were left. Placement and wires are those of the thirteenth pass (the layout picture is the same file), and
the cluster's clock ECO, with its flip of ``u_vsu.c_index[138]_reg``, is still part of the flow that built it.

The hold repairs at global routing and in the clock ECO are unchanged: a change to the global routing stage
would lay out both levels again, and a change to the clock ECO the cluster.

Sign-off and the project's scripts
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Thirteenth pass
     - Fourteenth pass
   * - Lane, whole run
     - SIGNOFF PASS, 28
     - SIGNOFF PASS, 28 (same recorded figures)
   * - Cluster, whole run
     - SIGNOFF OPEN, 28 pass, size open
     - SIGNOFF OPEN, 28 pass, size open
   * - Cluster setup, sign-off
     - +4.3 ps (``cmp_ready`` to ``cmp_data[17]_reg``)
     - +10.0 ps (``u_vsu.rx_read[0]_reg`` to ``u_vsu.u_stage_high.u_mem``)
   * - Cluster hold, sign-off
     - +5.7 ps at FF
     - +5.7 ps at FF (+17.7 ps at TT, +20.0 ps at SS)
   * - Cluster clock slew, skew, port skew
     - 38.2, 72.9, 26.8 ps
     - 38.2, 72.9, 26.8 ps
   * - Cluster IR drop, VDD and VSS
     - 1.594%, 1.565%
     - 1.594%, 1.565%
   * - Cluster power at the virus, SS
     - 281.7 mW
     - 281.7 mW
   * - Flat timing
     - FAIL, setup -5.4 ps
     - PASS, setup +5.8 ps (inside the lanes), hold +5.7 ps at FF; worst path from an input port +8.2 ps
       (``cmd_data[23]`` to ``u_cmd_queue.entries[407]_reg``)
   * - Clock insertion, skew across levels
     - 637.7 ps, 87.9 ps
     - 637.7 ps, 87.9 ps
   * - Lane pins, spread
     - 322.0 ps, 12.9 ps
     - 322.0 ps, 12.9 ps
   * - SLVT share of the cluster
     - 5.18%
     - 5.21%
   * - IR margin at 1.25 x, VDD and VSS
     - 2.462%, 2.327%
     - 2.462%, 2.327%
   * - Top's power, virus against sustained
     - 10.245 against 10.939 mW
     - 10.246 against 10.940 mW

The cluster's whole run (``signoff run signoff/vpu_cluster.toml -j 10 --record``, 83 min)::

    OPEN  size         1 of 2 items passed, 50 s
    PASS  slack        42 of 42 items passed, 3115 s
    SIGNOFF OPEN vpu_cluster (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

The lane's (``signoff run signoff/vpu_lane.toml -j 4 --record``, beside the cluster's stages)::

    SIGNOFF PASS vpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flat timing script (``make flat-timing``)::

    Mode   Corner    Setup WNS    Setup TNS     Hold WNS     Hold TNS
    func   SS              5.8          0.0         19.6          0.0
    func   FF           219.5*         0.0*          5.7          0.0
    shift  SS           4810.3          0.0         19.6          0.0
    shift  FF          5270.2*         0.0*          5.7          0.0
    flat timing: PASS

The worst path from an input port in flat timing is +8.2 ps where this stage's extraction read +26.9 ps: 18.7
ps apart, as on the failing path before. ``make handoff`` built every view of both levels from this layout,
and ``make handoff-check`` passed (4,159 checks); those timing views give the integration notes' figures.

The figures come from the build at f6ce368. The commit after it (86dec1a) rewrites the comments of ``flow/vpu_cluster/vt.tcl``
only; ``make cluster-gds`` on it ran the threshold-voltage stage again, which wrote
the same swaps, and the final stage did not run.

CI (``.ci/run`` in a clean clone with an empty HOME) passed in a dry run on 8c452cf, the commit that recorded this
pass.

Not done in this pass: the cluster's ``--release`` run, a ``make signoff`` from an empty build, and the lane's
``--release`` run on this build.
