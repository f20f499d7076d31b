r22: make signoff from a clean checkout
=======================================

``make signoff`` was started at 10:30 on a fresh clone of commit 0960f95,
with ``build/`` an empty folder, at the Makefile's eight threads, and ran
through without a stop or a change to the checkout. It ended at 14:13:
of its fourteen steps, twelve passed and two failed, the top's sign-off
and ``flat-timing``. For most of its first three hours previews of the top
ran beside it at six threads (run r21).

.. list-table::
   :header-rows: 1

   * - step
     - ended
   * - partition synthesis to placement
     - 10:35
   * - partition tree and global routing
     - 10:41
   * - partition detailed routing, GDS and views
     - 11:47
   * - top synthesis to placement
     - 11:53
   * - top tree and global routing
     - 12:10
   * - top detailed routing, GDS and views
     - 12:54
   * - ``signoff`` of the partition, then of the top
     - 13:05, 13:31
   * - the project's checks and the hand-off views
     - 14:13

The partition's netlist, layout and figures are the same as in run r19; the
top's placement is the same as run r19's, and its tree, routing and
figures are those of trial 3 of run r21, which ran the same flow at six
threads.

Sign-off
--------

::

    SIGNOFF PASS te_part: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF FAIL te_top (not signed off): 29 passed; failed: electrical;
      not applicable: frozen, antenna, rebuilt, faults

The top's failed item is the slew limit, on two nets:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 8 pins over; worst u_funnel.g_link[3].u_buffer.g_entry[1].slot_data[52]$_DFF_P_/D 0.4007 ns (at most 0.32)

The eight pins are the D pins of the funnel's four slot registers on
``u_part3/link_data[52]`` (400.5 to 400.7 ps at SS) and on
``u_part0/link_data[56]`` (343.4 to 343.8 ps). Each net is driven by the
partition's output with no buffer at the top. The repair after global
routing keeps 40% of the limit in hand and left both nets alone; run r19's
routing of the same placement had passed. The miss stands in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - item
     - r19
     - r22
   * - setup, func, SS
     - +20.7 ps
     - +5.4 ps
   * - hold, func and shift, FF
     - +7.8 and +7.5 ps
     - +8.8 and +8.8 ps
   * - clock-pin slew, TT
     - 26.2 ps
     - 25.4 ps
   * - slew at data pins
     - pass
     - 8 pins over 320 ps (above)
   * - port skew, shift, SS
     - 402.0 ps of 500 ps
     - 419.2 ps of 500 ps
   * - static drop
     - 2.42% VDD, 1.97% VSS
     - 2.42% VDD, 1.97% VSS
   * - power at the workload, SS
     - 232.3 mW
     - 232.4 mW
   * - ``enc_clk`` mean arrival at the top's registers, SS
     - 440.0 ps
     - 440.9 ps

The partition is run r19's: setup +9.7 ps, hold +6.2 ps, 48.56 mW.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-sim-part``, ``scan-sim-top``
     - pass
   * - ``reset-sim``
     - pass
   * - ``shift-exceptions``, ``shift-exceptions-top``
     - pass
   * - ``check-cells-part``, ``check-cells-top``
     - pass; hold buffers 6.12% and 3.50%, SLVT 10.01% and 12.78%
   * - ``check-floorplan``, ``check-floorplan-top``
     - pass
   * - ``flat-timing``
     - fail: func SS setup -1.7 ps (4.6 ps in all), shift SS hold -2.3 ps;
       func SS hold +27.3 ps, func FF setup +143.9 ps and hold +6.2 ps,
       shift FF hold +6.2 ps
   * - ``check-clock``
     - pass: top share 258.9 to 263.3 ps against 270 ps, partition share
       268.4 to 268.5 ps, insertion 531.7 ps, ``enc_clk`` skew 82.9 ps,
       hart clocks 25.8 to 31.2 ps, every scheduled row within 7.3 ps
   * - ``handoff``
     - pass, each stand-alone constraint file within 0.00 ps

The clock check's figures equal those of run r21's trial 3 to within
0.1 ps. Flat timing misses on two paths. Functional setup at SS:
``axi_wready`` to ``u_axi_master.axi_wdata[18]``, which binds the top's
functional setup, and whose path starts with an HB4xp67 (110 ps at SS) put
on the port's stem by the shift-mode hold repair after the tree. Shift-mode
hold at SS: ``scan_in[16]`` to ``u_stage_buffer.g_write_buffer[1].slot[0]``
at its scan input, which the top alone meets by 60.6 ps at SS, because flat
timing puts the tester's reference 62.9 ps earlier (run r21). Shift-mode
hold at FF, which run r19 missed by 3.1 ps on the AXI response inputs, now
passes. Both misses stand in ``signoff/pending``.

The bad cases of the project's checks were not run on this build; they were
run on run r19's build, where each was refused, and the checks' scripts
have not changed since.
