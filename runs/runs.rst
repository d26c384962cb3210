.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

==============
Run table
==============

Each row is one run that decided something. Timing is at slow_1p08V_125C with
ideal clocks until the clock tree exists. Cells are standard cells without
fill, tap and decap cells. Overflow and DRC count need a routed layout and
are not yet measured (n/m).

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - r01
     - ebde730
     - units
     - synthesis of each unit
     - see record
     -
     - n/m
     - n/m
     - n/m
     - see record
     -
   * - r02
     - e58bc32
     - unbrx_cancel
     - placement
     - +0.885
     - 0
     - n/m
     - n/m
     - n/m
     - 19,629
     - 275,627
   * - r02
     - e58bc32
     - unbrx_slice
     - placement
     - -1.566
     - -79.7
     - n/m
     - n/m
     - n/m
     - 77,713
     - n/r
   * - r03
     - c2d6ff1
     - unbrx_slice
     - placement
     - -2.833
     - -103.2
     - n/m
     - n/m
     - n/m
     - 76,526
     - 1,411,124
   * - r04
     - 4021362
     - unbrx_slice
     - placement
     - +0.206
     - 0
     - n/m
     - n/m
     - n/m
     - 75,933
     - 1,414,962
   * - r04
     - 4021362
     - unbrx_cancel
     - placement
     - +0.899
     - 0
     - n/m
     - n/m
     - n/m
     - 19,800
     - 294,998
   * - r05
     - 02e4479
     - unbrx_cancel
     - GDS, whole sign-off
     - +0.677
     - 0
     - +0.092
     - 0
     - 0
     - 21,158
     - 306,064
   * - r05
     - 02e4479
     - unbrx_slice
     - global route
     - +0.426
     - 0
     - +0.100
     - 344
     - n/m
     - 81,124
     - 1,490,789
   * - r06
     - 77511ec
     - unbrx_cancel
     - whole sign-off (OPEN: mutants)
     - +0.677
     - 0
     - +0.092
     - 0
     - 0
     - 21,158
     - 306,060
   * - r07
     - after 77511ec
     - unbrx_slice
     - GDS, flow checks
     - +0.122
     - 0
     - +0.071
     - 10
     - 0
     - 79,987
     - 1,472,660
   * - r08
     - b15eaae
     - unbrx_slice
     - whole sign-off (FAIL, see record)
     - -0.731
     - -0.860
     - met
     - n/m
     - running
     - 79,987
     - n/r
   * - r09
     - b4091b5
     - unbrx_cancel
     - whole sign-off (PASS)
     - +0.677
     - 0
     - +0.092
     - 0
     - 0
     - 21,158
     - 306,064
   * - r10
     - dd3cf95
     - unbrx_slice
     - whole sign-off (FAIL: slack, capacitance; DRC stopped)
     - -0.358
     - -2.306
     - +0.083
     - n/m
     - n/m
     - 80,847
     - 1,467,897
   * - r11
     - c27ff3c
     - unbrx_slice
     - whole sign-off (stopped after crossings failed)
     - +0.046
     - 0
     - +0.096
     - 55
     - n/m
     - 88,761
     - 1,601,760
   * - r12
     - 5846e41
     - unbrx_cancel
     - whole sign-off (PASS)
     - +0.888
     - 0
     - +0.073
     - 0
     - 0
     - 21,036
     - 306,877
   * - r12
     - 5846e41
     - unbrx_slice
     - whole sign-off (FAIL: IR drop on VDD)
     - +0.066
     - 0
     - +0.079
     - 19
     - 0
     - 87,610
     - 1,567,520
   * - r13
     - 0b09544
     - unbrx_slice
     - routed, mesh, power and ir only (VDD 0.95%)
     - -0.168 (flow)
     - -0.168 (flow)
     - +0.179 (flow)
     - 77
     - 0 (router)
     - 87,607
     - 1,569,338
   * - r13
     - d425fd6
     - unbrx_cancel
     - whole sign-off (PASS)
     - +0.888
     - 0
     - +0.073
     - 0
     - 0
     - 21,036
     - 306,877
   * - r14
     - c4f355e
     - unbrx_slice
     - routed; partial sign-off (slack, ir and 9 more pass; lvs stopped)
     - +0.078
     - 0
     - +0.087
     - 281
     - 0 (router)
     - 86,888
     - 1,566,968
   * - r15
     - edc83a1
     - unbrx_cancel
     - make signoff from a clean clone (PASS)
     - +0.888
     - 0
     - +0.073
     - 0
     - 0
     - 21,036
     - 306,877
   * - r15
     - edc83a1
     - unbrx_slice
     - make signoff from a clean clone (faults only failed, then passed alone)
     - +0.078
     - 0
     - +0.087
     - 281
     - 0
     - 86,888
     - 1,566,968
   * - r16
     - b52780d
     - both
     - release run of the sign-off command (PASS at both levels)
     - +0.078
     - 0
     - +0.073
     - 281
     - 0
     - 86,888
     - 1,566,968
   * - r17
     - 6ae1a85
     - both
     - make signoff from a clean clone (PASS at both levels; clock skew open)
     - +0.128
     - 0
     - +0.073
     - 40
     - 0
     - 87,448
     - 1,568,719
   * - r18
     - 9f73797
     - both
     - release run of the sign-off command (PASS at both levels)
     - +0.128
     - 0
     - +0.073
     - 40
     - 0
     - 87,448
     - 1,568,719
   * - r19
     - bd7a4e3
     - slice
     - routed layout with the register clock leaves balanced (clock report 0.123 ns)
     - +0.234
     - 0
     - +0.093
     - 40
     - 0
     - 89,140
     - 1,608,001
   * - r20
     - bd7a4e3
     - both
     - make signoff from a clean clone (PASS at both levels, own checks pass)
     - +0.137
     - 0
     - +0.073
     - 40
     - 0
     - 89,140
     - 1,608,001
   * - r21
     - c701179
     - both
     - release run of the sign-off command (PASS at both levels)
     - +0.137
     - 0
     - +0.073
     - 40
     - 0
     - 89,140
     - 1,608,001
   * - r22
     - 1e661ba
     - both
     - decap cells after the routed repair; top unchanged up to it (flow figures)
     - +0.234
     - 0
     - +0.093
     - 40
     - n/m
     - 89,140
     - 1,608,001
   * - r23
     - 1e661ba
     - both
     - make signoff from a clean clone, with decaps (PASS at both levels, own checks pass)
     - +0.137
     - 0
     - +0.073
     - 40
     - 0
     - 89,140
     - 1,608,001
   * - r24
     - 9eb1131
     - both
     - release run of the sign-off command (PASS at both levels)
     - +0.137
     - 0
     - +0.073
     - 40
     - 0
     - 89,140
     - 1,608,001
   * - r25
     - 4640d18
     - both
     - own IR-drop analysis of the r23 layout (VSS balance, VDD_SW rise with decaps)
     - n/m
     -
     - n/m
     - n/m
     - n/m
     - 89,140
     - 1,608,001
   * - r26
     - 4640d18
     - top
     - start-offset sweep; eco/0005 acquisition gate, top rebuilt to GDS (flow figures)
     - +0.052
     - 0
     - +0.096
     - n/m
     - n/m
     - 89,345
     - 1,589,623
   * - r27
     - e9ad1d0
     - both
     - make signoff from a clean clone with eco/0005 (partition PASS, top FAIL on a stale crossing entry, own clock report 0.181 ns)
     - +0.342
     - 0
     - +0.094
     - n/m
     - 0
     - 89,345
     - 1,589,623
   * - r28
     - be70a36
     - both
     - make signoff from a clean clone, partition aimed late in the clock balance (PASS at both levels; own checks pass, power-cycling bad input rebuilt at a3bd4d6)
     - +0.342
     - 0
     - +0.094
     - n/m
     - 0
     - 89,045
     - 1,587,439
   * - r29
     - 3431183
     - both
     - release run of the sign-off command on the r28 layout (PASS at both levels)
     - +0.342
     - 0
     - +0.094
     - n/m
     - 0
     - 89,045
     - 1,587,439
   * - r30
     - b7ebc60
     - both
     - make signoff from a clean clone, stopped in the top's sign-off so that the whole run would hold the link_pair case (partition PASS, layout equal to r28's)
     - +0.342
     - 0
     - +0.094
     - n/m
     - n/m
     - 89,045
     - 1,587,439
   * - r31
     - ad9445b
     - both
     - make signoff from a clean clone with the link_pair case (PASS at both levels, own checks pass, make status 0; layout equal to r28's)
     - +0.342
     - 0
     - +0.094
     - n/m
     - 0
     - 89,045
     - 1,587,439
   * - r32
     - 1597856
     - unbrx_slice
     - make ir-flat on the build of r31: the slice's VSS drop with the partition's own grid, 0.94% to 1.04% (see record)
     - n/m
     -
     - n/m
     - n/m
     - n/m
     - 89,045
     - 1,587,439
   * - r33
     - 41a2988
     - both
     - release run of the sign-off command on the r31 build (PASS at both levels)
     - +0.342
     - 0
     - +0.094
     - n/m
     - 0
     - 89,045
     - 1,587,439
   * - r34
     - 82d841a
     - top
     - eco/0006 noise floor kept beside detections: start-offset sweep 13,266 of 13,440 frames, top rebuilt to GDS (flow figures)
     - +0.085
     - 0
     - +0.095
     - 54
     - 0
     - 89,246
     - 1,601,420
   * - r35
     - c2ea40b
     - both
     - make signoff from a clean clone with eco/0006 (PASS at both levels, own checks pass, make status 0); make ir-flat on its build
     - +0.353
     - 0
     - +0.096
     - n/m
     - 0
     - 89,246
     - 1,601,420
   * - r36
     - a111894
     - both
     - release run of the sign-off command on the r35 build (PASS at both levels), released as 1.6
     - +0.353
     - 0
     - +0.096
     - n/m
     - 0
     - 89,246
     - 1,601,420
   * - r37
     - 6f9b35e
     - top
     - eco/0007 to eco/0013 (resets, holds, duplicates, linking, job starts, a 24th scan port), top rebuilt to GDS (flow figures)
     - +0.055
     - 0
     - +0.085
     - n/m
     - n/m
     - 93,965
     - 1,719,638
   * - r38
     - 5ec5510
     - both
     - make signoff from a clean clone with eco/0007 to eco/0014 (PASS at both levels, own checks pass but the clock report's skew, 0.172 ns against 0.15 ns); make ir-flat on its build
     - +0.222
     - 0
     - +0.101
     - n/m
     - 0
     - 94,897
     - 1,709,439
   * - r39
     - d35acce
     - both
     - eco/0015 to eco/0019 (job starts, hand-over order, 64-frame duplicate filter, job queue wait, 26 scan ports), top rebuilt to GDS (flow figures); make signoff: partition PASS, top stopped after its size check failed (64,505 logic cells against 63,900)
     - +0.380
     - 0
     - +0.085
     - n/m
     - n/m
     - 98,014
     - n/m
   * - r40
     - d6e2d0a
     - both
     - top synthesized at the highest effort; signoff run of both levels side by side: partition PASS, top FAIL on setup (-0.172 ns, one BIST path), VDD drop (1.336%) and LVS (partition not yet signed off); own checks pass but utilization (54.6%)
     - -0.172
     - -0.172
     - +0.100
     - n/m
     - n/m
     - 97,472
     - 1,832,070
   * - r41
     - ed261d8
     - both
     - eco/0020 (start on a whole-symbol reference), eco/0021 (filter bank clock gate), routed repair on sign-off's scaled capacitance, top rebuilt from synthesis; make signoff from a clean clone: PASS at both levels, own checks pass but utilization (54.5%)
     - +0.393
     - 0
     - +0.103
     - n/m
     - 0
     - 96,733
     - 1,821,494
   * - r42
     - 334d908
     - both
     - eco/0022 (start over the sync word from products with the symbol before), top rebuilt from synthesis; make signoff from a clean clone: PASS at both levels, own checks pass but utilization (54.8%)
     - +0.509
     - 0
     - +0.100
     - n/m
     - 0
     - 97,640
     - 1,848,845
