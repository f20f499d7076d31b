Tuxford-TE design
=================

Tuxford-TE is the instruction trace encoder of one four-hart cluster in an
eight-cluster RISC-V server processor. Each hart retires up to four
instructions per hart cycle into its partition. The partition runs
the same branch predictor, jump target cache and return stack as the
off-chip decoder, counts the instructions that they predict, and turns the
rest into differential-address packets. The top merges the four packet
streams, stamps them with time, stages them in 16 KB of SRAM and writes them
to the trace sink through a 128-bit AXI4 write master. Configuration arrives
in-band on a 32-bit debug link.

The block is implemented in the ASAP7 PDK at 900 MHz with
OpenROAD-flow-scripts. Floorplan, power grid, clock tree and repair are the
project's Tcl hooks to that flow, and both levels are signed off with the
installed ``signoff`` command. Everything that is visible at the ports and in
the registers is defined in *Tuxford-TE interface*, which is the contract for
the RTL, the reference model and the testbench. This manual gives the
implementation behind it.

The encoder clock is set by the trace channel. One 128-bit beat per
``enc_clk`` cycle is 16 B x 900 MHz = 14.4 GB/s, which is the burst rate of
the x16 LPDDR5-7200 channel of the trace sink (7,200 MT/s x 2 B).

Levels and instances
--------------------

The partition ``te_part`` is hardened once and placed four times by the top
``te_top``, with no parameter override.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - macros per instance
   * - partition
     - ``te_part``
     - ``u_part0`` to ``u_part3``
     - 26,000
     - 4 ``fakeregfile_128x64``, 1 ``fakeregfile_64x64``
   * - top
     - ``te_top``
     - 1
     - 16,000
     - 4 ``fakeram_256x128``

The whole block is 4 x 26,000 + 16,000 = 120,000 placed instances and
4 x 5 + 4 = 24 macros. The design is sized against these estimates of 26,000
and 16,000 cells. The cell count limits are twice the estimates, a ceiling
set so on purpose, because synthesis settings alone move the count by half.
The return stack depth ``RAS_DEPTH`` in ``te_pkg`` moves the size most. It
was planned at 32 and may be set from 16 to 48. It is a package constant, set
once after the first synthesis to bring ``te_part`` nearest to 26,000 cells. The first synthesis gave 28,666 cells at
32 entries and 26,229 at 16 (run r01), so it is 16.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - mode
   * - ``enc_clk``
     - cluster clock controller
     - 1.111 ns (900 MHz)
     - 35 / 10 ps
     - func
   * - ``hart0_clk`` to ``hart3_clk``
     - core clock / 4, one per hart
     - 1.333 ns (750 MHz)
     - 40 / 10 ps
     - func
   * - ``scan_clk``
     - tester
     - 10 ns (100 MHz)
     - 35 / 10 ps
     - shift

The hart clocks are asynchronous to each other and to ``enc_clk``. Each hart
clock is the divided core clock itself and enters the block as a clock port,
so the retire port is timed against the clock that it arrives with. Inside the
partition the hart clock is ``hart_clk``.

The two modes are ``func`` and ``shift``. Five test clock muxes
(``te_clock_mux``) at the top, one for ``enc_clk`` and one for each hart
clock, select ``scan_clk`` when ``test_mode`` is 1. A partition therefore sees
``scan_clk`` on both of its clock ports in shift mode. ``test_mode`` is set by
case analysis in both modes (0 in func, 1 in shift). ``scan_en`` is held at 0
in func and left free in shift, so the shift mode times the shift and the
capture cycle at 100 MHz, apart from the hold of a capture into the crossings'
first stages and the group register (see Test).

Resets
------

Each clock domain has an active-low reset port (``enc_rst_n`` and
``hart0_rst_n`` to ``hart3_rst_n`` at the top, ``enc_rst_n`` and
``hart_rst_n`` on the partition). What a reset asserted alone does at the
ports is given in *Tuxford-TE interface*, section "Clocks and resets".

A reset is asserted asynchronously in its domain and released through a
two-stage reset synchronizer (``te_reset_sync``). Logic behind the
synchronizer uses a synchronous reset, because the kit's scan flops have no
asynchronous reset and all functional flops must be scan flops.

Apart from the reset synchronizers, no reset acts asynchronously on logic
that keeps running on another clock. The hart reset reaches the encoder side
through a two-stage synchronizer (``te_sync``) on ``enc_clk``, for both its
assertion and its release. The write side of the retire FIFO stops at once,
and while the synchronized reset is asserted the read side follows the write
pointer, so that the groups still in the FIFO are discarded without a pointer
jump across the crossing. The encoder side then lets the groups already past E0 finish
with the old predictor state, sends the END packet with the pending hits if
the stream is open, clears its predictor state, and opens the next stream with
a SYNC.

The encoder reset reaches the hart side of each retire FIFO through a reset
synchronizer of its own on ``hart_clk`` (``u_fifo.u_enc_reset_hart``). It
asserts with ``enc_rst_n``, so writes stop at once and no group enters the
FIFO that the reset empties, and its release is synchronized. The write
pointer is held clear meanwhile, and offered groups are dropped and counted
until the encoder side is ready again.

Partition
---------

