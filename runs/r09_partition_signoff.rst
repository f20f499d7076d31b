r09: partition rebuilt with retire hold inside, full sign-off
=============================================================

Commit 67e5c09 for the partition, ``make part-abstract`` in the working
build folder, eight threads. The constraint changes of r08 touch only hold
budgets, which placement does not repair, so the placed database of r07 was
kept and the partition was rebuilt from its clock tree on.

Flow
----

Hold repair after the tree now pads the retire paths for a launch 150 ps
ahead of the FIFO registers. The resizer pads each FIFO entry's input
rather than the shared port net, so the padding took about 2,600 buffers:

::

    0 |  0 |  0 | 0 | +0.0% | -172.475 | -229011.438 | u_fifo.g_entry[6].stored[54]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

After global routing, with no overflow, repair reached setup +0.2 ps and
hold +10.0 ps (the margin). Detailed routing converged in eight iterations
(11,683, 1,765, 1,200, ... 6, 0). The routed tree's latency at SS is
217.7 ps on ``enc_clk`` and 135.7 ps on ``hart_clk``.

Sign-off
--------

``signoff run signoff/te_part.toml -j 6``:

::

    PASS  placement, grid, size, structure, design, equiv, macros,
          crossings, lvs, parasitics, electrical, corners, routing, clocks,
          sdc, power, bench, coverage, gatesim, drc, rtl, mutants, ...
    FAIL  slack        38 of 39 items passed
            fail setup/func/SS: -0.003958 ns, retire_data[54] to
            u_fifo.g_entry[1].stored[54]$_DFF_P_/D; 6 of 12504 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.89365 % (at most 0.5), 5.63 mV at u_cache.u_ram.u_ram
            fail drop/VSS: 0.82143 % (at most 0.5), 5.17 mV at u_cache.u_ram.u_ram
    ERROR record       runs/signoff.csv has no row for te_part

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (stopped run)
     - r09
   * - setup WNS, func SS (ps)
     - +15.1
     - -4.0
   * - hold WNS, func FF (ps)
     - +2.1
     - +3.5
   * - hold WNS, shift FF (ps)
     - -12.7
     - +6.3
   * - crossings
     - 1,513 unlisted
     - pass
   * - standard cells (signoff)
     -
     - 30,073, 4,592 um2
   * - power at SS (mW)
     -
     - 48.9 (42.9 in the register files)

The retire padding moved the shift-mode misses and the top's hold onto the
partition but cost 4 ps of setup at SS on six retire paths, because the
padded paths are slow at SS. The partition's tree is about 90 ps at FF, so a
lead of 100 ps would have served the top with less padding; that is the
next change. The drop is worst at the jump target cache on the west edge.
Both misses stand in ``signoff/pending``. The record check needs the run
recorded once with ``--record``, which was done next.

The project's own checks on the routed partition (``make check-cells-part
scan-sim-part shift-exceptions``):

::

    pass  hold buffers 3611 cells, 263.3 um2, 5.73% of standard-cell area, limit 8%
    pass  SLVT 3183 of 30073 cells, 10.58% (9.15% of area), limit 32%
    scan sim te_part: 4 of 4 chains pass, 5900 of 5900 scan flops on traced chains, 52 s
    shift exceptions te_part: 206 endpoints proved, 0 not
