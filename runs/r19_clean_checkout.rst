r19: make signoff from a clean checkout
=======================================

``make signoff`` was started at 04:44 on a fresh clone of commit bb5bbba,
with ``build/`` an empty folder, at the Makefile's eight threads, and ran
through without a stop or a change to the checkout. It ended at 07:22.

.. list-table::
   :header-rows: 1

   * - step
     - ended
   * - partition synthesis to placement
     - 04:51
   * - partition tree and global routing
     - 04:59
   * - partition detailed routing, GDS and views
     - 05:47
   * - top synthesis to placement
     - 05:52
   * - top tree and global routing
     - 06:02
   * - top detailed routing, GDS and views
     - 06:31
   * - ``signoff`` of the partition, then of the top
     - 06:39, 06:57
   * - the project's checks and the hand-off views
     - 07:22

Of its fourteen steps, eleven passed and three failed: the top's sign-off
(on its pending list, below), ``flat-timing`` and ``check-clock``.

The partition's netlist and the top's placement are the same files as in
run r17 and in the preview of run r18, and the top's tree and routing are
those of run r18.

Sign-off
--------

::

    SIGNOFF PASS te_part: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF FAIL te_top (not signed off): 29 passed; failed: slack;
      not applicable: frozen, antenna, rebuilt, faults

The top's one failed item is its pending list, not its timing:

::

    FAIL  slack        39 of 40 items passed
            fail pending/hold/shift/FF: nothing fails under the pending row
            te_top:slack:hold/shift/FF: remove the row

Setup and hold were met in both modes at every corner: setup +20.7 ps at
SS, hold +7.8 ps (function) and +7.5 ps (shift) at FF. The row came from
run r17's shift-mode miss, which the new tree mended. The row was removed
(commit 24a95db), the top's figures were written to ``runs/signoff.csv`` by
a run with ``--record`` on this build (commit 20be8ff), and both levels
were then run with ``--release`` on this build:

::

    SIGNOFF PASS te_part: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults                                 (commit 24a95db)
    SIGNOFF PASS te_top: 30 passed; not applicable: frozen, antenna,
      rebuilt, faults                                         (commit 20be8ff)

.. list-table::
   :header-rows: 1

   * - item
     - r17
     - r19
   * - setup, func, SS
     - +16.4 ps
     - +20.7 ps
   * - hold, func and shift, FF
     - +6.9 and -2.5 ps
     - +7.8 and +7.5 ps
   * - clock-pin slew, TT
     - 25.4 ps
     - 26.2 ps
   * - port skew, shift, SS
     - 431.6 ps of 500 ps
     - 402.0 ps of 500 ps
   * - static drop
     - 2.42% VDD, 1.97% VSS
     - 2.42% VDD, 1.97% VSS
   * - power at the workload, SS
     - 232.3 mW
     - 232.3 mW
   * - hold buffers, SLVT (top)
     - 3.53%, 12.83%
     - 3.48%, 12.86%
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20

The partition is run r17's: setup +9.7 ps, hold +6.2 ps, 48.56 mW, hold
buffers 6.12%, SLVT 10.01%.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-sim-part``, ``scan-sim-top``
     - pass, 4 of 4 and 18 of 18 chains
   * - ``reset-sim``
     - pass
   * - ``shift-exceptions``, ``shift-exceptions-top``
     - pass, 206 and 824 endpoints proved
   * - ``check-cells-part``, ``check-cells-top``
     - pass
   * - ``check-floorplan``, ``check-floorplan-top``
     - pass
   * - ``flat-timing``
     - fail: shift FF hold -3.1 ps (6.4 ps in all); func SS setup +8.2 ps,
       func FF hold +6.2 ps, shift SS hold +27.3 ps
   * - ``check-clock``
     - fail: top share 272.5 ps to ``u_part2`` and ``u_part3`` against
       270 ps; insertion 541.0 ps, ``enc_clk`` skew 93.6 ps, hart clocks
       25.1 to 30.5 ps, every scheduled row within 12.5 ps
   * - ``handoff``
     - pass, each stand-alone constraint file within 0.00 ps

Flat timing misses on the AXI response inputs (``axi_bvalid`` to
``u_axi_master.error_id[0]``), which the top alone meets by 8.2 ps, since
flat timing measures the port budgets from the mean over both levels'
registers. The top's share misses at the east pair, whose trunk from the
root in the central block is 19 ps longer than the west pair's, because
each partition's ``enc_clk`` pin lies at the same place in it. Both stand
in ``signoff/pending``.

The bad cases of the project's checks were run on this build after
``make signoff`` ended; the README gives their outcome.
