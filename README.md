# Tuxford-TE

Tuxford-TE is the instruction trace encoder of one four-hart cluster of a
RISC-V server processor. Each hart retires up to four instructions a cycle into
its own partition, which runs the same branch predictor, jump target cache and
return stack as the off-chip decoder, counts what they predict and sends the
rest as differential-address packets. The top merges the four packet streams,
stamps them with time, stages them in 16 KB of SRAM and writes them to the
trace sink over a 128-bit AXI4 master. Configuration arrives in-band on a
32-bit debug link. The block is built in the ASAP7 kit at 900 MHz as four
identical hardened partitions (`te_part`) and a top (`te_top`).

![te_top routed](runs/images/te_top_routed.png)

The picture is the routed top of run r17 (466 x 186.4 um): the four
partitions along the south edge, the staging banks in the central block, the
AXI and debug registers along the north edge and the keep-out at the
north-east corner. The routed partition of the same run is in
[runs/images/te_part_routed.png](runs/images/te_part_routed.png).

## Status

The design is **not signed off**. `te_part` is signed off: `SIGNOFF PASS`
in run r17, and again under the release bars. `te_top` is not: in run r17
its sign-off is open on two shift-mode hold endpoints (-2.5 ps at FF), and
the project's own clock check and flat timing fail (see the table). The RTL
is frozen at commit 8eda0c6, which changed the top after the first freeze
(5ac4b4e) because the bench found that four saturated harts overflowed
their FIFOs above about 1.7 flits a cycle; the top now sustains one W beat
per cycle (*Tuxford-TE design review*, items 16 to 19).

Run r17 is `make signoff` started from a clean checkout of commit 7488943
with an empty build folder; the checkout was moved forward by top-level
files while it ran, and the partition was built once from the empty folder.
[runs/r17_clean_checkout.rst](runs/r17_clean_checkout.rst) lists each step.
Every miss stands in [signoff/pending](signoff/pending) with its figure and
cause.

| target | limit | measured | run |
|---|---|---|---|
| setup, func, SS | met at both levels | +9.7 ps (`te_part`), +16.4 ps (`te_top`) | r17 |
| hold, both modes, FF | met at both levels | `te_part` +6.2 ps; `te_top` func +6.9 ps, shift -2.5 ps on 2 AXI response inputs (miss) | r17 |
| flat timing across the hierarchy, both modes, SS and FF | met | func SS setup -5.2 ps (miss), hold +27.2 ps; func FF setup +143.5 ps, hold +6.2 ps; shift SS hold +26.5 ps; shift FF hold -16.3 ps (miss) | r17 |
| `enc_clk` insertion, top port to any flop or macro pin | <= 600 ps | 567.7 ps | r17 |
| insertion split, top and partition | 270 ps and 330 ps (design manual) | 279.2 to 295.1 ps (miss) and 272.5 to 272.6 ps | r17 |
| skew apart from the schedule | <= 100 ps | 213.9 ps on `enc_clk` (miss); 25.1 to 30.5 ps on the hart clocks, lockup latches counted | r17 |
| scheduled offsets | <= 150 ps, each with path and reason | +40 and +20 ps (`te_part`), -80 ps (`te_top`) | r17 |
| routed tree against the schedule | within 25 ps | -6.8 and +7.5 ps in the partitions; -121.5 ps at the staging banks (miss) | r17 |
| clock-pin slew at TT | <= 60 ps | 37.9 ps (`te_part`), 25.4 ps (`te_top`) | r17 |
| hold buffers | <= 8% of cell area (`te_part`), 10% (`te_top`) | 6.12%, 3.53% | r17 |
| SLVT share | <= 32% of cells | 10.01% (`te_part`), 12.83% (`te_top`) | r17 |
| die area | <= 11,100 um2 (`te_part`), 87,000 um2 (`te_top`) | 11,071 um2, 86,862 um2 (466 x 186.4 um, 2.5:1) | r17 |
| top channels | <= 12 um | 10.0 to 10.2 um | r17 |
| static IR drop | <= 3% per rail (0.5% partition, 2.5% top) | 0.32% VDD, 0.36% VSS in the partition; 2.42% VDD, 1.97% VSS at the top with the east VSS bump column | r17 |
| power at the workload, SS | (reported) | 48.56 mW a partition, 232.3 mW the whole block | r17 |
| scan shift through every chain | every chain | 4 of 4 (`te_part`), 18 of 18 (`te_top`) | r17 |
| no control output unknown after reset | none | none at either level | r17 |
| sustained W beats, sink always ready | >= 95% | 100% | r17 |
| retire throughput (bench workload) | >= 3,000 groups/us | 3,000 | r17 |
| dropped groups at peak (bench peak) | 0 | 0 | r17 |
| W beats within a burst (bench burst) | 100% | 100% | r17 |

