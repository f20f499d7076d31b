r07: partition clock tree, skew schedule and hold repair
=======================================================

Working tree after commit 7eb4d73, ``make part-cts`` and experiments on the
placed partition, eight threads. These runs decided the flow constraints,
the tree settings and the scan chain order after the tree.

Flow constraints
----------------

The first tree run stopped in hold repair (``RSZ-0060 Max buffer count
reached`` after 5,697 hold buffers) and its setup repair started from
-2,015 ps at the scan enables:

::

    Startpoint: scan_en (input port clocked by hart_clk)
    Endpoint: u_format.packet_body[11]$_DFF_P_ (... clocked by enc_clk)
    6665.00 clock hart_clk (rise edge)  6666.00 clock enc_clk (rise edge)
    -2123.89 slack (VIOLATED)

The flow constraints launched the test controls and the reset ports on both
partition clocks, so a launch on ``hart_clk`` was timed against ``enc_clk``
registers with a 1 ps window, through the scan enable tree and through the
reset synchronizers' test bypass (``enc_rst_n`` to ``link_valid``, -668 ps
at placement). The same paths had been in the flow constraints since the
first placement, and the placer had been repairing them. The cross launches
are now false paths, and the test controls keep the 7 ns that shift leaves
them, with the reasons in ``constraints/te_part_flow.sdc``. The functional
and shift constraints of sign-off did not change.

.. list-table::
   :header-rows: 1

   * - figure, placed ``te_part``, func SS
     - before
     - after
   * - setup WNS (ps)
     - +5.5
     - +41.9
   * - cells
     - 25,789
     - 25,891

Tree settings
-------------

Most registers sit behind clock gates (the pipeline stage registers, the
FIFO, queue and stack entries, the counter valid bits). The tree builder
gives each gate a subtree of its own and balances the gates against the free
registers coarsely. Mean late arrival at SS by gate group, placement
parasitics (``enc_clk`` groups only):

.. list-table::
   :header-rows: 1

   * - tree
     - group means (ps)
     - spread of all ``enc_clk`` sinks (ps)
   * - stock, LVT buffers
     - not taken
     - 160 to 490 (``report_clock_latency``)
   * - ``-balance_levels``, LVT buffers
     - 330 to 360
     - 324 to 375
   * - ``-balance_levels``, SLVT buffers
     - 297 to 312
     - 282 to 325

The flow builds the tree with level balancing and SLVT buffers. The
partition's share of the insertion (about 300 to 325 ps) is over the plan's
280 ps; the 600 ps limit through both levels is measured by the project's
clock check once the top is built.

Scan chain order and hold
-------------------------

The chains are stitched by location after global placement, before the tree
exists, so neighbours in a chain often hang on different leaves. With the
corrected constraints and a 15 ps hold margin, hold repair still found 6,760
endpoints, mostly scan inputs, and ran out of buffers again. Each chain is
now restitched after the tree one leaf net at a time (119 to 174 leaves a
chain), and the margin is 10 ps:

.. list-table::
   :header-rows: 1

   * - figure after the tree stage
     - before
     - after
   * - hold endpoints before repair
     - 6,760
     - 1,879
   * - hold buffers
     - 5,604, stopped at the limit
     - 1,007 (+1.3% area)
   * - setup WNS, SS (ps)
     - not reached
     - +2.5
   * - hold WNS, FF (ps)
     - not reached
     - +10.0 (the margin)

Skew schedule
-------------

The schedule's two rows (late read clocks on the counter banks and the jump
target cache) were placed by buffer sizing against the mean arrival of the
unscheduled registers: +30.6 ps for the banks (scheduled +40) and +18.5 ps
for the cache (scheduled +20).

Global routing after this tree had no overflow (30% of resources used; M3 at
50%) and setup was repaired to +0.1 ps with 33 buffers and 60 hold buffers.
