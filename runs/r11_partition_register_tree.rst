r11: partition with the macros on the register tree and denser straps
=====================================================================

Built from the flow that commit 12f3415 records, except two lines of
``flow/scripts/clock_post.tcl`` that run r12 changed: each register file's
own clock buffer was a BUFx4, and only a register more than 80 um from its
leaf got a buffer. ``make part-final part-abstract`` in the working build
folder, eight threads, from the floorplan on, because the power grid
changed. Sign-off ran with six threads while the bench was being edited, so
its bench, coverage, gate simulation, power and drop checks did not build
and stand as errors; r12 has them.

Changes
-------

* The retire port keeps hold for a launch 110 ps ahead of the partition's
  registers, the routed tree of r09 at FF (87 ps) and 23 ps of margin, in
  place of 150 ps.
* The M5 straps over the two macro columns are five times denser (1.08 um).
  A first try put them in the macros' own grid, where they ended at the
  halo and floated (``PSM-0069``, 234 unconnected shapes); they now run the
  core's height on the core's lattice.
* The register files join the nearest leaf of the register tree, found by
  what each leaf drives, through a buffer of their own. Joined straight to a
  leaf, two register files loaded it to 74 fF and its registers read 147 ps
  of clock slew, and hold repair could not mend a scan input behind it.

Results
-------

The routed tree is 212.5 ps at SS on ``enc_clk`` and 135.0 ps on
``hart_clk``. Global routing had no overflow, and detailed routing ended
with no violations after eight iterations (12,001 in the first).

::

    FAIL  slack  setup/func/SS: -0.006583 ns, u_decode.decoded[176]$_DFF_P_/QN
          to u_counters.g_bank[0].u_ram.u_ram/wdata_in[22]; 19 of 12504 endpoints miss
    FAIL  clocks slew/func/TT: 173.8 ps (at most 60),
          u_counters.bypass_valid[0]$_SDFFE_PN0P_/CLK; 3 of 5904 pins over

The retire paths no longer miss setup. The new miss is on the register
files' write data: the BUFx4 took 120 ps at SS to drive a register file's
25 fF of clock pins, so the write clock came 84 ps after the launching
registers, hold repair padded the write data with seven buffers, and setup
lost 7 ps. One register 50 to 80 um from its leaf read 173.8 ps of clock
slew. The flow's own drop estimate on the new grid was 0.42% on VDD and
0.36% on VSS.
