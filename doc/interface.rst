Tuxford-TE interface
====================

Tuxford-TE encodes the retired instruction stream of four harts into a
branch-predicted trace and writes it to memory over AXI4. This manual gives
everything that can be seen at the ports and in the registers. It is the
reference for the RTL, the reference model and the testbench.

Conventions
-----------

Addresses are Sv48 virtual addresses. Instructions are 2-byte aligned, so an
instruction address is carried as its bits 47:1, a 47-bit value called a
halfword address below. Address arithmetic on halfword addresses wraps
modulo 2^47. A field written ``[a:b]`` is a bit range of the word that the
table names. All registers reset to the value given, and every flop that
holds state named here is reset by the reset of its own clock domain.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``enc_clk``
     - input
     - Encoder clock, 900 MHz (1.111 ns).
   * - ``enc_rst_n``
     - input
     - Encoder reset, active low, asynchronous assertion.
   * - ``hart0_clk`` .. ``hart3_clk``
     - input
     - Retire clock of hart N, 750 MHz (1.333 ns), asynchronous to each
       other and to ``enc_clk``.
   * - ``hart0_rst_n`` .. ``hart3_rst_n``
     - input
     - Reset of hart N's retire port, active low, asynchronous assertion.
   * - ``scan_clk``
     - input
     - Scan shift clock, 100 MHz.
   * - ``test_mode``
     - input
     - 1 puts ``scan_clk`` on every clock pin and bypasses the reset
       synchronizers. Held at 0 in functional operation.
   * - ``scan_en``
     - input
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - input, output
     - Scan chains. Bits 4N+3 to 4N belong to partition N, bits 17:16 to
       the top.

A reset must be held low for at least 8 cycles of the slower of the clocks
that it serves, with those clocks running. At power-up every reset is
asserted together. Each reset can also be asserted alone at any time, with
the effects below.

.. list-table::
   :header-rows: 1

   * - reset asserted alone
     - effect
   * - ``hartN_rst_n``
     - Partition N stops accepting groups at once and discards the groups
       still in its retire FIFO. Groups that have already left the FIFO are
       encoded with the old predictor state. If the hart's stream is open
       (see Streams), an END packet follows them with the pending hit count.
       After release, groups are dropped and counted until the encoder side
       has finished this sequence.
       The first group accepted afterwards starts with a SYNC packet whose
       reasons include ``hart_reset``. The other partitions, the top and the
       registers are not affected.
   * - ``enc_rst_n``
     - All encoder state is cleared: every retire FIFO is emptied, the
       predictors, streams, funnel, staging buffer, AXI master and
       registers return to reset. An AXI burst in progress is abandoned; the
       sink's AXI port is expected to share this reset. ``dbg_req_ready``
       is low while the reset is asserted and until the first ``enc_clk``
       cycle in which the reset synchronizer has released. Retire ports drop
       and count offered groups from the assertion of ``enc_rst_n`` until
       the encoder side of their FIFO is running again.

No port accepts a transfer while the logic behind it is in reset. The
hart-side logic of partition N is in reset while ``hartN_rst_n`` is low and
for two ``hartN_clk`` cycles after it rises, because its reset synchronizer
has two stages. Groups offered then are ignored and not counted, so a group
offered in the first cycle after the reset ends is lost without a trace.
From the third cycle on, a group that cannot be accepted is dropped and
counted, and the count is reported in the next SYNC packet.

Retire port
-----------

Each hart has a retire port on its own clock: ``hartN_retire_valid`` and
``hartN_retire_data[179:0]``. There is no ready. A group is offered by
holding ``retire_valid`` high for one ``hartN_clk`` cycle. It is accepted if
the retire FIFO has room and the partition is accepting; otherwise it is
dropped. The partition does not accept from the assertion of ``enc_rst_n``
until the encoder side of its FIFO runs again, nor after a hart reset until
the encoder side has finished its sequence (see Clocks and resets). Dropped
groups are counted in the partition's drop counter, and the next accepted
group carries the number of groups dropped just before it, saturating at
255.

A group holds up to four retired instructions of one privilege level in
program order, the targets of at most two taken instructions, and an optional
trap that follows the last instruction.

