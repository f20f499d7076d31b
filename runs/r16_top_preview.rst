r16: the top's new flow on the partition of run r13
===================================================

The top from its synthesized netlist of run r12 (the top's RTL has not
changed since), through the flow of commits 7488943 and 6e7c7f5, on run
r13's routed partition and its views, with six threads, in a folder of its
own. It tried the top's changes while the clean-checkout run (r17) was
still building the new partition. The stages ran one ORFS step after
another by a script, as the Makefile gives them.

Changes and what they did
-------------------------

* Lockup latches: the flow placed ``u_part0_scan_lockup`` to
  ``u_part3_scan_lockup`` after global placement, at each partition's
  ``scan_out[0]`` pin, on its hart clock net. The shift-mode hold repair
  after the tree started from -70.5 ps instead of -422.2 ps (run r12), with
  no scan output among the misses.
* The staging banks' early offset, now a branch from the root, was placed
  at -73.4 ps against -80 ps, and the trunk put the top's registers at
  520.1 ps and the partitions' at 532.2 to 541.9 ps (placement parasitics,
  SS).
* With the shift-mode hold buffers kept from the functional repair, setup
  at global route missed by 45.5 ps at ``u_axi_master.error_event`` (one
  endpoint): the path from ``axi_bvalid`` carried three ``HB4xp67`` of the
  shift-mode repair, 345 ps at SS. The shift-mode miss at that register
  before repair was 32.7 ps at FF, because the tester's reference register
  and the capturing register share the clock path from ``scan_clk``, whose
  5% derate each way sign-off does not credit, and that path was 394 ps long
  at FF: the placer had buffered ``scan_clk`` with slow cells along the
  south strip to the encoder clock's mux.
* The scan clock was then rebuffered after the tree (commit 6e7c7f5), with
  strong repeaters from the port buffer to each test clock mux: 273 ps at FF
  to the encoder clock's mux. The shift-mode hold repair then started from
  -61.6 ps and kept 110 buffers (121 before), and setup at global route was
  met at +2.5 ps with no violating endpoint.
* Global routing had no overflow (M6 8.4% and M7 0.14% used, with the dense
  straps over the partitions).
* The static drop, solved as in run r15 on the first global-routed database
  with the grid as the flow built it and the configuration's feed points,
  read 2.30% on VSS and 2.10% on VDD.

Sign-off, in part
-----------------

After routing, ``signoff`` ran on this top with ``--only structure, slack,
electrical, clocks, ir, crossings, constrained, sdc, power`` (the partition
of r13 makes the levels check meaningless here):

::

    SIGNOFF FAIL te_top (not signed off): 5 passed; failed: ir, slack,
      clocks, electrical

* slack: setup and hold met in both modes at every corner (+18.1 ps,
  +6.8 ps); only the two pending rows, under which nothing failed any more,
  counted as failures.
* electrical: one net, the staging banks' early branch, whose single buffer
  drove all four clock pins: 107.3 fF against 92.16 fF and 461 ps of slew
  at SS.
* clocks: the lockup latch of partition 0 was clocked 575 ps ahead of the
  top's mean in shift mode, against 500 ps.
* ir: could not run, since the 110 kept shift-mode hold buffers had no
  supply connection.

Each of these became a change before the top of run r17 was built: a buffer
at each bank's clock pin, delay cells on the lockup latches' clocks, and the
supply connection of the kept buffers.