The retire port carries ``retire_valid`` and 180 bits of ``retire_data`` on
``hart_clk``, with no ready. The group layout is given in *Tuxford-TE
interface*, section "Retire port". The 8-entry retire FIFO holds the group
and its 8-bit drop count, 8 x 188 = 1,504 bits in flops, written on
``hart_clk`` and read on ``enc_clk``. Its Gray-coded pointers cross through
two-stage synchronizers. A full FIFO drops groups, and the next accepted
group carries the drop count that becomes a SYNC with reason ``overflow``.

The encoder takes one group per ``enc_clk`` cycle through seven stages.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - E0
     - FIFO read, group register
   * - E1
     - slot addresses and kinds, counter bank, jump target cache and return
       stack requests, macro read addresses
   * - E2
     - counter read, bypass, prediction, update and write, jump target
       compare and write, two return stack operations
   * - E3
     - events in program order, each with the hit count before it
   * - E4
     - differential address against the last reported address
   * - E5
     - packet formatting and length
   * - E6
     - 8-flit output queue to the link

A group that leaves the FIFO in cycle *t* presents its first packet on the
link in cycle *t* + 7 or *t* + 8 when nothing backs up. The specification's
limit is 11 cycles from FIFO output to the funnel, which leaves room for one
more register on each side of E2 if timing needs it.

The worst group makes six packets of at most two flits each. It has a trap,
so at most one taken slot, and makes a SYNC, three slot packets, the COUNT at
the trap point and the TRAP. A group without a trap makes at most five, a
SYNC and four events. The 12 flits do not fit the 8-flit queue at once. E5
therefore hands one packet per cycle to the queue, the queue admits a packet
only when all its flits fit, and E0 to E4 hold while a group is still being
handed over. A group of any size then drains through the queue. When the link
backs up, the FIFO absorbs the stall, and a full FIFO drops groups.

The hold also costs FIFO entries without any backup. The FIFO is not read
while a worst trap group hands over its six packets (6.7 ns), in which a hart
at 750 MHz offers five more groups, while the round trip through the write
and read pointers' synchronizers keeps three to five of the eight entries
looking occupied to the writer. A hart that retires groups back to back
around such a group can therefore lose up to two groups, which its next SYNC
reports as an overflow. A trap group with no slot packet hands over two
packets and loses none.

E3 gives each packet of an item a fixed position: the SYNC, one per slot,
and the tail, which is a token's packet or a trap group's COUNT at the trap
point. E4 subtracts each position's resume address from the one reported
before it, along a chain through the positions. The TRAP is a token that E0
inserts right after its trap group, ahead of any flush or END token, so a
trap group takes two items and no position or address is added. The trap
group leaves its handler as the last resume address, which the token
reports, and the token takes the cause from the group while the group is in
E1.

Predictor
~~~~~~~~~

The predictor rules are those of *Tuxford-TE interface*, section
"Predictor". They depend only on addresses and program order, never on how
instructions are grouped, because the decoder sees instructions and not
groups. The implementation is as follows.

* The 16,384 two-bit counters are held in four counter banks
  (``te_counter_bank``) of 128 rows by 32 counters. Each bank serves one row
  per group with one read and one masked write (``write_mask`` selects the
  counters), so two branches on one row need no merge.
* Each counter row has a valid bit in flops, 4 x 128 = 512 per partition. An
  invalid row reads as the initial counter value without a macro read. The
  first update of an invalid row writes the whole row, with the initial value
  in the other 31 counters, and sets the valid bit.
* The jump target cache (``te_jtc_ram``) holds 64 entries of a 17-bit tag and
  a 47-bit target, which fill the 64-bit macro word. Its 64 valid bits are
  flops. A miss writes the whole entry.
* The read of a row or entry and the previous group's write to it meet in
  the same cycle, and the macro returns the old word when a read and a write
  share an edge. The read is therefore bypassed with the new value, for the
  counters and the cache alike.
* The return stack is ``RAS_DEPTH`` entries of 47 bits in flops, with two
  operations per group in program order.
* A SYNC clears all valid bits and empties the return stack in one cycle
  between two groups. The encoder and the decoder then restart from a known
  state at each SYNC, and a decoder can start at any SYNC that survives in
  a wrapped sink.

The events, streams and packet formats that follow from the predictor are
given in *Tuxford-TE interface*, sections "Hits and events", "Streams" and
"Packet formats".

Top
---

Funnel
~~~~~~

The funnel takes whole packets from the four links in round-robin order and
hands the staging buffer one full beat per cycle. Each link ends in a 4-flit
buffer (``te_link_buffer``) that shows its oldest complete packet, both flits
of it, to the grant logic. The funnel writes the source hart and the time
delta into each header from a 64-bit timestamp counter on ``enc_clk``. A TIME
packet is stored in place of a packet whose delta would exceed 511 cycles, and
before every SYNC, so that absolute time can be recovered from any SYNC in a
wrapped sink. Packets from one hart stay in order, and the order between harts
is the grant order.

A beat holds two flits, and a cycle offers a carried flit and up to two
packets of one or two flits each. The grant therefore takes a second packet
only when the first has one flit and no flit is carried, and the flit that
does not fit in the beat waits in a 64-bit carry register for lane 0 of the
next beat. Every cycle with two flits to hand writes a beat, so the funnel
runs at one beat per cycle while the carried flit and the complete packets
waiting in the link buffers add up to two flits or more. A SYNC that would be
the second packet is replaced by its TIME packet, and the pointer is locked on
its hart so that the SYNC is granted first in the next cycle. A mark (flush
point or idle write) completes a carried flit with a PAD flit.

