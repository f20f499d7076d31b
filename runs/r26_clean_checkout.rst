r26: make signoff from a clean checkout
=======================================

``make signoff`` was started at 17:29 on a fresh clone of commit 9c8c1a3,
with ``build/`` an empty folder on a machine that had none of the earlier
builds, at the Makefile's eight threads, and ran through without a stop or
a change to the checkout. It ended at 21:14: all fourteen of its steps
passed. From 19:52 the runs of ``signoff --record`` and then
``signoff --release`` at both levels (Release 1.2 in the README) read the
same build beside it, in a second clone of the same commit with their own
output folders, at four to eight threads.

Run r25, the same target on a clean clone of commit 4528361, had been
pulled forward to commit 004773b while its partition was still being
routed and to commit 9c8c1a3 before the top's sign-off. Its partition
passed ``signoff`` with the figures below; the machine stopped during the
top's sign-off, and its build was lost with it, so it is not counted.
Run r26 repeats it without a change to the checkout.

.. list-table::
   :header-rows: 1

   * - step
     - ended
   * - partition synthesis to placement
     - 17:33
   * - partition tree and global routing
     - 17:39
   * - partition detailed routing, GDS and views
     - 18:31
   * - top synthesis to placement
     - 18:37
   * - top tree, shift-mode hold step and global routing
     - 18:50
   * - top repairs after global routing (``port_hold.tcl``)
     - 18:53
   * - top detailed routing, GDS and views
     - 19:41
   * - ``signoff`` of the partition, then of the top
     - 19:52, 20:27
   * - the project's checks and the hand-off views
     - 21:14

The repairs after global routing replaced one stem hold buffer
(``axi_wready``), put buffers midway on the nets from the partitions' tied
outputs, and added delay cells: 112 cells added or moved, with a worst hold
slack of +8.2 ps at global routing, as in the second preview of run r24.

Sign-off
--------

::

    SIGNOFF PASS te_part: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS te_top: 30 passed; not applicable: frozen, antenna,
      rebuilt, faults

.. list-table::
   :header-rows: 1

   * - item
     - r22
     - r26
   * - setup, func, SS (``te_top``)
     - +5.4 ps
     - +25.1 ps, ``axi_bid[2]`` to ``u_axi_master.error_id[2]``
   * - hold, func and shift, FF (``te_top``)
     - +8.8 and +8.8 ps
     - +8.7 and +8.7 ps
   * - slew at data pins, SS (``te_top``)
     - 8 pins over 320 ps, 400.7 ps at worst
     - 0 pins over, 279.9 ps at worst
   * - clock-pin slew, TT (``te_top``)
     - 25.4 ps
     - 25.4 ps
   * - port skew, shift, SS (``te_top``)
     - 419.2 ps of 500 ps
     - 421.9 ps of 500 ps
   * - static drop (``te_top``)
     - 2.42% VDD, 1.97% VSS
     - 2.42% VDD, 1.97% VSS
   * - power at the workload, SS (``te_top``)
     - 232.4 mW
     - 232.4 mW
   * - ``enc_clk`` mean arrival at the top's registers, SS
     - 440.9 ps
     - 440.8 ps
   * - top cell area
     - 2,812 um2
     - 2,816 um2

The partition is the same as in runs r19 and r22: setup +9.7 ps, hold
+6.2 ps, slew 279.6 ps at worst, static drop 0.32% VDD and 0.36% VSS,
48.56 mW.

Recorded figures and release runs
---------------------------------

In a second clone of commit 9c8c1a3 whose ``build/`` pointed at this run's
build, ``signoff run --record`` wrote each level's figures into
``runs/signoff.csv`` (``te_part`` 28 passed, ``te_top`` 29 passed, record
not applicable in a recording run). With those figures and with the pending
list removed, as release 1.2 has them, ``signoff run --release`` read the
same build:

::

    SIGNOFF PASS te_part: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS te_top: 30 passed; not applicable: frozen, antenna,
      rebuilt, faults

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
   * - ``flat-timing``
     - pass in all four sessions: func SS setup +9.8 ps and hold
       +27.3 ps, func FF setup +143.9 ps and hold +6.2 ps, shift SS setup
       +849.3 ps and hold +9.7 ps, shift FF setup +989.0 ps and hold
       +2.6 ps
   * - ``check-clock``
     - pass: insertion 531.5 ps at worst (limit 600 ps), top share 259.0
       to 263.0 ps against 270 ps, partition share 268.4 to 268.5 ps
       against 330 ps, ``enc_clk`` skew 82.5 ps less the offsets, hart
       clocks 25.8 to 31.2 ps, each scheduled row within 7.3 ps of its
       offset
   * - ``check-cells-part``, ``check-cells-top``
     - pass; hold buffers 6.12% and 3.73% of cell area, SLVT 10.01% and
       12.75% of cells
   * - ``check-floorplan``, ``check-floorplan-top``
     - pass
   * - ``handoff``
     - pass: twelve stand-alone constraint files (two levels, two modes,
       three corners), each within 0.00 ps of the sign-off constraints at
       every port

Flat timing's functional setup at SS (+9.8 ps) is the partition's own
worst path; the input paths from ``axi_wready`` that missed in run r22 keep
the 60 ps guard that the top's delay cells leave. Flat shift-mode hold at
SS is +9.7 ps; ``scan_in[16]``, which missed by 2.3 ps in run r22, now has
a delay cell from the scan inputs' 150 ps margin at global routing. Flat
shift-mode hold at FF is the tightest figure of the run, +2.6 ps.

Bad cases
---------

Each bad case was run on this build after ``make signoff``, and each check
refused its bad input:

.. list-table::
   :header-rows: 1

   * - target
     - what the check said
   * - ``scan-sim-bad``
     - the chain with an open scan input reads X at ``scan_out``
   * - ``reset-sim-bad``
     - ``link_valid`` unknown after reset without the valid flags' reset
   * - ``shift-exceptions-bad``
     - ``u_intake.item[0]`` enabled from port ``test_mode``
   * - ``flat-timing-bad``
     - setup func SS -546.2 ps at half the ``enc_clk`` period
   * - ``check-clock-bad``
     - each scheduled row 52.7 ps or more off the moved schedule
   * - ``check-cells-bad``
     - hold buffers 18.11% of cell area, SLVT 39.90% of cells
   * - ``check-floorplan-bad``
     - utilization 54.7%, a pin on the wrong edge, routing up to M7, a
       bank on the wrong edge
   * - ``check-floorplan-top-bad``
     - channels of 6.21 and 14.00 um
   * - ``check-floorplan-top-outline-bad``
     - die 89,472 um2, aspect ratio 2.575:1
   * - ``check-floorplan-top-keepout-bad``
     - the keep-out's corner neither blocked for placement nor on M1 to M4
   * - ``handoff-sdc-bad``
     - ``retire_valid`` 20.00 ps off with the moved budget (1 failed);
       740 of 740 entries off without the clock latency, 275.82 ps at worst
