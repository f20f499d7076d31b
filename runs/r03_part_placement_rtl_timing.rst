r03: te_part placed timing after RTL restructuring
==================================================

Start: commit 12bdfb0. End: commit 1bb32ab. Both runs synthesized, scan-replaced
and placed the partition with the same flow settings and were read with ideal
clocks, placement parasitics, 5% OCV and the 10% derate on the register-file
views.

At the start only the counter-bank write data failed (256 endpoints, worst
-22.0 ps). The path began at the E2 column select, not at the macro read: the
5-to-32 column decode and its fanout were ready about 450 ps into the cycle,
200 ps after the read data. The two port paths of r02 were still within 40 ps
of failing, because synthesis maps the prefix adder to ripple logic where it
sees slack against the full period.

Changes, all in the partition RTL:

* every ``cfg_*`` input passes one flop at the boundary, so a configuration
  change takes effect one ``enc_clk`` cycle later;
* the periodic-sync compare is done for the held count and the count plus one
  in parallel, and the sync decision selects the result;
* the packet count increments from a registered transfer event, so
  ``link_ready`` reaches a single flop;
* the column select, the bank of each branch and the row of each bank are
  decoded in E1 and registered with the group, and each bank computes its own
  counter update.

The testbench gave identical figures before and after on the same bench
sources.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - before WNS / TNS (ps)
     - after WNS / TNS (ps)
   * - func SS setup
     - -22.0 / -1,199
     - 32.3 / 0
   * - func SS hold
     - 13.1 / 0
     - 14.1 / 0
   * - func FF setup
     - 374.9 / 0
     - 418.2 / 0
   * - func FF hold
     - -5.3 / -65.8
     - -9.5 / -51.2
   * - shift SS setup
     - 853.8 / 0
     - 851.4 / 0
   * - shift FF hold
     - -5.3 / -65.8
     - -9.5 / -51.2
   * - cells
     - 28,299
     - 28,336

The worst setup path is now E1 to the read enable of counter bank 1:

::

    u_intake.item[1]/QN (SDFHx1_ASAP7_75t_L)          100.3
    ...
    u_counters.g_bank[1].u_ram.u_ram/ren_in           993.7 arrival
    slack (MET)                                          32.3

The fast-corner hold misses (-9.5 ps) are flops that drive register-file
write pins, which need 50 ps of hold. No hold repair runs before the clock
tree; they are left to the repair after it, which is not built yet.
