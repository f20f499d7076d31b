r21: the top's trunk from a buffered port, forked between the pairs
===================================================================

Previews of the top from run r19's placement (``3_place.odb`` of the
clean-checkout build of bb5bbba), through the tree, global and detailed
routing and the final stage, at six threads in a folder of their own, with
run r19's routed partition and its views. The project's clock check and
flat timing read the flow's own extraction of the top with run r19's
sign-off netlist and parasitics of the partition, so their figures are a
preview and not sign-off figures.

Cause
-----

Run r19's clock check gave the top's share of the ``enc_clk`` insertion as
253.1 and 254.2 ps to the west pair of partitions and 272.5 ps to the east
pair, against the design manual's 270 ps. The path to ``u_part3/enc_clk``
at SS, read with OpenSTA on run r19's sign-off netlist and parasitics::

    enc_clk (in)                               55.8   slew 120.6
    u_enc_clock_mux.u_mux/Y (AO22x2)           36.2
    clock_delay_54571 (root driver)            20.4
    clock_delay_174583, 154581, 164582         22.8  26.1  24.6
    clock_delay_124578 (pair), 144580 (pin)    23.3  25.7

Two causes were read from the database:

* ``clock_pre.tcl`` places the encoder clock's mux at its port on the north
  edge (294.1, 184.9), and a session that stopped after each step of the
  tree stage showed that ``clock_tree_synthesis`` itself moves it, as the
  driver of the tree's root, to (239.2, 123.4) in the central block. The
  port's driving cell then drives the 118 um to it: 55.8 ps, with 121 ps of
  slew at the mux.
* Each partition's ``enc_clk`` pin lies 70.5 um from its west edge, so from
  a root at x = 239.5 um the east pair's centre (410 um) is 47 um further
  than the west pair's (117 um).

Trial 1: the mux held at its port
---------------------------------

The mux and its select inverter were placed side by side at the port and
held FIRM while the tree was built. The tree then started at the north
edge: the pins came to 248.6 to 250.5 ps with placement parasitics, the
pairs within 2 ps. But the mux drove the long wire to the root delays in
the central block, and ``scan_clk`` had further to go to the mux, so the
shift-mode port paths, which sign-off times against a register at the mean
arrival with no credit for the shared path, lost about 29 ps of hold before
repair (``axi_wready`` to ``u_axi_master.pair_count[1]``: -34.1 ps against
-17.9 ps in run r19). The shift-mode repair after the tree put in 703 hold
buffers (89 in run r19), and functional setup at global routing started at
-196.8 ps and ended at -59.7 ps. The trial was stopped before detailed
routing and dropped.

Trial 2: a buffer at the port and a fork between the pairs
----------------------------------------------------------

The tree builder keeps its place for the mux. After the tree, the trunk
step puts a BUFx12f at the ``enc_clk`` port to drive the wire to the mux,
and a fork midway between the two pairs' centres (x = 263.5 um), which then
feeds each pair's buffer as before.

::

    trunk: clock_delay_54571 at the enc_clk port
    trunk: top registers at 303.2 ps, earliest partition at 511.0 ps
    trunk: root delay 7, top registers at 484.3 ps, earliest partition at 491.0 ps
    trunk: u_part0 registers at 492.9 ps (pin 268.3 ps, partition 224.6 ps)
    trunk: u_part3 registers at 491.0 ps (pin 266.4 ps, partition 224.6 ps)

The shift-mode repair after the tree put in 92 hold buffers, functional
setup at global routing ended at +9.3 ps (flow parasitics), the port hold
step put in 11 delay cells, and detailed routing ended with 0 violations.
The project's clock check passed every item:

::

    pass  enc_clk insertion 531.1 ps at u_part3/u_counters.bypass_valid[0]$_SDFFE_PN0P_/CLK, limit 600 ps
    pass  enc_clk u_part0 top share 259.0 ps to u_part0/enc_clk, limit 270 ps
    pass  enc_clk u_part1 top share 261.4 ps to u_part1/enc_clk, limit 270 ps
    pass  enc_clk u_part2 top share 262.6 ps to u_part2/enc_clk, limit 270 ps
    pass  enc_clk u_part3 top share 262.6 ps to u_part3/enc_clk, limit 270 ps
    pass  enc_clk skew 82.1 ps less scheduled offsets, limit 100 ps
    pass  row 3 (u_stage_buffer.g_bank[*].u_ram.u_ram/clk) in te_top: 4 pins on enc_clk at -80.9 ps against -80.0 ps scheduled, -0.9 ps off the schedule, limit 25 ps

