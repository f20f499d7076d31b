r28: the repaired RTL laid out and signed off
=============================================

This run lays out the RTL after its repairs: the COUNT at a trap point
before each TRAP, the retire FIFO's encoder reset that stops writes as it
asserts, the saturating idle count, and the flush that a disable queues
behind a running one without ``STATUS.busy`` dipping. The constraints
change only in their reset pins and comments.

Run r27 and the die-area goal
-----------------------------

Run r27 laid out commit 8ed16ed, in which the TRAP took a seventh packet
position and carried the handler as a second 47-bit address through E1 to
E4. It was stopped in the partition's clock tree, because the floorplan
read from synthesis already broke the partition's die-area goal:

::

    27274 5.19E+03 cells
    core size: 6088 scan flops, cells 4303.1 um2, macros 1357.7 um2, core 80.028 x 136.080 um

At 52% the core of 80.03 x 136.08 um gives a die of about 82.2 x 138.2 um,
11,360 um2 against the goal of 11,100 um2, and the top would have had to
widen by about 8 um for the four partitions. Commit ebdebfe makes the TRAP a
token that E0 inserts right after its trap group, with the six positions
of before, and the same packets in the same order.

.. list-table::
   :header-rows: 1

   * - partition, after synthesis and scan replacement
     - run r26 (commit 9c8c1a3)
     - run r27 (8ed16ed)
     - run r28 (ebdebfe)
   * - synthesized cells (``signoff``'s count; the flow's report for r27)
     - 26,224
     - 27,274
     - 26,345 (the flow's report: 26,350)
   * - cell area
     - about 4,156 um2
     - 4,303.1 um2
     - 4,164.0 um2
   * - die
     - 80.1 x 138.2 um, 11,070.5 um2
     - about 82.2 x 138.2 um, 11,360 um2 (not laid out)
     - 80.244 x 138.24 um, 11,092.9 um2

Steps
-----

The partition was built from an empty build folder on commit ebdebfe, at
the Makefile's eight threads, and the top on commit dadacf4, whose RTL,
constraints and flow equal those of ebdebfe. Both ran without a stop.

.. list-table::
   :header-rows: 1

   * - step
     - ended
   * - partition synthesis to placement
     - 00:33
   * - partition tree and global routing
     - 00:38
   * - partition detailed routing, GDS and views
     - 01:23
   * - top synthesis to placement
     - 01:30
   * - top tree, shift-mode hold step and global routing
     - 01:41
   * - top repairs after global routing (``port_hold.tcl``)
     - 01:42
   * - top detailed routing and GDS
     - 02:27
   * - ``signoff --record`` of the partition, then of the top, in a second
       clone of commit f603b78 on this build
     - 02:03, 03:04
   * - ``make signoff-part`` and ``make signoff-top`` side by side, on
       commit 2e6fe33 (the recorded figures)
     - 03:18, 03:30 (top failed, below)
   * - ``make signoff-top`` again, alone
     - 04:03
   * - the project's checks and the hand-off views (the remaining steps of
       ``make signoff``)
     - 04:44 (all twelve passed)
   * - ``signoff --release`` of the partition, then of the top, in the
       second clone pulled to commit c86bf3e
     - 03:54, 04:26

Global routing of the partition read a worst setup slack of +0.3 ps after
its repair and a hold slack of +10.0 ps, with no overflow. The top's
repairs after global routing added or moved 175 cells.

Sign-off
--------

The first ``make signoff-top`` ran beside ``make signoff-part``, whose start
emptied the partition's report folder. The top's power then counted no
partition, and its check of the levels found no partition run:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail te_part: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       24 of 25 items passed, 0 s
            fail power_mw: 38.107, recorded as 232.32 (within 4.65)

Run again after the partition's run had ended, as ``make signoff`` orders
them, the top passed. The verdicts of ``make signoff-part``, the second
``make signoff-top`` and the release runs:

::

    SIGNOFF PASS te_part: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS te_top: 30 passed; not applicable: frozen, antenna,
      rebuilt, faults
    release: SIGNOFF PASS te_part: 29 passed; SIGNOFF PASS te_top: 30 passed

