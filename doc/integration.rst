Tuxford-TE integration notes
============================

Tuxford-TE is delivered as one hard block, ``te_top``, for each four-hart
cluster. It contains four placed copies of the hardened partition ``te_part``
and the four staging SRAMs. The behaviour at the ports is defined in
*Tuxford-TE interface*, and the floorplan and clocking in *Tuxford-TE
design*.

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
     - yes
     - yes
   * - Liberty
     - SS, TT and FF
     - SS, TT and FF
   * - netlist (Verilog)
     - yes
     - yes
   * - SPEF
     - one (the kit has one set of extraction rules)
     - one
   * - SDC, stand-alone
     - ``func`` and ``shift``, each at SS, TT and FF
     - ``func`` and ``shift``, each at SS, TT and FF
   * - skew schedule
     - ``te_top_skew.csv``: each offset with its registers, path and reason
     - ``te_part_skew.csv``, the same

All views are built by the project's Makefile from a clean checkout, and
``make handoff`` collects them under ``build/handoff``, a folder per level.
The sign-off status of the views is given in the README.

The project's constraints count port budgets from the mean clock arrival at
the registers, which they measure on the built tree. The hand-off
constraints stand alone: one file for each level, mode and corner, in which
each such budget is a plain number, the budget plus the latency measured on
the routed tree at that corner, and whose first line names the run, the
reference register and the latency of each clock. ``make handoff`` checks
each file against the project's constraints, port by port, within 1 ps. The
Liberty views were written without port drivers and derates, which the
cluster applies once around the block.

The Liberty model of ``te_top`` is a timing model of the whole block. For a
flat run, read the netlists of both levels and annotate each partition
instance with the partition's SPEF.

Outline and pins
----------------

The outline is a 2.5:1 rectangle of 466 x 186.4 um, derived from the row of
partitions as built (see *Tuxford-TE design*, Top floorplan); each partition
is 80.08 x 138.24 um. The LEF abstract
gives the final outline. The partitions sit in a row along the south edge, in
the order 0, 1, top logic, 2, 3 from west to east, and the retire ports of
hart N lie under partition N.

A 20 x 20 um keep-out at the north-east corner (x from 446 to 466 um, y from
166.4 to 186.4 um) is left for the cluster's process and thermal monitor. The block places no cells there and routes
nothing on M1 to M4, and no pin lies within it.

The block routes signals on M1 to M7 (the partitions on M1 to M5) and its
supply grid up to M9.

Ports
-----

Budgets are in the ``func`` mode unless stated, and count from the mean clock
arrival at the registers. They assume a ``BUFx2_ASAP7_75t_R`` driver and a
5 fF load on each port. Each port has a buffer of its own at the top.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - clock
     - budget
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

The AXI port carries 128-bit data, a 48-bit address and a 4-bit ID, with the
signal list in *Tuxford-TE interface*, section "AXI4 write master".

Clocks and resets
-----------------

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
     - tester, shift mode only

Each hart clock must reach the block as the divided clock itself, or its
phase, because the retire port is timed against it. The hart clocks are
asynchronous to each other and to ``enc_clk``. The ``enc_clk`` insertion
delay from the port to any flop or macro pin is at most 600 ps at SS, and the
cluster tree is balanced against that figure.

Each domain has an active-low reset, asserted asynchronously and
released through a synchronizer inside the block. The minimum pulse, the
power-up sequence and what each reset does alone are given in *Tuxford-TE
interface*, section "Clocks and resets". In short, ``hartN_rst_n`` closes
hart N's stream and affects nothing else, and ``enc_rst_n`` returns the whole
encoder, including the registers, to reset and abandons an AXI burst. The
sink's AXI port should therefore share ``enc_rst_n``.

Power
-----

The block is fed from a bump array on M9 at a pitch of at most 50 um. Inside,
the top's M6 straps join the M5 straps of each partition. The specification
allows 3% static drop per rail at SS (0.63 V) from the bumps down. It is
split as 2.5% in the top's grid and 0.5% inside each partition, and the
supply network above the bumps is outside this share. The analysis takes
4 mW per ``fakeregfile_128x64``, 2 mW per ``fakeregfile_64x64`` and 6 mW per
``fakeram_256x128``, 96 mW in all.

Test
----

``test_mode`` at 1 puts ``scan_clk`` on every clock pin and bypasses the reset
synchronizers, and ``scan_en`` selects shift. Both must be held at 0 in
functional operation. The block has 18 scan chains. Chains 4N to 4N+3 belong
to partition N, with chain 4N on the hart clock and the other three on
``enc_clk``. Chains 16 and 17 belong to the top. No chain crosses a clock
tree, so none has a lockup latch.

Estimates and open points
-------------------------

The kit gives the SRAMs a typical view only. Every timing figure through a
macro is therefore an estimate, taken at SS with an extra 10% derate. The
outline, cell counts and areas in *Tuxford-TE design* are planning figures
until the first synthesis fixes the outline. What is not yet signed off, and
the best figure for each open item, is listed in the README.