Flat timing passed in function (SS setup +5.9 ps, FF hold +6.2 ps) but
missed shift-mode hold by 2.9 ps at SS and 0.7 ps at FF::

    Startpoint: scan_in[16] (input port clocked by scan_clk)
    Endpoint: u_stage_buffer.g_write_buffer[1].slot[0]$_DFF_P_
                          618.3  618.3   clock network delay (propagated)
                            0.0  618.3 v input external delay
                                 827.8   data arrival time
                          815.7  815.7   clock network delay (propagated)
                                  -2.9   slack (VIOLATED)

The port hold step had left this path alone, since it kept 10 ps or more
at global routing. Flat timing measures the ports from the mean over both
levels' registers, and in shift mode the partitions' hart registers, behind
the short hart trees, come early, while the top's registers came one root
delay later than in run r19.

Trial 3: the port hold step keeps 25 ps
---------------------------------------

The same flow from trial 2's tree, with the port hold step's margin at
25 ps in place of 10 (commit 0960f95): 59 delay cells, and one endpoint,
``dbg_req_data[28]`` to ``u_debug_port.access_data[28]``, left 5.6 ps short
of the margin because its functional setup slack (30.9 ps) is below the
step's 60 ps guard.

Detailed routing ended with 0 violations. The project's clock check passed
every item again (top's share 258.9, 261.4, 263.2 and 263.3 ps, insertion
531.7 ps, skew 82.9 ps). Flat timing:

.. list-table::
   :header-rows: 1

   * - session
     - run r19 (sign-off parasitics)
     - trial 2 (margin 10 ps)
     - trial 3 (margin 25 ps)
   * - func SS setup
     - +8.2 ps
     - +5.9 ps
     - -1.7 ps
   * - func FF hold
     - +6.2 ps
     - +6.2 ps
     - +6.2 ps
   * - shift SS hold
     - +27.3 ps
     - -2.9 ps
     - -2.3 ps
   * - shift FF hold
     - -3.1 ps
     - -0.7 ps
     - +6.2 ps

The shift-mode miss at SS is the same path, ``scan_in[16]`` to
``u_stage_buffer.g_write_buffer[1].slot[0]$_DFF_P_/SI``, which the port hold
step did not see: the top alone, with the flow's extraction, reads it at
+29.0 ps at FF, while flat timing reads -2.3 ps at SS. The functional miss
is ``axi_wready`` to ``u_axi_master.axi_wdata[18]``, which binds functional
setup at the top: the port's path starts with an HB4xp67 (110.3 ps at SS)
that the shift-mode repair after the tree put on the port's net for the
hold of other ``axi_wready`` endpoints, and which that repair keeps from
later changes. Both trials' worst functional paths run through the same
cells up to the 62-fanout buffer ``place3567`` (1321.7 and 1321.9 ps);
trial 2's ends at ``axi_wdata[17]`` at +5.9 ps and trial 3's at
``axi_wdata[18]`` 7.6 ps worse, in the last two gates and their wires.

Trial 4: two changes aimed at the flat misses, not kept
--------------------------------------------------------

From trial 2's placement again, at six threads: the shift-mode repair after
the tree held the nets from the functional input ports to their input
buffers, so that its buffers would go on the branches, and the port hold
step kept 80 ps on paths from the scan inputs. Neither did what it was
for. The repair put the HB4xp67 on the input buffer's output instead, which
is still the stem of every ``axi_wready`` path, and ``scan_in[16]`` to
``u_stage_buffer.g_write_buffer[1].slot[0]$_DFF_P_/SI`` read +82.4 ps of
hold at global routing, so the step put nothing there; the top alone read
the same path at +29.0 ps at FF after routing (trial 3), and flat timing at
-2.5 ps at SS. Flat timing: func SS setup +4.5 ps, func FF hold +6.2 ps,
shift SS hold -2.5 ps. The clock check passed (top's share 258.7 to
264.4 ps, skew 84.1 ps). Both changes were dropped: the global-route
figures of this path lie 53 ps from the routed ones, and no margin there is
well founded.

Not run: ``signoff`` on these databases. Both trials meet the clock
targets that run r19 missed. Trial 3 is the flow of commit 0960f95, whose
clean-checkout run is run r22.