The grant decision, the header stamping and the lane multiplexers take one
cycle from the link buffers' registers to the funnel's output and carry
registers. The first and second picks are each one and-or level per pointer
position, the packet data is an and-or over the four heads, and the lanes add
three 2:1 levels (TIME or granted packet, first or second packet, carried or
new flit). The output register feeds the write buffer directly.

Staging buffer
~~~~~~~~~~~~~~

The staging buffer is a circular buffer of 1,024 beats of 128 bits (16 KB)
over four single-port banks (``te_stage_ram``) of 256 beats. Beat *n* is in
bank *n* mod 4, so a burst read and a funnel write on consecutive beats fall
in different banks most of the time. Where they meet on one bank the read
goes first and the write waits in a 4-beat write buffer. The funnel delivers
whole beats, so the buffer needs no packing of its own.

Beat *n* waits in slot *n* mod 4 of the write buffer, so each bank takes its
write data from its own slot without a multiplexer. In each cycle the oldest
waiting beat is written when its bank is not read, and the next beat goes with
it when it is waiting and its bank is not read either. The second write is
needed because a single write port per cycle can never drain the beat that a
read held back while the funnel delivers a beat every cycle. The buffer would
then stay one beat fuller after every conflict, and the funnel would lose a
cycle whenever it filled. The master reads one beat per cycle within a burst,
so after a conflict the read runs one bank ahead of the oldest waiting beat
and blocks only the second write. The next cycle without a read writes both
beats, and only such a cycle can bring the read back onto the bank of the
oldest beat. The buffer therefore holds at most two beats after conflicts,
and conflicts never hold the funnel.

AXI4 write master
~~~~~~~~~~~~~~~~~

The master issues an AW only when the whole burst is staged. A burst is 16
beats after reset (``AXI_CTRL``) and does not cross a 4 KB boundary. Each new
burst address refills a four-stage pipeline of length, cut and address
registers, so AWs are at least five cycles apart. Bursts of six beats or
more keep W busy. A 4 KB page takes 51 bursts of five beats and one of one
beat, so five-beat bursts fill 256 of every 260 cycles (98.5%). A pair of read-ahead registers covers the one-cycle read
latency of the banks, so that W carries one beat per cycle while
``axi_wready`` is high. Up to four bursts may await their responses. A
partial burst is written on a flush, or by the idle write that *Tuxford-TE
interface*, section "AXI4 write master", gives. The idle count runs on to
saturation rather than stopping at the timeout, so a timeout written below the
time already waited expires at once. An error response stops tracing and is reported in
``STATUS``.

Debug decoder
~~~~~~~~~~~~~

The decoder parses requests on ``dbg_req_*``, reads and writes the
configuration registers, and answers on ``dbg_rsp_*``, one request at a time.
The partitions receive their enables and commands on ``cfg_*`` and return
their counters and flush acknowledge on ``status_*``, all on ``enc_clk``. The
register map is given in *Tuxford-TE interface*, section "Debug link and
registers".

Memories
--------

Every memory is a kit macro behind a project wrapper. The behavioural models
in ``sim/macros`` have the ports of the LEF views, because the fakeregfile
models of the kit do not. The wrappers tie ``rclk`` and ``wclk`` of the
register files to one clock.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - size (um)
     - per level
     - in the block
     - contents
   * - ``te_counter_bank``
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 4 per partition
     - 16
     - 128 rows of 32 two-bit counters
   * - ``te_jtc_ram``
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 1 per partition
     - 4
     - 64 entries of tag and target
   * - ``te_stage_ram``
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 4 at the top
     - 4
     - 256 beats of 128 bits

The kit gives these macros a typical view only (0.7 V, 25 C), with a read of
218 ps, a setup of 50 ps and a hold of 50 ps on each input. At every corner
the macros' arcs are taken from that view with a 10% derate (0.90 early, 1.10
late), while their own setup and hold checks are not derated and keep the
typical values, so each macro figure in this manual is an estimate. All macro
pins lie on the west edge on M4, and M1 to M4 are blocked over the macro.

Timing
------

Timing is closed at SS, 0.63 V and 100 C with 5% OCV on cells and nets, and
for hold also at FF, with the macros derated as given under Memories.

Critical loops
~~~~~~~~~~~~~~

The counter loop reads a row, bypasses the previous group's write, updates the
counters and writes them back in one cycle. It stays single-cycle because the
decoder's model updates once per group.

.. list-table:: Counter loop at SS (estimate)
   :header-rows: 1

   * - step
     - delay (ps)
   * - macro read, 218 x 1.10
     - 240
   * - column select and bypass
     - 150
   * - compare and update
     - 75
   * - write-data fanout
     - 70
   * - write setup, typical
     - 50
   * - total, about 600 with wires
     - 585

Against 1,111 - 35 = 1,076 ps, the loop keeps about 470 ps of slack. The
return stack loop (read mux, compare, pointer update, write enable) comes
next at about 500 ps, followed by the 47-bit differential address in E4 and
the funnel's packing.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. The port
driver is ``BUFx2_ASAP7_75t_R`` and the load 5 fF. Each top port has a
buffer at the top, including those that go straight into a
partition. The budgets and pin sides are listed in *Tuxford-TE integration
notes*, section "Ports". The time left inside the block is the period less the
budget and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - time left inside
   * - retire input
     - 600 ps of 1,333
     - 693 ps to the FIFO
   * - AXI output
     - 610 ps of 1,111
     - 466 ps from the clock
   * - AXI input
     - 555 ps of 1,111
     - 521 ps to the register
   * - debug, both ways
     - 445 ps of 1,111
     - 631 ps

