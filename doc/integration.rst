Tuxford-TE integration notes
============================

Tuxford-TE is delivered as one hard block, ``te_top``, for each four-hart
cluster. It contains four placed copies of the hardened partition ``te_part``
and the four staging SRAMs. The behaviour at the ports is defined in
*Tuxford-TE interface*, and the floorplan and clocking in *Tuxford-TE
design*. Every figure below comes from run r28 (commit ebdebfe), built from
an empty build folder and judged by the steps of ``make signoff``, unless
another run is named.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - ``te_top``
     - ``te_part``
   * - GDS
     - with the partitions and macros merged
     - yes
   * - LEF abstract
     - outline, pins by side, obstructions
     - the same
   * - Liberty
     - SS, TT and FF, each written in a session of its own
     - the same
   * - netlist (Verilog)
     - yes
     - yes
   * - SPEF
     - one (the kit has one set of extraction rules)
     - one
   * - SDC, stand-alone
     - ``func`` and ``shift``, each at SS, TT and FF
     - the same
   * - skew schedule
     - ``te_top_skew.csv``
     - ``te_part_skew.csv``

``make handoff`` collects the views under ``build/handoff``, a folder per
level, from the databases that sign-off read. The Liberty views are written
from the functional constraints without port drivers and derates, which the
cluster applies once around the block.

The project's constraints count port budgets from the mean clock arrival at
the registers, measured on the built tree. The hand-off constraints stand
alone and source no file of the sign-off tool. Each budget there is a plain
number, the budget plus the latency measured on the routed tree at that
corner, and the first line of each file names the run, the reference
register and the latency of each clock. ``make handoff`` checks each file
against the project's constraints, port by port, within 1 ps.

Outline and pins
----------------

The outline is a 2.5:1 rectangle of 466 x 186.4 um (86,862 um2), and each
partition is 80.24 x 138.24 um (11,093 um2). The partitions sit in a row
along the south edge, in the order 0, 1, top logic, 2, 3 from west to east,
with channels of 10.00 to 10.04 um, and the retire ports of hart N lie under
partition N.

A 20 x 20 um keep-out at the north-east corner (x from 446 to 466 um, y from
166.4 to 186.4 um) is left for the cluster's process and thermal monitor.
The block places no cells there, routes nothing on M1 to M4, and has no pin
within it.

The block routes signals on M1 to M7 (the partitions on M1 to M5). Its
supply grid reaches M9.

Ports
-----

Budgets are given in the ``func`` mode unless stated, and count from the
mean clock arrival at the block's registers. They assume a
``BUFx2_ASAP7_75t_R`` driver and a 5 fF load on each port. Each port has a
buffer of its own at the top.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - clock
     - budget outside the block
   * - retire
     - ``hartN_retire_valid``, ``hartN_retire_data[179:0]``
     - south, under partition N
     - ``hartN_clk``
     - input 600 ps
   * - AXI4 write
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - north
     - ``enc_clk``
     - output 610 ps, input 555 ps
   * - debug
     - ``dbg_req_*``, ``dbg_rsp_*``
     - north
     - ``enc_clk``
     - 445 ps both ways
   * - encoder clock and reset
     - ``enc_clk``, ``enc_rst_n``
     - north
     -
     -
   * - hart clocks and resets
     - ``hartN_clk``, ``hartN_rst_n``
     - south, under partition N
     -
     -
   * - test
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[17:16]``,
       ``scan_out[17:16]``
     - west
     - ``scan_clk``
     - 3 ns both ways (``shift``)
   * - partition scan
     - ``scan_in[4N+3:4N]``, ``scan_out[4N+3:4N]``
     - south, under partition N
     - ``scan_clk``
     - 3 ns both ways (``shift``)

In the ``func`` mode the scan ports keep the partitions' own budgets less
50 ps: 250 ps in and 450 ps out, on the hart clock for chain 4N and on
``enc_clk`` for the others. The AXI port carries 128-bit data, a 48-bit
address and a 4-bit ID, with the signal list in *Tuxford-TE interface*,
section "AXI4 write master".

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
   * - ``enc_clk``
     - 900 MHz
     - cluster clock controller
   * - ``hart0_clk`` to ``hart3_clk``
     - 750 MHz
     - core clock / 4 of each hart
   * - ``scan_clk``
     - 100 MHz
     - tester, test mode only

Each hart clock must reach the block as the divided clock itself, or its
phase, because the retire port is timed against it. The hart clocks are
asynchronous to each other and to ``enc_clk``.

The insertion delay from each clock port, measured in run r28 at the top's
registers, inside a partition, and through both levels:

