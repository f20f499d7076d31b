r13: partition with the strongest macro clock buffers, full sign-off
====================================================================

Commit 12f3415, from the placed partition of r11 (the placement's inputs did
not change), eight threads, in a build folder of its own and then copied
into the working one. Its clock tree ran with the skew script before the
schedule's early step was rewritten and its step limit raised from 4 to 12;
the partition's offsets are late and both were met in the first step, so
the result is the same. ``signoff run signoff/te_part.toml -j 5 --record``.

Changes against r11
-------------------

* Each register file's own clock buffer is a BUFx12f in place of the BUFx4
  that took 120 ps at SS. Setup at the register files' write data, which
  missed by 6.6 ps in r11, is met.
* A register more than 45 um from its leaf driver gets a buffer halfway:
  ``u_counters.bypass_valid[0]`` and ``u_intake.item[188]``.

Hold repair after the tree left one scan input (``bypass_valid[0]/SI``, the
register behind the new buffer) 3.0 ps short of its 10 ps margin; global
routing's repair closed it. Global routing had no overflow, and detailed
routing ended with no violations after eight iterations (11,626 in the
first). The tree is 210.8 ps at SS on ``enc_clk`` and 135.4 ps on
``hart_clk``; the abstract is the same file as r11's.

Sign-off
--------

::

    SIGNOFF OPEN te_part (not signed off): 27 passed; open: clocks
    PASS  slack        39 of 39 items passed
    PASS  ir           drop/VDD: 0.30667 % (at most 0.5), 1.93 mV at u_cache.u_ram.u_ram
                       drop/VSS: 0.29571 % (at most 0.5), 1.86 mV at clkbuf_leaf_17_enc_clk_regs
    open  clocks       slew/func/TT: 120.51 ps (at most 60),
                       u_counters.bypass_valid[1]$_SDFFE_PN0P_/CLK; 2 of 5904 pins over
    N/A   record       23 figures were written to runs/signoff.csv

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r11
     - r13
   * - setup WNS, func SS (ps)
     - -4.0
     - -6.6
     - +0.9
   * - static drop, VDD / VSS
     - 0.89% / 0.82%
     - not run
     - 0.31% / 0.30%
   * - clock pins over 60 ps at TT
     - 0
     - 3 (173.8 ps)
     - 2 (120.5 ps)
   * - hold buffers, share of cell area
     - 5.73%
     -
     - 7.22%
   * - standard cells, area (um2)
     - 4,592
     - 4,684
     - 4,664
   * - power at SS (mW)
     - 48.9
     -
     - 48.6

Setup and the static drop are closed. The two clock pins over the slew limit
are ``u_counters.bypass_valid[1]`` and its neighbour, which the tree builder
hung on the same distant leaf as ``bypass_valid[0]`` but within 45 um of its
driver; the next tree buffers every register whose own clock slew exceeds
the limit after the tree, rather than judging by distance.

The project's checks
--------------------

::

    scan sim te_part: 4 of 4 chains pass, 5900 of 5900 scan flops on traced chains
    shift exceptions te_part: 206 endpoints proved, 0 not
    pass  hold buffers 4616 cells, 336.5 um2, 7.22% of standard-cell area, limit 8%
    pass  SLVT 3028 of 31046 cells, 9.75% (8.68% of area), limit 32%
    pass  row 1 (u_counters.g_bank[*].u_ram.u_ram/rclk): +47.6 to +48.1 ps against +40.0 ps
    pass  row 2 (u_cache.u_ram.u_ram/rclk): -0.7 to -0.2 ps off +20.0 ps

The check of the clock through both levels and flat timing, with the top of
r12, are in r12's record.

The stand-alone hand-off constraints were written for this partition in
``func`` mode at SS and checked against the project's constraints: 379
ports in 740 port, check and group entries, worst difference 0.00 ps, with
``enc_clk`` taken at 273.2 ps late and 231.8 ps early and ``hart_clk`` at
179.5 ps and 148.6 ps. The other eleven files of ``make handoff`` were not
written in this run.
