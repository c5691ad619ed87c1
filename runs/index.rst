========
Run list
========

Every run that decided something is listed below, with the commit it ran on
and the stage it reached. Slack is in ns at the slow corner unless a corner
is named; hold is the worst hold slack over both corners. A dash marks a
figure that the stage does not give. Each run has a record of the same name
in this folder, but eco-record, which ``eco-01.rst`` describes.
``signoff.csv`` holds the figures that the sign-off's ``--record`` wrote for
its check ``record``, for all seven configurations (the rows of 1.0, 1.1
and the grade as run release-1.2 wrote them, those of the base as run
release-1.3 wrote them, those of rev2 as run release-1.4 wrote them, those
of revision B as run release-1.5 wrote them, and those of revision C as run
release-1.7 wrote them for its second layout).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - syn-01
     - bf8b281
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 33,968 logic cells at 32 bins
   * - place-01
     - 024e93b
     - detailed placement
     - -0.419
     - -28.06
     - -
     - -
     - -
     - 51.9% at global placement
   * - place-02
     - 7ededc6
     - detailed placement
     - +0.160
     - 0
     - -
     - -
     - -
     - 51.3% at global placement
   * - route-01
     - 5a330e9
     - GDS with seal ring and fill
     - +0.854 (fast +4.688)
     - 0
     - -0.355 (one endpoint)
     - 0
     - 0 (router)
     - core 4.61 mm2, die 8.96 mm2
   * - route-02
     - 485b653
     - GDS with seal ring and fill, after the ECO stage
     - +0.682 (fast +4.689)
     - 0
     - +0.073 (fast)
     - 0
     - 0 (router)
     - 51.3% at global placement, core 4.61 mm2, die 8.96 mm2
   * - signoff-01
     - 8f9db89
     - whole sign-off of route-02: FAIL on drc (fill density, one spacing)
     - +0.372
     - 0
     - +0.068
     - 0
     - 8 rules
     - core 4.61 mm2, die 8.96 mm2, 30.6 mW
   * - fill-01
     - 8f9db89
     - density report of the GDS of route-02
     - -
     - -
     - -
     - -
     - GatPoly 12.4%, Metal1 34.97%, Metal2 28.8%; 43 windows under 25%
     - -
   * - tm2-01
     - b3b4327
     - trace of TM2.bR, grid script fixed
     - -
     - -
     - -
     - -
     - one stripe cut back
     - -
   * - ir-02
     - b3b4327
     - power, ir and slack before and after the rail-end straps
     - +0.301
     - 0
     - +0.078
     - 55
     - 0 (router)
     - 79.4 mW; VDD 0.802% to 0.669%, VSS 0.646% to 0.559% in the passage
   * - fill-02
     - 7aba6ab
     - density report of the new fill
     - -
     - -
     - -
     - -
     - every density rule met; lowest window 30.2%
     - -
   * - signoff-02
     - 7aba6ab
     - whole sign-off from a clean checkout, --record: FAIL on drc (fill off
       the 5 nm grid) only
     - +0.302
     - 0
     - +0.078
     - 0 (57 tracks over the adjusted capacity)
     - 2 rules
     - core 4.61 mm2, die 8.96 mm2, 79.4 mW
   * - release-1.0
     - ebeeffa
     - release run (--release) after make signoff from a clean checkout:
       SIGNOFF PASS
     - +0.301
     - 0
     - +0.078
     - 0 (57 tracks over the adjusted capacity)
     - 0
     - core 4.61 mm2, die 8.96 mm2, 79.4 mW
   * - eco-01
     - 08958cd
     - race run on the 1.0 RTL: BENCH FAIL at the hit step (request at the
       pins after BIST); passes on the patched RTL
     - -
     - -
     - -
     - -
     - -
     - -
   * - eco-record
     - 7a26858
     - ECO configuration, every check but drc and lvs, --record: all passed
     - +0.301
     - 0
     - +0.078
     - -
     - -
     - 253 cells added, 62 removed, 503 nets rerouted
   * - fill-timing-01
     - c978c29, 0ca182f
     - worst paths with the fill's capacitance, release 1.0 and 1.1
     - +0.136 (shift, drawn fill, 1.1)
     - -
     - +0.048 (func, fast, drawn fill, 1.1)
     - -
     - -
     - -
   * - release-1.1
     - 0ca182f
     - make signoff --record (1.0 and ECO) and the ECO's release run
       (--release) from a clean checkout: SIGNOFF PASS for both
     - +0.301
     - 0
     - +0.078
     - 0
     - 0 (extra rules: 0)
     - core 4.61 mm2, die 8.96 mm2, 79.5 mW
   * - grade-01
     - baad264
     - 125 MHz grade with the release 1.0 recipe, after the clock tree (flow
       timing): SRAM reads bind
     - +0.122
     - 0
     - +0.099
     - -
     - -
     - 36,119 cells synthesized
   * - grade-02
     - 5a88463
     - SRAM clock pins 0.30 ns early, routed; sign-off slack and clocks only
       (g1-slack)
     - +0.550
     - 0
     - +0.093
     - -
     - -
     - skew 0.53 ns
   * - grade-03
     - 900e4e2
     - planned reset trees, routed; sign-off slack only (g2-slack)
     - +0.489
     - 0
     - +0.095
     - -
     - -
     - skew 0.55 ns
   * - grade-04
     - 3d82bff
     - read registers at the SRAM pins, advance 0.20 ns, routed; sign-off
       slack, clocks and electrical (g3-slack)
     - +0.459
     - 0
     - +0.079
     - -
     - -
     - skew 0.41 ns
   * - grade-05
     - b9b97c1
     - fill variants and loop trials; repairs on 1.6 times the wire
       capacitance, routed (flow timing) and filled
     - +0.492
     - 0
     - +0.083
     - -
     - -
     - drawn-fill estimate +0.459 (func)
   * - fill-timing-02
     - 2bff50b
     - worst paths and the loop's ends with the fill's capacitance, 125 MHz
       grade
     - +0.439 (func, drawn fill)
     - -
     - +0.082 (fast, drawn fill)
     - -
     - -
     - lowest density window 25.8%
   * - release-1.2
     - 2bff50b
     - make signoff --record (1.0, ECO and grade), the grade's release run
       (--release) from a clean checkout: SIGNOFF PASS for all three
     - +0.490 (grade, 8.0 ns)
     - 0
     - +0.065 (grade)
     - 0 (107 tracks over the adjusted capacity, grade)
     - 0
     - core 4.61 mm2, die 8.96 mm2, 88.3 mW (grade)
   * - release-1.2-defs
     - 2bff50b
     - checksums of the final DEFs of 1.0, 1.1 and 1.2 from the release 1.2
       build; the working tree at 7f1c37c rebuilds them byte for byte
     - -
     - -
     - -
     - -
     - -
     - -
   * - extra-drc-12
     - 2bff50b
     - the kit's extra DRC rules on the release 1.2 GDS (863 rules)
     - -
     - -
     - -
     - -
     - 0
     - -
   * - spare-01
     - working tree
     - spare groups on a 125 um grid, floorplan only
     - -
     - -
     - -
     - -
     - -
     - 265 groups, 48,562 um2 of spares (5.5%)
   * - spare-02
     - working tree
     - lattice and greedy cover, routed; GDS stopped on two Metal2 fill
       pieces
     - +0.444 (flow)
     - 0
     - +0.095 (flow)
     - -
     - -
     - 207 groups, 4.30%, 74 cells beyond 100 um
   * - spare-03
     - 7f1c37c
     - spare-cell base to GDS, whole sign-off (all but record pass; with
       --record SIGNOFF PASS) and own checks
     - +0.384 (8.0 ns)
     - 0
     - +0.070
     - 0
     - 0
     - 205 groups, 34,592 um2 (3.67%), 92.0 mW
   * - fill-timing-base-01
     - working tree
     - every endpoint with the drawn fill, 125 MHz grade and spare-cell base
     - +0.202 (base, func, drawn fill)
     - -
     - +0.097 (base, fast, drawn fill)
     - -
     - -
     - 169.5 pF of fill on 51,081 nets (base)
   * - release-1.3
     - c68c941 (record 6113829)
     - make signoff --record (1.0, ECO, grade and base) from a clean
       checkout, SIGNOFF PASS for all four; the base's release run
       (--release) at 6113829: SIGNOFF PASS, 31 checks
     - +0.384 (base, 8.0 ns)
     - 0
     - +0.070 (base)
     - -
     - 0
     - 0.978 mm2 cells, 34,592 um2 of spares (3.67%), 92.0 mW (base)
   * - fill-timing-03
     - 6113829
     - every endpoint of the released base with the drawn fill, in the
       release clone
     - +0.202 (func, drawn fill)
     - -
     - +0.097 (fast, drawn fill)
     - -
     - -
     - 169.5 pF of fill on 51,081 nets
   * - extra-drc-13
     - 6113829
     - the kit's extra DRC rules on the release 1.3 GDS
     - -
     - -
     - -
     - -
     - 0
     - -
   * - spare-trial-01
     - 9f36b76
     - trial metal-only fix on the base's final layout (revision 0x02,
       spare inverter, NAND2 and buffer): sign-off fix checks pass, base
       layers unchanged, spare check fails on reach
     - +0.384 (8.0 ns)
     - 0
     - +0.070
     - -
     - 0
     - 0 cells added or moved, 11 nets routed again
   * - rev2-cases-01
     - ea2efbf
     - the new register-interface cases on the 1.3 sources: four bench runs
       fail (lattice, pruning, bist, bistrace) and the frame-count test fails
     - -
     - -
     - -
     - -
     - -
     - -
   * - rev2-eco-01
     - f335686 to eac75b6
     - revision 0x02 by metal alone on the base's final layout: three
       stages; the first whole sign-off failed fanout, a fault and the
       record, the last stage passed them
     - +0.384 (8.0 ns)
     - 0
     - +0.070
     - -
     - 0
     - 0 cells added or moved, 16 spares used, 55 nets routed again
   * - release-1.4
     - eac75b6 (record 9df3fc1)
     - make signoff --record (1.0, ECO, grade, base and rev2) from a clean
       checkout, SIGNOFF PASS for all five; rev2's release run (--release)
       at 9df3fc1: SIGNOFF PASS,
       32 checks
     - +0.384 (rev2, 8.0 ns)
     - 0
     - +0.070 (rev2)
     - -
     - 0
     - 92.0 mW (rev2), wire +3.7 mm over the base
   * - fill-timing-04
     - 9df3fc1
     - every endpoint of rev2 with the drawn fill, in the release clone
     - +0.202 (func, drawn fill)
     - -
     - +0.097 (fast, drawn fill)
     - -
     - -
     - 169.5 pF of fill on 51,096 nets
   * - extra-drc-14
     - 9df3fc1
     - the kit's extra DRC rules on rev2's GDS
     - -
     - -
     - -
     - -
     - 0
     - -
   * - revb-01
     - 70e862d to e1b7c78
     - revision B's first layout: early sign-off failed on the spare gates'
       enables under set_logic_dc; whole sign-off passed but the record,
       clock power 15.49 mW over the 12.75 mW target; corridor 14.6 um
     - +0.396 (8.0 ns)
     - 0
     - +0.085
     - -
     - 0
     - 208 groups, 52 gates, 3.75% of the placed logic
   * - revb-02
     - e1b7c78 (checks of 2c22158)
     - revision B with drive 2 leaf buffers: whole sign-off passed but the
       record; own checks, spare check, spare clocks pass; clock power
       11.06 mW
     - +0.578 (8.0 ns)
     - 0
     - +0.051
     - -
     - 0
     - 3.49% of the final logic, reach per kind at most 98.5 um
   * - revb-trial-01
     - 3a5532b to 2c22158
     - trial metal fix on revision B's final layout: a spare flop taken,
       its gate's enable on the tie-high cell; sign-off fix checks pass,
       layers below Metal1 unchanged, spare check passes after its fix
     - +0.578 (8.0 ns)
     - 0
     - +0.051
     - -
     - 0
     - 0 cells added or moved, 3 spares used, 6 nets routed again
   * - release-1.5
     - 96966d5 (record a41ba12)
     - clean make signoff of six configurations, all SIGNOFF PASS with own
       checks, 179 min, peak 42.20 GB; handoff; revision B --release
     - +0.578 (8.0 ns)
     - 0
     - +0.051
     - -
     - 0
     - 2,236 spare cells, 3.49% of the final logic
   * - fill-timing-05
     - 96966d5
     - drawn fill on every endpoint of revision B, every mode at both
       corners
     - +0.338 (func, drawn fill)
     - -
     - +0.079 (fast, drawn fill)
     - -
     - -
     - 168.9 pF of fill on 52,293 nets
   * - extra-drc-15
     - 96966d5
     - the kit's extra DRC rules on revision B's GDS
     - -
     - -
     - -
     - -
     - 0
     - -
   * - revc-01
     - 9d73c4f
     - revision C's first layout: whole sign-off passed but faults (the
       frame-count test's port list, a fault's missing database) and the
       record; reset report failed (core reset behind an inverter pair); the
       tests of the three fixes pass, and fail on revision B
     - +0.426 (8.0 ns)
     - 0
     - +0.078
     - -
     - 0
     - 4,000 reset pins with a removal check in shift and capture
   * - revc-02
     - 10373f1 to 8a1e76b
     - revision C with the core reset's inverter pair taken out and the
       revision tie readers held: own checks pass; revision B's DEF
       rebuilt unchanged
     - +0.446 (flow, 8.0 ns)
     - 0
     - +0.078
     - -
     - 0
     - pairs within 4.8 um of their readers
   * - release-1.6
     - d9d61ac (record 6715ae7, pending fb121e6)
     - clean make revc-signoff, SIGNOFF PASS with every own check, 67 min,
       peak 15.41 GB; revision C --release
     - +0.463 (8.0 ns)
     - 0
     - +0.060
     - -
     - 0
     - clock power 14.08 mW, over the 12.75 mW target
   * - fill-timing-06
     - fb121e6
     - drawn fill on every endpoint of revision C, every mode at both
       corners
     - +0.416 (func, drawn fill)
     - -
     - +0.103 (fast, drawn fill)
     - -
     - -
     - 170.7 pF of fill on 54,999 nets
   * - extra-drc-16
     - fb121e6
     - the kit's extra DRC rules on revision C's GDS, 79 min
     - -
     - -
     - -
     - -
     - 0
     - -
   * - revc-03
     - 03c5dcf to 43083b3
     - the tree stage's SRAM clock advance built as skew against tap
       buffers on the built tree, on three placements; the first taps
       broke the fanout limit; release 1.6's layout rebuilt as the clock
       power check's fault
     - +0.322 (first taps, sign-off slack only)
     - 0
     - +0.068
     - -
     - -
     - clock group 14.6 to 14.9 mW with taps, 15.9 to 18.8 as skew
       (tree-stage estimate)
   * - release-1.7
     - 19d7121 (record 5f18326, pending d2ba44a, --release 37844d5)
     - clean make revc-signoff of revision C's second layout, SIGNOFF PASS
       with every own check, 63 min, peak 26.21 GB; revision C --release,
       faults 10 of 10
     - +0.384 (8.0 ns)
     - 0
     - +0.060
     - -
     - 0
     - clock power 10.42 mW, within the 12.75 mW target
   * - fill-timing-07
     - 19d7121
     - drawn fill on every endpoint of revision C's second layout, every
       mode at both corners
     - +0.343 (func, drawn fill)
     - -
     - +0.100 (fast, drawn fill)
     - -
     - -
     - 171.2 pF of fill on 51,735 nets
   * - extra-drc-17
     - 19d7121
     - the kit's extra DRC rules on the second layout's GDS, 64 min
     - -
     - -
     - -
     - -
     - 0
     - -
