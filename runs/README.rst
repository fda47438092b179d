Runs
====

Every figure below is at SS (0.63 V, 100 C) in mode ``func`` with 33 ps setup uncertainty and 5% derates
(10% on the typical-only macro views), ideal clocks and placement parasitics, so each is an estimate
until the clock tree and extraction exist. Hold is before any hold repair. The stage reached is that of
the flow in ``flow/``. Overflow is that of global routing and DRC that of the detailed router.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - partition, plan's macro pairs, depth 16
     - ``idir_bank``
     - placement
     - +4.7 ps
     -
     -
     - not run
     - not run
     - 13,747 cells
     - `partition_floorplan.rst`_
   * - partition, tag and presence channels, depth 16
     - ``idir_bank``
     - placement
     - +2.2 ps
     - 0
     - -7.0 ps
     - not run
     - not run
     - core 14,938.6 um2, 13,503 cells
     - `partition_floorplan.rst`_, `scan_enable_repair.rst`_
   * - top, depth 16 partition views
     - ``idir``
     - placement
     - -0.2 ps
     - -0.2 ps
     -
     - not run
     - not run
     - die 394.308 x 206.820 um, 12,805 cells
     -
   * - partition, depth 24, first try
     - ``idir_bank``
     - grid (stopped on PDN-0110)
     -
     -
     -
     -
     -
     - core 15,295.5 um2
     - `pdn_strap_phase.rst`_
   * - partition, depth 24
     - ``idir_bank``
     - placement
     - +1.7 ps
     - 0
     - -8.3 ps
     - not run
     - not run
     - core 15,295.5 um2, 14,412 cells, 53.7%
     - `queue_depth.rst`_
   * - top, depth 24 partition views
     - ``idir``
     - placement
     - +1.8 ps
     - 0
     - +8.0 ps
     - not run
     - not run
     - die 398.412 x 207.900 um, 12,811 cells
     -
   * - partition, depth 24, chains grouped by clock gate
     - ``idir_bank``
     - placement
     - +1.8 ps
     - 0
     -
     - not run
     - not run
     - core 15,295.5 um2, 14,417 cells, 53.7%
     - `partition_clock_tree.rst`_
   * - top on the placed partition's views
     - ``idir``
     - placement
     - +3.4 ps
     - 0
     - +7.2 ps
     - not run
     - not run
     - die 398.412 x 207.900 um, 12,783 cells
     -
   * - partition, depth 24, clock tree and routing (chains not yet grouped)
     - ``idir_bank``
     - detailed route (20 iterations)
     - +1.0 ps at global route
     - 0
     - +8.0 ps at global route
     - 0
     - 4 (7,393 after the first iteration)
     - 2,651 hold buffers at the tree
     - `partition_clock_tree.rst`_, `partition_route.rst`_, `partition_routed_signoff.rst`_ (sign-off
       timing on it: setup +9.1 ps, hold +2.9 ps)
   * - top clock tree on the placed partition's views
     - ``idir``
     - clock tree, stopped (RSZ-0060)
     - -546.4 ps before repair
     -
     - -420.3 ps before repair
     -
     -
     - 3,339 hold buffers, then the buffer limit
     - `top_clock_tree.rst`_

   * - partition, first full pass (earlier clock-tree and routing scripts)
     - ``idir_bank``
     - GDS, views, whole sign-off run
     - +14.5 ps (sign-off, SS)
     - 0
     - +0.7 ps (FF)
     - 0
     - 0
     - 16,791 cells, 2,914.8 um2; 760 hold buffers
     - `partition_full_pass.rst`_, `power_ratio_early.rst`_
   * - top on the first full pass's views, first try
     - ``idir``
     - detailed route, stopped by hand after an hour in the first iteration
     - -2.5 ps at global route
     - -2.5 ps
     - +5.0 ps at global route
     - 0 (23.2% usage)
     - not reached
     - 12,783 placed cells before the tree
     -
   * - top on the second full pass's views
     - ``idir``
     - detailed route, then the ECO stage
     - -6.3 ps (routed, extracted)
     - 
     - +4.9 ps (routed, extracted)
     - 0 (21.3% usage)
     - 2 (pin spacing at the die edge)
     - 306 input and 1,028 output port buffers, 964 hold buffers by the route stage
     - `top_back_end.rst`_
   * - partition, second full pass (committed scripts)
     - ``idir_bank``
     - GDS, views, whole sign-off run
     - +2.5 ps (sign-off, SS)
     - 0
     - +5.5 ps (FF)
     - 0 (18.3% usage)
     - 0
     - 16,393 cells, 2,905.3 um2; 628 hold buffers
     - `partition_full_pass.rst`_

   * - partition, third pass (clock gating, small tree, port budgets)
     - ``idir_bank``
     - GDS, views, whole sign-off run
     - +15.0 ps (sign-off, SS)
     - 0
     - +4.6 ps (SS)
     - 0 (17.2% usage)
     - 0
     - 15,470 cells, 2,672.5 um2; 276 hold buffers
     - `partition_third_pass.rst`_

   * - top on the third pass's views, platform adder map
     - ``idir``
     - global route, detailed route not started
     - -75.9 ps at global route
     -
     - +7.6 ps at global route
     - 0 (22.6% usage)
     - not reached
     - 12,874 placed cells
     - `top_back_end.rst`_
   * - top on the third pass's views, no adder map
     - ``idir``
     - detailed route, then the ECO stage (not ended)
     - +6.7 ps (routed, extracted)
     -
     - -3.7 ps (routed, extracted), 9 endpoints
     - 0 (21.8% usage)
     - 0
     - 12,779 placed cells; 672 and 321 hold buffers at the tree and global route
     - `top_back_end.rst`_
   * - same, ECO stage with one tie cell a load, to GDS; first whole sign-off (SS, TT, FF extracted)
     - ``idir``
     - GDS; SIGNOFF FAIL, 26 checks passed, crossings, slack and clocks failed
     - +6.4 ps in ``func``; -2,403 ps in ``shift`` on the ``rst_n`` bound
     - 0 in ``func``
     - +4.9 ps (FF)
     - 0
     - 0, DRC and LVS pass
     - 18,819 cells, 2,756.6 um2; 371 tie cells and 25 hold buffers from the ECO
     - `top_back_end.rst`_
   * - same, ECO stage with the port-reference margins and the clock slew repair; whole sign-off
     - ``idir``
     - GDS; SIGNOFF PASS, 29 checks
     - +5.9 ps
     - 0
     - +6.8 ps (SS), +9.4 ps (TT), +8.0 ps (FF)
     - 0
     - 0, DRC and LVS pass
     - 18,940 cells, 2,766.7 um2; 371 tie cells, 140 hold buffers and 6 clock buffers from the ECO
     - `top_back_end.rst`_
   * - partition, third pass, ECO stage for the hold margin
     - ``idir_bank``
     - GDS; SIGNOFF PASS, 28 checks
     - +15.6 ps
     - 0
     - +18.2 ps (SS), +4.6 ps (FF)
     - 0
     - 0, DRC and LVS pass
     - 15,492 cells, 2,674.1 um2; 22 hold buffers from the ECO
     - `partition_third_pass.rst`_

   * - partition, fourth pass (tie cells at the floorplan, ECO check of the hold repair)
     - ``idir_bank``
     - GDS, views; SIGNOFF PASS, 28 checks
     - +7.1 ps
     - 0
     - +15.7 ps (SS), +11.1 ps (TT), +8.0 ps (FF)
     - 0
     - 0, DRC and LVS pass
     - 15,728 cells, 2,692.6 um2; 441, 66 and 7 hold buffers at the tree, global route and ECO
     - `closure_fourth_pass.rst`_
   * - top on the third pass's views, tie cells at the floorplan, every register in the tree's balance
     - ``idir``
     - detailed route, then the ECO stage (not ended)
     - +4.9 ps (routed, extracted)
     -
     - +1.7 ps (routed, extracted)
     - 0 (two extra iterations)
     - 0
     - 551 and 173 hold buffers at the tree and global route
     - `closure_fourth_pass.rst`_
   * - top on the fourth pass's views, port registers balanced at their own pins, density 0.45
     - ``idir``
     - global route (stopped in its overflow iterations)
     - -213.2 ps before repair at the tree
     -
     - -65.2 ps before repair at the tree
     - more than 15 extra iterations
     - not reached
     - 3,125 hold buffers at the tree
     - `closure_fourth_pass.rst`_
   * - same, a port register buffered only when 40 ps early, density 0.60 (4 threads)
     - ``idir``
     - global route
     - +8.4 ps after global-route repair (-41.4 ps before)
     -
     - +8.1 ps after global-route repair (-9.0 ps before)
     - 0 (one extra iteration)
     - not reached
     - 458 and 151 hold buffers at the tree and global route
     - `closure_fourth_pass.rst`_

   * - same, 8 threads, through detailed route, the ECO stage (every path's margin raised by the
       reference's 21.3 ps) and the whole sign-off
     - ``idir``
     - GDS; sign-off fails (parasitics, setup, gate-level simulation)
     - -25.7 ps (+4.0 ps routed, before the ECO stage)
     - -197.6 ps
     - +10.6 ps (SS), +9.8 ps (FF) in the flow's report
     - 0 (one extra iteration)
     - 0; sign-off's DRC and LVS pass
     - 21,972 cells, 2,986.3 um2; 458, 151 and 3,604 hold buffers at the tree, global route and ECO
     - `closure_fifth_pass.rst`_

   * - both levels from an empty build folder; the top's port budgets signed per side, and the ECO
       stage's clock-slew buffers taking their neighbours (commits ``f51f7fc`` and ``e2a4b28``)
     - ``idir``
     - GDS; SIGNOFF PASS (29 checks)
     - +2.7 ps at SS in sign-off (+8.4 ps at global route)
     - 0
     - +5.7 ps (FF), +8.1 ps (TT), +13.3 ps (SS) in sign-off
     - 0 (one extra iteration)
     - 0; sign-off's DRC and LVS pass
     - 18,354 cells, 2,722.5 um2; 458, 151 and 29 hold buffers at the tree, global route and ECO
     - `closure_sixth_pass.rst`_

   * - the top's tree and ECO stage balanced to the partitions' mean latency, hold repaired at TT, the
       partitions' early arcs derated in the ECO stage, register-file clocks gated (commits ``369c008`` to
       ``47372ed``)
     - ``idir``
     - GDS; SIGNOFF PASS (29 checks); flat timing passes
     - +1.3 ps at SS in sign-off (+5.7 ps at global route)
     - 0
     - +6.8 ps (FF), +9.2 ps (TT), +11.8 ps (SS) in sign-off
     - 0 (one extra iteration)
     - 0; sign-off's DRC and LVS pass
     - 17,748 cells, 2,679.4 um2; 285 hold buffers at the tree
     - `closure_seventh_pass.rst`_
   * - release 1.0: both levels from a clean checkout by ``make signoff`` (commits ``89c2636`` and
       ``1aac9d1``)
     - both
     - GDS; ``signoff run --release`` passes at both levels (29 and 30 checks); flat timing passes
     - partition +7.1 ps, top +0.7 ps at SS in sign-off
     - 0
     - partition +8.0 ps, top +4.2 ps (FF), +8.2 ps (TT), +10.2 ps (SS) in sign-off
     - 0
     - 0; sign-off's DRC and LVS pass
     - partition the same as its fourth pass; top 17,745 cells, 2,679.1 um2
     - `release_1_0.rst`_
   * - toward release 1.0.1: mirroring in a session of its own, ECO rounds on their own extraction, the die's
       port reference at the top level's registers, pin access rebuilt before each routed database (commits
       ``7a1f3b2`` to ``f862dd9``), from two and three checkouts
     - both
     - partition GDS, ``signoff run --release`` passes (29 checks); top through the tree stage, its route and
       ECO not finished
     - partition +7.1 ps at SS in sign-off
     - 0
     - partition +8.0 ps (FF), +11.1 ps (TT), +15.7 ps (SS) in sign-off
     - 0
     - 0; sign-off's DRC and LVS pass on the partition
     - partition the same figures as release 1.0
     - `release_1_0_1.rst`_
   * - toward release 1.0.1: ECO repair 3 ps above the judged margin, only port paths tightened at the
       partition (commits ``9d949bf`` and ``82e365d``), from two clean clones
     - both
     - partition GDS, ``signoff run --release`` passes (29 checks); top through its route stage, ECO not run
     - partition +7.4 ps at SS in sign-off
     - 0
     - partition +7.8 ps (FF), +11.6 ps (TT), +19.1 ps (SS) in sign-off
     - 0
     - 0; sign-off's DRC and LVS pass on the partition
     - partition one ECO repair round (10 endpoints); every partition stage the same in both clones
     - `release_1_0_1.rst`_

   * - release select by bank and BIST fail bits kept through ``rst_n`` (commit ``99ce56f``), top laid out
       again at ``0066c76`` on the unchanged partition
     - both
     - GDS; partition ``signoff run --release`` passes (29 checks); top's whole run fails ``clocks`` alone
       (port skew 86.8 ps at SS), flat timing passes
     - partition +7.4 ps, top +4.2 ps at SS in sign-off; flat +3.6 ps
     - 0
     - partition +7.8 ps (FF); top +8.2 ps (FF), +9.2 ps (TT), +10.8 ps (SS) in sign-off; flat +7.8 ps (FF)
     - 0
     - 0; sign-off's DRC and LVS pass at both levels
     - top 12,380 cells synthesized, 3,051.8 um2; three ECO rounds
     - `release_select_and_bist_status.rst`_

   * - top's tree balance removes a delay buffer only where no register under it turns early (commit
       ``050897a``), top again from its tree stage on the placement of ``0066c76``
     - ``idir``
     - ECO round 3 (stopped on ``RSZ-0074``); round 2's database finished in a scratch folder and timed by
       sign-off: port skew passes (53.4 ps at SS)
     - -2.6 ps at SS in sign-off, on round 2's database
     - -4.1 ps
     - +8.2 ps (FF), +13.6 ps (TT), +16.9 ps (SS) in sign-off, on round 2's database
     - 0
     - 0 after each ECO route
     - 19,219 cells after round 2 (flow's count); two checkouts gave the same databases from the tree stage
       through ECO round 2
     - `top_port_skew.rst`_

   * - release select by class (commit ``f535d11``), with the tree's 30 ps port threshold and the ECO
       stage's retry on ``RSZ-0074``; top laid out from synthesis at ``e91c565``
     - ``idir``
     - ECO round 1 (stopped in its detailed route at 15,404 violations)
     - +4.4 ps at global route, after repair
     - 0
     - +8.1 ps at global route, after repair
     - 0
     - 1 after the route's twentieth iteration, in the ownership table's clock-gate row
     - 14,729 cells synthesized; two checkouts the same through the route stage
     - `release_select_classes.rst`_

   * - the same RTL on the flow of ``01d7349`` (one site of placement padding, clock slew mended in the
       tree stage); top laid out from the synthesis of ``e91c565``
     - ``idir``
     - ECO round 1 (stopped in its setup repair on ``RSZ-0074``)
     - +2.2 ps at global route, after repair
     - 0
     - +8.1 ps at global route, after repair
     - 0
     - 2 after the route's twentieth iteration, in the ownership table's clock-gate row
     - 14,729 cells synthesized; two checkouts the same through the global route
     - `release_select_classes.rst`_

   * - the same RTL on the flow of ``b0cda87`` (small gated trees cut to their root buffer, late port
       branches moved up their clock path, port spread checked in the ECO stage); top laid out from the
       synthesis of ``e91c565`` on a new build machine
     - ``idir``
     - ECO round 3 (stopped on ``GRT-0116`` after its setup repair)
     - -83.1 ps on round 2's extraction (-68.4 ps on the route's)
     - -1,685.8 ps (start TNS of round 3's setup repair)
     - +8.3 ps (FF) on round 2's extraction
     - 0
     - 0 after the route's ninth iteration and after each of two ECO routes
     - 14,729 cells synthesized; the partition rebuilt at another path gave the same databases
     - `release_select_classes.rst`_

.. _closure_fifth_pass.rst: closure_fifth_pass.rst
.. _closure_sixth_pass.rst: closure_sixth_pass.rst
.. _closure_seventh_pass.rst: closure_seventh_pass.rst
.. _release_1_0.rst: release_1_0.rst
.. _release_1_0_1.rst: release_1_0_1.rst
.. _release_select_and_bist_status.rst: release_select_and_bist_status.rst
.. _top_port_skew.rst: top_port_skew.rst
.. _release_select_classes.rst: release_select_classes.rst
.. _partition_floorplan.rst: partition_floorplan.rst
.. _closure_fourth_pass.rst: closure_fourth_pass.rst
.. _partition_third_pass.rst: partition_third_pass.rst
.. _partition_full_pass.rst: partition_full_pass.rst
.. _power_ratio_early.rst: power_ratio_early.rst
.. _top_back_end.rst: top_back_end.rst
.. _four_state_reset.rst: four_state_reset.rst
.. _scan_enable_repair.rst: scan_enable_repair.rst
.. _pdn_strap_phase.rst: pdn_strap_phase.rst
.. _queue_depth.rst: queue_depth.rst
.. _partition_clock_tree.rst: partition_clock_tree.rst
.. _top_clock_tree.rst: top_clock_tree.rst
.. _partition_route.rst: partition_route.rst
.. _partition_routed_signoff.rst: partition_routed_signoff.rst

Layout pictures: ``idir_placed.png`` (placement, depth 24), ``idir_bank_placed.png`` and
``idir_bank_routed.png`` (the partition's fourth pass, placed and routed, the same layout as its build at
``e2a4b28``), ``ir_idir_bank_VDD.png`` and
``ir_idir_bank_VSS.png`` (its static IR drop at full load), ``idir_routed.png`` and ``idir_small.png`` (the top of
``0066c76`` after its ECO stage), ``idir_route_e91c565.png`` and ``idir_route_01d7349.png`` (the top's first and second layouts of the
current RTL after their route stages, drawn by ``flow/scripts/image.tcl`` with ``IMAGE_DB`` set to
``5_route.odb``), ``idir_route_b0cda87.png`` (its third layout after ECO round 2, ``IMAGE_DB`` set to
``5_eco_2.odb``), ``idir_placed_34d5100.png`` and ``idir_congestion_34d5100.png`` (that layout's placement
and global-route congestion), ``idir_congestion.png`` (the
global-route usage of ``0066c76``), ``ir_idir_VDD.png``
and ``ir_idir_VSS.png`` (the static IR drop of release 1.0's top at full load, from the release's
sign-off run). The top's outline in the two depth-24 placement
rows was first given as 394.308 x 206.820 um. The floorplan rule on the depth-24 partition (158.652 x
99.900 um) gives 398.412 x 207.900 um, a spine of 81.108 um and a channel of 8.100 um, as the floorplan log
of the later runs shows. The unknown control outputs of the netlist four-state run are traced in
`four_state_reset.rst`_.
Function, coverage and mutant runs are in `function.rst`_.

.. _function.rst: function.rst
