Runs
====

Timing is at the slow corner with the derates and uncertainty of the
constraints, on estimated wires and ideal clocks until a level has a clock
tree. Cells and cell area count a level's own standard cells, without taps,
macros or partitions. Overflow is that of the last global placement.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC count
     - cell area um2
     - cells
   * - :doc:`channel_group_views`, source database
     - channel_group
     - placed, views written
     - 79.9
     - 0
     - 10.8
     - 0.099
     - not routed
     - 3,953
     - 26,343
   * - :doc:`propagation_emulator_placement`, before
     - propagation_emulator
     - placed
     - -37.8
     - -117.8
     - -4.9
     - 0.049
     - not routed
     - 1,885
     - 14,663
   * - :doc:`propagation_emulator_placement`, hub grown
     - propagation_emulator
     - placed
     - -93.6
     - -127.1
     - -3.9
     - 0.050
     - not routed
     - 1,855
     - 14,592
   * - :doc:`propagation_emulator_placement`, timing repair
     - propagation_emulator
     - placed, 106 slew misses
     - 158.3
     - 0
     - -3.9
     - 0.050
     - not routed
     - 1,804
     - 13,737
   * - :doc:`propagation_emulator_placement`, final flow
     - propagation_emulator
     - placed
     - 158.3
     - 0
     - -3.9
     - 0.050
     - not routed
     - 1,816
     - 13,872
   * - :doc:`propagation_emulator_placement`, without hub growth
     - propagation_emulator
     - placed
     - 126.5
     - 0
     - -4.7
     - 0.049
     - not routed
     - 1,830
     - 14,202
   * - :doc:`channel_group_macro_clocks`, a buffer for each macro pin
     - channel_group
     - global route, 6 clock slew misses
     - 34.6
     - 0
     - 6.6 (FF)
     - 0 (global route)
     - not routed
     - 4,205
     - 29,141
   * - :doc:`channel_group_pin_access`, before
     - channel_group
     - detailed route
     - 34.6
     - 0
     - 6.6 (FF)
     - 0 (global route)
     - 262
     - 4,205
     - 29,141
   * - :doc:`channel_group_trunk_layers`, before
     - channel_group
     - final, 26 um of trunk off M5/M6
     - 49.9
     - 0
     - 5.8 (FF)
     - 0 (global route)
     - 0
     - 4,204
     - 29,165
   * - :doc:`channel_group_final`, clock tree
     - channel_group
     - clock tree, repaired
     - 46.9
     - 0
     - 5.2 (FF)
     - not routed
     - not routed
     - 4,171
     - 28,795
   * - :doc:`channel_group_final`, global route
     - channel_group
     - global route, repaired
     - 42.0
     - 0
     - 6.5 (FF)
     - 0 (global route)
     - not routed
     - 4,204
     - 29,161
   * - :doc:`channel_group_final`, final
     - channel_group
     - final, extracted; sign-off timing passed
     - 49.8 (sign-off 57.4)
     - 0
     - 5.6 (FF; sign-off 6.0)
     - 0 (global route)
     - 0
     - 4,204
     - 29,161
   * - :doc:`channel_group_signoff_1`
     - channel_group
     - routed, whole sign-off
     - 57.4
     - 0
     - 6.0
     - 0
     - 0
     - 4,204
     - 29,161
   * - :doc:`propagation_emulator_clock_tree`, final tree
     - propagation_emulator
     - clock tree, repaired
     - 72.6
     - 0
     - 5.2 (FF and SS)
     - not routed
     - not routed
     - 2,062
     - 16,453
   * - :doc:`propagation_emulator_final`, first
     - propagation_emulator
     - final; sign-off slack and electrical failed
     - 36.0 (sign-off 39.8)
     - 0
     - 4.5 (sign-off 4.6, FF)
     - 0 (global route)
     - 0
     - 2,184
     - 18,247
   * - :doc:`propagation_emulator_final`, port buffers
     - propagation_emulator
     - final; sign-off timing passed
     - 36.4 (sign-off 94.8)
     - 0
     - 4.9 (sign-off 0.9, FF)
     - 0 (global route)
     - 0
     - 2,186
     - 18,025
   * - :doc:`propagation_emulator_final`, final
     - propagation_emulator
     - final, extracted; sign-off timing passed
     - 38.6 (sign-off 91.7)
     - 0
     - 15.1 (sign-off 13.4, FF)
     - 0 (global route)
     - 0
     - 2,270
     - 19,012
   * - :doc:`channel_group_signoff_2`
     - channel_group
     - routed, SIGNOFF PASS
     - 57.4
     - 0
     - 6.0
     - 0
     - 0
     - 4,204
     - 29,161
   * - :doc:`propagation_emulator_signoff_2`
     - propagation_emulator
     - routed, whole sign-off (cut short)
     - 110.5 (flow)
     - 0
     - 16.9 (flow)
     - 0
     - 0
     - not read
     - not read
   * - :doc:`propagation_emulator_eco`
     - propagation_emulator
     - routed, slew ECO; electrical passed
     - 110.5 (flow)
     - 0
     - 16.9 (flow)
     - 0
     - 0
     - 2,209
     - 18,408
   * - :doc:`propagation_emulator_ir_pieces`
     - propagation_emulator
     - routed on the new abstract; ir passed
     - 110.5 (flow)
     - 0
     - 16.9 (flow)
     - 0
     - 0
     - 2,209
     - 18,408
   * - :doc:`signoff_3`
     - channel_group
     - routed, SIGNOFF PASS
     - 57.4
     - 0
     - 6.0
     - 0
     - 0
     - 4,204
     - 29,161
   * - :doc:`signoff_3`
     - propagation_emulator
     - routed, SIGNOFF PASS
     - 135.2
     - 0
     - 7.1
     - 0
     - 0
     - 2,209
     - 18,408
   * - :doc:`make_signoff`
     - both
     - clean checkout to GDS, SIGNOFF PASS at both levels, own scripts passed
     - 57.4 and 135.2
     - 0
     - 6.0 and 7.1
     - 0
     - 0
     - 4,204 and 2,209
     - 29,161 and 18,408
   * - :doc:`mutants`
     - both
     - testbench against the surviving mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`signoff_4`
     - both
     - routed, SIGNOFF PASS at both levels with the new testbench
     - 57.4 and 135.2
     - 0
     - 6.0 and 7.1
     - 0
     - 0
     - 4,204 and 2,209
     - 29,161 and 18,408
   * - :doc:`closure_fixed_outlines`
     - channel_group
     - routed at the fixed outline, SIGNOFF PASS
     - 40.5
     - 0
     - 7.2
     - 0
     - 0
     - 4,093
     - 27,486
   * - :doc:`closure_fixed_outlines`
     - propagation_emulator
     - routed at the fixed outline, SIGNOFF PASS
     - 124.2
     - 0
     - 3.6
     - 0
     - 0
     - 2,017
     - 16,074
   * - :doc:`handoff_views`
     - both
     - hand-off views built and read back; models within 6.4 ps of the routed layouts
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`release_1_0`
     - both
     - release layouts, SIGNOFF PASS under ``--release`` at both levels
     - 40.5 and 124.2
     - 0
     - 7.2 and 3.6
     - 0
     - 0
     - 4,093 and 2,017
     - 27,486 and 16,074
   * - :doc:`make_signoff_release`
     - both
     - clean checkout of release 1.0 to GDS, SIGNOFF PASS at both levels, own scripts and hand-off passed
     - 40.5 and 124.2
     - 0
     - 7.2 and 3.6
     - 0
     - 0
     - 4,093 and 2,017
     - 27,486 and 16,074
   * - :doc:`release_1_1_eco`
     - propagation_emulator, release 1.1 ECO
     - ECO on the routed release 1.0 top to GDS, SIGNOFF PASS
     - 124.3
     - 0
     - 3.7
     - incremental route, none reported
     - 0
     - 2,027.5
     - 16,171
   * - :doc:`make_signoff_release_1_1`
     - both, release 1.1
     - clean checkout of release 1.1 to GDS with the ECO, SIGNOFF PASS for all three configurations, own scripts and hand-off passed
     - 40.5 and 124.3
     - 0
     - 7.2 and 3.7
     - 0
     - 0
     - 4,093 and 2,027.5
     - 27,486 and 16,171
   * - :doc:`release_1_2_recovery`
     - both, release 1.2
     - recovered partition to GDS and the release 1.1 top with it, SIGNOFF PASS for both configurations
     - 40.2 and 79.5
     - 0
     - 7.1 and 9.3
     - 0
     - 0
     - 4,011 and 2,027.5
     - 25,851 and 16,171
   * - :doc:`make_signoff_release_1_2`
     - both, release 1.2
     - clean checkout of release 1.2 to GDS, every layout byte for byte, SIGNOFF PASS for all five configurations in two parts, own scripts and hand-off passed
     - 40.2 and 79.5
     - 0
     - 7.1 and 9.3
     - 0
     - 0
     - 4,011 and 2,027.5
     - 25,851 and 16,171
   * - :doc:`make_signoff_release_1_2`
     - both, release 1.2, commit 21eaa60
     - clean checkout to GDS in one pass of 132 min, every layout byte for byte, SIGNOFF PASS for all five configurations with the lock, own scripts and hand-off passed
     - 40.2 and 79.5
     - 0
     - 7.1 and 9.3
     - 0
     - 0
     - 4,011 and 2,027.5
     - 25,851 and 16,171
   * - :doc:`release_1_3_speed_grade`, placement study
     - both, release 1.2 netlists at 1.111 ns
     - placed with the grade's constraints, path classes at SS
     - -19.5 and +90.6
     - -163.0 and 0
     - 12.8 and 15.6
     - not recorded
     - not routed
     - 5,169 um2 design area and 78,876 um2 design area
     - not counted
   * - :doc:`release_1_3_speed_grade`
     - both, 900 MHz grade
     - both levels to GDS at 1.111 ns, SIGNOFF PASS for both configurations with ``--record``
     - 23.0 and 87.6
     - 0
     - 9.2 and 7.3
     - 0
     - 0
     - 4,032 and 2,038.7
     - 25,930 and 16,323
   * - :doc:`make_signoff_release_1_3`
     - both, releases 1.0 to 1.3, commit 258cf6d
     - clean checkout to GDS in one pass of 149 min, all six layouts byte for byte, SIGNOFF PASS for all seven configurations with the lock, own scripts of three releases passed
     - 23.0 and 87.6 (900 MHz)
     - 0
     - 9.2 and 7.3 (900 MHz)
     - 0
     - 0
     - 4,032 and 2,038.7
     - 25,930 and 16,323
   * - :doc:`mutants_release_1_3`
     - both, 900 MHz grade
     - ten surviving mutants traced to the ports; none can be shown, no test added
     - not a layout run
     -
     -
     -
     -
     -
     -
   * - :doc:`release_1_4_spare_cells`
     - both, spare base and metal change
     - both spare levels and the changed top to GDS, SIGNOFF PASS for all three configurations with ``--record``
     - 29.6 and 82.5
     - 0
     - 7.8 and 10.6
     - 0
     - 0
     - 4,168 and 2,261.5
     - 28,248 and 18,075
   * - :doc:`make_signoff_release_1_4`
     - both, releases 1.0 to 1.4, commit 9615558
     - clean checkout to GDS, all eight layouts byte for byte, SIGNOFF PASS for all ten configurations with the lock; own scripts of 1.0 to 1.2 passed, the rest not seen to end
     - 29.6 and 82.5 (spare base)
     - 0
     - 7.8 and 10.6 (spare base)
     - 0
     - 0
     - 4,168 and 2,261.5
     - 28,248 and 18,075
   * - :doc:`release_1_5_derivative`
     - top, sixteen-channel derivative
     - four release 1.2 partitions under a new top, to GDS, SIGNOFF PASS with ``--record``
     - 119.1
     - 0
     - 9.9
     - 0
     - 0
     - 1,284.3
     - 9,910
   * - :doc:`mutants_release_1_5`
     - top, sixteen-channel derivative
     - coverage and mutants of the derivative; two survivors caught by new tests, four traced to the ports
     - not a layout run
     -
     -
     -
     -
     -
     -
   * - :doc:`make_signoff_release_1_5`
     - both, releases 1.0 to 1.5, commit baeef67
     - clean checkout to GDS, all ten layouts byte for byte, SIGNOFF PASS for all eleven configurations with the lock, every release's own scripts passed, exit status 0 after 195 min
     - 119.1 (derivative)
     - 0
     - 9.9 (derivative)
     - 0
     - 0
     - 1,284.3
     - 9,910
   * - :doc:`release_1_6_reset_ack`
     - top, the three delivered tops
     - mended register port, each top laid out again to GDS, SIGNOFF PASS with ``--record`` for all three
     - 113.1, 79.7 and 42.9
     - 0
     - 10.2, 10.1 and 9.8
     - 0
     - 0
     - 2,046.2, 2,260.7 and 1,277.5
     - 16,524, 17,765 and 9,861
   * - :doc:`release_1_6_trunk_layers`
     - top, 32 channels
     - tree stage to GDS with the copy placement, trunk on M6 and M7 only, clock transition 59.7 ps at SS, SIGNOFF PASS with ``--record``
     - 132.7
     - 0
     - 10.2
     - 0
     - 0
     - 2,041.6
     - 16,456
   * - :doc:`release_1_6_clock_transition`
     - top, 32 channels
     - tree stage to GDS with the repair judged on the legalised placement, clock transition 48.4 ps at SS, SIGNOFF PASS with ``--record``
     - 96.4
     - 0
     - 10.0
     - 0
     - 0
     - 2,052.0
     - 16,552
   * - :doc:`make_signoff_release_1_6`
     - both, releases 1.0 to 1.6, commit 9d86fb7
     - clean checkout to GDS, all layouts byte for byte, SIGNOFF PASS for all eleven configurations with the lock, every release's own scripts passed
     - 132.7 (32-channel top)
     - 0
     - 10.2 (32-channel top)
     - 0
     - 0
     - 2,041.6 (32-channel top)
     - 16,456 (32-channel top)