.. list-table:: Retire group layout
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[2:0]``
     - ``count``
     - Instructions retired, 0 to 4. 0 is only legal with ``trap`` set.
   * - ``[8:3]``, ``[14:9]``, ``[20:15]``, ``[26:21]``
     - ``slot0`` .. ``slot3``
     - Slot descriptor, 6 bits each (below). Slots at and above ``count``
       are ignored.
   * - ``[73:27]``
     - ``addr``
     - Halfword address of slot 0 (address bits 47:1). With ``count`` 0,
       the address of the instruction at which the trap is taken.
   * - ``[120:74]``
     - ``target0``
     - Halfword target of the first taken transfer.
   * - ``[167:121]``
     - ``target1``
     - Halfword target of the second taken transfer.
   * - ``[168]``
     - ``trap``
     - An exception or interrupt follows the last slot.
   * - ``[169]``
     - ``interrupt``
     - The trap is an interrupt.
   * - ``[176:170]``
     - ``cause``
     - Exception or interrupt code.
   * - ``[178:177]``
     - ``priv``
     - Privilege level of the slots (0 user, 1 supervisor, 3 machine), or
       with ``count`` 0 the level that the trap is taken from.
   * - ``[179]``
     - ``virt``
     - The slots ran in a virtualized mode (with ``count`` 0, the mode
       that the trap is taken from).

.. list-table:: Slot descriptor
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[2:0]``
     - ``kind``
     - Instruction kind (below).
   * - ``[4:3]``
     - ``size``
     - Length minus one in halfwords: 0 is 2 bytes, 1 is 4, 2 is 6, 3 is 8.
   * - ``[5]``
     - ``taken``
     - The instruction transferred control to a target.

.. list-table:: Instruction kinds
   :header-rows: 1

   * - kind
     - name
     - taken
     - predictor action
   * - 0
     - other
     - 0
     - none
   * - 1
     - branch
     - outcome
     - counter predicts the direction
   * - 2
     - jump
     - 1
     - none (the target is in the program)
   * - 3
     - call
     - 1
     - push the return address
   * - 4
     - indirect jump
     - 1
     - jump target cache predicts the target
   * - 5
     - indirect call
     - 1
     - jump target cache predicts the target, push the return address
   * - 6
     - return
     - 1
     - pop the return stack and compare with the target
   * - 7
     - trap return
     - 1
     - never predicted

The hart keeps these rules, and the encoder's output is undefined for a group
that breaks them (it never stalls, and never affects another hart): at most
two slots are branches; the taken slots plus the trap are at most two; kinds
2 to 7 are always taken and kind 0 never; a trap return is the last slot;
``count`` is at most 4.

Slot addresses
~~~~~~~~~~~~~~

Slot addresses follow from the group alone. Let ``a0 = addr`` and let the
targets be used in order, ``target0`` first. For each slot ``i`` below
``count``, ``next_i = target`` if the slot is taken (using the next unused
target), else ``a_i + size_i + 1``, and ``a_(i+1) = next_i``. The return
address of a call in slot ``i`` is ``a_i + size_i + 1``. If ``trap`` is set,
the trap uses the next unused target as its handler address, and its trap
point is ``a_count``, the first instruction that did not retire. The group's
resume address is the handler address with a trap, else ``a_count``.

Retire FIFO and partition clocking
----------------------------------

Each partition has an 8-entry FIFO from its hart clock to ``enc_clk`` with
Gray-coded pointers through two-stage synchronizers. An entry holds the
180-bit group and the 8-bit drop count. The encoder takes at most one group
per ``enc_clk`` cycle. Its pipeline has seven stages, E0 (FIFO read) to E6
(link output queue). A group that leaves the FIFO in cycle ``t`` presents its
first packet on the link in cycle ``t + 7`` at the earliest and ``t + 8`` at
the latest when nothing backs up, within the bound of 11 cycles from FIFO
output to the funnel.

Partition ports
---------------

