Run table
=========

One row per flow run that decided something. Timing is at the slow corner
(setup) and the fast corner (hold), in ns, from the flow's reports up to r05
and from the sign-off command from r06 on. Overflow is global-route overflow,
DRC the router's violation count, area the standard-cell area (fill and decap
aside) in um2 with the utilization by the plan's formula. A dash is a figure
that the run did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - revision
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area, utilization
     - record
   * - r01
     - base
     - 458b451
     - detailed placement
     - -3.964
     - -3423
     - -
     - -
     - -
     - 44,466
     - 54.2 %
     - ``r01_first_placement.rst``
   * - r01
     - final
     - 458b451
     - detailed placement
     - -4.659
     - -5188
     - -
     - -
     - -
     - 46,719
     - 55.9 %
     - ``r01_first_placement.rst``
   * - r02
     - base
     - intermediate
     - global route (stopped)
     - -4.044
     - -4460
     - -0.051
     - 0
     - -
     - 49,036
     - -
     - ``r02_clock_tree_trial.rst``
   * - r03
     - base
     - 4ab352b
     - GDS, detailed route bounded to one pass
     - -1.955
     - -1335
     - -0.001
     - 0
     - 19,677
     - 42,137
     - 796,304 um2, 52.9 %
     - ``r03_first_routed_pass.rst``
   * - r03
     - final
     - 4ab352b
     - GDS, detailed route bounded to one pass
     - -2.071
     - -2324
     - -0.047
     - 0
     - 22,239
     - 44,874
     - 829,328 um2, 55.1 %
     - ``r03_first_routed_pass.rst``
   * - r04
     - base
     - 965eab4
     - GDS, detailed route bounded to one pass
     - -1.935
     - -644
     - -0.016
     - 0
     - 20,508
     - 41,873
     - 776,632 um2, 51.6 %
     - ``r04_committed_rtl_to_detailed_route.rst``
   * - r04
     - final
     - 965eab4
     - GDS, detailed route bounded to one pass
     - -1.210
     - -490
     - -0.004
     - 0
     - 21,776
     - 44,024
     - 798,147 um2, 53.1 %
     - ``r04_committed_rtl_to_detailed_route.rst``
   * - r05
     - base
     - b69b893
     - GDS, detailed route to zero violations
     - -4.992
     - -2302
     - -0.225
     - 0
     - 0
     - 42,459
     - 788,604 um2, 52.4 %
     - ``r05_routing_adjustments_and_gate_copies.rst``
   * - r05
     - final
     - b69b893
     - GDS, detailed route to zero violations; sign-off whole
     - -2.857
     - -800
     - -0.342
     - 0
     - 0
     - 44,553
     - 807,802 um2, 53.7 %
     - ``r05_routing_adjustments_and_gate_copies.rst``
   * - r06
     - base
     - 79a8417
     - GDS; sign-off whole
     - -2.722
     - -1785
     - -0.015
     - 0
     - 0
     - 44,230
     - 822,408 um2, 54.7 %
     - ``r06_clean_route_and_whole_signoff.rst``
   * - r06
     - base, repaired
     - 2c52378
     - repair stage, GDS; sign-off whole
     - -1.443
     - -605
     - 0.027
     - 0
     - 0
     - 44,509
     - 826,523 um2, 54.9 %
     - ``r06_clean_route_and_whole_signoff.rst``
   * - r06
     - final
     - 8527559
     - GDS; sign-off whole; repair stage failed
     - -4.997
     - -2980
     - -0.087
     - 0
     - 0
     - 46,760
     - 850,001 um2, 56.5 %
     - ``r06_clean_route_and_whole_signoff.rst``
   * - r07
     - base, repaired
     - 3861b69
     - repair stage, GDS; sign-off whole
     - -1.711
     - -1116
     - 0.034
     - 0
     - 0
     - 44,540
     - 805,423 um2, 50.9 %
     - ``r07_outline_and_two_repair_rounds.rst``
   * - r07
     - final, repaired
     - 3861b69
     - repair stage, GDS; sign-off whole
     - -2.191
     - -804
     - 0.027
     - 0
     - 0
     - 47,967
     - 852,603 um2, 53.8 %
     - ``r07_outline_and_two_repair_rounds.rst``
   * - r07
     - base, second round
     - 1885c2d
     - second repair round, GDS; sign-off timing only (dropped)
     - -3.519
     - -2104
     - -
     - 0
     - 0
     - -
     - -
     - ``r07_outline_and_two_repair_rounds.rst``
   * - r07
     - base, repair trial
     - d567341
     - repair on every endpoint, GDS; sign-off slack, electrical, clocks
     - -1.098
     - -175
     - 0.025
     - 0
     - 0
     - -
     - -
     - ``r07_outline_and_two_repair_rounds.rst``
   * - r07
     - final, repair trial
     - e6d075b
     - repair on every endpoint, GDS; sign-off slack, electrical, clocks
     - -1.217
     - -158
     - 0.027
     - 0
     - 0
     - -
     - -
     - ``r07_outline_and_two_repair_rounds.rst``
   * - r08b
     - base
     - 1d74958
     - global route (calibrated wire model)
     - -0.683
     - -
     - 0.030
     - 0
     - -
     - -
     - -
     - ``r08_wire_model_transition_and_skew.rst``
   * - r08b
     - final
     - 1d74958
     - global route (calibrated wire model)
     - -0.265
     - -
     - 0.030
     - 0
     - -
     - -
     - -
     - ``r08_wire_model_transition_and_skew.rst``
   * - r08d
     - base
     - 7e4c69d
     - repaired GDS; sign-off slack, electrical, clocks
     - -0.338
     - -1.7
     - 0.031
     - 0
     - 0
     - -
     - -
     - ``r08_wire_model_transition_and_skew.rst``
   * - r08d
     - final
     - 7e4c69d
     - repaired GDS; sign-off slack, electrical, clocks
     - -0.096
     - -0.26
     - 0.030
     - 0
     - 0
     - -
     - -
     - ``r08_wire_model_transition_and_skew.rst``
   * - r09
     - base
     - 1c98506
     - closing run: GDS, repair, whole sign-off (OPEN), views, own checks
     - +0.106
     - 0
     - -0.007
     - 0
     - 0
     - 48,625
     - 879,959 um2, 55.0 %
     - ``r09_closing_run.rst``
   * - r09
     - final
     - 1c98506
     - stopped at global route (GRT-0116 after the repair)
     - -
     - -
     - -
     - congested
     - -
     - -
     - -
     - ``r09_closing_run.rst``
   * - r09
     - base, eco_fix
     - e07378c
     - last-violation round, GDS; whole sign-off from 277d777: PASS
     - +0.106
     - 0
     - +0.008
     - 0
     - 0
     - 48,657
     - 880,405 um2, 55.0 %
     - ``r09_closing_run.rst``
   * - r10t
     - final
     - 4858b12
     - global route at placement density 0.55 (trial)
     - -0.063
     - -0.1
     - 0.030
     - 0
     - -
     - -
     - -
     - ``r09_closing_run.rst``
   * - r10
     - base
     - 0db95eb
     - closing run, GDS, last-violation round; sign-off FAIL (crossings, slack, electrical; 25 passed)
     - -0.046
     - -0.12
     - +0.028
     - 0
     - 0
     - -
     - 881,470 um2, 55.7 %
     - ``r10_first_full_closing_run.rst``
   * - r10
     - final
     - 0db95eb
     - closing run at density 0.55, GDS, last-violation round; slack passes, electrical (pclk fanout) and crossings fail
     - pass
     - 0
     - pass
     - 0
     - -
     - -
     - 937,660 um2, 59.2 %
     - ``r10_first_full_closing_run.rst``
   * - r11
     - both
     - 74901d1
     - closing run through the repair (register-tree step, 0.05 ns margin); stopped after the base's sign-off found test_mode broken in the netlist (structure)
     - -
     - -
     - -
     - 0
     - 0
     - -
     - -
     - ``r11_closing_run.rst``
   * - r11b
     - base
     - acde49d
     - last-violation round, sign-off, views, own checks on r11's databases: SIGNOFF PASS (28 passed)
     - +0.080
     - 0
     - +0.030
     - 0
     - 0
     - 48,862
     - 880,572 um2, 55.6 %
     - ``r11_closing_run.rst``
   * - r11b
     - final
     - acde49d
     - repair, last-violation round, sign-off, views, own checks on r11's routed database: SIGNOFF FAIL on one DRC marker (M2.b; 27 passed)
     - +0.085
     - 0
     - +0.025
     - 0
     - 1 (sign-off)
     - 53,282
     - 936,521 um2, 59.1 %
     - ``r11_closing_run.rst``
   * - r11c
     - final
     - a8d6354
     - DRC marker round on r11b's closing database (119 nets routed again), whole sign-off: SIGNOFF PASS (28 passed)
     - +0.085
     - 0
     - +0.025
     - 0
     - 0
     - 53,282
     - 936,521 um2, 59.1 %
     - ``r11_closing_run.rst``
   * - r12
     - base
     - 8af9739
     - ``make signoff`` from a clean checkout, one command: flow, repair, last-violation round, DRC marker round (sign-off DRC clean, eco_fix kept), sign-off, views, own checks: SIGNOFF PASS (28 passed); ``--release``: 30 passed
     - +0.080
     - 0
     - +0.030
     - 0
     - 0
     - 48,862
     - 880,572 um2, 55.6 %
     - ``r12_release_candidate_run.rst``
   * - r12
     - final
     - 8af9739
     - same command: flow, repair, last-violation round, DRC marker round (one M2.b marker); stopped by a full disk while the marker round wrote its database
     - -
     - -
     - -
     - 0
     - 1 (sign-off)
     - -
     - -
     - ``r12_release_candidate_run.rst``
   * - r12b
     - final
     - 8af9739
     - the remaining steps of r12 on its build: marker round (119 nets routed again), sign-off, views, own checks, revision comparison: SIGNOFF PASS (28 passed); ``--release``: 30 passed
     - +0.085
     - 0
     - +0.025
     - 0
     - 0
     - 53,282
     - 936,521 um2, 59.1 %
     - ``r12_release_candidate_run.rst``
   * - r13
     - base
     - 2d101ed
     - release run: ``make signoff`` from a clean checkout as one command (MAKE SIGNOFF PASSED, 228 min): flow, repair, last-violation round, DRC marker round (clean), sign-off, views, own checks: SIGNOFF PASS (28 passed); ``--release``: 30 passed
     - +0.080
     - 0
     - +0.030
     - 0
     - 0
     - 48,862
     - 880,572 um2, 55.6 %
     - ``r13_release_run.rst``
   * - r13
     - final
     - 2d101ed
     - same command: flow, repair, last-violation round, DRC marker round (one M2.b marker, 119 nets routed again), sign-off, views, own checks, revision comparison: SIGNOFF PASS (28 passed); ``--release``: 30 passed
     - +0.085
     - 0
     - +0.025
     - 0
     - 0
     - 53,282
     - 936,521 um2, 59.1 %
     - ``r13_release_run.rst``
   * - r14p
     - base
     - cd2314a with GPL_KEEP_OVERFLOW = 0 (trial)
     - placement only, timing-driven placement without kept repair buffers (GPL_KEEP_OVERFLOW = 0): larger, rejected
     - -
     - -
     - -
     - -
     - -
     - 42,357
     - 749,015 um2 after placement repair (r13: 732,600)
     - ``r14_area_recovery.rst``
   * - r14t
     - base
     - cd2314a with CTS_BUF_LIST (t1), 188bf74 (t5)
     - tree stage only, on r13's placement: t1 (builder on sg13g2_buf_8) and t5 (one sg13g2_buf_4 under each gate, free-register root trimmed)
     - -0.673 (t1), -0.615 (t5)
     - -
     - +0.030
     - -
     - -
     - 46,747 (t1), 46,143 (t5)
     - 823,723 (t1), 803,209 um2 (t5) after the tree (r13: 867,806)
     - ``r14_area_recovery.rst``
   * - r14t
     - final
     - cd2314a with CTS_BUF_LIST (t1), 188bf74 (t5)
     - tree stage only, t1 and t5 as above
     - -0.545 (t5)
     - -
     - +0.026
     - -
     - -
     - 50,548 (t1), 50,428 (t5)
     - 868,083 (t1), 854,700 um2 (t5) after the tree (r13: 926,574)
     - ``r14_area_recovery.rst``
   * - r14
     - base
     - 188bf74
     - ``make signoff``: stopped in the repair after global route (GRT-0183, router fault on one buffered net)
     - -
     - -
     - -
     - 0 before repair
     - -
     - -
     - -
     - ``r14_area_recovery.rst``
   * - r14
     - final
     - 188bf74
     - same command: global route and detailed route; stopped before the repair round (setup +0.098, hold +0.007 ns on the sign-off extraction)
     - -0.002 (global route)
     - -
     - +0.030 (global route)
     - 0
     - -
     - -
     - -
     - ``r14_area_recovery.rst``
   * - r14g
     - base
     - 188bf74 with PLACE_DENSITY = 0.55 (trial)
     - placement density 0.55 from r14's floorplan through global route: no fault
     - +0.003 (global route)
     - -
     - +0.031
     - 0
     - -
     - -
     - 795,948 um2 after the tree, 50.3 %
     - ``r14_area_recovery.rst``
   * - r15
     - base
     - 94359d2
     - ``make signoff`` from a clean checkout: flow, repair, last-violation round, DRC marker round (clean), sign-off: SIGNOFF PASS (28 passed); ``--release`` on the closing database: 29 passed, FAIL ``record`` against 1.0's stored figures, then with r15's recorded figures SIGNOFF PASS (30 passed)
     - +0.141
     - 0
     - +0.028
     - 0
     - 0
     - 47,485
     - 811,576 um2, 51.2 %
     - ``r15_release_candidate_run.rst``
   * - r15
     - final
     - 94359d2
     - same command: routed with no violation; the repair round stopped on DRT-1231 at ``code_b2``'s A_CLK (fixed in ``b9537b9``, trial ed2 routed to 0)
     - +0.098 (flow on extraction, before repair)
     - -
     - +0.007 (same)
     - 0
     - 0
     - -
     - 871,262 um2, 55.0 % (routed, before repair)
     - ``r15_release_candidate_run.rst``
   * - r16
     - base
     - a9f7eaa
     - ``make signoff`` from a clean checkout: routed database the same files as r15's; repair, last-violation round, DRC marker round (clean), sign-off: SIGNOFF PASS (28 passed); ``--release`` on the closing database: SIGNOFF PASS (30 passed)
     - +0.141
     - 0
     - +0.028
     - 0
     - 0
     - 47,485
     - 811,576 um2, 51.2 %
     - ``r16_release_run.rst``
   * - r16
     - final
     - a9f7eaa
     - same command: repair round routed to 0 violations, last-violation round, DRC marker round (clean), sign-off: SIGNOFF FAIL on ``electrical`` (6 pins at up to 1.055 ns behind a ``sg13g2_buf_1``); ``--release``: 29 passed, FAIL ``electrical``
     - +0.008
     - 0
     - +0.031
     - 0
     - 0
     - 52,580
     - 872,093 um2, 55.1 %
     - ``r16_release_run.rst``
   * - t16
     - base
     - 2bb8fd3 (trial)
     - last-violation round with weak drivers sized up (1) on a copy of r16's repaired database, DRC marker round (clean); ``--release`` on its result: SIGNOFF PASS (30 passed)
     - +0.141
     - 0
     - +0.028
     - -
     - 0
     - -
     - 811,540 um2, 51.2 %
     - ``r16_release_run.rst``
   * - t16
     - final
     - 2bb8fd3 (trial)
     - same round (4 drivers sized up, 2 far-end loads moved instead of 17), DRC marker round (clean); ``--release`` on its result: SIGNOFF PASS (30 passed)
     - +0.090
     - 0
     - +0.031
     - -
     - 0
     - -
     - 871,910 um2, 55.1 %
     - ``r16_release_run.rst``
   * - t17
     - base
     - c61c585 (trial)
     - last-violation round with the SRAM branch trim on a copy of r16's repaired database: the repair round's pad behind ``clk_sram_root`` taken out (offset 0.682 to 0.860 ns in the round, 0.831 ns in the clock report); ``--only parasitics,electrical,slack,clocks``: 4 passed; DRC marker round stopped unfinished
     - +0.141
     - 0
     - +0.028
     - -
     - -
     - -
     - -
     - ``r18_release_run.rst``
   * - t17
     - final
     - c61c585 (trial)
     - same round: offset 0.840 ns, branch left as it was; ``--only parasitics,electrical,slack,clocks``: 4 passed; DRC marker round stopped unfinished
     - +0.090
     - 0
     - +0.031
     - -
     - -
     - -
     - -
     - ``r18_release_run.rst``
   * - r18
     - base
     - c61c585
     - release 1.1: ``make signoff`` from a clean checkout (MAKE SIGNOFF PASSED, 174 min): routed database the same files as r16's; repair, last-violation round (SRAM branch 0.831 ns), DRC marker round (clean), sign-off: SIGNOFF PASS (28 passed); ``--release`` on the closing database: SIGNOFF PASS (30 passed)
     - +0.141
     - 0
     - +0.028
     - 0
     - 0
     - 47,481
     - 811,525 um2, 51.2 %
     - ``r18_release_run.rst``
   * - r18
     - final
     - c61c585
     - release 1.1: same command, last-violation round (4 weak drivers sized up), DRC marker round (clean), sign-off: SIGNOFF PASS (28 passed); ``--release`` on the closing database: SIGNOFF PASS (30 passed)
     - +0.090
     - 0
     - +0.031
     - 0
     - 0
     - 52,566
     - 871,906 um2, 55.1 %
     - ``r18_release_run.rst``
   * - r19
     - base
     - a2db1c3 (ECO targets on r18's closing database)
     - ECO 1: patched synthesis, bounds from the cones (282 / 272 / 771), ECO stage (15 gates and one diode, 50 nets routed again, no cell moved), DRC marker round (clean), sign-off of ``melrose_base_eco1``: SIGNOFF PASS (30 passed); ``--release``: SIGNOFF PASS (31 passed)
     - +0.141
     - 0
     - +0.028
     - -
     - 0
     - 47,497
     - 811,685 um2, 51.3 %
     - ``r19_eco1.rst``
   * - r19
     - final
     - 2f36ece (ECO targets on r18's closing database; a2db1c3 changes the stage for the base only)
     - ECO 1: patched synthesis, bounds from the cones (291 / 281 / 789), ECO stage (14 gates, 50 nets routed again, no cell moved), DRC marker round (clean), sign-off of ``melrose_final_eco1``: SIGNOFF PASS (30 passed); ``--release``: SIGNOFF PASS (31 passed)
     - +0.090
     - 0
     - +0.031
     - -
     - 0
     - 52,580
     - 872,053 um2, 55.1 %
     - ``r19_eco1.rst``
   * - r20
     - base
     - cd978a1
     - release 1.2, release 1.1 part: ``make signoff`` from a clean checkout (MAKE SIGNOFF PASSED, 333 min): closing database the same file as r18's, views equal to release 1.1's manifest (16 of 16), sign-off with the lock compared: SIGNOFF PASS (29 passed)
     - +0.141
     - 0
     - +0.028
     - 0
     - 0
     - 47,481
     - 811,525 um2, 51.2 %
     - ``r20_release_1.2.rst``
   * - r20
     - final
     - cd978a1
     - release 1.2, release 1.1 part: same command, closing database the same file as r18's, views equal to release 1.1's manifest (16 of 16), sign-off: SIGNOFF PASS (29 passed)
     - +0.090
     - 0
     - +0.031
     - 0
     - 0
     - 52,566
     - 871,906 um2, 55.1 %
     - ``r20_release_1.2.rst``
   * - r20
     - base ECO 1
     - cd978a1
     - release 1.2: same command, ECO 1 (database the same file as r19's: 15 gates and one diode, 50 nets routed again, no cell moved), DRC marker round (deck clean, ``eco1_drc`` is ``eco1``), sign-off of ``melrose_base_eco1``: SIGNOFF PASS (30 passed); ``--release``: SIGNOFF PASS (31 passed)
     - +0.141
     - 0
     - +0.028
     - -
     - 0
     - 47,497
     - 811,685 um2, 51.3 %
     - ``r20_release_1.2.rst``
   * - r20
     - final ECO 1
     - cd978a1
     - release 1.2: same command, ECO 1 (database the same file as r19's: 14 gates, 50 nets routed again, no cell moved), DRC marker round (deck clean, ``eco1_drc`` is ``eco1``), sign-off of ``melrose_final_eco1``: SIGNOFF PASS (30 passed); ``--release``: SIGNOFF PASS (31 passed)
     - +0.090
     - 0
     - +0.031
     - -
     - 0
     - 52,580
     - 872,053 um2, 55.1 %
     - ``r20_release_1.2.rst``
   * - r21
     - base
     - 536eeaf
     - release 1.3 trial 3 of the clock tree on placement (merged sources, placement stopped at an overflow of 0.19): 42 regions, top tree of 11 stages, tap balance, no leaf pad, ``clk`` spread 0.236 ns, 99 spare groups; figures of the flow at the end of the clock tree stage
     - -1.000
     - -
     - +0.031
     - -
     - -
     - 47,227
     - 812,416 um2, 51.3 %
     - ``r21_clock_tree_trials.rst``
   * - r21
     - final
     - 536eeaf
     - release 1.3 trial 3 of the clock tree on placement: 44 regions, top tree of 12 stages, tap balance, no leaf pad, ``clk`` spread 0.267 ns, 99 spare groups; figures of the flow at the end of the clock tree stage
     - -0.505
     - -
     - +0.036
     - -
     - -
     - 50,954
     - 856,856 um2, 54.1 %
     - ``r21_clock_tree_trials.rst``
   * - r22
     - base
     - 834043b
     - release 1.2.1: ECO 2 on release 1.2's rebuilt closing database (``make signoff`` on a clean checkout); 151 cells added, 2 removed, 360 nets routed again; sign-off 30 passed, record failed on the excepted endpoints, then ``--release`` after recording them
     - +0.149
     - 0
     - +0.028
     - -
     - 0
     - 151 added
     - 813,325 um2, 51.4 %
     - ``r22_release_1.2.1.rst``
   * - r22
     - final
     - 834043b
     - release 1.2.1: ECO 2 on release 1.2's rebuilt closing database; 152 cells added, 2 removed, 364 nets routed again; sign-off as the base
     - +0.121
     - 0
     - +0.031
     - -
     - 0
     - 152 added
     - 873,688 um2, 55.2 %
     - ``r22_release_1.2.1.rst``
   * - r23
     - base
     - 11605f3
     - synthesis of ECO 2's patched copy; ``signoff run --early`` on it fails ``exceptions`` on the two scan port false paths (the ``tool:`` row tried again)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r23_early_tool_retry.txt``
   * - r24
     - base
     - 11605f3
     - release 1.2.1 signed off: ``make signoff`` on a clean checkout ended with ``MAKE SIGNOFF PASSED``; ECO 2 as in r22 (151 cells added, 2 removed); sign-off 31 passed
     - +0.149
     - 0
     - +0.028
     - -
     - 0
     - 151 added
     - 813,325 um2, 51.4 %
     - ``r24_release_1.2.1_signoff.rst``
   * - r24
     - final
     - 11605f3
     - release 1.2.1 signed off, as the base (152 cells added, 2 removed); sign-off 31 passed
     - +0.121
     - 0
     - +0.031
     - -
     - 0
     - 152 added
     - 873,688 um2, 55.2 %
     - ``r24_release_1.2.1_signoff.rst``
   * - r25
     - base
     - 0a8ba50, 64de860, 80654a3
     - main line's ``make signoff``: global route stopped with one Metal5 overflow at 0a8ba50 (GRT-0116); from global route again at 64de860 with no Metal5 held back: no overflow, detailed route clean, repair round passed its resizer steps; stopped at the last-violation round, whose extraction reads 54 nets open (the spare tie net and 53 of the top ``clk`` tree)
     - -0.041 (global route, flow estimate)
     - -
     - -
     - 0
     - 0
     - -
     - -
     - ``r25_main_signoff.rst``
   * - r25
     - final
     - 0a8ba50, 80654a3
     - main line's ``make signoff``: detailed route clean, repair round passed its resizer steps (its own view +0.179 ns setup); stopped at the last-violation round, whose extraction reads 54 nets of the top ``clk`` tree open, their Metal5 trunks lost in the repair round's routing
     - +0.005 (global route, flow estimate)
     - -
     - -
     - 0
     - 0
     - -
     - -
     - ``r25_main_signoff.rst``
   * - r26
     - base
     - 904d3d8
     - main line's ``make signoff`` from r25's routed database: top tree nets routed again in each post-route round, no open net after either round; DRC marker round clean; sign-off 27 passed, failed ``slack`` and ``electrical`` (38 pins over at slow, worst 1.477 ns behind ``test_mode``'s port driver); trial of the last-violation round with ``b99844e``: ``electrical`` passed, setup -0.114
     - -0.113
     - -0.113
     - +0.020
     - -
     - 0
     - -
     - 829,230 um2, 52.4 %
     - ``r26_main_signoff.rst``
   * - r26
     - final
     - 904d3d8
     - as the base; sign-off 28 passed, failed ``electrical`` (135 pins over at slow, worst 2.146 ns); trial with ``b99844e``: ``parasitics``, ``electrical`` and ``slack`` passed (setup +0.180, hold +0.032)
     - +0.165
     - 0
     - +0.032
     - -
     - 0
     - -
     - 864,173 um2, 54.6 %
     - ``r26_main_signoff.rst``
   * - r27
     - base
     - 54f0ffc, a346c97
     - main line's ``make signoff``: stages up to the GDS from a clean checkout of ``54f0ffc``, the rest on ``a346c97``, whose post-route rounds read the flow's wire model; repair round's result at -0.059 on the extraction, one last-violation round to +0.045 at sign-off (parasitics, electrical, slack passed); DRC clean at sign-off; SIGNOFF PASS (29 passed), own checks, hand-off read-back, revision comparison, MAKE SIGNOFF PASSED
     - +0.045
     - 0
     - +0.015
     - 0
     - 0
     - -
     - 829,669 um2, 52.4 %
     - ``r27_main_signoff.rst``
   * - r27
     - final
     - 54f0ffc, a346c97
     - as the base; repair round's result at +0.166 on the extraction, one last-violation round (+0.165 at sign-off); SIGNOFF PASS (29 passed)
     - +0.165
     - 0
     - +0.031
     - 0
     - 0
     - -
     - 864,315 um2, 54.6 %
     - ``r27_main_signoff.rst``
   * - r28
     - base
     - 84ad2b3
     - main line's ``make signoff`` from a clean checkout, in one command, with the memory check (46 GiB available, 44 needed); repair round's result at -0.059 on the extraction, one last-violation round(s) (parasitics, electrical, slack passed); DRC clean at sign-off; SIGNOFF PASS (29 passed), own checks, hand-off read-back, revision comparison, MAKE SIGNOFF PASSED in 320 minutes; run peak 32.45 GiB
     - +0.045
     - 0
     - +0.015
     - 0
     - 0
     - -
     - 829,669 um2, 52.4 %
     - ``r28_main_signoff.rst``
   * - r28
     - final
     - 84ad2b3
     - as the base; one last-violation round(s); SIGNOFF PASS (29 passed)
     - +0.165
     - 0
     - +0.031
     - 0
     - 0
     - -
     - 864,315 um2, 54.6 %
     - ``r28_main_signoff.rst``
