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

The picture is the routed top of run r26 (466 x 186.4 um): the four
partitions along the south edge, the staging banks in the central block, the
AXI and debug registers along the north edge and the keep-out at the
north-east corner. The routed partition of the same run is in
[runs/images/te_part_routed.png](runs/images/te_part_routed.png).

## Status

The block is **signed off**. Run r26, the latest `make signoff` from a
clean checkout (commit 9c8c1a3, empty build folder on a new machine, eight
threads, 17:29 to 21:14 without a stop or a change to the checkout), gave
`SIGNOFF PASS` for `te_part` and for `te_top`, and every one of the
project's own checks passed, flat timing across the hierarchy in both modes
at SS and FF among them. No item stands pending, so the pending list
(`signoff/pending`) is gone, and
[runs/r26_clean_checkout.rst](runs/r26_clean_checkout.rst) gives each
step. Against run r22, the top's repairs now run after global routing: buffers midway on the nets from the partitions' tied outputs
(which cleared the slew misses), delay cells that keep 60 ps of the
inputs' functional setup (which cleared flat setup at SS), and a 150 ps
margin on the scan inputs at SS (which cleared flat shift-mode hold at SS).
Release 1.2 (below) is cut from this run.

What is thin, though met: flat shift-mode hold at FF is +2.6 ps
(`axi_bvalid` to `u_axi_master.error_id[0]`); the partition's timing view
gives its seven tied-low `link_data` outputs no arc, so the top buffers
those nets by rule; and global routing reads the scan inputs' hold at SS
40 ps or more better than sign-off, which the scan inputs' 150 ps margin
covers. *Tuxford-TE integration notes*, section "Open items", lists them
for the cluster.

The RTL is frozen at commit 8eda0c6, which changed the top after the first
freeze (5ac4b4e) because the bench found that four saturated harts
overflowed their FIFOs above about 1.7 flits a cycle; the top now sustains
one W beat per cycle (*Tuxford-TE design review*, items 16 to 19).

| target | limit | measured | run |
|---|---|---|---|
| setup, func, SS | met at both levels | +9.7 ps (`te_part`), +25.1 ps (`te_top`) | r26 |
| hold, both modes, FF | met at both levels | `te_part` +6.2 ps; `te_top` func +8.7 ps, shift +8.7 ps | r26 |
| slew at every pin, each corner | <= 320 ps | 279.6 ps (`te_part`), 279.9 ps (`te_top`) | r26 |
| flat timing across the hierarchy, both modes, SS and FF | met | func SS setup +9.8 ps, hold +27.3 ps; func FF setup +143.9 ps, hold +6.2 ps; shift SS hold +9.7 ps; shift FF hold +2.6 ps | r26 |
| `enc_clk` insertion, top port to any flop or macro pin | <= 600 ps | 531.5 ps | r26 |
| insertion split, top and partition | 270 ps and 330 ps (design manual) | 259.0 to 263.0 ps and 268.4 to 268.5 ps | r26 |
| skew apart from the schedule | <= 100 ps | 82.5 ps on `enc_clk`; 25.8 to 31.2 ps on the hart clocks, lockup latches counted | r26 |
| scheduled offsets | <= 150 ps, each with path and reason | +40 and +20 ps (`te_part`), -80 ps (`te_top`) | r26 |
| routed tree against the schedule | within 25 ps | -7.3 and +7.1 ps in the partitions, -1.0 ps at the staging banks | r26 |
| clock-pin slew at TT | <= 60 ps | 37.9 ps (`te_part`), 25.4 ps (`te_top`) | r26 |
| hold buffers | <= 8% of cell area (`te_part`), 10% (`te_top`) | 6.12%, 3.73% | r26 |
| SLVT share | <= 32% of cells | 10.01% (`te_part`), 12.75% (`te_top`) | r26 |
| die area | <= 11,100 um2 (`te_part`), 87,000 um2 (`te_top`) | 11,071 um2, 86,862 um2 (466 x 186.4 um, 2.5:1) | r26 |
| top channels | <= 12 um | 10.0 to 10.2 um | r26 |
| static IR drop | <= 3% per rail (0.5% partition, 2.5% top) | 0.32% VDD, 0.36% VSS in the partition; 2.42% VDD, 1.97% VSS at the top | r26 |
| power at the workload, SS | (reported) | 48.56 mW a partition, 232.4 mW the whole block | r26 |
| scan shift through every chain | every chain | 4 of 4 (`te_part`), 18 of 18 (`te_top`) | r26 |
| no control output unknown after reset | none | none at either level | r26 |
| sustained W beats, sink always ready | >= 95% | 100% | r26 |
| retire throughput (bench workload) | >= 3,000 groups/us | 3,000 | r26 |
| dropped groups at peak (bench peak) | 0 | 0 | r26 |
| W beats within a burst (bench burst) | 100% | 100% | r26 |

The measured figures of each level's `signoff` run are kept in
`runs/signoff.csv`; they are run r26's, written by `signoff --record` on its
build. The bad cases of the project's checks were run on run r26's build
(its record, section "Bad cases"). CI (`make ci`) passed from a clean clone
of commit 9c8c1a3 with an empty home in 591 s, beside the start of run
r26, and from a clean clone of the release tag `v1.2` (commit fc1c06b) in
772 s.

## Releases

Release 1.2 is tagged `v1.2`. Its build inputs are those of commit
9c8c1a3, which run r26 built from a clean checkout; the later commits up to
the tag add the recorded figures, the records, the pictures and documents,
and remove the pending list, whose one row (flat timing) run r26 closed.
The release runs of `signoff run --release` read run r26's build, in a
clone whose files equal commit 631a0c3 (commit 9c8c1a3 with run r26's
recorded figures and without the pending list, as the tag has them):

| level | verdict | what is open |
|---|---|---|
| `te_part` | `SIGNOFF PASS`, 29 passed | nothing |
| `te_top` | `SIGNOFF PASS`, 30 passed | nothing |

The block is released **signed off**: both levels pass `signoff` under
the release bars and every one of the project's own checks passes on the
same build. The hand-off views of both levels are built by `make handoff`
from this build; their stand-alone constraints name commit 9c8c1a3 on their
first line and passed their own check. The integration notes are in
*Tuxford-TE integration notes*.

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
