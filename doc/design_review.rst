Tuxford-TE design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it step by step, recomputed its budgets, and reported only the
faults that they could show, each with its failing case. The plan was then
fixed. The fixed rules are in *Tuxford-TE interface* and *Tuxford-TE design*.
A later change to the architecture is reviewed in the same way.

Bench cases are named by the scenario that the testbench drives, and physical
runs by what they measure.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Counters were chosen by a branch's position in its group (first branch
       in banks 0 and 1, second in banks 2 and 3). In a three-instruction
       loop the branch at L+8 is first in some groups and second in others,
       so it trains two counters picked by group boundaries that the decoder
       cannot see. After a mispredict the decoder follows the wrong path. The
       rule for a second indirect jump in the jump target cache had the same
       fault.
     - high
     - Column, bank and row come from the branch address alone. A second
       branch on another row of a busy bank, and a second indirect jump or
       call, are reported as unpredicted and touch no table.
     - bench: short loop retired with hart stalls that move the group
       boundaries, and groups with two branches in one bank on different
       rows, decoded against the reference model
   * - 2
     - After a FIFO gap one group can carry two mispredicted branches and two
       unpredicted jumps besides the overflow and the SYNC, 11 flits against
       the 8-flit queue. A rule that waits for room for the whole group
       stalls the partition forever.
     - high
     - Overflow became a reason of the SYNC, so a group makes at most five
       packets. E5 hands over one packet per cycle, the queue admits a packet
       when all its flits fit, and E0 to E4 hold until the group is out.
     - bench: worst group right after a FIFO gap, with the AXI sink holding
       back so that the link backs up
   * - 3
     - The jump target cache had no bypass. Group g misses on the jump at X
       and writes T1, and group g+1 reads the same entry in the next cycle
       before the write lands. It gets T0 and counts a hit where the decoder
       predicts T1.
     - high
     - The cache read takes the previous group's write through a one-deep
       bypass, as the counters do.
     - bench: back-to-back groups on one cache index with a changing target
   * - 4
     - The hit count left the partition only inside an event packet. A spin
       loop that is always predicted wraps the count field (24 bits in
       11 ms), and the next packet carries the count modulo its width.
     - high
     - A COUNT packet with reason ``full`` is sent in program order when the
       count reaches 4,095.
     - bench: predicted loop run past 4,095 hits
   * - 5
     - A hart reset cleared the hit count but kept the counters. A branch
       trained by unreported hits leaves the decoder's counter behind the
       encoder's, and two not-taken outcomes later the decoder takes the
       wrong path. Groups already in E1 to E5 also met a cleared last
       address.
     - high
     - The partition finishes the groups past the FIFO with the old state,
       sends the pending hits in an END packet, and clears its predictor
       state before the next SYNC.
     - bench: reset run, each hart reset alone in mid-traffic with hits
       pending, and a group offered in the first cycle after release
   * - 6
     - Counters and cache reached a known state only after the encoder reset.
       Once the circular sink wraps (1 MB in 73 us at 14.4 GB/s), no
       surviving part of the trace can be decoded, and a restart after an AXI
       error fails the same way.
     - high
     - Every SYNC clears the predictor in one cycle through a valid bit per
       counter row and cache entry, and empties the return stack. SYNCs are
       sent periodically and on every restart.
     - bench: sink wrap run, each hart decoded from its first surviving SYNC
   * - 7
     - The workload offers 750 M groups per second per hart, so a partition
       that took a group only every 1.2 cycles would pass it. Its light event
       mix also never runs staging writes and burst reads at full rate
       together.
     - medium
     - A peak run with the harts at the ``enc_clk`` period (no group
       dropped) and a burst run with the funnel at two flits per cycle, each
       with a figure held by the sign-off limits.
     - bench: peak run (``peak_dropped_groups``) and burst run
       (``axi_beat_pct``)
   * - 8
     - A default 150 ps late ``wclk`` on the predictor macros brought the
       insertion at the end partitions to about 700 ps against 600 ps, and
       needed about 110 ps of hold buffering on every write pin at FF. It
       bought nothing, since the counter loop has 470 ps of slack.
     - high
     - No default ``wclk`` offset. The insertion limit is split as 280 ps at
       the top, 280 ps in the partition and 40 ps of margin, and offsets are
       chosen from placed timing, each with its path and reason.
     - run r10 (``make check-clock``): insertion 543.8 ps through both
       levels; the partition's share (about 300 ps) and the skew (179.6 ps,
       the register files' ``wclk``) are open
   * - 9
     - In shift mode all clocks are ``scan_clk``, so FIFO storage to E0 and
       the Gray pointer synchronizers become same-clock paths between the
       hart and ``enc_clk`` trees, about 240 ps apart. They fail hold by 67 to
       120 ps at FF, which only flat timing shows.
     - medium
     - In shift mode these crossings keep their functional bound, set by pin
       and with a reason, and no chain crosses a tree.
     - run r10 (``make flat-timing``, shift at FF): the crossings hold their
       bound; ``make shift-exceptions`` proves that each hold exception ends
       on a scan flop enabled from ``scan_en``
   * - 10
     - With 96 mW of macro power on 0.074 mm2, a top fed at one point per
       bump drops about 2.2%, over its 2% share, while the partition, whose
       drop is near 0.2%, held a 1% share.
     - medium
     - The 3% is split as 0.5% in the partition and 2.5% at the top, at SS,
       with bumps at a pitch of 50 um or less entered as points across each
       pad.
     - run: static IR drop at both levels
   * - 11
     - The group carried no handler address, so after an exception or
       interrupt no packet could give the decoder the resume point.
     - medium
     - A trap counts as a taken transfer whose target is the handler
       address.
     - bench: exceptions and interrupts in every slot position
   * - 12
     - A masked write to a counter row whose valid bit is clear writes only
       the branch's counter and sets the valid bit. The other 31 counters
       then hold stale macro contents as valid, while the decoder holds the
       initial value.
     - high
     - When the row is invalid, the update writes the whole row, with the
       initial value in every other counter.
     - bench: a branch into a row not written since the last SYNC, followed
       by branches on the other counters of that row
   * - 13
     - Disabling or flushing the trace lost the hits counted since the last
       packet, so the decoder could not follow the last instructions.
     - high
     - A COUNT packet with reason ``flush`` or ``end`` carries the pending
       hits.
     - bench: trace disabled and flushed with hits pending, and both in the
       same cycle
   * - 14
     - The hart reset was asserted asynchronously into encoder logic that
       keeps running on ``enc_clk``. Its release was not timed against
       ``enc_clk`` and could reach the flops in different cycles, and its
       assertion cleared groups in mid-pipeline that were meant to finish
       with the old state.
     - high
     - Both edges of the hart reset are synchronized into ``enc_clk``. FIFO
       writes stop at once, and the read side follows the write pointer until
       the synchronized reset is released.
     - bench: reset run, each hart reset alone in mid-traffic, and run:
       clock-domain crossing check of the partition
   * - 15
     - Absolute time could not be recovered once the sink wrapped, because
       the deltas count from a packet that has been overwritten.
     - medium
     - A TIME packet is stored before every SYNC.
     - bench: sink wrap run, time recovered from the TIME packet before the
       first surviving SYNC

