Thirteenth full pass: repairs and a new layout
==============================================

Four faults of the RTL and one eased floorplan limit were mended together, and both levels were laid out
again from synthesis on the repaired design, in a new build on this machine with 8 flow threads. The lane's
RTL did not change, and its whole sign-off run recorded the same figures as the twelfth pass's (its rows of
``runs/signoff.csv`` were rewritten unchanged; the databases themselves were not compared, since the twelfth
pass's build was not on this machine). The cluster was laid out from synthesis on it.

The faults and their mends
--------------------------

**W data waited for AWREADY.** ``vsu`` read a W beat from the store staging only once the beat's AW had been
accepted (a counter of accepted beats against the beats read). AXI4 lets a subordinate wait for ``WVALID``
before it asserts ``AWREADY``, and against such a subordinate every store hung with ``awvalid`` high and
``wvalid`` low. An AW is queued only when every beat of its burst is staged, and the ordering holds act on the
AW, so the W channel now reads the staging as soon as the burst's AW is queued, and the counter is gone.

**Zero-length memory operations stranded the operation table.** In ``vlu`` and ``vsu`` an entry left the table
when it was ordered and issued (or consumed, its AWs sent and its Bs counted). A zero-length entry met this one
cycle after acceptance, before the range unit reached it, so ``range_ptr`` stopped on a freed slot and no later
access started until allocation came round to it. Both retire conditions now also need the entry's range
(``t_range_ok`` at ``retire_ptr``), which covers every entry kind, the index-forwarding entries of ``vsu``
among them.

**A ring access across a core reset was answered falsely.** The core side of the ring handshake was reset with
the top's logic, while the ring side decided status 1 from its own copy of ``core_ready``. A read of ``ID``
whose acknowledge was crossing when the reset came was answered done with 0, and a write answered status 1
could have been performed after the reset. The core side (request synchronizer, state, acknowledge, a new
done flag and the read data) is now reset with ``ring_rst_n`` through a synchronizer of its own on
``core_clk``, so it runs through a core reset. A request found while the top is in reset, or cut short by a
reset, is acknowledged as not done and not performed. The ring node takes the status from the done flag, and
answers status 1 by itself only for a request that it has not raised. The crossing waiver of the read data
now names the done flag and the ring reset.

**Two flip-flops were not scanned, and the check could not see them.** ``axi_read_enable_q`` and
``axi_write_enable_q`` of ``reset_ctrl`` were cleared asynchronously by their synchronizer copies, so the scan
swap, which replaces ``DFFHQN`` only, left them out. They now take a synchronous clear from the copy, and the
AND with the copy's output still drops the AXI handshakes at once. The floorplan and scan check now counts
every flip-flop that is neither a scan flop nor a reset synchronizer stage (an asynchronous-reset flop cleared
straight from a reset port).

**The load staging channel was 12.93 um.** The requirements allow channels of at most 10 um, and the check
accepted 10 to 15 um there. ``staging_channel`` went from 12.96 to 10.0 um, which gives 9.96 um, and the check
now fails above 10 um. The die shrinks by 3.02 um in width and 1.62 um in height.

Tests
-----

Each fault has its test in ``vpu_cluster_tb``, run on the RTL before the mends (a frozen copy) and after.
``+test`` now takes a comma-separated list, so the new tests join existing runs and the bench keeps sign-off's
12 runs.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - Test
     - Run
     - Before the mends
     - After
   * - ``axi_wfirst``
     - ``axi,axi_wfirst``
     - ``ERROR no completion for 4001 cycles and no AXI transfer for 4001 cycles, 0 of 1 completions seen``
       (``awvalid 1 awready 0 wvalid 0``)
     - passes; the random mix in the same mode sends 9,113 W beats ahead of their AW
   * - ``zero_length``
     - ``tail,zero_length``
     - ``ERROR no completion for 4001 cycles ..., 1 of 4 completions seen``
     - passes
   * - ``ring_reset_race``
     - ``reset_ring,ring_reset_race``
     - ``ERROR 236 ring answers disagree with what the core then held``: reads of ``ID`` done with 0 (18, 20
       and 30 of 36 at three pulse widths), writes answered status 1 with ``SCRATCH`` then written (82 and 86
       of 100)
     - passes: reads 36 of 36 done with the ID; writes not done with ``SCRATCH`` unchanged, or done
   * - Floorplan and scan check
     - ``make ci-cluster-floorplan``
     - ``check: FAIL 2 flops without scan, first u_reset_ctrl.axi_read_enable_q_reg
       u_reset_ctrl.axi_write_enable_q_reg`` and ``FAIL load staging channel 12.93 um`` (scratch clone at
       f326403 with the new check)
     - ``ok 10857 scan flops and 10 reset synchronizer stages``, ``ok ... 9.96 um channel``

The write-first mode of the testbench's AXI memory takes W beats ahead of their AW and holds ``AWREADY`` low
until some of the AW's data has come. The memory's old checks that W never leads its AW were removed, since
AXI4 allows it; each case fails instead if a W beat is left without an AW. In ``ring_reset_race`` a write may
also be done and then cleared by the reset (18 of 100 answers at pulses 32 to 36 edges after the request),
which the test accepts and counts apart but cannot tell from a write reported done and lost. No read in its
window is answered status 1, so that the zero data of such an answer is not exercised. In write-first mode
``WREADY`` is always high.

Sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` pass on the cluster and ``lock``,
``design``, ``bench`` and ``coverage`` on the lane. The four-state reset run passes (413 cycles, 0 errors).

Layout
------

Earlier passes left no ECO script or metal patch outside the flow, so nothing of that kind had to be set aside.

The lane, built from synthesis on the repaired tree, gave the twelfth pass's figures in its whole run. The cluster's global route had no overflow (12.64%) with setup +0.4 ps and hold +9.9 ps on the
routed estimate, and its detailed route ended with 0 violations (22 min 38 s, 8 threads, peak 11.9 GB).

The cluster's clock ECO then stopped in its incremental detailed route::

    [ERROR DRT-1231] Pin u_vsu.c_index\[138\]_reg/SE does not have access point

None of the twelve cells that the ECO added (one delay buffer ahead of the west column's gate tap, which came
27.6 ps early, one clock buffer ahead of ten slow pins of a staging leaf and ten hold buffers) lies near that
register or touches its nets. A scratch session that opened the routed database and ran the same incremental
route with nothing changed stopped at the same pin, and so did one with ``-min_access_points 6``. The router
stops when a pin that a routing region must connect has no access point inside the region, so the SE pin of
this register sits across a region's edge with all its access points outside. Flipped in place (R0 to MY), with
its five nets routed again, the same scratch route went through its first iteration with no such stop. The
clock ECO (``flow/vpu_cluster/clock_eco.tcl``) now flips this one register before it routes the changed nets.

The mutants draw on the repaired RTL leaves the five survivors that the run record "Mutants of the first
passing bench" lists, with the instruction memory's bit 14 now numbered 30 instead of 29 (26 of 30 over all
modules, 19 of 20 in control logic). Each of 18, 30 and 105 was applied again in a scratch build with a
shadow copy of its signal and a running hash of every cluster output over the twelve runs (1,533,612
samples): every run passed with the design's own log and hash. The slot of 18 differed from its shadow at
6,089 edges, none while it held a counted beat; bit 14 set in all 2,681 ``WRITE_IMEM`` words of a bench copy
changed nothing, since the decoder reads bits 63 to 36 only; the register of 105 differed at 0 of the 13,242
edges at which it is read. The same hash caught a mutant that matters (bit 42 stuck at 0: 8 of 12 runs fail).

After the clock ECO the flow's own extraction read setup -31.6 ps and hold +5.7 ps (the twelfth pass: -13.5 ps
and +3.1 ps); the threshold-voltage ECO's 61 swaps brought setup to +10.0 ps and hold to +2.4 ps.

Sign-off and the project's scripts
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Twelfth pass
     - Thirteenth pass
   * - Lane, whole run
     - SIGNOFF PASS, 28
     - SIGNOFF PASS, 28 (same recorded figures)
   * - Cluster, whole run
     - SIGNOFF OPEN, 28 pass, size open
     - SIGNOFF OPEN, 28 pass, size open
   * - Cluster logic cells (size, limit 45,000)
     - 45,755
     - 45,545
   * - Cluster die
     - 507.006 x 303.480 um
     - 503.982 x 301.860 um
   * - Load staging channel
     - 12.93 um
     - 9.96 um
   * - Cluster setup, sign-off
     - +10.1 ps
     - +4.3 ps (``cmp_ready`` to ``cmp_data[17]_reg``)
   * - Cluster hold, sign-off
     - +3.1 ps at FF
     - +5.7 ps at FF
   * - Cluster clock slew, skew
     - 48.9 ps, 79.1 ps
     - 38.2 ps, 72.9 ps
   * - Cluster IR drop, VDD and VSS
     - 1.836%, 1.833%
     - 1.594%, 1.565%
   * - Cluster power at the virus, SS
     - 281.7 mW
     - 281.7 mW
   * - IR margin at 1.25 x, VDD and VSS
     - 2.763%, 2.663%
     - 2.462%, 2.327%
   * - Flat timing
     - PASS, setup +5.8 ps
     - FAIL, setup -5.4 ps
   * - Clock insertion, skew across levels
     - 645.9 ps, 94.5 ps
     - 637.7 ps, 87.9 ps
   * - Lane pins, spread
     - 330.1 ps, 4.3 ps
     - 322.0 ps, 12.9 ps
   * - Top's power, virus against sustained
     - 10.169 against 10.865 mW
     - 10.245 against 10.939 mW
   * - Scan, SLVT share of the cluster
     - 20 chains flush, 5.77%
     - 20 chains flush, 5.18%

The cluster's whole run (``signoff run signoff/vpu_cluster.toml -j 10 --record``, 75 min)::

    OPEN  size         1 of 2 items passed, 57 s
            fail cells: 45545 cells (at most 45000), buffers and ties aside; 30000 planned
    PASS  crossings    8 of 8 items passed, 2104 s
    PASS  slack        42 of 42 items passed, 2574 s
    SIGNOFF OPEN vpu_cluster (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

The flat timing script fails on one path::

    [func SS] FAIL setup func SS: WNS -5.4 ps, TNS -5.4 ps (paths in build/flat/reports/func_SS/setup.txt)

It runs from ``cmp_ready`` through 370 ps of logic and a 106.5 ps hold cell (``hold25352``, placed by the
global routing stage's hold repair) into ``cmp_data[17]_reg``. The script counts the port's 510 ps input budget
from the clock pin of a lane register (591.7 ps at SS); the cluster's sign-off counts it from the mean arrival
of the top's registers (541.3 ps) and passes the same path by 4.3 ps. The twelfth pass's worst flat path was
inside a lane. The path was not repaired in this pass; it stands in ``signoff/pending`` as ``flat_timing``.

``make handoff`` built every view of both levels from this layout and ``make handoff-check`` passed (4,159
checks); those timing views give the integration notes' figures. Not done in this pass: the cluster's
``--release`` run, one ``make signoff`` from an empty build (the stages and checks were run one by one), and the
lane's ``--release`` run on this build.