AXI outputs leave 466 ps after the clock, so they come from registers within
20 um of the north edge.

Clock insertion
~~~~~~~~~~~~~~~

The ``enc_clk`` insertion delay from the top port to any flop or macro pin is
at most 600 ps at SS, to balance with the cluster. It is split as follows.

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ps)
   * - top (port buffer, test clock mux and trunk to the ``enc_clk`` pin
       of the partition)
     - 270
   * - partition (``enc_clk`` pin to flop or macro pin)
     - 330
   * - margin
     - 0

The split was planned as 280 ps at the top, 280 ps in the partition and
40 ps of margin, and was taken again from the routed trees of runs r12 and
r13. There the top's share to the partition's pin was 245.5 to 266.3 ps and
the partition's 329.1 to 333.3 ps, of which the counter banks' read clocks
take 48 ps by the schedule and the gated subtrees, balanced by level, most of
the rest. The partition's share is therefore the larger one, and the margin
is spent on it. The top's trunk sets the partition pins so that the
partitions' registers line up with the top's, so the top's share follows the
depth of the top's own tree.

In run r17, with the macros clocked beside the leaf buffers, the partition's
share fell to 272.5 ps and the top's rose to 279.2 to 295.1 ps, because the
trunk gave each partition pin a delay of its own. With the trunk aligned by
the midpoints of both levels' registers and no delay at the pins (run r19),
the partition's share is 268.5 ps and the top's 253.1 ps to the west pair
and 272.5 ps to the east pair, whose trunk from the root in the central
block is 19 ps longer, since each partition's ``enc_clk`` pin lies at the
same place in it. The insertion through both levels was 541.0 ps, within
the specification's 600 ps, but the east pair missed the split above, which
had already been re-derived once. With a buffer at the ``enc_clk`` port and
a fork in the trunk midway between the pairs (run r22), the top's share is
258.9 to 263.3 ps, the partition's 268.4 to 268.5 ps and the insertion
531.7 ps, and the split above holds.

The predictor macros' ``rclk`` and ``wclk`` are clocked from the register
tree. A late ``wclk`` would add insertion at the end partitions and cost hold
buffers on all write pins, and the counter loop does not need it.

Skew schedule
~~~~~~~~~~~~~

Skew is at most 100 ps apart from scheduled offsets. The schedule is made from
the worst paths after placement by these rules:

* An offset is given only where one side of a register has slack and the
  other has not.
* The first candidates are the AXI and debug output registers (early, for the
  466 ps output budget) and the E2 and E4 registers.
* Each offset is at most 150 ps and is written in the schedule with its path
  and its reason.
* An offset on a port register is also listed under ``[[timing.offset]]`` in
  the sign-off configuration.
* A late offset must still fit the 600 ps insertion limit at its sink.
* The routed tree must be within 25 ps of the schedule at each sink.

Insertion through both levels, skew, and the routed tree against the schedule
are measured by the project's scripts, because ``signoff`` counts only the
registers of one level.

Clock trees as built
~~~~~~~~~~~~~~~~~~~~

Most registers sit behind clock gates: each pipeline stage, each FIFO, queue
and stack entry, and the counter valid bits. The tree builder gives every
gate a subtree of its own, so the trees are built with level balancing and
SLVT buffers, which keeps the gated subtrees within about 40 ps of the free
registers. The macros' clock pins are taken off before the tree is built,
because the builder would otherwise give them a tree of their own, well
ahead of the registers. Afterwards each macro joins the nearest leaf of the
register tree, which is found by what the leaves drive: a leaf is a net that
the root reaches through buffers alone and that clocks flip-flops. The
builder names the clock-gate tree's leaves after the root as well, and a
register file on one of those was clocked about 150 ps ahead of the
registers (run r10). Each macro takes a buffer of its own at its clock pins,
because a leaf that also carried two register files and the wire to them
read 147 ps of slew at its own registers. That buffer hangs on the net that
drives the leaf's buffer, beside it, so that the macro is clocked with the
leaf's registers. Hung on the leaf itself, the macros came about 50 ps late,
and in run r13 two counter banks' read clocks ended on the leaf, whose
registers then read 120.5 ps of clock slew at TT against 60 ps. After the
tree, the worst clock pin of the partition read 44 ps at SS with placement
parasitics, against 136 ps before. A register that the builder hangs
on a leaf more than 80 um away gets a buffer halfway along the wire, which
mends the 100.6 ps of clock slew that two of the top's north strip port
registers read (run r10).

