r06: CI and both levels placed from a clean checkout
====================================================

Commit 6bcd82a was cloned into an empty folder and ``.ci/run`` was run there
with an empty home folder and no standard input, as CI runs it. Every step
passed (``7 passed, 0 failed``) in 27 minutes:

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - bench (lock, design, bench and mutants at both levels)
     - 533
   * - part-place (partition flow through placement)
     - 624
   * - flow-check
     - 46
   * - early (``signoff --early`` at both levels)
     - 173
   * - check-floorplan
     - 21
   * - check-floorplan-bad (the check refuses the bad case)
     - 18
   * - check-pins-top (top synthesis, floorplan and pins)
     - 182

The mutants check passed for ``te_part`` and caught 24 of 30 at ``te_top``,
which stands in ``signoff/pending``. The bad floorplan case failed on three
items, as it must:

::

    FAIL  retire_valid: 1 pins on the bottom edge, not retire_valid
    FAIL  signal routing up to M7 (target M5)
    FAIL  u_counters.g_bank\[2\].u_ram.u_ram (MY) on the east edge, pins facing inward

``make part-report top top-report`` then placed the top in the same clone
with the partition's abstract. The scan enables are joined behind the port
buffer in this run, unlike r05.

.. list-table::
   :header-rows: 1

   * - figure
     - ``te_part``
     - ``te_top``
   * - cells (no taps, no macros)
     - 25,789
     - 17,942
   * - cell area (um2)
     - 4,173
     - 2,507
   * - utilization (cells, taps, macros)
     - 52.2%
     - 49.2%
   * - SLVT share of cells
     - 9.8%
     - 5.9%
   * - func SS setup WNS / TNS (ps)
     - 5.5 / 0
     - 124.6 / 0
   * - func FF hold WNS / TNS (ps)
     - -5.1 / -72.6
     - 13.1 / 0
   * - shift SS setup WNS (ps)
     - 846.2
     - 5,475.6
   * - scan chains (flops)
     - 1,528, 1,458, 1,457, 1,457
     - not checked in this run

The partition's worst path runs from the E0 group register through the slot
decode to the jump target cache's read address:

::

    u_intake.item[0]/QN  u_cache.u_ram.u_ram/raddr_in[4]   5.5
    u_intake.item[0]/QN  u_decode.decoded[166]/D          25.3

Its margin fell from 24 ps (r05) to 5.5 ps once the scan enables loaded the
flops, which is still inside the goal of -56 ps at placement but leaves little
for the clock tree. The partition's FF hold misses are the register-file
write pins of r03 and r05. Clock trees, routing, IR drop and DRC were not run.
