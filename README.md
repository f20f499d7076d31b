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

The picture is the routed top of run r28 (466 x 186.4 um): the four
partitions along the south edge, the staging banks in the central block, the
AXI and debug registers along the north edge and the keep-out at the
north-east corner. The routed partition of the same run is in
[runs/images/te_part_routed.png](runs/images/te_part_routed.png).

## Status

The block is **signed off with one listed miss**. Run r28 laid out the RTL
of commit ebdebfe and gave `SIGNOFF PASS` for `te_part` and for `te_top`,
and every one of the project's own checks passed on its build, flat timing
across the hierarchy in both modes at SS and FF among them;
[runs/r28_repairs_signoff.rst](runs/r28_repairs_signoff.rst) gives each
step.

The miss: the partition's crossing exceptions (no hold check into the
synchronizers' first stages, or from the FIFO entries to the group
register) also apply in shift mode, where both trees carry `scan_clk`, so
the hold of a capture cycle into those cells is not timed, and the design
manual estimates it 67 to 120 ps short at FF. Test patterns must mask those
cells, which *Tuxford-TE integration notes*, section "Test", names.

The macros' views are typical only (0.7 V, 25 C), and the constraints
derate their arcs by 10% while their own setup and hold checks keep the
typical values. Every slack, arrival and skew figure below that reaches a
register file or a staging bank is therefore an estimate, and the worst
slacks at SS and FF are taken over all endpoints, the macro pins among
them, so they are estimates too (marked "est.").

What is thin, though met: flat shift-mode hold at FF is +6.1 ps and
the partition's functional hold at FF +6.9 ps (estimates); the partition's
die is 11,093 um2 against its 11,100 um2 goal, so a partition that grows
by more than a few um2 of cells at the same 52% sizing misses it; the
partition's timing view gives its seven tied-low `link_data` outputs no
arc, so the top buffers those nets by rule; and global routing reads the
scan inputs' hold at SS 40 ps or more better than sign-off, which the scan
inputs' 150 ps margin covers. *Tuxford-TE integration notes*, section
"Open items", lists them for the cluster.

| target | limit | measured | run |
|---|---|---|---|
| setup, func, SS | met at both levels | +7.2 ps (`te_part`), +34.1 ps (`te_top`), est. | r28 |
| hold, both modes, FF | met at both levels | `te_part` +6.9 ps; `te_top` func +9.2 ps, shift +9.2 ps, est. | r28 |
| hold of a capture cycle into the crossings' first stages and the group register, shift mode | met | not timed (excepted); about 67 to 120 ps short at FF by the design manual's estimate; masked in test patterns | missed |
| slew at every pin, each corner | <= 320 ps | 271.8 ps (`te_part`), 247.9 ps (`te_top`) | r28 |
| flat timing across the hierarchy, both modes, SS and FF | met | func SS setup +7.2 ps, hold +28.0 ps; func FF setup +146.5 ps, hold +6.9 ps; shift SS hold +10.9 ps; shift FF hold +6.1 ps, est. | r28 |
| `enc_clk` insertion, top port to any flop or macro pin | <= 600 ps | 520.0 ps, est. | r28 |
| insertion split, top and partition | 270 ps and 330 ps (design manual) | 253.8 to 262.6 ps and 257.4 to 257.6 ps, est. | r28 |
| skew apart from the schedule | <= 100 ps | 72.4 ps on `enc_clk`; 27.2 to 31.0 ps on the hart clocks, lockup latches counted, est. | r28 |
| scheduled offsets | <= 150 ps, each with path and reason | +40 and +20 ps (`te_part`), -80 ps (`te_top`) | r28 |
| routed tree against the schedule | within 25 ps | -8.4 and +0.9 ps in the partitions, -2.8 ps at the staging banks, est. | r28 |
| clock-pin slew at TT | <= 60 ps | 30.3 ps (`te_part`), 31.8 ps (`te_top`) | r28 |
| hold buffers | <= 8% of cell area (`te_part`), 10% (`te_top`) | 6.24%, 3.89% | r28 |
| SLVT share | <= 32% of cells | 10.35% (`te_part`), 12.89% (`te_top`) | r28 |
| die area | <= 11,100 um2 (`te_part`), 87,000 um2 (`te_top`) | 11,093 um2 (80.244 x 138.24 um), 86,862 um2 (466 x 186.4 um, 2.5:1) | r28 |
| top channels | <= 12 um | 10.0 to 10.04 um | r28 |
| static IR drop | <= 3% per rail (0.5% partition, 2.5% top) | 0.36% VDD, 0.40% VSS in the partition; 2.42% VDD, 1.97% VSS at the top, est. | r28 |
| power at the workload, SS | (reported) | 48.55 mW a partition, 232.3 mW the whole block, est. | r28 |
| scan shift through every chain | every chain | 4 of 4 (`te_part`), 18 of 18 (`te_top`) | r28 |
| no control output unknown after reset | none | none at either level | r28 |
| sustained W beats, sink always ready | >= 95% | 100% | r28 |
| retire throughput (bench workload) | >= 3,000 groups/us | 3,000 | r28 |
| dropped groups at peak (bench peak) | 0 | 0 | r28 |
| W beats within a burst (bench burst) | 100% | 100% | r28 |

The measured figures of each level's `signoff` run are kept in
`runs/signoff.csv`; they are run r28's, written by `signoff --record` on its
build. The bad cases of the project's checks were last run on run r26's
build (its record, section "Bad cases"); the checks have not changed since,
and the bad cases were not run again on run r28's build. CI (`make ci`)
passed from a clean clone of commit c86bf3e with an empty home in 710 s.

## Releases

Release 1.3 is tagged `v1.3`. Its RTL, constraints and flow are those of
commit ebdebfe, which run r28 laid out; the later commits up to the tag add
the testbench's cases for the repairs, the recorded figures, the records,
the pictures and the documents. The release runs of `signoff run --release`
read run r28's build in a clone of commit c86bf3e, whose files equal the
tag's apart from the documents, the records and the pictures:

| level | verdict | what is open |
|---|---|---|
| `te_part` | `SIGNOFF PASS`, 29 passed | nothing |
| `te_top` | `SIGNOFF PASS`, 30 passed | nothing |

The block is released **signed off with one listed miss**: both levels pass
`signoff` under the release bars and every one of the project's own checks
passes on the same build, while the hold of a capture cycle into the
partitions' crossing cells is not timed in shift mode and must be masked in
test patterns (Status, above). Figures through the typical-only macro views
are estimates. The hand-off views of both levels are built by `make handoff`
from this build; their stand-alone constraints name the commit of their
build on their first line and passed their own check. The integration notes
are in *Tuxford-TE integration notes*.

Release 1.2 (tag `v1.2`, run r26's build of commit 9c8c1a3) passed the
release bars at both levels and every own target, with the RTL before the
repairs: a TRAP without its trap point, groups lost uncounted after
`enc_rst_n`, a lowered `IDLE_TIMEOUT` that waited 65,536 cycles and a
`STATUS.busy` that could dip between two flushes.

Earlier releases were cut with open items. Release 1.1 (tag `v1.1`, run
r19's build) passed the release bars at both levels but missed two of the
project's own targets: the top's share of the `enc_clk` insertion (272.5 ps
against 270 ps) and flat shift-mode hold at FF (-3.1 ps). Release 1.0 (tag
`v1.0`, commit f426be2, run r17's build) failed the release bars at
`te_top` on shift-mode hold at FF (-2.5 ps).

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