.. list-table::
   :header-rows: 1

   * - clock, where
     - SS
     - TT
     - FF
   * - ``enc_clk``, mean at the top's registers
     - 442 ps
     - 333 ps
     - 272 ps
   * - ``enc_clk``, mean at a partition's registers from its pin
     - 240 ps
     - 178 ps
     - 146 ps
   * - ``enc_clk``, port to the partitions' registers (latest)
     - 511 to 520 ps
     -
     -
   * - ``hartN_clk``, mean at the top (the lockup latch)
     - 182 to 186 ps
     - 123 to 127 ps
     - 90 to 93 ps
   * - ``hart_clk``, mean at a partition's registers from its pin
     - 163 ps
     - 118 ps
     - 95 ps
   * - ``hartN_clk``, port to the partition's registers (latest)
     - 206 to 207 ps
     -
     -
   * - ``scan_clk`` (shift), mean at the top's registers
     - 765 ps
     - 602 ps
     - 513 ps

The top's figures are sign-off's means of run r28, the through-level
figures the project's clock check at SS. The hand-off constraints give the
latency that each budget was measured against on their first line.

The specification limits the ``enc_clk`` insertion to 600 ps at SS from the
port to any flop or macro pin, through both levels, and the cluster's tree
is balanced against the figures above.

Skew schedule
-------------

The specification allows at most 100 ps of skew apart from these scheduled
offsets, each counted against the mean arrival at the unscheduled
``enc_clk`` registers of its level.

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - offset
     - path and reason
   * - ``te_part``
     - ``rclk`` of the four counter banks
     - +40 ps
     - the E0 group register to the banks' read enable and address; the
       read data have 222 ps into the counter loop and the read pins 72 ps
       of hold at FF (estimates)
   * - ``te_part``
     - ``rclk`` of the jump target cache
     - +20 ps
     - the E0 group register to the cache's read address; its read data
       have 268 ps and ``ren_in`` only 27 ps of hold at FF (estimates)
   * - ``te_top``
     - ``clk`` of the four staging banks
     - -80 ps
     - the write buffer's slots straight to the banks' write data, with no
       logic between; the banks need 50 ps of hold at every corner

The slacks in the reasons are the schedule's own, from the paths after
placement, as *Tuxford-TE design*, section "Clock trees as built", gives
them.

The routed partitions place the counter banks' read clocks at +31.6 ps and
the cache's at +20.9 ps, and the staging banks arrive at -82.8 ps, each
within 25 ps of the schedule. These arrivals are estimates, because the
macros' clock pins load the tree as their typical views give them. The
``enc_clk`` skew through both levels, less the offsets, is 72.4 ps
(estimate), from a counter bank's write clock in partition 3 (520.0 ps) to a
counter bank's read clock in partition 0 (447.5 ps).

Resets
------

Each domain has an active-low reset, asserted asynchronously and released
through a two-stage synchronizer inside the block. ``hartN_rst_n`` closes
hart N's stream and affects nothing else. ``enc_rst_n`` returns the whole
encoder to reset, the registers included, and abandons an AXI burst, so the
sink's AXI port should share it. The minimum pulse, the power-up sequence
and what each reset does alone are given in *Tuxford-TE interface*, section
"Clocks and resets".

Power
-----

The block is fed from a bump array on M9: nine columns of bumps a net, 50 um
apart, with the two nets 25 um apart, in four rows at y = 18.2, 68.2, 118.2
and 168.2 um. Each 16 um pad covers three 2 um M9 straps of its net. VSS
has a tenth column at the east edge, of 10 um pads centred at x = 460.5 um
over the two VSS straps there. The
top's M6 and M7 straps are dense over the partitions and join each
partition's M5 straps. The specification allows 3% of static drop per rail
at SS (0.63 V) from the bumps down, split as 0.5% inside a partition and
2.5% in the top's grid.

.. list-table::
   :header-rows: 1

   * - level
     - static drop, VDD / VSS
     - share
     - power at the workload (SS)
   * - partition
     - 0.36% / 0.40%
     - 0.5%
     - 48.55 mW each
   * - top, with the partitions' current
     - 2.42% / 1.97%
     - 2.5%
     - 232.3 mW for the block
   * - together
     - 2.77% / 2.37%
     - 3%
     -

The cluster's supply network above the bumps keeps what is left of 3%,
0.23% on VDD and 0.63% on VSS. Of the block's 232.3 mW, the four partitions
take 4 x 48.55 mW and the staging banks 24 mW. The analysis takes the
macros' power as the specification gives it: 4 mW per
``fakeregfile_128x64``, 2 mW per ``fakeregfile_64x64`` and 6 mW per
``fakeram_256x128``.