Funnel change for the sustained sink rate
-----------------------------------------

Four saturated harts overflowed their FIFOs above about 1.7 flits a cycle,
because the funnel stored only one flit in a cycle whose first packet had one
flit and whose second packet had two flits or was a SYNC. On the frozen RTL
the bench's sustained run measured 95.97% of a W beat per cycle. The funnel
now hands the staging buffer whole beats through a one-flit carry register.
The change was reviewed on its own, by hunting for failing cases with only
the specification and the change in hand: a testbench of its own drove the
funnel and the staging buffer with random and directed packet streams, 75
runs and three runs of 2 million cycles, against a model of the
specification. It found no functional fault, and the findings below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - Under saturation a burst read and a staging write met on one bank once
       a burst. The write buffer wrote one beat a cycle, so it never made up
       the held-back beat, filled, and cost the funnel a cycle every burst.
       In the design as built, bursts of 6, 10, 14 up to 30 beats lost up to
       14% of the W beats.
     - medium
     - Beat *n* waits in slot *n* mod 4 beside its bank, and the beat after
       the oldest is written in the same cycle when its bank is free as
       well.
     - bench: sustained run; burst lengths of 5 to 32 beats measured on the
       bench with a burst-length override, all at 99.99% or more except 5
       beats (98.5%, set by the AW spacing)
   * - 17
     - A TIME packet's own header carried a delta of 0, where the
       specification gave every header the cycles since the previous packet.
     - low
     - The specification states that a TIME packet's delta field is 0,
       since its flit 1 carries the absolute time.
     - bench: every run decodes time from TIME packets and deltas
   * - 18
     - A stall of more than 511 cycles after a TIME packet stored a second
       TIME packet of the same hart before its SYNC, which the rule that no
       packet is stored between a TIME packet and its packet forbade.
     - low
     - The specification allows two TIME packets in a row and says that the
       delta rule applies again.
     - review testbench: stalls of 500 to 620 cycles right after a TIME
       packet
   * - 19
     - When tracing stops, a packet whose first beat was already issued ends
       the written stream cut short.
     - low
     - The specification says so, and that a decoder drops the packet.
     - bench: AXI error run