The partition ``te_part`` is hardened once and placed four times. Its ports
are listed here because its abstract is a hand-off view. ``cfg_*`` and
``status_*`` are on ``enc_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``enc_clk``, ``enc_rst_n``
     - input
     - Encoder clock and reset (from the top's test clock mux).
   * - ``hart_clk``, ``hart_rst_n``
     - input
     - Retire clock and reset of this hart.
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - input, output
     - Test controls and four scan chains (chain 0 on ``hart_clk``, chains 1
       to 3 on ``enc_clk``).
   * - ``retire_valid``, ``retire_data[179:0]``
     - input
     - Retire port on ``hart_clk``.
   * - ``link_valid``, ``link_ready``, ``link_data[63:0]``, ``link_last``
     - output, input, output, output
     - Packet link to the funnel.
   * - ``cfg_enable``
     - input
     - The hart is traced: ``TRACE_CTRL.enable``, its mask bit, and no AXI
       error.
   * - ``cfg_bp_enable``, ``cfg_jtc_enable``, ``cfg_ras_enable``
     - input
     - Predictor enables from ``TRACE_CTRL``.
   * - ``cfg_sync_interval[15:0]``
     - input
     - ``SYNC_INTERVAL``.
   * - ``cfg_sync``
     - input
     - One-cycle pulse: SYNC before the next group.
   * - ``cfg_flush``
     - input
     - One-cycle pulse: flush (COUNT ``flush`` into an open stream, or the
       END that closes the stream at the same group boundary).
   * - ``status_flush_done``
     - output
     - One-cycle pulse when the packet that answers a flush has left on the
       link, or when the flush has passed E6 with no packet because the
       stream was closed.
   * - ``status_groups[31:0]``, ``status_dropped[31:0]``,
       ``status_packets[31:0]``
     - output
     - Groups encoded, drops reported by encoded groups, and packets sent,
       each modulo 2^32.

Partition link
--------------

Each partition sends packets to the top on ``link_valid``, ``link_ready``,
``link_data[63:0]`` and ``link_last`` on ``enc_clk``. A flit is transferred
in a cycle where ``link_valid`` and ``link_ready`` are both high. While
``link_valid`` is high and ``link_ready`` low, the flit is held unchanged.
The flits of a packet are sent back to back in order, and ``link_last`` marks
the last one. The partition leaves the funnel's header fields (hart and time
delta) at zero.

Predictor
---------

The partition mirrors the predictor of the off-chip decoder. Every rule
depends only on instruction addresses, targets and program order, never on
how instructions are grouped.

Branch counters
~~~~~~~~~~~~~~~

There are 16,384 two-bit saturating counters: 0 and 1 predict not taken, 2
and 3 predict taken; taken increments, not taken decrements. They are held in
four banks of 128 rows of 32 counters. For a branch at halfword address
``a`` (address bits ``A[47:1]``): the column is ``A[5:1]``, the bank
``A[7:6]``, and the row is the XOR of ``A[14:8]``, ``A[21:15]``,
``A[28:22]``, ``A[35:29]``, ``A[42:36]`` and ``{2'b00, A[47:43]}``. Counter
``c`` of a row is at bits ``[2c+1:2c]`` of the 64-bit macro word.

Each row has a valid bit. A row whose valid bit is clear reads as 32
counters of the initial value 1 (weakly not taken). A branch that updates a
counter in an invalid row writes the whole row, with the initial value in
every other counter, and sets the valid bit. The macro is never read for an
invalid row's value.

Per group, each bank serves one row. The first branch of a group is always
served. The second branch is served if it is in another bank, or in the
same bank and the same row; the same counter twice is read and updated twice
in program order, the second prediction seeing the first update. A second
branch in the same bank on another row is unpredicted: it is reported in a
BRANCH packet with ``unpredicted`` set, and no counter is read or written for
it. With ``bp_enable`` low every branch is unpredicted.

A group's reads see every update of the groups before it. In hardware the
read of a row and the previous group's write to the same row meet in one
cycle, and the read takes the bypassed new value.

Jump target cache
~~~~~~~~~~~~~~~~~

The cache has 64 entries, each with a valid bit, a 17-bit tag and a 47-bit
target. For an indirect jump or call at halfword address ``A[47:1]`` the
index is ``A[6:1] XOR A[12:7]`` and the tag is ``A[29:13]``. The prediction
is a hit when the entry is valid, its tag matches and its target equals the
actual target. Otherwise a TARGET packet with reason ``cache`` is sent and
the entry is written with the tag and the actual target and made valid. A
hit writes nothing. Only the first indirect jump or call of a group uses the
cache; a second one is reported with reason ``unpredicted`` and leaves the
cache alone, as does every one while ``jtc_enable`` is low. A read meets the
previous group's write to the same entry as for the counters, and takes the
new value.

Return stack
~~~~~~~~~~~~

The return stack has ``RAS_DEPTH`` entries (16) of 47-bit halfword
addresses. A call (kinds 3 and 5) pushes its return address. When the stack
is full the push overwrites the oldest entry. A return (kind 6) pops: if the
stack is empty, or the popped address differs from the target, a TARGET
packet with reason ``return`` is sent; otherwise it is a hit. A pop of an
empty stack leaves it empty. Up to two operations per group are done in
program order, so a call followed by a return in one group returns the pushed
address. With ``ras_enable`` low every return is reported with reason
``unpredicted`` and the stack is untouched.

Hits and events
~~~~~~~~~~~~~~~

Each correct prediction (a branch direction, a cache hit, a return-stack hit)
increments the hart's hit count. Jumps, calls and other instructions do not
count. The events below produce their packets in program order. Each
packet carries the hits counted since the previous packet of its hart, and
resets the count to 0.

.. list-table::
   :header-rows: 1

   * - event
     - packet
     - resume address
   * - branch mispredicted, or unpredicted
     - BRANCH
     - the branch's next address
   * - indirect jump or call not predicted by the cache
     - TARGET
     - its target
   * - return not predicted by the stack
     - TARGET
     - its target
   * - trap return
     - TARGET, reason ``xret``
     - its target
   * - trap
     - COUNT, reason ``trap``, then TRAP
     - the trap point, then the handler address
   * - the hit count reaches 4,095
     - COUNT, reason ``full``
     - the next address after the instruction whose hit filled the count
   * - flush into an open stream, or the end of the stream
     - COUNT, reason ``flush`` or ``end``
     - the resume address of the last group encoded before it

The table gives each packet's resume address, where a decoder's walk along
the program ends. For most events it is the address of the instruction that
runs next. Each packet carries the difference between its resume address and the
previous packet's resume address of the same hart (the last reported
address), as a 47-bit two's-complement number of halfwords. After a SYNC the
last reported address is the SYNC's address.