Test
----

``test_mode`` at 1 puts ``scan_clk`` on every clock pin and bypasses the
reset synchronizers, and ``scan_en`` selects shift. Both must be held at 0
in functional operation. The block has 18 scan chains. Chains 4N to 4N+3
belong to partition N, with chain 4N on the hart clock and the other three
on ``enc_clk``. Chains 16 and 17 belong to the top. Each hart chain ends in a
lockup latch at the top, open while its clock is low, so ``scan_out[4N]``
changes half a cycle after the rising edge. The chain lengths in shift
cycles are those of the flops, because the tester samples ``scan_out`` in
the low half of the cycle. The scan flops have only ``QN``, so a chain
passes its data inverted or not according to its parity, which the
project's scan simulation reports for each chain.

The crossing bounds and hold exceptions of the partition apply in shift mode
as well, where the hart and ``enc_clk`` trees both carry ``scan_clk``. The
hold of a capture cycle into the cells below is therefore not timed, and it
would miss by about 67 to 120 ps at FF (the estimate of *Tuxford-TE design
review*, item 9). Test patterns
must mask every bit of these cells in capture, in each partition instance
``u_part0`` to ``u_part3``, or patterns generated from the netlist will fail
on good dice.

.. list-table::
   :header-rows: 1

   * - cells
     - clock
     - contents
   * - ``u_fifo.u_read_pointer_to_hart.stage1``
     - ``hart_clk``
     - first stage of the read pointer's synchronizer
   * - ``u_fifo.u_ready_to_hart.stage1``
     - ``hart_clk``
     - first stage of the ready flag's synchronizer
   * - ``u_fifo.u_write_pointer_to_enc.stage1``
     - ``enc_clk``
     - first stage of the write pointer's synchronizer
   * - ``u_fifo.u_hart_reset_to_enc.stage1``
     - ``enc_clk``
     - first stage of the hart reset's synchronizer
   * - ``u_intake.item``
     - ``enc_clk``
     - group register (E0), loaded from the FIFO entries

What the cluster's flow must provide
------------------------------------

* The clocks at the periods above, each hart clock as its divided core
  clock, and a tree to the block's clock pins balanced against the
  insertion given above.
* Port drivers and loads no weaker than the budgets assume, and derates
  applied once around the block, since the views carry none.
* The bump array as described, and no more than the share of drop left
  above the bumps.
* ``test_mode`` and ``scan_en`` tied low outside test, and the keep-out at
  the north-east corner left to the monitor.

Timing the block flat
---------------------

The Liberty model of ``te_top`` is a timing model of the whole block. For a
flat run, read the netlists of both levels, annotate each partition instance
with the partition's SPEF (``read_spef -path u_partN``) and the top with its
own, and read the top's constraints of the mode. The project's
``flat-timing`` target does exactly this at SS and FF in both modes.

Open items
----------

Both levels pass sign-off under the release bars in run r28, which is
release 1.3 (tag v1.3), and the project's own checks pass there. Two items
remain open:

* Hold in shift mode is not met for a capture cycle into the cells listed
  under Test, the partitions' synchronizer first stages and group
  registers. The partition's crossing exceptions also apply in shift mode,
  where both trees carry ``scan_clk``, so sign-off does not time these
  paths, and test patterns must mask the cells.
* The kit gives the SRAMs a typical view only (0.7 V, 25 C). At every
  corner their arcs are derated by 10%, while their own setup and hold
  checks keep the typical values. Every slack at SS and FF in these notes
  is the worst over all endpoints, the macro pins among them, so it is an
  estimate, as are the macros' clock arrivals and the macro figures in the
  skew schedule.

What the project knows to be thin, so that the cluster's own runs look
there first:

* Flat shift-mode hold at FF is +6.1 ps (estimate), and functional hold
  at FF +6.9 ps (estimate) inside a partition; a flat run of the cluster
  that reads other port drivers or clock latencies may see these paths
  first.
* The partition's timing views give no arc to the outputs that it ties
  low (``link_data[56:50]``),
  so the top's flow buffers those nets against the slew limit by rule
  rather than from a timing arc.
* The top's repairs of port hold run after global routing, whose estimate
  read the scan inputs' hold at SS 40 ps or more better than sign-off in
  run r26; the 150 ps margin on the scan inputs covers that gap in run r28,
  where flat shift-mode hold at SS is +10.9 ps (estimate).