The measured figures of each level's `signoff` run are kept in
`runs/signoff.csv`. CI (`make ci`) passed from a clean clone of commit
f426be2 with an empty home in 12 minutes, with the bench running beside the
flow steps (bc6c75f took 820 s while run r17 shared the machine).

## Release 1.0

Release 1.0 is tagged `v1.0`. Its build inputs are those of commit 5fdab96,
which run r17 built, with the east VSS bump column of the top's sign-off
configuration (fdfa0e6); the tagged commit adds only records and documents.
The release runs of `signoff run --release` on that build:

| level | verdict | what is open |
|---|---|---|
| `te_part` | `SIGNOFF PASS` (commit 5fdab96) | nothing |
| `te_top` | `SIGNOFF FAIL` under the release bars (commit c21f78a): 29 passed, failed slack | shift-mode hold at FF, -2.5 ps on two AXI response input paths, which the release bars fail as an open item; the static drop passed at 2.42% VDD and 1.97% VSS |

The block is therefore released **not signed off**, from its best routed
database, with these items open as well, each in
[signoff/pending](signoff/pending): the `enc_clk` skew through both levels
(213.9 ps against 100 ps), the top's share of the insertion (279.2 to
295.1 ps against 270 ps) and flat timing (functional setup -5.2 ps at SS
and shift-mode hold -16.3 ps at FF on AXI input paths). The hand-off views
of both levels are built by `make handoff` from this build; their stand-alone constraints name run
r17 on their first line and passed their own check. The integration notes
are in *Tuxford-TE integration notes*.

## Tools

The project needs the machine's installed tools and nothing else:

* `signoff`, the sign-off command, which judges every check at both levels;
  only its `SIGNOFF PASS` counts as signed off;
* OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), and the ASAP7
  kit and platform it ships;
* Verilator and Icarus Verilog;
* KLayout, for the GDS;
* Python 3 and OpenSTA (`sta`), for the project's own checks.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the lock, design, bench, mutants and coverage checks of `signoff` at both levels, run beside the partition flow through global placement with the flow's own checks, the floorplan check with its bad case and the top's pin check, then `signoff --early` at both levels |
| `make` | builds both levels to GDS |
| `make handoff` | the hand-off views of both levels in `build/handoff` (GDS, LEF, Liberty by corner, netlist, SPEF, stand-alone constraints by mode and corner, skew schedule), after sign-off |
| `make signoff` | rebuilds both levels, runs `signoff` at each and then the project's own checks |
| `make bench` | the testbench through `signoff` at both levels |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

The project's own checks, each with a bad case that it is seen to fail
(`scan-sim-bad`, `reset-sim-bad`, `shift-exceptions-bad`, `flat-timing-bad`,
`check-clock-bad`, `check-cells-bad`, `check-floorplan-bad`,
`check-floorplan-top-bad`, `check-floorplan-top-outline-bad`,
`check-floorplan-top-keepout-bad` and `handoff-sdc-bad`): `scan-sim-part`
and `scan-sim-top` (scan shift through every chain), `reset-sim` (four-state
reset simulation in Icarus), `shift-exceptions` and `shift-exceptions-top`
(the shift-mode hold exceptions end on scan flops enabled from `scan_en`, in
the partition and in each partition at the top), `flat-timing` (both
netlists and their parasitics, both modes, SS and FF), `check-clock`
(insertion through both levels and its split, skew apart from the schedule,
the tree against the schedule), `check-cells-part` and `check-cells-top`
(hold-buffer area and SLVT share), `check-floorplan` and
`check-floorplan-top` (die area and aspect ratio, utilization, channels,
pins, macros, keep-out, chains), and `handoff-sdc` (each stand-alone hand-off
constraint file times every port as the sign-off constraints do, within
1 ps).

Build output goes to `build/`, which is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | the reference model and the self-checking top-level testbench |
| `sim/macros/` | behavioural models of the register files and SRAMs |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | `signoff` configurations and the specification's locked limits |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | the design manual, interface, design review and integration notes |
| `runs/` | the run table and records |
| `tests/cases/` | inputs that the project's checks are shown to fail on |
