Runs
====

Each row is one run of the project's flow or checks. Timing is read at the
stage reached, at SS for setup and FF for hold, with 5% OCV, the 10% derate on
the arcs of the typical-only SRAM views (their setup and hold checks keep the
typical values) and placement parasitics, so every figure here before routing
is an estimate, and every figure that reaches a macro is one after routing as
well. Overflow and DRC counts are read from global
and detailed routing. Cell area excludes macros and
taps. The record of each run that decided something is in the file named in
the last column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - 1bb32ab
     - both
     - synthesis
     -
     -
     -
     - not run
     - not run
     -
     - r01_first_synthesis.rst
   * - r02
     - before 12bdfb0
     - ``te_part``
     - placement
     - -210.4
     - -10,577
     - -4.0
     - not run
     - not run
     -
     - r02_part_first_placement.rst
   * - r03a
     - 12bdfb0
     - ``te_part``
     - placement
     - -22.0
     - -1,199
     - -5.3
     - not run
     - not run
     - 4,623
     - r03_part_placement_rtl_timing.rst
   * - r03b
     - 1bb32ab
     - ``te_part``
     - placement
     - 32.3
     - 0
     - -9.5
     - not run
     - not run
     - 4,643
     - r03_part_placement_rtl_timing.rst
   * - r05
     - dbea210
     - ``te_part``
     - placement
     - 24.3
     - 0
     - -5.3
     - not run
     - not run
     - 4,169
     - r05_placement_both_levels.rst
   * - r05
     - dbea210
     - ``te_top``
     - placement
     - 104.9
     - 0
     - 13.2
     - not run
     - not run
     - 2,466
     - r05_placement_both_levels.rst
   * - r06
     - 6bcd82a
     - ``te_part``
     - placement
     - 5.5
     - 0
     - -5.1
     - not run
     - not run
     - 4,173
     - r06_clean_checkout.rst
   * - r06
     - 6bcd82a
     - ``te_top``
     - placement
     - 124.6
     - 0
     - 13.1
     - not run
     - not run
     - 2,507
     - r06_clean_checkout.rst
   * - r07
     - 318ef86
     - ``te_part``
     - clock tree
     - 2.5
     - 0
     - 10.0
     - not run
     - not run
     -
     - r07_partition_clock_tree.rst
   * - r08
     - 318ef86
     - ``te_part``
     - GDS, sign-off timing
     - 15.1
     - 0
     - -12.7 (shift, FF)
     - 0
     - 0 (router)
     - 4,407
     - r08_partition_routed_top_tree.rst
   * - r08
     - da2e970
     - ``te_top``
     - clock tree, stopped in hold repair
     - not reached
     - not reached
     - -104.9 before repair
     - not run
     - not run
     -
     - r08_partition_routed_top_tree.rst
   * - r09
     - 67e5c09
     - ``te_part``
     - GDS, full sign-off
     - -4.0
     - -16.5
     - +3.5
     - 0
     - 0 (router), drc pass
     - 4,592
     - r09_partition_signoff.rst
   * - r10
     - 01d53aa
     - ``te_top``
     - GDS, full sign-off
     - +96.5
     - 0
     - -200.8 (shift, SS)
     - 0
     - 0 (router), drc pass
     - 2,754
     - r10_top_signoff.rst
   * - r11
     - 12f3415 less two lines
     - ``te_part``
     - GDS, sign-off without the bench
     - -6.6
     - -69.4
     - met
     - 0
     - 0 (router), drc pass
     - 4,684
     - r11_partition_register_tree.rst
   * - r12
     - 8eda0c6 RTL, 12f3415 flow less two scripts
     - ``te_top``
     - GDS, full sign-off
     - +1.5
     - 0
     - -135.0 (shift, SS)
     - 0
     - 0 (router), drc pass
     - 2,793
     - r12_top_outline.rst
   * - r13
     - 12f3415
     - ``te_part``
     - GDS, full sign-off
     - +0.9
     - 0
     - met
     - 0
     - 0 (router), drc pass
     - 4,664
     - r13_partition_signoff.rst
   * - r14
     - 12f3415
     - ``te_top``
     - global routing, stopped
     - -395.3 (repair's start)
     -
     - +15.0 after the tree
     - not read
     - not run
     -
     - r12_top_outline.rst
   * - r15
     - 7488943 (grid study)
     - ``te_top``
     - drop analysis on r12's routed database with rebuilt grids
     -
     -
     -
     -
     -
     -
     - r15_top_grid.rst
   * - r16
     - 6e7c7f5
     - ``te_top`` on r13's partition
     - GDS, sign-off in part
     - +18.1
     - 0
     - +6.8
     - 0
     - not run
     -
     - r16_top_preview.rst
   * - r17
     - 7488943 to 5fdab96, clean checkout
     - both
     - GDS, full sign-off, release runs
     - +9.7 (``te_part``), +16.4 (``te_top``)
     - 0
     - +6.2; ``te_top`` shift -2.5 (FF)
     - 0
     - 0 (router), drc pass
     - 4,608; 2,801
     - r17_clean_checkout.rst
   * - r18
     - bb5bbba, preview on r17's placement
     - ``te_top``
     - GDS (flow extraction)
     - +20.7
     - 0
     - +7.8 (func and shift, FF)
     - 0
     - 0 (router)
     -
     - r18_top_clock_preview.rst
   * - r19
     - bb5bbba, clean checkout
     - both
     - GDS, full sign-off, release runs
     - +9.7 (``te_part``), +20.7 (``te_top``)
     - 0
     - +6.2; ``te_top`` +7.5 (shift, FF)
     - 0
     - 0 (router), drc pass
     - 4,608; 2,809
     - r19_clean_checkout.rst
   * - r20
     - after 7b24d40, preview on r19's global routing
     - ``te_top``
     - GDS (flow extraction)
     - +25.8
     - 0
     - +6.7 (func and shift, FF)
     - 0
     - 0 (router)
     -
     - r20_port_hold_preview.rst
   * - r21
     - 0960f95 and before it, previews on r19's placement
     - ``te_top``
     - final stage, flow extraction (trial 1 stopped at global routing)
     -
     -
     -
     - 0
     - 0 (router)
     -
     - r21_top_trunk_preview.rst
   * - r22
     - 0960f95, clean checkout
     - both
     - GDS, full sign-off
     - +9.7 (``te_part``), +5.4 (``te_top``)
     - 0
     - +6.2; ``te_top`` +8.8 (func and shift, FF)
     - 0
     - 0 (router), drc pass
     - 4,608; 2,812
     - r22_clean_checkout.rst
   * - r23
     - ed77497, on r22's routed top
     - ``te_top``
     - detailed routing of the ECO, stopped in iteration 0
     -
     -
     -
     -
     - 424,636 at 60% of iteration 0
     -
     - r23_routed_eco_trial.rst
   * - r24
     - 4528361 to 004773b, previews on r22's tree
     - ``te_top``
     - final stage, ``signoff --only timing,electrical`` (first preview); global routing (second)
     - -8.5
     -
     - +8.4 (FF)
     - 0
     - 0 (router)
     -
     - r24_port_hold_preview.rst
   * - r25
     - 4528361, pulled to 004773b and then 9c8c1a3 during the run, clean checkout
     - both
     - ``te_top`` sign-off, cut off when the machine stopped; build lost
     - +9.7 (``te_part``)
     - 0
     - +6.2 (``te_part``)
     - 0
     - 0 (router)
     -
     - r26_clean_checkout.rst
   * - r26
     - 9c8c1a3, clean checkout
     - both
     - GDS, full sign-off, ``SIGNOFF PASS`` at both levels
     - +9.7 (``te_part``), +25.1 (``te_top``)
     - 0
     - +6.2; ``te_top`` +8.7 (func and shift, FF)
     - 0
     - 0 (router), drc pass
     - 4,608; 2,816
     - r26_clean_checkout.rst
   * - r27
     - 8ed16ed
     - ``te_part``
     - clock tree, stopped: synthesis and the 52% sizing gave a die of about 11,360 um2 against the 11,100 um2 goal
     -
     -
     -
     - not run
     - not run
     - 4,303 (synthesis)
     - r28_repairs_signoff.rst
   * - r28
     - ebdebfe (partition), dadacf4 (top, same RTL and flow), empty build folder
     - both
     - GDS, full sign-off, ``SIGNOFF PASS`` at both levels
     - +7.2 (``te_part``), +34.1 (``te_top``)
     - 0
     - +6.9; ``te_top`` +9.2 (func and shift, FF)
     - 0
     - 0 (router), drc pass
     - 4,620; 2,728
     - r28_repairs_signoff.rst
