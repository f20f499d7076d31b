r24: previews of the repairs after global routing
=================================================

The repairs of run r23 moved into the step after global routing
(``flow/te_top/port_hold.tcl``), where the flow's own detailed routing
follows. Two previews ran on copies of run r22's top after the tree, at six
and four threads: the first to sign-off timing and flat timing, the second
through the repair step alone with the final settings.

First preview
-------------

Global routing, the repair step, detailed routing, GDS, then ``signoff run
--only timing,electrical`` and ``make flat-timing`` against run r22's
partition. Five inputs had less than 60 ps of functional setup slack at
global routing, and each one's stem buffer became a BUFx2; every path from
an input kept 100 ps of shift-mode hold at SS and 25 ps at FF, with at most
one delay cell an endpoint. Four tied partition outputs got a midway
buffer: ``link_data[52]`` and ``[56]`` (410.8 and 416.5 ps at global
routing) and two at 206 to 207 ps.

::

    PASS  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row te_top:electrical:slew/*: remove the row
    FAIL  slack        38 of 39 items passed
            fail setup/func/SS: -0.00852 ns (at least 0), axi_bresp[0] to u_axi_master.error_response[0]$_SDFFE_PN0P_/D

.. list-table::
   :header-rows: 1

   * - item
     - run r22
     - first preview
   * - slew at data pins
     - 8 pins over, 400.7 ps
     - met
   * - top setup, func, SS
     - +5.4 ps
     - -8.5 ps
   * - top hold, FF
     - +8.8 ps
     - +8.4 ps
   * - flat setup, func, SS
     - -1.7 ps
     - -16.2 ps
   * - flat hold, shift, SS
     - -2.3 ps
     - -2.8 ps
   * - flat hold, shift and func, FF
     - +6.2 and +6.2 ps
     - +5.3 and +6.2 ps

The setup misses are the AXI response registers. Without their stem
buffers they were short of hold at FF, and the delay cell that each got at
its data pin (an HB4xp67 on ``error_response[0]``) cost more setup than the
stem buffer had. Flat timing reads the inputs' functional setup about 41 ps
worse than the top alone, so those paths failed there by 16.2 ps. The
``axi_wready`` paths no longer bind. The flat shift-mode miss is the same
path as in run r22: global routing read ``scan_in[16]`` to its chain head
above 100 ps at SS and gave it no cell, where sign-off reads about 60 ps.

Second preview
--------------

The repair step alone, with the settings that went into run r25: a stem
buffer is replaced only below 15 ps of functional setup slack, which leaves
``axi_wready`` (9.3 ps) alone of the seven; the scan inputs keep 150 ps at
SS; up to three delay cells are chained, while the delay added at SS leaves
the 60 ps guard of functional setup slack. It added 105 delay cells and the
same four buffers, and read the shift-mode hold at global routing at
+8.2 ps, up from -33.9 ps after the stem buffer's replacement. Global
routing read ``scan_in[16]`` at +114.5 ps at SS and gave it an HB1xp67
(40.8 ps). One debug register, ``access_data[28]``, was left 5.6 ps short of
the 25 ps at FF, because its setup slack (30.9 ps) is below the guard. This
preview was not routed, and no sign-off figure was read from it.
