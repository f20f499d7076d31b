r17: make signoff from a clean checkout
=======================================

``make signoff`` was started at 22:19 on a fresh clone of commit 7488943,
with ``build/`` an empty folder, at the Makefile's eight threads. The
checkout was moved forward four times while it ran, each time by top-level
files only, so that the partition's stages, whose stamps did not change,
were built once from the empty folder:

.. list-table::
   :header-rows: 1

   * - commit
     - what changed
     - stages rebuilt
   * - 6e7c7f5
     - scan clock rebuffering, CI order (pulled while the partition routed)
     - none yet
   * - fa34f24
     - shift-mode hold buffers, banks' clock pins, lockup latch delay
     - the top from global placement
   * - 875f19a
     - two delay cells on the lockup latches in place of three
     - the top from global placement
   * - 5fdab96
     - the top's final stage connects the kept hold buffers
     - the top's final stage and views

After 5fdab96 the remaining steps of ``make signoff`` were run as separate
targets in the same folder: the partition's sign-off had passed in the
make run itself, and the top's sign-off, the project's checks and the
hand-off followed. The pending list and ``runs/signoff.csv`` were updated
in between from runs on this build, as their commits say.

Partition
---------

::

    SIGNOFF PASS te_part: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

The same database passed ``signoff run --release`` (release bars) at commit
5fdab96. Setup +9.7 ps at SS, hold +6.2 ps at FF, clock-pin slew 37.9 ps at
TT (was 120.5 ps in run r13), static drop 0.32% VDD and 0.36% VSS, 48.56 mW
at the workload, 23,940 cells, hold buffers 6.12% of cell area, SLVT
10.01%. The scan simulation shifts all four chains, and the shift-mode
exceptions are proved on 206 endpoints.

Top
---

::

    SIGNOFF FAIL te_top (not signed off): 27 passed; failed: ir;
      open: slack

The run with ``--record`` failed its drop check on VSS, 2.58% at partition
3 against 2.5%, with the bump array as configured then: the last VSS column
stood 52 um from the east edge. A tenth VSS column of 10 um pads over the
two VSS straps at the edge (commit fdfa0e6) read 1.97% VSS and 2.42% VDD on
the same database (``--only ir``). The release run on that configuration
(commit c21f78a) read::

    SIGNOFF FAIL te_top (not signed off): 29 passed; failed: slack;
      not applicable: frozen, antenna, rebuilt, faults

where the release bars fail the pending shift-mode hold row, and every other
check passed, the drop at 2.42% VDD and 1.97% VSS.

.. list-table::
   :header-rows: 1

   * - item
     - r12
     - r17
   * - setup, func, SS
     - +1.5 ps
     - +16.4 ps (``axi_wready`` to ``axi_wdata[17]``)
   * - hold, func, FF
     - +12.8 ps
     - +6.9 ps
   * - hold, shift, FF
     - -135.0 ps at SS on ``scan_out``
     - -2.5 ps at FF, 2 endpoints (pending)
   * - clock-pin slew, TT
     - 100.6 ps
     - 25.4 ps
   * - data slew, SS
     - 373 ps on the banks' clock net
     - met
   * - static drop
     - 7.97% VDD, 8.29% VSS
     - 2.42% VDD, 2.58% VSS; 1.97% VSS with the east column
   * - port skew, shift, SS
     - met
     - 431.6 ps of 500 ps (lockup latch of partition 0)
   * - hold buffers, SLVT
     - 5.74%, 12.29%
     - 3.53%, 12.83%

The lockup latches ended the shift-mode hold misses at the hart chains'
``scan_out``. The two remaining endpoints are AXI response inputs whose
kept shift-mode hold buffers were sized with 15 ps in hand after the tree
and lost about 17.5 ps to routing. Mutants: 26 of 30 and 20 of 20 in control
logic. The jump target cache's SYNC mutant (``u_part1.u_cache``) still
survived, although the predictor run's new directed case fails on the same
edit made in the source; why the drawn mutant escapes it was not found.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-sim-part``, ``scan-sim-top``
     - pass, 4 of 4 and 18 of 18 chains
   * - ``reset-sim``
     - pass
   * - ``shift-exceptions``, ``shift-exceptions-top``
     - pass
   * - ``check-cells-part``, ``check-cells-top``
     - pass
   * - ``check-floorplan``, ``check-floorplan-top``
     - pass
   * - ``flat-timing``
     - fail: func SS setup -5.2 ps, shift FF hold -16.3 ps; func FF and
       shift SS met
   * - ``check-clock``
     - fail: insertion 567.7 ps met; top share 279.2 to 295.1 ps against
       270 ps; enc_clk skew 213.9 ps against 100 ps; the check did not yet
       count the four lockup latches, and counting them since (on the same
       build) puts the hart clocks' skew at 25.1 to 30.5 ps

Flat timing measures the top's input budgets from the mean over both
levels' registers (509 ps at SS), which lies about 90 ps after the top's own
mean, so the AXI inputs with shift-mode hold buffers miss there while the
top's own sign-off meets them. The skew miss runs from partition 3's
registers (567.7 ps) to the staging banks (353.7 ps), and the top's own
registers spread from 273.7 to 512.0 ps.

Not run or not checked: the hand-off views were built after the top's
record run, from its parasitics; CI ran on commits bc6c75f and f426be2, not
on each intermediate one; the layout was not rebuilt after the bump column
changed, since the bumps enter only the sign-off configuration.