Trap point
----------

A trap was reported by one TRAP packet from the last reported address to
the handler, carrying the hits. The instructions retired between the last
counted hit and the trap left no mark, so a decoder could not place an
interrupt or exception inside straight-line code, and a call that might or
might not have retired before the trap left its return stack one entry off.
A trap group now makes a COUNT with reason ``trap`` at the trap point
(``a_count``), which carries the hits, and then the TRAP from the trap point
to the handler. The change was reviewed with only the requirements, the
design manual and the interface manual in hand. The cases that held were a
trap with ``count`` 0, traps after a call, an indirect call, a return and a
direct jump, a COUNT ``full`` in the trap group, a trap group that opens a
SYNC, a flush or END around a trap group, a trap point two flits away, two
traps in consecutive groups, a trap return followed by a trap, a trap with
``bp_enable`` low, the 8-flit queue against 12 flits, the 11-cycle bound to
the funnel, the funnel's rate, the staging buffer and the sink, and the E4
address chain.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - With ``count`` 0 the retire port defined ``addr`` only as the address
       of slot 0, and ``priv`` and ``virt`` as those of the slots. A hart
       that drives ``addr`` 0 in a trap-only group makes a COUNT at
       address 0, and the decoder's walk from the last reported address
       never reaches it.
     - medium
     - With ``count`` 0, ``addr`` is the address at which the trap is
       taken, and ``priv`` and ``virt`` are the mode that it is taken from.
     - bench: trap groups with ``count`` 0 after a branch, decoded against
       the reference model
   * - 21
     - The resume address was defined as the address of the instruction
       that runs after the event, which the COUNT at a trap point and a
       hart reset's END do not follow.
     - low
     - Each row of the events table gives its packet's resume address, the
       point where a decoder's walk ends.
     - bench: every run checks each packet's difference against the
       reference model
   * - 22
     - A trap inside a loop that holds no predicted instruction (``j .``,
       a ``wfi`` loop) is placed at the loop's first pass, since passes are
       not counted.
     - low
     - None in the design, because no instruction count is traced. The
       interface manual says where a decoder places such a trap.
     - none
   * - 23
     - A worst trap group hands over six packets, so the FIFO is not read
       for six cycles. A hart retiring back to back at 750 MHz offers five
       groups meanwhile, while the pointer synchronizers keep three to five
       entries looking occupied, so up to two groups can drop with no link
       backup at all.
     - low
     - Drops are legal and are reported by the next SYNC. The design manual
       derives the loss.
     - bench: the overflow run checks that each drop is reported by the
       next SYNC; no run drives a worst trap group at the full hart rate