After the tree, and before timing repair, the flow applies the skew
schedule and restitches each scan chain one leaf net at a time, so that a
chain steps between leaves about 150 times rather than at most of its
flops.
The schedule is kept in ``constraints/te_part_skew.csv`` and
``constraints/te_top_skew.csv``, which are also hand-off views. Each late
offset is placed by measuring buffer sizes in front of the named pins. An
early one takes the pins off the tree onto a branch of their own from its
root, with a buffer halfway and, where the row names several macros, a
buffer at each macro's pin, and the late step then delays the branch to the
offset. The pin buffers come before the late step is sized: added
afterwards, they took the shared wire's load off the branch, and the staging
banks ended 201.5 ps ahead of the top's registers against the scheduled
80 ps (run r17). Moving the pins up the tree instead loaded its upper nets:
with the staging banks on one of them, the top's registers spread from 358
to 657 ps (run r12).

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - offset (ps)
     - path and reason
   * - ``te_part``
     - ``rclk`` of the four counter banks
     - +40
     - E0 group register to the banks' read enable and address (34.8 ps of
       slack after placement); the read data have 222 ps into the counter
       loop and the read pins 72 ps of hold at FF
   * - ``te_part``
     - ``rclk`` of the jump target cache
     - +20
     - E0 group register to the cache's read address (5.5 ps); its read
       data have 268 ps and ``ren_in`` only 27 ps of hold, so the clock moves
       less
   * - ``te_top``
     - ``clk`` of the four staging banks
     - -80
     - write buffer slots straight to the banks' write data, with no logic
       between; the banks need 50 ps of hold at every corner, and on the
       register tree the write data missed it by 85 ps at FF after the tree
       (run r12), while the write data have most of the period for setup
       and the read data gain time into the read-ahead registers

At the top, the test clock muxes stand at their clock ports on SLVT cells.
The tree builder moves the one mux that drives a tree, the encoder clock's,
to the middle of its sinks in the central block, 118 um from the ``enc_clk``
port; the port's driving cell took 55.8 ps on that wire at SS, with 121 ps
of slew at the mux (run r19), so the trunk step puts a strong buffer at the
port.
``scan_clk`` reaches them from the west edge through a branch of strong
repeaters to each mux, built after the tree in place of the placer's slow
buffers: sign-off times the shift mode's ports against a register at the
mean arrival and credits none of the path that both share, so 5% of that
path each way came off the inputs' hold (run r16). The staging banks'
pin buffers also keep the slew in bounds, since one buffer driving all four
read 461 ps at SS (run r16).
The partitions' ``enc_clk`` pins are taken off the tree and fed by a trunk
of their own: a driver at the root, a fork midway between the two pairs of
partitions, one buffer for each pair and one at each pin, with a repeater
every 70 um. Each partition's pin lies at the same place in it, 70.5 um from
its west edge, so from a root in the central block the east pair's trunk was
47 um longer and came 19 ps later (run r19); from the fork both pairs have
the same length. The trunk then delays the
root of the top's own tree, or a partition's pin, until the midpoint between
the partitions' earliest and latest registers lines up with that of the
top's registers. A partition's registers follow its pin by the routed
partition's latency, written with its views as that midpoint, because the
skew limit spans the registers of both levels. The root is delayed first,
and in steps that stop within 10 ps of the partitions, so that no pin needs
a delay of its own: a delay at the pin adds to the top's share of the
insertion, and in run r17, where the partitions were aligned by their mean,
it left 279.2 to 295.1 ps against 270 ps. The hart clocks reach their
partition straight from the mux.

A partition's retire port is timed at the top against the partition's
``hart_clk`` pin, which its registers follow by the partition's tree, 87 ps
at FF on the routed partition (run r09). The partition therefore keeps hold
on that port for a launch up to 110 ps ahead of its registers' mean arrival,
the tree plus 23 ps for the top's trunk and the spread of the tree, and the
hold buffers stand inside the partition next to the FIFO. The 150 ps held
before cost 4 ps of setup at SS on six retire paths (run r09).

In shift mode every clock pin takes ``scan_clk`` through the test clock
muxes, and the scan ports are timed against the mean arrival at the top's
registers, about 0.9 ns after the ``scan_clk`` edge at SS. A hart chain's
last flop is clocked about 0.4 ns earlier, through the hart clock's mux and
the partition's short hart tree, so its ``scan_out`` missed hold at the port
by 135 ps (run r12). Hold buffers cannot serve both modes there: the
functional setup repair after global routing takes them out again, and kept,
they break the port's functional budget at SS (run r14). Each hart chain
therefore ends in a lockup latch at the top (``u_partN_scan_lockup``, a
DLLx1 open while its clock is low), placed at the partition's ``scan_out[0]``
pin and clocked from the net that feeds the partition's ``hart_clk`` pin
through two delay cells (about 130 ps at SS). The latch passes the chain's
last bit at the falling edge, so the port changes half a cycle after the
rising edge in both modes. The delay cells serve two bounds. In shift mode
the latch is a port register of ``scan_clk`` and must be clocked within
500 ps of the top's mean arrival, which it missed by 75 ps straight off the
mux (run r16). In functional mode it is the top's only register of its hart
clock, so the retire ports' 600 ps budgets count from it, and with three
delay cells they missed by 72 ps (run r17). In functional mode the
port's 450 ps budget then leaves about 0.2 ns of a 1.333 ns hart cycle, and
the latch closes at the rising edge, before the partition's flop launches
through its tree. The flow inserts the latches after global placement, with
the chains of the top.

The top's flow also repairs hold in shift mode after the tree, against the
shift constraints that sign-off reads, and marks those buffers so that the
functional repair after global routing keeps them. Without that, three
inputs missed shift-mode hold at FF by 5.5 ps (run r12). The functional
setup repair at global routing then speeds up the AXI inputs, and the AXI
response inputs read -4.3 ps of shift-mode hold at FF at global routing
(run r18). After global routing, each endpoint of a path from an input port
with less than 25 ps of shift-mode hold at either corner gets a delay cell
at its data pin, sized by measurement, unless its functional setup slack is
below 60 ps. A cell at the endpoint leaves the port's other paths as they
are, where ``axi_wready`` to the W data registers binds functional setup.
The 25 ps stand against global routing's parasitics, which read these paths
12.5 ps worse than the routed wires, and against flat timing, which reads
them 11.3 ps worse than the top alone (run r18): flat timing measures the
ports from the mean over both levels' registers, and in shift mode the
partitions' hart registers come early. With 10 ps kept, flat timing read
-2.9 ps at SS from ``scan_in[16]`` to a staging-buffer slot (preview run
r21).