A trap is reported by two packets. The COUNT at the trap point carries the
hits counted before it, so a decoder can place a trap inside straight-line
code, and the TRAP that follows carries no hits and the difference from the
trap point to the handler. A decoder places the trap at the first arrival at
the trap point after the counted hits. Passes through a loop that holds no
predicted instruction are not counted, so a trap taken inside such a loop
(``j .``, or a ``wfi`` loop) is placed in its first pass.

A group without a trap produces at most five packets: a SYNC and four events
(two branches and two taken transfers, which a COUNT can replace). A group
with a trap has at most one taken transfer, so it produces at most six: a
SYNC, three slot packets, the COUNT at the trap point and the TRAP, 12 flits
at most. The output queue holds 8 flits and admits a packet only when all its
flits fit, and E0 to E4 hold while a group's packets are handed over one per
cycle.

Streams
~~~~~~~

A hart's stream opens with a SYNC and closes with an END (a COUNT packet
with reason ``end``). While a stream is closed, the next accepted group
starts with a SYNC. A SYNC is also placed before a group when:

* groups were dropped just before it (reason ``overflow``);
* ``sync_interval`` groups have been encoded since the last SYNC and the
  interval is not 0 (reason ``periodic``);
* the predictor enables differ from those that the last SYNC reported
  (reason ``config``);
* software requested one with ``COMMAND.sync`` (reason ``request``).

A SYNC clears every counter-row and cache valid bit and empties the return
stack before its group is predicted, and it carries the predictor enables
that apply until the next SYNC. The reasons accumulate: a SYNC reports every
reason that arose since the last one. ``enc_reset`` is set in the first SYNC
after ``enc_rst_n``, ``hart_reset`` in the first after ``hartN_rst_n``, and
``enable`` in the first after tracing is enabled for the hart. A hart reset
that overlaps the encoder reset sets ``enc_reset`` and not ``hart_reset``,
also when ``hartN_rst_n`` is still low after ``enc_rst_n`` is released. For
reason ``config``, the enables last reported after ``enc_rst_n`` are all on,
the reset value of ``TRACE_CTRL``.

