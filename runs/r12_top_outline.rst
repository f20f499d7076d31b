r12: top on the new outline and RTL, with shift-mode hold repair
================================================================

The top at the RTL of commit 8eda0c6, on the routed partition of run r11,
eight threads, from synthesis on, with the flow of commit 12f3415 except
two scripts that came after this run: the staging banks' early offset moved
their clock pins up the tree (now a branch from its root), and the shift-mode
hold buffers were not yet kept from later repair. The stages from the tree
on ran one ORFS step after another by a script, as the Makefile gives them,
because the Makefile would first have rebuilt the partition after a change
to its clock scripts (run r13). Sign-off ran with seven threads. Its levels
check read the partition's sign-off of r11.

Changes and what they did
-------------------------

* Outline 466 x 186.4 um (86,862 um2), derived in the design manual from the
  row of partitions as built. The floorplan check passes the die area, the
  aspect ratio (2.500:1), the channels (10.00 to 10.21 um), the pin sides and
  the keep-out at x 446 to 466 um, y 166.4 to 186.4 um, and refuses the
  bad cases of a die widened by 14 um and of the keep-out moved to the
  north-west corner.
* The flow read the routed partition's abstract from the floorplan on:
  sign-off's ``macros`` check now passes ``lef/te_part``.
* The staging banks joined the register tree. Their write data come from
  the write buffer's slots with no logic between, and missed hold by 85 ps at
  FF after the tree, 155 ps once each bank had a buffer of its own, and hold
  repair stopped at the buffer limit (``RSZ-0060``). The schedule gives them
  -80 ps; moving their pins up the tree placed them at -78.6 ps and func
  hold then took 876 buffers. But the banks' 100 fF and 110 um of wire then
  hung on a net of the register tree that every top register follows: that
  net read 373 ps of slew at SS, and the top's own registers arrived at 358
  to 657 ps.
* Hold was repaired in shift mode after the tree (227 endpoints, -422.2 ps
  to +15.0 ps, 215 buffers), but the setup repair after global routing,
  which times function only, took buffers out again.
* The repairs kept 40% of the slew limit in hand. Against r10's extracted
  parasitics the global-route estimate had read 260 ps where extraction read
  406 ps (``place6619/A``) and 320 ps where it read 458 ps (``_23402_/A2``).
  Of r10's 39 slew misses none is left; the two left are on the banks' clock
  net above. A repair on the routed database against extracted parasitics
  was tried on r10's database: its buffers were sized on wire-load models
  (``EST-0027``), slew got worse (562 ps at ``place6619/A``) and setup fell
  from +86.6 to +3.3 ps, so it is not part of the flow.

Sign-off
--------

The sign-off below was run first with the top's GDS as merged at the end of
the run, with r11's partition inside. The recorded run (``--record``) came
after r13 had replaced r11 in the build folder: the top's GDS was merged
again with r13's partition, whose abstract is the same file, since the
layout check compares the partition's cell with its own library.