The same step buffers the long nets that macros drive and takes the hold
buffer off the stem of ``axi_wready``. Seven of the partition's
``link_data`` bits are tied low inside it, and its timing view gives those
outputs no arc, so repair gives their nets no buffer, and two of them
crossed half the top to the funnel with 400 ps of slew (run r22). Every net
that a macro drives with more slew at its loads than the repair's margin
allows (192 ps) gets a buffer midway between the macro's pin and its loads.
The shift-mode repair after the tree put an HB4xp67 on the stems of seven
AXI and debug inputs, and on ``axi_wready`` it cost functional setup 110 ps
at SS and failed flat timing by 1.7 ps (run r22). Where an input has less
than 15 ps of functional setup slack at global routing, which holds for
``axi_wready`` alone, that buffer becomes a BUFx2, and the endpoints that
then fall short get delay cells as above. Replacing the other six as well
left the AXI response registers short of hold at FF and failing flat
functional setup (run r24). At SS every path from an input keeps 100 ps of
shift-mode hold, and a path from a scan input 150 ps. Where the largest
delay cell is not enough, up to three are chained, as long as the delay
added at SS leaves the 60 ps guard of functional setup slack, because flat
timing reads the inputs about 41 ps later than the top alone in functional
mode and 62.9 ps earlier in shift mode at SS (run r22). Global routing read
``scan_in[16]`` to its chain head at +114.5 ps at SS, where sign-off read
+60.6 ps on run r22's routed wires, hence the scan inputs' own margin. A
routed ECO with extracted parasitics was tried first, but its detailed
routing in a new session routed every net again over the old wires (run
r23). In run r28 the step added or moved 175 cells; the top's worst slew
was then 247.9 ps, and flat timing met both modes, with functional setup at
SS at +7.2 ps and shift-mode hold at SS at +10.9 ps (estimates).

Crossings
~~~~~~~~~

Every crossing and reset input is bounded by ``set_max_delay
-ignore_clock_latency`` of one ``enc_clk`` period (1.111 ns) with
``set_false_path -hold``, never by clock groups. This covers the FIFO storage
read into E0, the Gray pointers, and the reset and enable synchronizers.

Floorplan
---------

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition core is its synthesized, scan-replaced cell area plus its macro
area at the specification's starting utilization of 52%.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - cells, 26,000 (estimate)
     - 3,700
   * - macros, 4 x 8.36 x 33.60 + 8.36 x 28.00
     - 1,358
   * - core, (3,700 + 1,358) / 0.52
     - 9,700

Data flows north. The retire pins, the hart clock and reset, the scan pins and
the FIFO sit at the south edge, the pipeline runs up the middle, and the link,
configuration, status and ``enc_clk`` pins are on the north edge. Counter
banks 0 and 1 and the jump target cache stand in a column on the west edge,
mirrored so that their pins face east. Banks 2 and 3 stand on the east edge
unmirrored, with pins facing west. The west column is
33.6 + 33.6 + 28.0 = 95.2 um tall.

A height of 136 um leaves about 41 um beside the column for the FIFO at the
south and the output queue at the north. The width is then 9,700 / 136 = 71.3,
rounded to 72 um, which leaves 72 - 2 x 8.36 = 55 um between the columns.
The outline of 72 x 136 um gives (3,700 + 1,358) / 9,792 = 52%. A growth of 24%
in cell area through repair and hold buffering would still leave the core at
61%.

Partitions route on M1 to M5. M5 is the only layer over the macros, and it
also carries the supply straps there.

Top floorplan
~~~~~~~~~~~~~

The top is a 2.5:1 rectangle. The four partitions sit in a row along the south
edge, two on each side of a central block that belongs to the top. The height
and width are derived from the partition.

.. list-table::
   :header-rows: 1

   * - direction
     - item
     - um
   * - height
     - strip below the partitions for the retire and hart clock port buffers
     - 6
   * -
     - partition
     - 136
   * -
     - channel above the partitions
     - 10
   * -
     - north strip for the AXI and debug registers
     - 20
   * -
     - die height
     - 172
   * - width
     - die width, 2.5 x 172
     - 430
   * -
     - four partitions, 4 x 72
     - 288
   * -
     - four channels between neighbours, 4 x 10
     - 40
   * -
     - central block, 430 - 288 - 40
     - 102

From west to east the row is partition 0, partition 1, the central block,
partition 2 and partition 3, and the retire ports of hart N lie under
partition N. The channels are 10 um wide, 2 um inside the specification's 12 um.
The die is 430 x 172 um, or 0.074 mm2. The outline is fixed after the first
synthesis and becomes a limit at RTL freeze.

The central block holds the four staging banks at its south, in two facing
pairs with their pins inward. Four banks are 4 x 16.72 = 66.9 um wide, which
leaves 35 um of the central block for the two pin channels between the banks
of each pair. The funnel, the staging control and the AXI master stand above
the banks, up to the north strip. At 0.142 um2 per cell, as in the partition, the
16,000 top cells take about 2,300 um2 (estimate). That is under 10% of the
73,960 - 4 x 9,792 - 4 x 1,404 - 400 = 28,800 um2 that the partitions, the
staging banks and the keep-out leave free, so the size of the top is set by
the partition row and the aspect ratio rather than by its logic.

