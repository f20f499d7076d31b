r02: first placement of te_part
===============================

The partition was synthesized from its first complete RTL, scan-replaced and
placed at 52% starting utilization. Timing was read at placement with ideal
clocks, placement parasitics, 5% OCV and the 10% derate on the register-file
views. The RTL of this run was not yet committed; it differs from r03's start
only in work that landed before that run.

Setup at SS failed by 210 ps with 10.6 ns of total negative slack. Every
failing endpoint was reached from a port:

::

    link_ready (input)           u_queue.status_packets[31]/D   -210.4
    cfg_sync_interval[0] (input) u_decode.since_sync[7]/D       -186.7
    cfg_sync_interval[0] (input) u_decode.reasons_pending[0]/D  -182.8

The ``link_ready`` path ran through twenty OR gates, a ripple incrementer of
the 32-bit packet count, and the interval path through the periodic-sync
compare ahead of the sync decision. The report also charged 578 ps of input
delay against a 300 ps budget. That session read the constraints with an
unbuffered propagated clock, so ``at_mean_arrival`` added the clock's mean
arrival to every input. The flow's report script reads them with ideal clocks
from r03 on.

The fix went into the RTL and is recorded in r03.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - WNS (ps)
     - TNS (ps)
   * - func SS setup
     - -210.4
     - -10,577
   * - func SS hold
     - 10.8
     - 0
   * - func FF setup
     - 115.6
     - 0
   * - func FF hold
     - -4.0
     - -31.3

Not checked in this run: clock tree, routing, and the shift mode.