The partition closes the stream with an END packet when the hart's enable
falls (tracing disabled, the hart's mask bit cleared, or an AXI error) and
when ``hartN_rst_n`` is asserted. Groups that leave the FIFO while the hart
is disabled are discarded without counting. A flush (``COMMAND.flush``)
sends a COUNT packet with reason ``flush`` into an open stream, carrying the
pending hits, and leaves the stream open. These packets take their
place in program order after every group that left the FIFO before the
request reached E0.

Packet formats
--------------

Every packet has one or two 64-bit flits. Flit 0 is the header.

.. list-table:: Header flit
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[63:61]``
     - ``type``
     - 0 PAD, 1 SYNC, 2 BRANCH, 3 TARGET, 4 TRAP, 5 COUNT, 6 TIME
   * - ``[60:59]``
     - ``hart``
     - Source hart, written by the funnel.
   * - ``[58:50]``
     - ``delta``
     - ``enc_clk`` cycles since the previous stored packet, written by the
       funnel.
   * - ``[49]``
     - ``long``
     - Flit 1 follows.
   * - ``[48:37]``
     - ``hits``
     - Hits since the previous packet of this hart.
   * - ``[36:35]``
     - ``info``
     - Type-specific (below).
   * - ``[34:33]``
     - ``priv``
     - Privilege level of the group that made the packet, or for a
       ``flush`` or ``end`` COUNT that of the last group encoded before it.
   * - ``[32]``
     - ``virt``
     - Virtualized mode of the same group.
   * - ``[31:0]``
     - ``diff_low``
     - Bits 31:0 of the difference, or the SYNC fields.

A BRANCH, TARGET or COUNT packet is one flit when its difference fits in 32
bits as a signed number (bits 46:31 all equal), and two flits otherwise.
TRAP and SYNC packets always have two flits. Flit 1 holds ``[63:57]`` cause
(TRAP only, else 0), ``[56:47]`` zero, and ``[46:0]`` the whole 47-bit
difference (or, for a SYNC, the halfword address of the group's first slot).

.. list-table:: Type-specific fields
   :header-rows: 1

   * - type
     - ``info[1]``
     - ``info[0]``
     - notes
   * - SYNC
     - 0
     - 0
     - ``diff_low`` is ``[31:25]`` reasons, ``[24:17]`` dropped groups,
       ``[16]`` bp_enable, ``[15]`` jtc_enable, ``[14]`` ras_enable,
       ``[13:0]`` zero. ``priv`` and ``virt`` are those of the group.
   * - BRANCH
     - taken
     - unpredicted
     - ``taken`` is the actual outcome.
   * - TARGET
     - reason
     - reason
     - 0 ``cache``, 1 ``return``, 2 ``unpredicted``, 3 ``xret``
   * - TRAP
     - interrupt
     - 0
     - cause in flit 1
   * - COUNT
     - reason
     - reason
     - 0 ``full``, 1 ``flush``, 2 ``end``, 3 ``trap``
   * - TIME
     - 0
     - 0
     - written by the funnel; flit 1 is the 64-bit timestamp

.. list-table:: SYNC reasons
   :header-rows: 1

   * - bit
     - reason
   * - 0
     - ``enc_reset``
   * - 1
     - ``hart_reset``
   * - 2
     - ``overflow``
   * - 3
     - ``enable``
   * - 4
     - ``config``
   * - 5
     - ``periodic``
   * - 6
     - ``request``

A PAD flit is all zeros and is skipped by a decoder. It is only ever found
in lane 1 of a beat, where the funnel writes it after the last packet before a
flush point or an idle write when that packet ends in lane 0.

Funnel and time
---------------

The top keeps a 64-bit timestamp, the count of ``enc_clk`` cycles since
``enc_rst_n`` was released. The funnel takes whole packets from the four
partitions and stores them one after another as a stream of flits that fills
the staging buffer in whole beats, with no gap other than a PAD flit at a mark
(below). Packets of one hart stay in order, and the order between harts is the
grant order. A packet may start in lane 1 of one beat and end in lane 0 of the
next.

A hart's packet is eligible once its last flit has arrived, unless the hart
is held during a flush. In each cycle the funnel grants up to two packets in
round-robin order: the first eligible hart at or after the pointer, and the
next eligible hart after that one. The pointer then moves to the hart after
the last one granted, or, after a TIME packet, to the hart of the packet that
the TIME packet precedes. A second packet is granted only when the first packet
has one flit and no flit is carried from the previous cycle. The flits of the
granted packets follow the carried flit, the first two of them form the beat
written in that cycle, and a third is carried to the next cycle. A lone flit
is carried without writing a beat.

.. list-table:: Funnel cycle
   :header-rows: 1

   * - carried flit
     - packets granted
     - beat written (lane 0, lane 1)
     - flit carried
   * - none
     - one of two flits
     - its flits 0 and 1
     - none
   * - none
     - one of one flit, then one of one flit
     - the two packets
     - none
   * - none
     - one of one flit, then one of two flits
     - the first packet, flit 0 of the second
     - flit 1 of the second
   * - none
     - one of one flit, no second eligible
     - none
     - the packet
   * - ``c``
     - one of one flit
     - ``c``, the packet
     - none
   * - ``c``
     - one of two flits
     - ``c``, flit 0 of the packet
     - flit 1 of the packet
   * - ``c``
     - none, at a mark
     - ``c``, PAD
     - none

A TIME packet counts as a granted packet of two flits in this table. A mark is
the flush point or an idle write (see the AXI4 write master). In its cycle
nothing is granted, and a carried flit is completed with a PAD flit.

In each header the funnel writes the hart number and ``delta``, the cycles
since the previous stored packet, so a second packet of a cycle has a delta of
0. A TIME packet (two flits, the timestamp in flit 1, with the hart field of
the packet it precedes) is granted in place of a first packet whose delta
would exceed 511, and in place of a SYNC in either place of a cycle unless
that SYNC follows its own TIME packet. The packet that it replaces stays in
its partition and is the next packet granted, so no packet of another hart
is stored between a TIME packet and the packet that it precedes. The delta of
that packet counts from the TIME packet's timestamp. If the staging buffer
holds the funnel for more than 511 cycles after a TIME packet, the delta rule
applies again and a second TIME packet of the same hart is stored before the
packet, so a decoder can meet two TIME packets in a row. A TIME packet's own
delta field is 0, because its flit 1 carries the absolute time.

With the staging buffer and the sink keeping up, the funnel writes a beat in
every cycle in which it has a carried flit and an eligible packet, or two
eligible packets, or one eligible packet of two flits. Partitions that
together offer more than two flits per cycle therefore keep it at one beat
per cycle.

Staging buffer
--------------

The staging buffer holds 1,024 beats of 128 bits in four single-port banks,
beat ``n`` in bank ``n mod 4``. Flit ``k`` of the stored stream, PAD flits
included, is lane ``k mod 2`` of beat ``k / 2``; lane 0 is
``axi_wdata[63:0]``. Burst reads have priority over funnel writes on a bank.

Beats from the funnel wait in a 4-beat write buffer and reach the banks in
stream order. In each cycle the oldest waiting beat is written unless a burst
read uses its bank, and the beat after it is written in the same cycle when it
is waiting too and its bank is not read either. A beat held back by a read is
therefore made up in the next cycle in which the read leaves both banks free.
With one beat arriving per cycle, the buffer holds at most two beats after
bank conflicts, so conflicts never stop the funnel. The funnel stops granting
while the buffer is full.

AXI4 write master
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``axi_awvalid``, ``axi_awready``
     - output, input
     - Write address handshake.
   * - ``axi_awaddr[47:0]``
     - output
     - Burst start address; bits 3:0 are always 0.
   * - ``axi_awlen[7:0]``
     - output
     - Beats minus one.
   * - ``axi_awid[3:0]``, ``axi_awcache[3:0]``, ``axi_awprot[2:0]``
     - output
     - From ``AXI_CTRL``.
   * - ``axi_wvalid``, ``axi_wready``
     - output, input
     - Write data handshake.
   * - ``axi_wdata[127:0]``, ``axi_wlast``
     - output
     - Beat data and the last beat of a burst.
   * - ``axi_bvalid``, ``axi_bready``
     - input, output
     - Write response handshake; ``axi_bready`` is high except in reset.
   * - ``axi_bid[3:0]``, ``axi_bresp[1:0]``
     - input
     - Response ID and status.

The port omits AWSIZE, AWBURST, AWLOCK and WSTRB. The sink takes their AXI
defaults: full-width beats of 16 bytes, INCR bursts, normal access and every
byte strobe set.

The sink is the circular region of ``SINK_SIZE`` bytes at ``SINK_BASE``.
Bursts are written in order from the base. A burst has ``AXI_CTRL.burst + 1``
beats, cut short where it would cross a 4 KB boundary or the end of the
region; the next burst then starts at the boundary, or at the base after the
end. ``STATUS.wrapped`` is set when the AW of the burst that reaches the end
of the region is raised, before any burst is written at the base. An
AW is issued only when all beats of its burst are staged, W beats follow in
AW order, and while ``axi_wready`` is high a burst's beats are sent on
consecutive cycles. Up to four bursts may await their responses. At most one
AW is raised in five cycles, so W carries one beat per cycle with bursts of
six beats or more. Five-beat bursts fill 256 of every 260 cycles, because a
4 KB page ends with a burst of one beat.

A flush (``COMMAND.flush``, or writing 0 to ``TRACE_CTRL.enable``) runs in
this order. Every partition gets ``cfg_flush`` in the same cycle. The top
waits for all four ``status_flush_done`` pulses, and then until the funnel has
stored every packet that it had received from a partition before that
partition's pulse. That point of the stored stream is the flush point. Every
beat up to it is written, the last burst partial if need be, with a PAD flit
completing a half-filled beat. ``STATUS.busy`` clears when the last of these
bursts has its response. Packets that arrive during the flush are stored
after the flush point and written as usual.

A partial burst is written on a flush, and when data is staged and
``IDLE_TIMEOUT`` cycles pass after a grant of the funnel without another
grant (0 disables the timeout). The mark of this idle write falls three
cycles later, so a packet granted in the two cycles before the mark is
written in the same burst, one or two cycles after its own grant. A
half-filled last beat is completed with a PAD flit first.

A response other than OKAY stops tracing: ``STATUS.error`` is set with the
response and its ID, ``TRACE_CTRL.enable`` is cleared, bursts already issued
are completed, staged data is discarded and packets that arrive afterwards
are discarded until tracing starts again. An error response runs no flush,
and ``STATUS.busy`` does not rise for it. Later error responses leave
``STATUS`` as it is, and the response and ID of the first are kept until
``STATUS.error`` is cleared, which clears them too. A packet whose first beat
was already issued ends the written stream cut short, and a decoder drops it.
Enabling starts every open hart with a SYNC whose reasons include
``enable``.

Debug link and registers
------------------------

Requests arrive on ``dbg_req_valid``, ``dbg_req_ready`` and
``dbg_req_data[31:0]``; responses leave on ``dbg_rsp_valid``,
``dbg_rsp_ready`` and ``dbg_rsp_data[31:0]``. Both are 32-bit valid/ready
streams on ``enc_clk``. A read request is one word; a write request is a
header word followed by a data word. Requests are served in order, one at a
time, and each gets exactly one response.

.. list-table:: Request header
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[31:28]``
     - ``op``
     - 1 write, 2 read; any other value is refused with status 1.
   * - ``[27:16]``
     - ``tag``
     - Returned in the response.
   * - ``[15:0]``
     - ``address``
     - Byte address of a 32-bit register. Bits 1:0 must be 0 and the
       address must be in the register map, else status 2.

A request with a bad opcode is one word long. A write with a bad address
still has its data word, which is discarded.

.. list-table:: Response header
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[31:28]``
     - ``op``
     - The request's opcode.
   * - ``[27:16]``
     - ``tag``
     - The request's tag.
   * - ``[15:14]``
     - ``status``
     - 0 done, 1 bad opcode, 2 bad address, 3 refused.
   * - ``[13:0]``
     - ``address``
     - Bits 13:0 of the request's address.

A successful read has a second response word with the register's value. Every
other response is the header alone. A write to a read-only register is
refused (status 3) and changes nothing.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5445_0001
     - Block identifier and version.
   * - 0x004
     - ``TRACE_CTRL``
     - RW
     - 0x0000_07F0
     - ``[0]`` enable, ``[7:4]`` hart mask, ``[8]`` bp_enable, ``[9]``
       jtc_enable, ``[10]`` ras_enable. Other bits read 0.
   * - 0x008
     - ``SYNC_INTERVAL``
     - RW
     - 0x0000_1000
     - ``[15:0]`` groups between periodic SYNCs, 0 for none.
   * - 0x00C
     - ``COMMAND``
     - WO (reads 0)
     - 0
     - ``[0]`` flush, ``[1]`` sync. Writing 1 starts the action; 0 does
       nothing. The write is done even when other bits are set.
   * - 0x010
     - ``STATUS``
     - RO, W1C
     - 0x0000_0400
     - ``[0]`` tracing, ``[1]`` flush busy, ``[2]`` error (W1C), ``[4:3]``
       error response, ``[8:5]`` error ID, ``[9]`` wrapped (W1C), ``[10]``
       staging empty (every stored flit has been read from the banks,
       although the last burst's beats may still be on W).
   * - 0x014
     - ``SINK_BASE_LO``
     - RW
     - 0
     - ``[31:4]`` base address bits 31:4; bits 3:0 read 0.
   * - 0x018
     - ``SINK_BASE_HI``
     - RW
     - 0
     - ``[15:0]`` base address bits 47:32.
   * - 0x01C
     - ``SINK_SIZE``
     - RW
     - 0x0001_0000
     - ``[31:4]`` region size in bytes, bits 31:4; 0 is not a legal size.
   * - 0x020
     - ``SINK_WPTR_LO``
     - RO
     - 0
     - Next burst address bits 31:0.
   * - 0x024
     - ``SINK_WPTR_HI``
     - RO
     - 0
     - ``[15:0]`` next burst address bits 47:32.
   * - 0x028
     - ``AXI_CTRL``
     - RW
     - 0x0000_300F
     - ``[7:0]`` burst beats minus one, ``[11:8]`` AWID, ``[15:12]``
       AWCACHE, ``[18:16]`` AWPROT.
   * - 0x02C
     - ``IDLE_TIMEOUT``
     - RW
     - 0x0000_0100
     - ``[15:0]`` cycles, 0 for none.
   * - 0x030
     - ``TIME_LO``
     - RO
     - 0
     - Timestamp bits 31:0.
   * - 0x034
     - ``TIME_HI``
     - RO
     - 0
     - Timestamp bits 63:32.
   * - 0x040 + 0x10 N
     - ``HART_GROUPS``
     - RO
     - 0
     - Groups encoded by hart N, modulo 2^32.
   * - 0x044 + 0x10 N
     - ``HART_DROPPED``
     - RO
     - 0
     - Groups dropped at hart N's retire port and reported by an accepted
       group (each report saturates at 255), modulo 2^32. A report carried
       by a group that is discarded because the hart is disabled is not
       counted.
   * - 0x048 + 0x10 N
     - ``HART_PACKETS``
     - RO
     - 0
     - Packets sent by hart N, modulo 2^32.

The base and size must be multiples of 16 bytes, and the region may start
anywhere on that grid. ``SINK_WPTR`` is set to the base when tracing is
enabled with the staging buffer empty.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - A counter read and the previous group's write to the same row
     - The read takes the written value (bypass).
   * - A cache read and the previous group's write to the same entry
     - The read takes the written entry (bypass).
   * - Two branches of one group in one bank, same row
     - One read serves both; one masked write updates both, in program
       order when they share a counter.
   * - Two branches of one group in one bank, different rows
     - The second is unpredicted and touches no counter.
   * - Two indirect jumps or calls in one group
     - The second is unpredicted and touches no cache entry.
   * - Two partitions with a packet in the same cycle
     - The funnel grants in round-robin order, starting after the hart
       granted last, up to two packets in one cycle (see Funnel and time).
       The order between harts is the grant order.
   * - A SYNC granted as the second packet of a cycle
     - Its TIME packet takes its place, and the SYNC is the next packet
       granted.
   * - A burst read and a funnel write on one staging bank
     - The read goes first; the write waits in the write buffer and goes out
       with the next beat in a cycle in which neither bank is read.
   * - ``SINK_BASE`` or ``SINK_SIZE`` written while tracing or while
       staging is not empty
     - Refused (status 3), no change.
   * - ``TRACE_CTRL`` predictor enables written while tracing
     - Each open stream starts its next group with a SYNC, reason
       ``config``, and uses the new enables from it.
   * - ``SYNC_INTERVAL`` written while tracing
     - Applies from the next group; the count since the last SYNC is kept.
   * - ``COMMAND.flush`` while a flush is in progress
     - No second flush; the response is done.
   * - ``TRACE_CTRL.enable`` written 0 while a flush is in progress
     - A flush of its own follows when the running one completes, and
       ``STATUS.busy`` stays set until the second is done. If tracing is
       enabled again meanwhile, that flush also sends a COUNT ``flush``
       into each reopened stream.
   * - ``IDLE_TIMEOUT`` written while data is staged
     - The new value applies at once, counted from the last packet granted.
       Data that has already waited longer is written at once.
   * - ``COMMAND`` with flush and sync set in one write
     - Both are done. The order of the flush COUNT and the requested SYNC
       in a hart's stream is free, because it depends on the groups in
       flight.
   * - ``TRACE_CTRL.enable`` written 1 while ``STATUS.error`` is set
     - Tracing starts, with a SYNC whose reasons include ``enable``, once
       ``STATUS.error`` is cleared. ``STATUS.tracing`` reads 0 until then.
   * - A flush and the close of a stream (the hart's enable falling, or a
       hart reset) reaching a partition at one group boundary
     - In the same cycle: one END packet, which also answers the flush. In
       different cycles with no group between them: that END alone, or the
       flush COUNT and then the END; which of the two is free.
   * - A debug request while ``enc_rst_n`` is asserted
     - Not accepted (``dbg_req_ready`` low).
