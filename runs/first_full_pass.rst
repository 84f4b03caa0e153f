First full pass: lane routing and cluster global routing
========================================================

The lane was taken from its placement through the clock tree, hold repair and global routing, and into
detailed routing. The cluster, on the R0 fallback floorplan and the lane abstract of the second placement,
was taken through its clock tree and hold repair into global routing. Neither level reached the end of
routing in this pass, so there is no GDS and no whole sign-off run yet. You reproduce the lane with
``make lane-route FLOW_THREADS=10`` on commit f9665dd and the cluster with ``make -o
build/vpu_lane/keys/abstract -o build/vpu_lane/abstract/vpu_lane.lef cluster-grt FLOW_THREADS=4`` on commit
32fb8e4.

Lane
----

The clock tree is the second tree of the record "Lane clock tree". Setup repair after the tree brought the
lane from -148 ps (propagated clocks, placement parasitics) to +5.9 ps.

Hold repair at SS and FF first ran on global-route parasitics and gave no progress line in over an hour, so
it was stopped and moved ahead of global routing, on placement parasitics, where it finished in about 15
minutes. Most of the misses are scan inputs and port registers whose clocks arrive later than the mean
arrival that the port budgets count from::

    [INFO RSZ-0046] Found 4613 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -63.818 | -14687.176 | sts_cnt[5]_reg/SI
    final |       0 |    6885 |            0 |    +4.5% |  15.004 |   0.000 | g_mac[1].u_cmac.in_d[29]_reg/SI
    [INFO RSZ-0032] Inserted 6885 hold buffers.

Global routing (M2 to M6, the kit's 0.25 layer adjustment) had no overflow::

    Total          2817434        938409           33.31%             0 /  0 /  0
    6_grt: setup WNS -5.8 ps, TNS -5.8 ps; hold WNS 9.3 ps, TNS 0.0 ps (global_routing)

Detailed routing on 10 threads did not converge in the time there was. Each iteration took 45 to 57 minutes
and about 24 GB, and the violations fell by about a third an iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time (min)
     - Most frequent
   * - 0
     - 26,137
     - 47
     - M2 end-of-line keep-out (9,735)
   * - 1
     - 4,483
     - 57
     - M2 end-of-line keep-out (1,605)
   * - 2
     - 3,101
     - 46
     - M2 end-of-line keep-out (1,107)
   * - 3, stopped at 70%
     - 1,611 so far
     -
     -

The router's own warning names one cause::

    [WARNING DRT-0120] Large net scan_en has 7754 pins which may impact routing performance. Consider optimization.

The functional constraints hold ``scan_en`` at 0, and repair leaves a constant net alone, so the scan enable
reached every scan flip-flop and clock gate as one net. The placement stage now lifts that case for its
slew and capacitance repair, so that ``scan_en`` is buffered into a tree, and the lane was started again from
placement (commit 008e4cb). Placement then met setup at +19.3 ps with 74,562 cells (+3.9 ps and 74,136
before), the clock tree stage ended at -0.3 ps, hold repair inserted 6,881 buffers, and the router's pin
access no longer warned of a large net. Detailed routing of this version was not run, so whether it brings
the iteration time down is not known yet. The 6,885 hold buffers, most
of them on scan inputs next to their flip-flops, add to the M2 pin density, and are the next thing to look at.

Cluster
-------

Hold repair on placement parasitics inserted 5,077 buffers and left one miss, the reset synchronizer's
asynchronous reset pin, which a buffer cannot mend::

    final |       0 |    5077 |            0 |    +1.1% | -55.244 | -103.399 | u_reset_ctrl.core_sync_rst_n_reg/RESETN

That path is asynchronous by design, since the synchronizer is there to take ``core_rst_n`` in at any time,
but the functional constraints time ``core_rst_n`` as a synchronous input. Its constraint is to become a
max-delay bound without a hold check in the next pass; it stands in ``signoff/pending`` until then.

The cluster's ``scan_en`` has 10,923 pins (``DRT-0120`` again), and global routing still had overflow after 34 of
its 50 extra iterations, when the pass ended. The congestion map was not read. The placement fix above applies to the cluster too.

What was not run
----------------

Detailed routing to the end, fill, GDS, the routed abstract, extraction, both whole sign-off runs, flat
timing, IR drop, and the scan and power scripts on final netlists.
