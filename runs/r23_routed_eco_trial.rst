r23: a repair on the routed top, tried and set aside
=====================================================

Run r22 left the top with two kinds of miss after routing: eight data pins
over the slew limit, and two flat-timing paths. This run tried to mend them
on run r22's routed database (``5_2_route.odb``, before fill), in a scripted
stage of two OpenROAD sessions at eight and six threads, with parasitics
extracted from the wires by the flow's extraction rules. It was stopped in
its detailed routing, and the repairs moved to the step after global routing
(run r24).

Causes
------

The slew miss is on two of seven ``link_data`` bits that the partition ties
low inside itself (``TIELOx1`` cells at the output pins). The partition's
timing view gives those outputs no arc, so the top's timing starts them
with no slew, and ``repair_design`` found nothing to do on them at global
routing or on the routed wires:

::

    u_funnel.g_link[3].u_buffer.g_entry[1].slot_data[52]$_DFF_P_/D  320.00  406.44  -86.44 (VIOLATED)
    u_funnel.g_link[0].u_buffer.g_entry[2].slot_data[56]$_DFF_P_/D  320.00  349.57  -29.57 (VIOLATED)
    repair_design -slew_margin 10: final | +0.0% | 0 | 0 | 0 | 0

The nets run from the partitions' pins at x = 456 um and x = 3 um to the
funnel's slot registers at x = 272 um and x = 194 um. Global routing's
estimate already read 410.4 and 416.5 ps on them.

The flat setup miss is an HB4xp67 (110 ps at SS) that the shift-mode repair
after the tree put between the ``axi_wready`` port and its input buffer.
The same kind of buffer stands on the stems of six more inputs:
``axi_bid[2]``, ``axi_bresp[0]``, ``axi_bresp[1]``, ``axi_bvalid``,
``dbg_req_valid`` and ``dbg_rsp_ready``, each with less than 60 ps of
functional setup slack at SS. The flat shift-mode hold miss is the gap
between the two references of the inputs: a flat session read the inputs
from 610.0 ps at SS and 435.4 ps at FF, where the top alone reads them from
its own registers' mean arrival, 62.9 ps later at SS and about 8 ps later
at FF.

What the stage did
------------------

* Each of the seven stem buffers became a BUFx2. Taking them out with
  ``remove_buffers`` stopped the session (GRT-0703, no segment at the pin
  position, from the incremental global router). With the stems replaced,
  the worst functional setup slack that OpenROAD read on the extracted wires
  rose from 15.1 to 50.6 ps.
* A BUFx4 midway on each of the two nets.
* 68 delay cells at endpoints of paths from inputs, to 25 ps of shift-mode
  hold at FF and 80 ps at SS: two scan inputs' chain heads, 21 AXI and debug
  registers, and 45 ``scan_en`` pins of one funnel buffer.

The 114 changed nets lost their wires, and ``detailed_route`` ran in the
same session. It routed every net again over the wires that were kept:

::

    run r22's own routing, iteration 0:   Completing 60% with 2821 violations.
    this stage, iteration 0:              Completing 60% with 424636 violations.

It was stopped there, after 12 minutes and at 20 GB. Nothing of this stage
was kept, and no sign-off figure was read from it.