The north strip holds the AXI and debug port registers, with their pins on the
north edge over the central block. ``enc_clk`` and ``enc_rst_n`` enter there as
well. The test ports are on the west edge, above partition 0.

The 20 x 20 um keep-out at the north-east corner (x from 410 to 430 um, y from
152 to 172 um) holds the cluster's process and thermal monitor. It is a
placement blockage and a routing blockage on M1 to M4, and no pin lies within
it. It falls in the east end of the north strip, clear of partition 3, which
ends at y = 142 um.

The top routes to M7 and runs its supply grid to M9.

As built
~~~~~~~~

The sizes above are the plan's, from the estimate of 26,000 cells. With the
return stack at 16 entries the partition is 26,229 cells at synthesis and its
core is sized at 52% to 77.9 x 136.1 um, so its die is 80.08 x 138.24 um
(11,070 um2). The top's outline is derived from that row of partitions.

.. list-table::
   :header-rows: 1

   * - direction
     - item
     - um
   * - width
     - four partitions, 4 x 80.08
     - 320.33
   * -
     - four channels between neighbours, 4 x 10
     - 40.00
   * -
     - central block for the two facing bank pairs
     - 103.51
   * -
     - core margins, 2 x 1.08
     - 2.16
   * -
     - die width
     - 466.00
   * - height
     - die height, 466 / 2.5
     - 186.40

The central block holds two pairs of 2 x 16.72 um banks with a 16 um pin
channel in each, 98.9 um in all. A 12 um channel would leave 95.5 um for the
block, less than the pairs need, so the channels stay at 10 um. Up the die,
the 6 um strip and the 138.24 um partitions leave 41 um above the row for the
channel and the north strip. The die is 466 x 186.4 um (86,862 um2, within
the limit of 87,000 um2), and the keep-out lies at x from 446 to 466 um and
y from 166.4 to 186.4 um, clear of partition 3, which ends at y = 145.3 um.
The top's floorplan check holds the die area, the aspect ratio, the channels,
the pin sides and the keep-out's corner.

Power grid
----------

The partitions have standard-cell rails and supply straps on M5 at a 5.4 um
pitch across the core. The register files' supply pins run on M4 across the
macro, and the macros get M5 straps of their own at a 1.08 um pitch. At the
core's pitch the jump target cache took one strap of each net and read 0.89%
of static drop against the partition's 0.5% (run r09). The top has the same
rails and M5 straps over the staging banks, and a grid on M6 to M9. Its M6
straps join the M5 straps of each partition. The block is fed from a bump
array on M9 at a pitch of at most 50 um, and each bump is entered in
``power.sources`` as points across its pad, because a single feed point per
bump overstates the drop.

The drop analysis counts each partition with the power of its own run
(48.56 mW) and feeds it into the partition's M5 straps along one row across
the middle of the block. With one 1.6 um M9 strap per bump column and the
core's M6 and M7 pitch over the partitions, the top read 8.29% (run r12).
The grid as built has 2 um M8 straps at a 6 um pitch, three 2 um M9 straps
of its net under each bump column (the rules allow M8 and M9 no wider than
2 um), M6 at a 1.08 um pitch and M7 at 5.4 um over the partitions only, so
that the channels keep M7 for signals, and nine feed points a pad (run r15).
The last VSS column stood 52 um from the east edge, and partition 3 read
2.58%, so a tenth VSS column of narrower pads stands at the edge: 2.42% on
VDD and 1.97% on VSS (run r17).

The specification allows 3% static drop per rail at SS. The drops of the two
levels add, so the limit is split between them.

.. list-table::
   :header-rows: 1

   * - level
     - share of 0.63 V
     - macro power for IR analysis
   * - partition
     - 0.5% (3.2 mV)
     - 4 x 4 mW + 2 mW = 18 mW each
   * - top
     - 2.5% (15.8 mV)
     - 4 x 6 mW = 24 mW, and the current of the four partitions

The macros alone draw 4 x 18 + 24 = 96 mW, or 96 / 0.074 = 1.3 W/mm2 before
any logic. Most of the drop is expected in the grid of the top, which carries the
current of all four partitions, while the straps inside a partition are short.

Test
----

Every functional flop is a scan flop, apart from the reset synchronizer flops,
which have an asynchronous reset and are bypassed by ``test_mode``. There are
18 scan chains, and no chain crosses a clock tree. Each hart chain ends in a
lockup latch at the top (see *Port budgets*), which keeps the chain's length
in shift cycles, because the latch is open in the low half of the cycle in
which the tester samples ``scan_out``.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan ports (top)
     - clock
   * - partition N, chain 0
     - 1
     - ``scan_in[4N]``, ``scan_out[4N]``
     - ``hart_clk``
   * - partition N, chains 1 to 3
     - 3
     - ``scan_in[4N+3:4N+1]``, ``scan_out[4N+3:4N+1]``
     - ``enc_clk``
   * - top
     - 2
     - ``scan_in[17:16]``, ``scan_out[17:16]``
     - ``enc_clk``

Clock gates (``te_clock_gate``, the kit ICG with its test enable on
``scan_en``) gate the FIFO entries, the return stack entries and the pipeline
registers by their valid bits.

