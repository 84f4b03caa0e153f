Runs
====

Each row is one run of the flow at one level, with its figures at the last stage it reached. Timing is setup
at SS with ideal clocks and placement parasitics, so every figure before the clock tree is an estimate.
Overflow is the routing overflow that global placement estimates (``GPL-0041``). The RTL column gives the
commit whose RTL the run used. Cluster figures rest on the lane abstract and on typical-only SRAM views, so
they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - RTL
   * - First placement
     - lane
     - detailed placement
     - -273
     - -1,132,000
     - not run
     - not recorded
     - not run
     - 11,306 (48%)
     - 3308535
   * - First placement
     - cluster
     - detailed placement
     - -389
     - -85,000
     - not run
     - 3,352
     - not run
     - 107,434 with lanes
     - 3308535
   * - Second placement
     - lane
     - detailed placement
     - +3.9
     - 0
     - not run
     - 7.0
     - not run
     - 10,786 (46%)
     - ddc6623
   * - Clock tree trial on a copy
     - lane
     - clock tree
     - +5.9
     - 0
     - not run
     -
     - not run
     - 11,017 (47%)
     - ddc6623
   * - Outline trial
     - cluster
     - global placement
     - -940.5
     - -1,134,500
     - not run
     - 655
     - not run
     - 106,729 with lanes
     - 3fa9ab0
   * - Second placement, first run
     - cluster
     - detailed placement
     - -14.1
     - -14.1
     - not run
     - 655
     - not run
     - 107,184 with lanes
     - 3fa9ab0
   * - Rotated SRAMs routed alone
     - cluster
     - pin access, failed
     -
     -
     -
     -
     - DRT-0073, no marker counted
     -
     - 3fa9ab0
   * - Rotated SRAMs moved onto the tracks, two trials
     - cluster
     - pin access, failed
     -
     -
     -
     -
     - DRT-0073
     -
     - 3fa9ab0
   * - Second placement, scan inputs gated
     - cluster
     - detailed placement
     - +20.8
     - 0
     - not run
     - 675
     - not run
     - 107,179 with lanes
     - 3fa9ab0

   * - First full pass, clock tree
     - lane
     - clock tree, setup repaired
     - +5.9
     - 0
     - not run
     -
     - not run
     - 11,011 (47%)
     - ddc6623
   * - First full pass, global route
     - lane
     - global route, hold repaired
     - -5.8
     - -5.8
     - +9.3
     - 0
     - not run
     - 11,565 (49%)
     - ddc6623
   * - R0 fallback
     - cluster
     - detailed placement
     - +19.3
     - 0
     - not run
     - 361
     - not run
     - with lanes
     - 3fa9ab0
   * - R0 fallback, clock tree
     - cluster
     - clock tree
     - -137.5
     - -457.3
     - -83.4 (SS), -60.2 (FF)
     - 361
     - not run
     - with lanes
     - 3fa9ab0

   * - First full pass, detailed route
     - lane
     - detailed route, stopped in iteration 3
     -
     -
     -
     - 0
     - 1,611 in iteration 3 (26,137 after iteration 0)
     - 11,565 (49%)
     - ddc6623
   * - Lane detailed routing, scan_en buffered
     - lane
     - detailed route, stopped after iteration 0
     - -15.1 at global route
     - -19.4
     - +10.0
     - 0
     - 25,301 after iteration 0
     - 11,696 (50%)
     - ddc6623
   * - Cluster congestion, global route alone on a copy
     - cluster
     - global route
     -
     -
     - not run
     - 6,708
     - not run
     - with lanes
     - 3fa9ab0
   * - Second full pass
     - lane
     - global route
     - -0.4
     - -0.4
     - +8.7
     - 0
     - not run
     - 11,664 (50%)
     - ddc6623
   * - Second full pass, detailed route capped at two iterations
     - lane
     - final and GDS, route stopped after iteration 2
     - +68.7 (own final report)
     - 0
     - -32.2 (bank inputs)
     - 0
     - 2,015
     - 11,664 (50%)
     - ddc6623
   * - Second full pass
     - cluster
     - clock tree
     - -44.2
     - -104.0
     - not run
     - 211
     - not run
     - 107,911 with lanes
     - 3fa9ab0
   * - Second full pass
     - cluster
     - global route
     - -56.7
     - -163.8
     - -28.4 (SS and FF)
     - 0
     - not run
     - 108,893 with lanes
     - 3fa9ab0
   * - Third full pass
     - lane
     - global route
     - -5.0
     - -5.0
     - +6.5
     - 0
     - not run
     - 11,876 (51%)
     - 3fa9ab0
   * - Third full pass
     - lane
     - final and GDS, route with no violation, whole sign-off run
     - +9.3 (sign-off)
     - 0
     - +2.4 (sign-off)
     - 0
     - 0
     - 10,663 (50.30% with banks)
     - 3fa9ab0
   * - Third full pass
     - cluster
     - global route
     - -79.0
     - -563.5
     - -66.2 (SS and FF)
     - 0
     - not run
     - 108,856 with lanes
     - 3fa9ab0
   * - Fourth full pass
     - lane
     - final and GDS, threshold-voltage ECO, whole sign-off run: SIGNOFF PASS
     - +9.3 (sign-off)
     - 0
     - +2.4 (sign-off)
     - 0
     - 0
     - 10,663 (50.30% with banks)
     - 3fa9ab0
   * - Fourth full pass, first global route
     - cluster
     - global route
     - -73.7
     - -1,112.8
     - +8.9 (SS and FF)
     - 0
     - not run
     - with lanes
     - 3fa9ab0
   * - Fourth full pass
     - cluster
     - global route, grouped clock split
     - -31.0
     - -461.5
     - +13.2 (SS and FF)
     - 0
     - not run
     - 108,963 with lanes
     - 3fa9ab0
   * - Fourth full pass
     - cluster
     - final and GDS, sign-off in three parts
     - -31.8 (sign-off)
     - -267.6
     - +1.5 (func FF), -22.6 (shift FF)
     - 0
     - 0 router violations; drc see record
     - 9,450 cells, 69.9% with lanes
     - 3fa9ab0
   * - Fifth full pass
     - lane
     - final, GDS and sign-off (whole run)
     - +3.2 (sign-off)
     - 0
     - +2.8
     - 0
     - pass
     - 10,682 cells, 53.08%
     - 3fa9ab0
   * - Fifth full pass
     - cluster
     - clock tree, first build (default clock wire estimate)
     - not recorded
     - not recorded
     - not run
     - 1,174 (global placement)
     - not run
     - 51,272 cells placed
     - 3fa9ab0
   * - Fifth full pass
     - cluster
     - global route
     - -90.1
     - -828.1
     - +15.0 (SS and FF)
     - 0
     - not run
     - 104,336 with lanes (68%)
     - 3fa9ab0
   * - Fifth full pass
     - cluster
     - detailed route, killed for memory in iteration 1
     - 
     - 
     - 
     - 
     - 22,253 violations after iteration 0
     - 
     - 3fa9ab0
   * - Fifth full pass, cluster route
     - cluster
     - detailed route (14 threads, 3 h 58 min), threshold-voltage ECO, final, GDS
     - -100.3 (extracted, flow)
     - -345.6
     - -10.3 (FF)
     - 0
     - 7 router violations (clock wide rule at the port and the lane pins)
     - 104,336 with lanes (68%)
     - 3fa9ab0
   * - Fifth full pass, scan hop trial
     - cluster
     - global route from the pass's clock tree
     - -91.4
     - -783.8
     - +14.7
     - 0
     - not run
     - 104,587 with lanes (68%)
     - 3fa9ab0
   * - Fifth full pass, lane grid trial
     - lane
     - global route
     - -4.0
     - -4.0
     - +8.7
     - 0
     - not run
     - 11,895 (53%)
     - 3fa9ab0
   * - Sixth full pass
     - lane
     - final and GDS; sign-off PASS
     - +5.1
     - 0
     - +3.0
     - 0
     - 0 after detailed route
     - 10,684 (53%)
     - 38a4c56
   * - Sixth full pass, trial: column taps and clock gates split
     - cluster
     - global route
     - -111.0
     - -7,358.5
     - -20.7
     - 0
     - not run
     - with lanes
     - 38a4c56
   * - Sixth full pass, trial: column taps, no split
     - cluster
     - global route
     - -132.2
     - -940.2
     - +11.4
     - 0
     - not run
     - with lanes
     - 38a4c56
   * - Sixth full pass, data-enable RTL
     - cluster
     - clock tree
     - -213.2
     - -2,288.6
     - not run
     -
     - not run
     - with lanes
     - 195ee3c
   * - Seventh full pass, trial: synthesis buffers taken out
     - cluster
     - detailed placement
     - -563.4
     - -3,751,139
     - not run
     - not recorded
     - not run
     - with lanes
     - 195ee3c
   * - Seventh full pass, trial: fanout limit 24
     - cluster
     - clock tree
     - -175.0
     - -6,880.4
     - not run
     - not recorded
     - not run
     - with lanes
     - 195ee3c
   * - Seventh full pass, trial: timing-driven placement
     - cluster
     - clock tree
     - -47.7
     - -389.0
     - not run
     - not recorded
     - not run
     - with lanes
     - 195ee3c
   * - Seventh full pass, own clock tree
     - lane
     - final and GDS; sign-off PASS
     - +15.1
     - 0
     - +11.5
     - 0
     - 0 after detailed route
     - 10,598 (52.7%)
     - 195ee3c
   * - Seventh full pass, build on the new lane abstract
     - cluster
     - global route (stopped, GRT-0228)
     - -28.1 (clock tree)
     - -222.8
     - -18.0 after repair
     - stopped
     - not run
     - with lanes
     - 195ee3c
   * - Eighth full pass, rebuilt from an empty folder
     - lane
     - final and GDS; sign-off PASS
     - +15.1
     - 0
     - +11.5
     - 0
     - 0 after detailed route
     - 10,598 (52.7%)
     - 195ee3c
   * - Eighth full pass, first build: no clock rules, taps raised
     - cluster
     - global route
     - -57.4
     - -856.8
     - -0.2
     - 0 (12.17%)
     - not run
     - with lanes
     - 195ee3c
   * - Eighth full pass, second build: range unit inputs registered
     - cluster
     - global route
     - -64.9
     - -4,792.9
     - -8.0
     - 0 (12.19%)
     - not run
     - with lanes
     - 7c62255
   * - Eighth full pass, third build: hold repair with a setup margin
     - cluster
     - global route
     - -56.7
     - -1,314.7
     - -4.0
     - 0 (12.20%)
     - not run
     - with lanes
     - 7c62255
   * - Ninth full pass, trial on the eighth pass's third build: delay cells taken out
     - cluster
     - global route (scratch session)
     - -56.7
     - -248.4
     - +23.4 (SS)
     - not run
     - not run
     - with lanes
     - 7c62255
   * - Ninth full pass: AXI enables beside the ports, delay cell removal
     - cluster
     - final and GDS
     - +2.6 (flow's extraction; -3.7 at global route)
     - 0
     - -4.1 at FF
     - 0 (12.34%)
     - 0 after detailed route
     - with lanes
     - 825dc88
   * - Ninth full pass, first whole sign-off run of the cluster
     - cluster
     - sign-off FAIL (size, stale pending rows, levels); slack and electrical open
     - -3.1 (sign-off)
     - -33.7
     - -3.7 at FF
     - 0
     - 0 (drc, routing pass)
     - 153,866 die
     - 825dc88
   * - Ninth full pass, threshold-voltage ECO with a 10 ps margin and slower flavours for hold
     - cluster
     - final and GDS; sign-off FAIL (slack, levels), size and electrical open
     - +10.2 (flow's extraction), +4.5 (sign-off)
     - 0
     - -0.1 at FF (sign-off)
     - 0
     - 0 (drc, routing pass)
     - 153,866 die
     - 825dc88
   * - Ninth full pass, lane's whole run on the new RTL
     - lane
     - sign-off FAIL (gatesim 0 of 24 on 825dc88's cluster RTL; 24 of 24 on cf7d4c5's)
     - +15.1
     - 0
     - +11.5
     - 0
     - 0
     - 10,598 (52.7%)
     - 825dc88
   * - Tenth full pass, lane's whole run and release run on the committed RTL
     - lane
     - SIGNOFF PASS (28 checks); --release SIGNOFF PASS (29)
     - +15.1
     - 0
     - +11.5
     - 0
     - 0
     - 10,598 (52.7%)
     - cf7d4c5
   * - Tenth full pass, cluster from synthesis on the committed RTL, no clock tap ECO
     - cluster
     - final and GDS (not signed off)
     - -20.2 (flow's extraction; +8.8 at global route)
     - -50.5
     - -16.4 at FF (418 endpoints before the threshold-voltage ECO)
     - 0 (12.26%)
     - 0 after detailed route
     - with lanes
     - cf7d4c5
   * - Tenth full pass, clock tap ECO, first runs (two buffers on the west gate tap)
     - cluster
     - final and GDS (not signed off)
     - +10.7 (flow's extraction)
     - 0
     - -12.7 at FF (AXI read data into the load return buffer)
     - 0
     - 0 after the ECO's detailed route
     - with lanes
     - cf7d4c5
   * - Tenth full pass, clock tap ECO (one buffer), whole sign-off run of the cluster
     - cluster
     - sign-off FAIL (clocks: slew 79.6 ps); size, slack and electrical open
     - +7.1 (flow's extraction and sign-off)
     - 0
     - -1.0 at FF (sign-off)
     - 0
     - 0 (drc, routing pass)
     - 153,866 die
     - cf7d4c5
   * - Tenth full pass, release run of the cluster
     - cluster
     - --release SIGNOFF FAIL (size, slack, clocks, electrical)
     - +7.1 (sign-off)
     - 0
     - -1.0 at FF (sign-off)
     - 0
     - 0 (drc, routing pass)
     - 153,866 die
     - cf7d4c5
   * - Eleventh full pass, make signoff in a clean clone: the lane
     - lane
     - SIGNOFF PASS (28 checks); --release SIGNOFF PASS (29); layout byte for byte the seventh pass's
     - +15.1
     - 0
     - +11.5
     - 0
     - 0
     - 10,598 (52.7%)
     - cf7d4c5
   * - Eleventh full pass, clock tap ECO on the tenth pass's route, scratch runs (changed nets only)
     - cluster
     - threshold-voltage ECO (scratch)
     - +4.0 (flow's extraction)
     - 0
     - +5.6 with the hold repair (-2.3 without); clock slew 80 ps at TT
     - 0
     - 0 after the ECO's route
     - with lanes
     - cf7d4c5
   * - Eleventh full pass, make signoff in a clean clone: the cluster
     - cluster
     - SIGNOFF OPEN: 28 checks pass, size open; --release SIGNOFF FAIL (size)
     - +10.2 (flow's extraction and sign-off)
     - 0
     - +3.4 at FF (sign-off)
     - 0 (12.26%)
     - 0 (drc, routing pass)
     - 153,866 die
     - cf7d4c5
   * - Twelfth full pass, lane clock ECO, first trial on the signed-off lane (scratch, one round)
     - lane
     - clock ECO: 90 trims, 0 routing violations; register skew 47.4 -> 38.3 ps (extraction, SS, derated)
     - +14.9
     - 0
     - +4.0 at FF
     - 0
     - 0
     - not recorded
     - cf7d4c5
   * - Twelfth full pass, the lane from its detailed route (clock ECO in two rounds)
     - lane
     - SIGNOFF PASS (28 checks); --release SIGNOFF PASS (29); skew 40.7 ps at FF (33.0 at SS)
     - +5.8
     - 0
     - +8.1 at FF
     - 0
     - 0
     - 10,627 (53.2% by sign-off)
     - cf7d4c5
   * - Twelfth full pass, the cluster on the new lane, first try
     - cluster
     - global routing stopped with EST-0104 (a clock driver resized outside the incremental parasitics)
     - +20.0 after the tree
     - 0
     - not reached
     - 0 (12.24%)
     - not run
     - not recorded
     - cf7d4c5
   * - Twelfth full pass, the cluster on the new lane (after the fix)
     - cluster
     - SIGNOFF OPEN: 28 checks pass, size open; flat timing passes; skew across lanes and top 94.5 ps
     - +10.1 (flow's extraction and sign-off)
     - 0
     - +3.1 at FF (sign-off)
     - 0 (12.24%)
     - 0 (drc, routing pass)
     - 153,866 die
     - cf7d4c5
   * - Thirteenth full pass, lane from synthesis on the repaired RTL
     - lane
     - SIGNOFF PASS, 28 checks (figures as the twelfth pass's)
     - +5.8 (sign-off)
     - 0
     - +8.1 at FF (sign-off)
     - 0
     - 0 (drc, routing pass)
     - 22,582 die
     - c78e8ba
   * - Thirteenth full pass, cluster's clock ECO, first try
     - cluster
     - the incremental detailed route stopped with DRT-1231 at u_vsu.c_index[138]_reg/SE
     - +0.4 at global routing
     - 0
     - +9.9 at global routing
     - 0 (12.64%)
     - 0 after the first route
     - 152,132 die
     - 0fd6ac3
   * - Thirteenth full pass, the cluster (register flipped in the clock ECO)
     - cluster
     - SIGNOFF OPEN: 28 checks pass, size open; flat timing fails by 5.4 ps on one input path
     - +4.3 (sign-off)
     - 0
     - +5.7 at FF (sign-off)
     - 0 (12.64%)
     - 0 (drc, routing pass)
     - 152,132 die
     - 896dad1
   * - Fourteenth full pass, lane (routed database of the thirteenth)
     - lane
     - SIGNOFF PASS, 28 checks (same recorded figures)
     - +5.8 (sign-off)
     - 0
     - +8.1 at FF (sign-off)
     - 0
     - 0 (drc, routing pass)
     - 22,582 die
     - f6ce368
   * - Fourteenth full pass, cluster (routed database of the thirteenth, new threshold-voltage swaps)
     - cluster
     - SIGNOFF OPEN: 28 checks pass, size open; flat timing passes (setup +5.8 ps, from an input port +8.2 ps)
     - +10.0 (sign-off)
     - 0
     - +5.7 at FF (sign-off)
     - 0 (12.64%)
     - 0 (drc, routing pass)
     - 152,132 die
     - f6ce368

The runs that decided something have their own records: First placement of both levels, Cluster outline at
5:3, Rotated SRAMs routed alone, Second placement of both levels, Lane clock tree, R0 fallback floorplan and
the first cluster clock tree, First full pass, Lane detailed routing, Cluster congestion, Second full
pass, Third full pass, Fourth full pass, Fifth full pass, Fifth full pass: the cluster's route and sign-off, Sixth full pass, Seventh full pass, Eighth full pass, Ninth full pass, Tenth full pass, Eleventh full pass, Lane clock trims, Thirteenth full pass: repairs and a new layout, and Fourteenth full pass. Timing from the clock tree on is with propagated clocks,
and hold is at SS and FF. The first full pass's timing at global route rests on global-route parasitics, so
it is an estimate.

The pictures ``cluster.png`` and ``lane.png`` beside this table are generated by ``flow/common/picture.tcl``
and ``flow/common/picture.py`` (``make cluster-picture`` and ``make lane-picture``, with ``PICTURE_DB`` set):
``cluster.png`` from the routed cluster of the fourteenth full pass (the same picture as the thirteenth's, whose
placement and wires it keeps) and ``lane.png`` from the routed lane of the twelfth (``final.odb``), with
the standard cells' density in blue.

``signoff.csv`` beside this table is generated: ``signoff run signoff/vpu_lane.toml --record`` wrote it in
the second full pass, with the lane's main figures, which sign-off's ``record`` check compares later runs
against; its rows were last written by the fourteenth full pass's whole runs of both levels (run record "Fourteenth
full pass").

``ir_map_VDD.png`` and ``ir_map_VSS.png`` are generated by ``signoff/scripts/ir_maps.py`` (``make ir-maps``) from
those two runs.
