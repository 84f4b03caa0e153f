R0 fallback floorplan and the first cluster clock tree
======================================================

The three tall top SRAMs had no pin access in R270 (see the record of the rotated SRAMs routed alone), so
this run builds the specification's fallback (Nottoway-VPU specification, Memories): every SRAM of the top
stands upright, and the south band grows to hold the 84 um load staging macros. The outline no longer has
the 5:3 shape, which is a decision for the customer. The run then builds the cluster's first clock tree on
that placement. The cluster rests on the lane abstract of the second placement and on typical-only SRAM
views, so every figure here is an estimate.

You reproduce it with::

    make -o build/vpu_lane/keys/abstract -o build/vpu_lane/abstract/vpu_lane.lef FLOW_THREADS=4 \
      cluster-floorplan cluster-gpl cluster-place cluster-cts cluster-check cluster-picture

The ``-o`` options keep make from rebuilding the lane abstract. Floorplan to detailed placement took about
20 minutes on 4 threads, and the clock tree stage 15 minutes. The netlist is that of the second placement.

Floorplan
---------

The width is still set by the four lanes, 5 um from the edges and 9.936 um apart. The height now follows
from the south band, which holds the tallest SRAM (84 um) upright with its 1.08 um halo above the core
margin, then the channel of 10 um rounded down to the row grid, the lanes and at least 5 um above them::

    floorplan: die 477.360 x 318.330 um (aspect 1.4996), lanes at y 95.580, south band 85.62 um, channel 9.96 um

The macro pins of the kit SRAMs are all on their west edge in R0, so a macro whose logic lies to its east
is mirrored. The instruction memory stands MY at x = 30 um, clear of the clock corner, with its pins toward
the fetch logic. The two load staging SRAMs stand back to back at the centre, the west one R0 and the east
one MY, each with its pins toward its own half of the staging logic. The store staging register files stay
R0 in the east part. The top's SRAM power grid is now one macro grid whose M5 straps cross the macros' M4
rails. The command and completion pins moved up the west edge (12 to 58 um) to keep the command queue out
of the corner, and the clock, resets and ring stay below 10 um.

The floorplan and scan check reads the planned orientations from the cluster settings, so it needed no
change of its own. It passed on this placement and failed on the R270 database of the second placement::

    check: FAIL u_vfu.u_imem.u_mem is R270, planned MY
    check: FAIL u_vlu.u_staging.u_even.u_mem is R270, planned R0 MY

.. list-table::
   :header-rows: 1

   * - Item
     - Second placement (R270)
     - R0 fallback
   * - Outline (um)
     - 477.360 x 286.470 (1.666)
     - 477.360 x 318.330 (1.500)
   * - South band, channel (um)
     - 53.72, 10.00
     - 85.62, 9.96
   * - Global placement, last routing overflow (``GPL-0041``)
     - 675
     - 361 (1.65% of tiles)
   * - Global placement WNS, TNS (ps)
     - -1009.9, -822,089
     - -1026.6, -579,011
   * - Detailed placement WNS, TNS (ps)
     - +20.8, 0
     - +19.3, 0
   * - Cells placed, SLVT share
     - 50,562, 9.3%
     - 50,172, 8.9%

The units landed where the plan puts them, without guidance (mean place of their named cells, in um):

.. list-table::
   :header-rows: 1

   * - Unit
     - Second placement
     - R0 fallback
   * - ``u_cmd_queue``
     - (26.6, 26.1)
     - (13.9, 33.0)
   * - ``u_vfu``
     - (77.2, 32.9)
     - (87.6, 39.7)
   * - ``u_bcast``
     - (210.2, 51.0)
     - (208.3, 80.0)
   * - ``u_vlu``
     - (212.9, 41.3)
     - (228.0, 39.9)
   * - ``u_vsu``
     - (347.0, 38.4)
     - (308.1, 62.6)

The top's logic gathers toward the channel and the lane pins, and the southeast of the band is nearly
empty (``build/vpu_cluster/vpu_cluster.png``).

Clock tree
----------

``flow/vpu_cluster/clock.tcl`` places the trunk and the H-tree itself: a root buffer beside the port, three
trunk buffers on the path north along the west edge and east along the channel, the hub at the middle of
the H, a pair buffer between each two lanes and a leaf buffer below each lane's ``core_clk`` pin, all
``BUFx12_ASAP7_75t_L``. The top's flip-flops hang on two taps at the hub's output, one for the ungated
flip-flops and one for the 167 clock gates, and the tree builder builds only below the taps, below each
gate and on ``ring_clk``. The SRAM clock pins are taken off the net before the builder runs and are then
hung, each with a buffer of its own, beside the nearest leaf of the register tree. The taps, then each gate,
then each leaf are delayed until the top's flip-flops meet the lanes' mean register arrival, which is the
lane pins' arrival plus the middle of the abstract's clock tree paths (304.3 to 413.9 ps).

