r18: the top's clock tree against its routed arrivals, and a routed hold repair
================================================================================

The top of run r17 from its placed database (``3_place.odb``), on run r17's
routed partition, through the tree of commit bb5bbba and the stock routing
stages, at eight threads, in a folder of its own. The partition's latency
file was written again with that commit's ``abstract.tcl`` from run r17's
routed partition (224.6 ps for ``enc_clk``, the midpoint of its registers;
the mean written before was 212.1 ps). The project's clock and flat timing
checks read the flow's own extraction of the top (``6_final.spef`` for
every corner) with run r17's sign-off netlist and parasitics of the
partition, so their figures are a preview and not sign-off figures.

Causes
------

In run r17 the staging banks' clocks arrived at 273.7 to 300.3 ps at SS
against a mean of about 485 ps at the top's registers, 201.5 ps early
against the scheduled 80 ps. The skew step had placed them at -76.4 ps
with one buffer halfway along their branch driving all four clock pins.
The later ``bank_clock`` stage then gave each pin a buffer of its own, which
took the four pins and their wire off the branch's last delay cell
(``clock_delay_644630``, 195 ps of slew at SS before) and made the branch
about 130 ps faster. Nothing measured the offset again.

The trunk aligned each partition's mean register arrival (pin plus 212.1 ps)
with the top's mean. It measured the partitions once, before delaying the
top's root, but each root delay took load off the root net and made the
trunk about 20 ps faster, so after seven delays the top's registers were
the later ones and every partition pin took a delay of its own (a BUFx4 of
about 43 ps at SS), which put the pins at 279.2 to 295.1 ps. The
partition's registers span 207 to 271 ps behind their pin in the routed
partition, so their midpoint lies well after their mean, and run r17's
partitions ended about 40 ps later than the top's registers.

Changes
-------

* The skew step gives each macro of an early row a buffer at its pin
  before it sizes the branch's delay, and the ``bank_clock`` stage is gone.
* The partition's views give the midpoint of its registers' arrivals, and
  the trunk aligns that with the midpoint of the top's registers. It
  measures the partitions again after each root delay, because a lighter
  root net speeds up the trunk (528.4 ps before the first delay, 507.8 ps
  after), and stops the root delays within 10 ps, so that no pin takes a
  delay.

Results
-------

::

    trunk: root delay 6, top registers at 499.6 ps, earliest partition at 507.8 ps
    trunk: u_part0 registers at 508.0 ps (pin 283.4 ps, partition 224.6 ps)
    trunk: u_part2 registers at 518.4 ps (pin 293.8 ps, partition 224.6 ps)
    skew: u_stage_buffer.g_bank[*].u_ram.u_ram/clk scheduled  -80.0 ps, placed  -86.5 ps, 4 pins
    pass  enc_clk skew 93.6 ps less scheduled offsets, limit 100 ps
    FAIL  enc_clk u_part2 top share 272.5 ps to u_part2/enc_clk, limit 270 ps
    pass  row 3 (u_stage_buffer.g_bank[*].u_ram.u_ram/clk) in te_top: 4 pins on enc_clk at -92.5 ps against -80.0 ps scheduled

.. list-table::
   :header-rows: 1

   * - figure
     - run r17
     - run r18
   * - ``enc_clk`` skew less offsets
     - 213.9 ps
     - 93.6 ps
   * - staging banks against the schedule
     - -121.5 ps
     - -12.5 ps
   * - insertion through both levels
     - 567.7 ps
     - 541.0 ps
   * - top's share to the partition pins
     - 279.2 to 295.1 ps
     - 253.1 to 272.5 ps
   * - top's own registers
     - 273.7 to 512.0 ps
     - 379.1 to 497.4 ps
   * - setup, func, SS, routed (flow extraction)
     - +15.9 ps
     - +20.7 ps
   * - hold, func and shift, FF, routed (flow extraction)
     - +6.9 and -2.4 ps
     - +7.8 and +7.8 ps
   * - flat timing, func SS setup
     - -5.2 ps
     - +8.2 ps
   * - flat timing, shift FF hold
     - -16.3 ps
     - -3.1 ps

The east pair's trunk is 19 ps longer than the west pair's after routing
(10.4 ps with placement parasitics), which leaves ``u_part2`` and
``u_part3`` 2.5 ps over the design manual's 270 ps. Flat timing still
misses shift-mode hold at FF on the AXI response inputs (``axi_bvalid`` to
``u_axi_master.error_id[0]``, -3.1 ps), which the top alone meets.

Routed hold repair, not landed
------------------------------

A scripted stage on the routed top was tried first on run r17's database:
extraction with the flow's rules, then a delay cell at the data pin of each
endpoint below 10 ps of hold at FF (20 ps where a port launches the path)
with at least 60 ps of functional setup, sized by measurement (25 cells,
HB1xp67 to HB3xp67), placed with the other cells locked, and incremental
global and detailed routing of their nets. Detailed routing stopped in its
first iteration on a pin without an access point on a net that the stage
had not touched (DRT-1231 at ``u_axi_master.next_address[36]`` ``SE``), in
three attempts with the filler placed before or after routing and with the
neighbours' nets taken up. Taking up that net and routing again in the same
session ran through, but stopped at 133 violations (shorts and spacing on
M1 to M3, many between nets that the stage had not touched) for 60
iterations. On run r18's database the router stopped in the same way on
another scan enable pin. The stage was therefore left out of the flow, and
the hold misses that it was to mend are open items.
