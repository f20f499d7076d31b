r20: shift-mode hold on the port paths after global routing
===========================================================

The top of run r18 from its global-routed database (``5_1_grt.odb``, the
same as the clean-checkout run r19 built), through the new step of
``flow/te_top/port_hold.tcl`` and the stock routing and final stages, at
four threads, in a folder of its own. Flat timing read the flow's own
extraction of the top with run r17's sign-off netlist and parasitics of the
partition (the partition of r19 is the same netlist), so its figures are a
preview and not sign-off figures.

Cause
-----

Run r18's flat timing missed shift-mode hold at FF on the AXI response
inputs by 3.1 ps (``axi_bvalid`` to ``u_axi_master.error_id[0]``), a path
that the top alone meets by 8.2 ps. A trial that kept 35 ps on port paths
after the tree found none of these paths below that with placement
parasitics, and inserted only one cell, on a scan input. The functional
setup repair at global routing then speeds up the AXI inputs, since
``axi_wready`` to the W data registers binds functional setup, and at
global routing the same paths read -4.3 ps at FF.

Change
------

After global routing, one session writes the functional setup slack at
every register data pin, and a second one, with the shift constraints,
gives each endpoint of a path from an input port below 10 ps of hold at FF
a delay cell at its data pin (HB1xp67 to HB4xp67, sized by measurement)
where the endpoint keeps 60 ps of functional setup. The other cells stay
where they are, and global routing is updated for the new nets.

::

    port_hold: port_hold6721 HB2xp67_ASAP7_75t_R at u_axi_master.error_id[0]$_SDFFE_PN0P_/D from axi_bvalid, 14.3 ps short, 21.1 ps gained
    port_hold: port_hold6722 HB1xp67_ASAP7_75t_R at u_axi_master.pair_count[1]$_SDFF_PN0_/D from axi_wready, 11.0 ps short, 11.7 ps gained
    port_hold: 11 delay cells

Two stops were met on the way. ``insert_buffer`` stopped with SIGFPE in
the placer's legalization until ``detailed_placement`` had set up its grid
(nothing moved), and reading a timing path after an edit crashed, so the
paths are read before any cell is inserted.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run r18
     - run r20
   * - detailed routing
     - 0 violations
     - 0 violations
   * - setup, func, SS (flow extraction)
     - +20.7 ps
     - +25.8 ps
   * - hold, func and shift, FF (flow extraction)
     - +7.8 ps
     - +6.7 ps
   * - flat timing, func SS setup and FF hold
     - +8.2 and +6.2 ps
     - +9.8 and +6.2 ps
   * - flat timing, shift FF hold
     - -3.1 ps
     - +3.1 ps

Not run: ``signoff`` and the project's other checks on this database. The
clock tree is that of run r18, so the east partitions' share of the
insertion stays 2.5 ps over 270 ps.

A trial of the trunk on the same placement put its driver midway between the
partitions' pins instead of at the root. It balanced the two pairs, but at
about 302 ps to each pin with placement parasitics, later than either pair
before (283.4 and 293.8 ps), and was dropped.