The release runs read commit c86bf3e, which adds the testbench's cases for
two surviving mutants to commit 2e6fe33; mutants there are 30 of 30 and 19
of 20 at the partition and 27 of 30 and 20 of 20 at the top.

.. list-table::
   :header-rows: 1

   * - item
     - r26
     - r28
   * - setup, func, SS (``te_part``)
     - +9.7 ps
     - +7.2 ps, ``u_intake.item[1]`` to ``u_decode.decoded[87]``
   * - hold, FF (``te_part``)
     - +6.2 ps
     - +6.9 ps, ``u_order.ordered[115]`` to ``u_decode.decoded[403]/SI``
   * - slew at data pins, worst corner (``te_part``)
     - 279.6 ps
     - 271.8 ps (FF)
   * - static drop (``te_part``)
     - 0.32% VDD, 0.36% VSS
     - 0.36% VDD, 0.40% VSS
   * - power at the workload, SS (``te_part``)
     - 48.56 mW
     - 48.55 mW
   * - setup, func, SS (``te_top``)
     - +25.1 ps
     - +34.1 ps, ``axi_wready`` to ``u_axi_master.axi_wdata[78]``
   * - hold, func and shift, FF (``te_top``)
     - +8.7 and +8.7 ps
     - +9.2 and +9.2 ps
   * - slew at data pins, worst corner (``te_top``)
     - 279.9 ps
     - 247.9 ps (SS)
   * - port skew, shift, SS (``te_top``)
     - 421.9 ps of 500 ps
     - 423.1 ps of 500 ps
   * - static drop (``te_top``)
     - 2.42% VDD, 1.97% VSS
     - 2.42% VDD, 1.97% VSS
   * - power at the workload, SS (``te_top``)
     - 232.4 mW
     - 232.3 mW
   * - top cell area
     - 2,816 um2
     - 2,728 um2

Every slack and arrival that reaches a register file or a staging bank is
an estimate, because their views are typical only and only their arcs are
derated.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-sim-part``, ``scan-sim-top``
     - pass: 4 of 4 chains (5,901 scan flops) and 18 of 18 chains (26,715)
   * - ``reset-sim``
     - pass
   * - ``shift-exceptions``, ``shift-exceptions-top``
     - pass
   * - ``flat-timing``
     - pass in all four sessions: func SS setup +7.2 ps and hold
       +28.0 ps, func FF setup +146.5 ps and hold +6.9 ps, shift SS setup
       +885.6 ps and hold +10.9 ps, shift FF setup +996.3 ps and hold
       +6.1 ps
   * - ``check-clock``
     - pass: insertion 520.0 ps at worst (limit 600 ps), top share 253.8
       to 262.6 ps against 270 ps, partition share 257.4 to 257.6 ps
       against 330 ps, ``enc_clk`` skew 72.4 ps less the offsets, hart
       clocks 27.2 to 31.0 ps, each scheduled row within 8.4 ps of its
       offset
   * - ``check-cells-part``, ``check-cells-top``
     - pass; hold buffers 6.24% and 3.89% of cell area, SLVT 10.35% and
       12.89% of cells
   * - ``check-floorplan``, ``check-floorplan-top``
     - pass: partition die 11,093 um2 (goal 11,100 um2) at 52.0%
       starting utilization, top channels 10.00 to 10.04 um
   * - ``handoff``
     - pass: twelve stand-alone constraint files (two levels, two modes,
       three corners), each within 0.00 ps of the sign-off constraints at
       every port; their first line names commit 2e6fe33, the checkout of
       these steps

Flat timing's crossings report no hold path for the synchronizers' first
stages and the group register in either mode, as the exceptions set. In
shift mode that leaves the hold of a capture cycle into those cells
untimed, which the README and the integration notes list as a miss.

CI (``make ci``) passed from a clean clone of commit c86bf3e with an empty
home in 710 s.

Not run here
------------

The bad cases of the project's checks were not run on this build. The
checks are those of run r26, where each refused its bad input.