::

    SIGNOFF FAIL te_top (not signed off): 23 passed; failed: macros, ir,
      clocks, levels, record; open: slack, electrical
    fail pending/slew/* (clocks): nothing fails under the pending row
    fail pending/lef/te_part (macros): nothing fails under the pending row
    error drop/VSS: power.sources: ['M9', 13.58, 181.0] lies on no wire of VSS
    fail output_hold/shift/SS: -0.13498 ns, u_part0/scan_out[0] to scan_out[0]
    fail hold/shift/FF: -0.005525 ns, axi_wready to u_axi_master.pair_read
    fail slew/func/SS: 2 pins over; worst clock_delay_224775/A 0.3732 ns

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r12
   * - die area (um2)
     - 108,160
     - 86,862
   * - setup WNS, func SS (ps)
     - +96.5
     - +1.5
   * - hold WNS, func FF (ps)
     - +9.0
     - +12.8
   * - hold WNS, shift SS (ps)
     - -200.8
     - -135.0
   * - data pins over the slew limit, SS
     - 39
     - 0
   * - clock pins over 60 ps at TT
     - 2
     - 0
   * - standard cells
     - 20,362, 2,754 um2
     - 20,466, 2,793 um2
   * - power at SS (mW)
     - 38.1
     - 38.0
   * - bench_sustained_beat_pct
     -
     - 100

The drop check did not run to a figure: the bump rows at y = 25 to 175 um
reached y = 181 um, past the VSS straps' end at 180.9 um. The rows were
centred on the die (18.2 to 168.2 um), the top's GDS merged again with r13's
partition, and sign-off run once more with ``--record``:

::

    SIGNOFF OPEN te_top (not signed off): 25 passed; open: ir, slack, electrical, levels
    fail drop/VDD: 7.9665 % (at most 2.5), 50.2 mV at u_part0 (39.795, 77.76)
    fail drop/VSS: 8.2932 % (at most 2.5), 52.2 mV at u_part3 (422.787, 77.76)
    N/A   record       23 figures were written to runs/signoff.csv

Slack, electrical and levels read as in the first run. The drop is worst at
the partitions' supply pins, but standard cells in the channels at y = 77 um
already read 4.9%, so it forms in the top's own grid. Run r10 read 1.23% on
the old outline with the same grid script; the cause on the new outline was
not found in this run.

The project's checks
--------------------

::

    scan sim te_top: 18 of 18 chains pass, 26711 of 26711 scan flops on traced chains
    reset sim te_top: 5 control outputs, 0 unknown
    shift exceptions te_top: 824 endpoints proved, 0 not
    pass  hold buffers 2117 cells, 160.3 um2, 5.74% of standard-cell area, limit 10%
    pass  SLVT 2515 of 20466 cells, 12.29% (11.80% of area), limit 32%
    FAIL  enc_clk insertion 656.6 ps at u_funnel.timestamp[26]$_SDFF_PN0_/CLK, limit 600 ps
    FAIL  enc_clk skew 218.6 ps less scheduled offsets, limit 100 ps
    FAIL  enc_clk u_part0 partition share 333.3 ps (insertion 599.6 ps), limit 330 ps
    pass  row 1 (u_counters.g_bank[*].u_ram.u_ram/rclk) in u_part0: +48.1 ps against +40.0 ps
    FAIL  setup func SS: WNS -74.8 ps (flat)
    FAIL  hold func SS: WNS -40.9 ps (flat)
    FAIL  hold shift SS: WNS -193.0 ps (flat)

The clock check, the flat timing and the shift-mode hold fail on the two
causes above: the banks' clock on a loaded net of the register tree, which
spread the top's registers over 300 ps, and the shift-mode hold buffers
taken out after global routing. The check-clock and flat-timing figures
above were measured with the partition of r13, whose tree is 1.7 ps shorter
than the one the top's trunk was built against.

Run r14: the top again from the tree
------------------------------------

Commit 12f3415 gives an early offset a branch of its own from the root of
the tree, and marked the shift-mode hold buffers not to be touched. With
both, the top was built again from its clock tree on the partition of r13.
The branch placed the banks at -85.9 ps against -80 ps scheduled, and func
hold closed after the tree at +15 ps with nothing hung on the register
tree. Shift-mode hold went from -328.1 ps to +15.0 ps with 212 buffers. At
global routing, func setup then read -395.3 ps at ``scan_out[0]``, and 160
endpoints missed:

::

    0* | ... | -395.266 | -683.8 | -11814.3 | 160 | scan_out[0]

The hart chain's output must change no earlier than the top's mean register
arrival in shift mode (0.90 ns after the ``scan_clk`` edge at SS) and, in
function, reach the port 450 ps before the hart clock's next edge (about
1.23 ns). The delay cells that give the 0.4 ns needed at FF give about twice
that at SS, so no delay meets both. The run was stopped at global routing,
and the kept buffers were taken out of the flow again. The chain needs a
lockup latch at the top, clocked by the top's own tree, ahead of each hart
chain's ``scan_out``, which is the next change to the scan stitching.
