r10: top routed to GDS, full sign-off and the project's checks
===============================================================

The top at commit 01d53aa (its clock tree and routing against the views of
the globally routed r09 partition), the routed r09 partition inside it, in
the working build folder, eight threads. The top's floorplan and placement
of the earlier pass were kept, because only the placed partition's views,
whose content did not change, had been written again.

Flow
----

The trunk lined the partitions' registers up with the top's own:

::

    trunk: top registers at 504.9 ps
    trunk: u_part0 registers at 525.8 ps (pin 287.9 ps, partition 237.9 ps)
    trunk: u_part2 registers at 537.3 ps (pin 299.4 ps, partition 237.9 ps)

With the retire hold inside the partition, the top's hold repair took 1,465
buffers, most of them on the partitions' ``scan_in`` pins, and ended at
setup +71.9 ps and hold +15.0 ps. Global routing had no overflow (5% of the
resources). Detailed routing converged in seven iterations (7,265, 852, 485,
9, 1, 1, 0). The stock final report then stopped while drawing its
worst-path picture, after ``[ERROR GUI-0111] Timing pin clkload6/Y has a
null net``, a clock tree dummy load; the databases, netlist and parasitics
were already written, so the process was stopped after six minutes and the
GDS merged with the flow's ``do-gds``. Both levels now finish with the same
steps less the pictures (``flow/scripts/final.tcl``), which was run once on
a copy of the top's filled database and wrote the same files.

Sign-off
--------

``signoff run signoff/te_top.toml -j 8`` (34 minutes, most of it in drc):

::

    PASS  lock, size, design, parasitics, corners, placement, equiv, grid,
          bench, constrained, exceptions, sdc, power, coverage, gatesim,
          lvs, routing, ir, rtl, mutants, drc, goals
    FAIL  structure    constant_output: axi_awaddr[0] to [3]
    FAIL  crossings    unlisted/func: enc_rst_n to u_reset_sync.stage2
    FAIL  macros       lef/te_part: 11 differences from the LEF that the layout was made with
    FAIL  electrical   slew/func/SS: 39 pins over; worst _23402_/A2 0.4584 ns (at most 0.32)
    FAIL  slack        output_hold/shift/SS: -0.20083 ns, u_part0/scan_out[0] to scan_out[0]
                       hold/shift/FF: -0.006296 ns, axi_wready to u_axi_master.axi_wlast
    FAIL  clocks       slew/func/TT: 100.57 ps (at most 60), u_axi_master.g_pair[0].slot[128]
    FAIL  levels       te_part: no run of its own has judged this GDS
    ERROR record       runs/signoff.csv has no row for te_top

The four zero address bits and the reset crossing were then listed in the
configuration, and ``signoff run ... --only structure,crossings`` passed
both. The levels check found no partition run on this GDS, because the
partition's database had been touched after its run began. The partition's
run was repeated (``SIGNOFF OPEN te_part``: 26 passed, open ir and slack,
and the record within 2%), and the top's run was repeated with
``--record``:

::

    SIGNOFF FAIL te_top (not signed off): 24 passed; failed: levels;
      open: macros, slack, clocks, electrical; not applicable: ..., record

Its levels check ran while the partition's repeated run was rewriting its
report, and again found none. Run alone afterwards (``--only levels``), it
found the partition's run:

::

    OPEN  levels       0 of 1 items passed, 4 s
            fail te_part: build/signoff/te_part/report.json says OPEN
            [open: listed at the block's level]

The other misses stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure (``te_top``)
     - value
   * - setup WNS func SS (ps)
     - +96.5
   * - hold WNS func FF (ps)
     - +9.0
   * - hold WNS shift SS (ps)
     - -200.8
   * - static drop (limit 2.5%)
     - 1.23%
   * - standard cells, area
     - 20,362, 2,754 um2
   * - power at SS (mW)
     - 38.1 (34.2 in the staging banks)

Project's checks
----------------

The four-state reset simulation of the RTL (``make reset-sim``) found no
control output unknown at either level (``RESET PASS``: ``link_valid`` and
``status_flush_done`` in the partition, the AXI valids and ready and the
debug handshakes at the top). On the routed databases:

::

    pass  hold buffers 1973 cells, 143.8 um2, 5.22% of standard-cell area, limit 10%
    pass  SLVT 1614 of 20362 cells, 7.93% (8.12% of area), limit 32%
    pass  channels of 10.21 10.00 10.00 10.21 um (target 10 to 12)
    scan sim te_top: 18 of 18 chains pass, 26715 of 26715 scan flops on traced chains, 386 s
    pass  enc_clk insertion 543.8 ps at u_part2/u_counters.g_bank[3].u_ram.u_ram/rclk, limit 600 ps
    pass  enc_clk u_part0 top share 228.3 ps to u_part0/enc_clk, limit 280 ps
    FAIL  enc_clk u_part0 partition share 304.4 ps (insertion 532.6 ps), limit 280 ps
    FAIL  enc_clk skew 179.6 ps less scheduled offsets, limit 100 ps
          (u_part2/u_counters.g_bank[3].u_ram.u_ram/rclk 503.8 ps,
           u_part1/u_counters.g_bank[0].u_ram.u_ram/wclk 324.2 ps)
    pass  hart0_clk skew 19.4 ps less scheduled offsets, limit 100 ps
    pass  row 1 (u_counters.g_bank[*].u_ram.u_ram/rclk) in u_part0: +45.7 ps against +40.0 ps
    pass  row 2 (u_cache.u_ram.u_ram/rclk) in u_part0: +20.1 ps against +20.0 ps

The register files' ``wclk`` pins hang on leaves of the clock-gate tree,
whose leaf nets carry the root's name, and arrive about 150 ps ahead of the
registers; the ``rclk`` pins reached their scheduled place only because the
schedule's buffers made up the same 150 ps. The macros must join leaves of
the register tree, which carry the name of its own root. Flat timing across
the hierarchy:

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - hold WNS (ps)
   * - func SS
     - +3.6
     - +25.4
   * - func FF
     - +265.9
     - +6.3
   * - shift SS
     - +864.0
     - -170.0, ``u_part0`` hart chain to ``scan_out[0]``
   * - shift FF
     - +989.2
     - -133.6, the same, and -2.8 from ``scan_in[9]`` into ``u_part2``

The first sessions also failed their annotation check on the 1,460 clock
tree dummy loads, whose outputs drive nothing; the check now leaves out
drivers without a load and says how many.
