r15: the top's supply grid, re-derived on run r12's routed database
==================================================================

Run r12 read 7.97% of static drop on VDD and 8.29% on VSS at the top,
against its 2.5% share. The sign-off tool now counts each partition with the
power of its own run (48.57 mW, ``macro_power_mw`` 228.5 of the top's
232.3 mW), where run r10 had counted none, so the top's grid carries about
310 mA a rail. The drop analysis feeds a partition's current into its M5
supply pins along one row across the middle of the block (y = 77.76 um in
the top), and the worst points were those rows.

Method
------

This run is a study, not a sign-off. In a scratch session, run r12's routed
top database (the copy that sign-off read) had its supply wires removed and
the grid rebuilt by ``pdngen`` from a candidate ``pdn.tcl``. OpenROAD's
``analyze_power_grid`` then solved each rail with the instance powers, layer
resistances and feed points of r12's sign-off run. On the unchanged grid it
read 8.29% on VSS, the same as sign-off, so the candidates below compare
like with like. The candidates' feed points lie where sign-off placed r12's
points, which is 6.8 um north of the coordinates in the configuration; the
configuration's points lie on the new straps either way. Signal wires were
left as routed, so the rebuilt grid's conflicts with them were not checked;
the flow builds the grid at the floorplan.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - grid
     - VSS drop
     - worst point
   * - r12: M8 1.6 um at 12.5 um, one 1.6 um M9 strap a bump column, 3
       points a pad
     - 8.29%
     - ``u_part3`` middle row
   * - M8 2.0 um at 6 um, three 2.0 um M9 straps a column 6 um apart, 9
       points a pad
     - 4.51%
     - ``u_part3`` middle row (channel cells 1.58%)
   * - as above, core M6 at 2.7 um
     - 3.77%
     - ``u_part3``
   * - as above, core M6 0.576 um wide
     - 4.03%
     - ``u_part3``
   * - three M9 straps, M6 at 1.08 um over the partitions only
     - 3.10%
     - ``u_part3``
   * - and core M7 at 5.4 um
     - 2.28% (VDD 2.04%)
     - ``u_part3``
   * - three M9 straps, M6 at 1.08 um and M7 at 5.4 um over the partitions only
     - 2.30%
     - ``u_part3``

The last grid was solved for VSS only. Five M9 straps a column (3 um apart) and four (4 um apart) were tried too,
but ``pdngen`` kept only every second strap, so the columns carry three.
The ASAP7 rules allow M8 and M9 no wider than 2 um.

The last grid is taken into the flow: it leaves M7 in the channels and the
central block at the core's pitch, where the top routes its signals, and
gives the partitions, which route only up to M5, the dense M6 and M7. Its
margin is small (2.30% against 2.5% on VSS), and the partition's own drop
(0.31%) is judged in its own sign-off. The bump array is unchanged: nine
columns a net at 50 um, four rows at y = 18.2 to 168.2 um.