In shift mode all clock pins carry ``scan_clk``, so the paths that cross
between functional domains become same-clock paths between the hart and
``enc_clk`` trees. The trees differ by about 240 ps, and these paths would
miss hold by about 67 to 120 ps at FF. They keep their functional bound and
hold exceptions in shift mode, set by pin and with a reason, so the hold of a
capture cycle into the synchronizers' first stages and into the group
register is not timed. Test patterns must mask these cells in capture,
because patterns generated from the netlist would otherwise fail on good
dice. The cells are listed in *Tuxford-TE integration notes*, section
"Test".

Verification
------------

The interface manual and an untimed SystemVerilog reference model come before
the RTL. The self-checking top-level testbench is written from the interface
manual, independently of the RTL. It drives the four harts from generated
programs, configures the block over the debug link, captures the trace in an
AXI sink model, and compares the packets of each hart with the reference
model. The partitions are tested where they stand, by this testbench.

Four runs measure throughput.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - figure
     - required
   * - workload
     - one group per hart cycle on all four harts, at most one packet per
       eight groups
     - ``retire_groups_per_us``
     - 3,000 (4 x 750)
   * - peak
     - hart clocks at the ``enc_clk`` period, at most one packet per group
     - ``peak_dropped_groups``
     - 0
   * - burst
     - an event mix that keeps the funnel at two flits per cycle
     - ``axi_beat_pct``
     - 100
   * - sustained
     - one-flit and two-flit packets mixed, more than two flits per cycle
       offered, sink always ready
     - ``sustained_beat_pct``
     - 95

The workload offers 4 x 750/900 x 1/8 = 0.42 packets per ``enc_clk`` cycle,
0.4 to 0.8 flits against the two flits that one beat carries, and its activity
gives the power. The peak run passes only if each partition takes a group each
cycle. The burst run keeps staging writes and burst reads at full rate
together, and its figure is the lowest share of cycles that carry a W beat
within one burst. The sustained run offers about 2.5 flits per cycle in
packets of one and two flits, and its figure is the share of the 10,000 cycles
from the first W beat that carry a W beat. It fails when the offer is two
flits per cycle or less. It then sets bursts of six beats, lets the staging
buffer drain, offers the same load again and fails unless at least 99% of
4,000 cycles carry a W beat, which bank conflicts between burst reads and
staging writes would break. The enc_reset run also runs in test mode, with
``test_mode`` high, ``scan_en`` low and a 10 ns clock on every clock pin, and
compares each hart's first SYNC after the encoder reset and after the hart
resets. The other runs drive the cases listed in *Tuxford-TE
design review*, including each reset alone in mid-traffic and an access in the
first cycle after each reset ends. The predictor run also puts an indirect jump
on each of the jump target cache's 64 entries on every hart: all miss after a
requested SYNC, hit in two later rounds in other orders, miss again after a
second SYNC and hit once more, checked packet by packet with their hit counts.
Each jump's halfword address bits [5:0] and [11:6] overlap, so the 64 jumps
take all 64 entries only through the XOR index of *Tuxford-TE interface*,
"Jump target cache". A cache whose valid bit is lost on one entry, or kept
through a SYNC, fails it, and so does an index that ORs the two halves (the
64 jumps would then fall on 28 entries).

At the top, the bench catches 27 of 30 drawn mutants, against a bar of 26,
and 20 of 20 in control logic (commit 8eda0c6 and run r17 caught 26). The
three that survive, and why:

* The funnel's flush flag held set between flushes. The flag is still
  cleared at the flush point, so the mutant only sets it while no flush is
  running, and nothing reads it then: ``flush_seen`` and the flush-done
  inputs are zero outside a flush, and a new flush cannot start before the
  AXI master reports the last one complete. The ports' traces of all twelve
  runs and of about 300 further flush cases are the same as the design's.
  In a copy of the design, assertions that ``flush_done`` comes only during
  a flush, that ``flush_seen`` is set only during one and that a flush never
  starts in its clearing cycle held in all twelve runs.
* A register file's write clock and a staging bank's clock inverted. Every
  macro input changes only after a rising edge, all input budgets end before
  the falling edge, and no bank is read in two cycles running, so an inverted
  clock samples the same values half a cycle early and every read and write
  keeps its order. No zero-delay run can see these two; timing analysis of
  the macro clock pins does.

The project's scripts cover the rest: a scan shift simulation through
all chains, a four-state simulation in which no control output is unknown
after reset, flat timing across the hierarchy, and the targets below that
``signoff`` does not measure.

Targets
-------

The targets apply at SS, 0.63 V and 100 C with 5% OCV, with hold also at FF,
and must be met at both levels.

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - setup and hold
     - met in func and shift
   * - ``enc_clk`` insertion delay to any flop or macro pin
     - 600 ps
   * - skew, apart from scheduled offsets
     - 100 ps
   * - scheduled offset, with its path and reason
     - 150 ps
   * - routed tree against the schedule
     - 25 ps
   * - encode latency, FIFO output to funnel, without contention
     - 11 cycles
   * - hold buffers, share of standard-cell area
     - 8% in the partitions, 10% at the top
   * - SLVT cells, share of cells
     - 32%
   * - starting utilization of the partitions
     - 52%
   * - channels at the top
     - 12 um
   * - static IR drop per rail
     - 3% (0.5% partition, 2.5% top)
   * - keep-out and pin sides
     - unchanged from this floorplan