Two tool traps were met. The builder skips a net whose driver is one of its own buffer cells
(``CTS-0105``), so the taps are ``BUFx16f``. Its latency balancing found no timing path below the hand-built
trunk (``CTS-0179`` on every sink) and stopped the session with ``EST-0104``, so it is turned off with
``-no_insertion_delay``, and every database edit is followed by an estimate before the next tool runs.

Figures at SS from ``reports/5_cts.clock.txt`` and a session on ``5_cts.odb`` (FF), placement parasitics
with the clock wires taken on M5:

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - SS
     - FF
   * - Port to lane pin, early to late
     - 260 ps
     - 331.3 to 372.3 ps
     - 218.1 to 245.3 ps
   * - Arrival spread at the four lane pins
     - 15 ps
     - 0.7 ps
     - 0.7 ps
   * - Top flip-flops (10,587), mean
     - lanes' mean, 712.7 ps
     - 715.2 ps
     - 439.8 ps
   * - Top flip-flops, early and late range
     -
     - 648.3 to 694.0, 737.6 to 784.6 ps
     - 400.2 to 432.4, 453.5 to 487.3 ps
   * - Top skew, late
     - 45 ps for the top's branch
     - 47.0 ps
     -
   * - Insertion from the port, late
     - 595 ps
     - 784.6 ps (top), about 786 ps (lanes, 372 + 414)
     -
   * - Clock buffers, both clocks
     -
     - 2,373
     -

Of the 2,373 buffers, 22 are placed by hand (trunk, H-tree, taps and their 10 delay buffers), 626 delay
clock gates and leaves, and 7 drive the SRAM clock pins. The shared stage's ``report_clock_skew`` reads the
lane pins as sinks and gives 451 ps, which means nothing here.

The port-to-lane budget is missed by design at this outline. The far lane pin is 510 um of wire from the
corner port, against the plan's trunk of about 200 um, and on M5 (19.3 ohm/um) a BUFx12 stage costs about
0.6 ps/um. Trials in a scratch session on the placed database, timing only the lane pins, gave no better
figure:

.. list-table::
   :header-rows: 1

   * - Trunk and H-tree
     - Lane pin, late (ps)
   * - BUFx12, buffers about 80 um apart, leaf buffers
     - 385
   * - BUFx12, about 110 um apart, leaf buffers (built)
     - 372
   * - BUFx12 SLVT, about 110 um apart, leaf buffers
     - 378
   * - BUFx24, about 110 um apart, leaf BUFx12
     - 425
   * - CKINVDCx20, about 80 um apart, no leaf buffers
     - 461

Timing after the tree
---------------------

The stage repaired setup against the propagated clocks and ended at::

    final |       3 |    1062 |      184 |      2 |    79 |    +0.0% | -137.268 |   -38248.3 |     -456.5 |      9 | axi_wvalid
    5_cts: WNS -137.5 ps, TNS -457.3 ps at SS

A new session on the saved database reads -145.7 ps and -506.9 ps. Nine endpoints fail. Four are the AXI
valid and ready outputs on the ``set_max_delay`` path from ``core_rst_n`` (-137.5 to -56.3 ps): the input
delay now counts from the mean register arrival (758 ps late) while the maximum delay adds no clock latency
on the output side, so the path has lost the whole insertion. Adding ``-ignore_clock_latency`` to that
constraint, tried in a scratch session, still left -115.7 ps, because the input delay keeps its reference
pin's latency. The two store buffer clock gates miss by 25 and 38 ps on the path from ``axi_wready`` to their
enable: the gate's clock pin sees the capturing edge at 536 ps, while the input budget counts from the mean
register arrival of 767 ps.

No hold repair was run. Hold at SS is WNS -83.4 ps, TNS -54,636 ps on 1,719 endpoints (886 scan inputs,
696 flip-flop data inputs, 133 SRAM inputs, 4 reset removal checks), and at FF WNS -60.2 ps, TNS
-62,524 ps on 3,854 endpoints.

What was not checked
--------------------

Nothing was routed. The pins of the upright SRAMs face M4 from outside the macro as the kit intends, but
their pin access was not tried: the stage that routes the macro nets alone selects only turned macros, so
it selects none now. Sign-off timing, clock slew and the IR drop were not run on this outline, and the
bump array still has six rows, so the north 35 um of the die has no bump. The lane's own insertion (304.3
to 413.9 ps in its abstract) is over the lane's 300 ps budget and its spread over 40 ps, and the top's
registers are matched to it as it stands. The figures rest on the cluster RTL of commit 3fa9ab0 and the
lane abstract built from the second placement, and change when that abstract is rebuilt.
