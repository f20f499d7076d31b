r08: partition routed to GDS, first top clock tree
==================================================

The partition at commit 318ef86 and the top's tree at the trunk commit that
follows da2e970, in the working build folder, eight threads. The partition
went from the r07 tree through global routing, detailed routing,
fill and the GDS merge; its views were written from the routed database
and the top was placed against the placed partition's views.

Partition
---------

Detailed routing converged in eight iterations (11,013, 1,564, 1,242, 72,
10, 10, 0 violations), about 30 minutes. Cells after routing: 5,904 flops,
2,590 repair buffers (hold buffers among them), 703 clock buffers and 214
clock inverters. The routed tree's latency to the registers, read from the
extracted database at SS, is 218.0 ps on ``enc_clk`` and 134.6 ps on
``hart_clk``, inside the 280 ps of the plan; placement parasitics had
estimated about 300 ps.

``signoff run signoff/te_part.toml`` was stopped after its timing checks
(setup at SS in func +15.1 ps, hold at FF in func +2.1 ps),
once the top showed that the partition had to be rebuilt (below). What it
had judged:

::

    PASS  placement, grid, size, structure, design, equiv, lvs,
          parasitics, electrical, corners
    FAIL  crossings    3 of 4 items passed
            fail unlisted/func: 1513 crossings with no [[crossing]] entry
    FAIL  slack        37 of 39 items passed
            fail hold/shift/FF: -0.012694 ns, scan_in[3] to
            u_stack.g_entry[4].stored[4]$_DFF_P_/SI; 20 of 18441 endpoints miss

The crossings now stand in ``signoff/te_part.toml`` (the Gray pointers and
ready flag as synchronizers, the FIFO words as qualified data). The shift
hold misses are inputs from the top (``scan_in``, ``cfg_sync_interval``):
in shift mode every register is on ``scan_clk``, whose mean arrival lies
about 20 ps below ``enc_clk``'s because the hart tree is faster, so the
flow now repairs those inputs against a launch 40 ps earlier.

Top clock tree
--------------

The test clock muxes now stand at their ports on SLVT cells, and the trunk
to the partitions' ``enc_clk`` pins is a buffered tree with a repeater every
70 um. Measured in the tree stage (placement parasitics, SS):

::

    trunk: top registers at 479.4 ps
    trunk: u_part0 registers at 494.4 ps (pin 276.4 ps, partition 218.0 ps)
    trunk: u_part2 registers at 513.5 ps (pin 295.5 ps, partition 218.0 ps)

Hold repair then stopped at the buffer limit (``RSZ-0060`` after 5,518
buffers). Its endpoints were the partitions' retire pins, worst -104.9 ps:

::

    0 |  0 |  0 | 0 | +0.0% | -104.899 | -58200.652 | u_part0/retire_data[52]

The top times a retire port against the partition's ``hart_clk`` pin, whose
registers follow it by the partition's own tree, while the partition had
kept hold only for a launch at its registers' mean arrival. The partition's
functional constraints now keep hold for a launch up to 150 ps ahead (a
negative minimum input delay, which its port limit allows), so the hold
buffers go inside the partition next to the FIFO, and the partition is
rebuilt from its clock tree on (run r09).
