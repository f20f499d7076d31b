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

The picture is the routed top of run r22 (466 x 186.4 um): the four
partitions along the south edge, the staging banks in the central block, the
AXI and debug registers along the north edge and the keep-out at the
north-east corner. The routed partition, the same in runs r17, r19 and r22, is in
[runs/images/te_part_routed.png](runs/images/te_part_routed.png).

## Status

The block is **not signed off**. Run r22, the latest `make signoff` from a
clean checkout (commit 0960f95, empty build folder, eight threads, 10:30 to
14:13 without a stop), gave `SIGNOFF PASS` for `te_part` and
`SIGNOFF FAIL` for `te_top` on one item: eight data pins over the 320 ps
slew limit (400.7 ps at worst), the funnel's slot registers on two nets
that a partition's output drives with no buffer at the top. Of the
project's own checks, flat timing across the hierarchy misses in two
sessions: functional setup at SS by 1.7 ps (`axi_wready` to the W data
registers) and shift-mode hold at SS by 2.3 ps (`scan_in[16]` to the head
of a top chain). The top's clock tree now meets the design manual's split
of the `enc_clk` insertion, which run r19 missed: a buffer at the
`enc_clk` port and a fork midway between the two pairs of partitions
(commit 0960f95, previews in run r21). Each miss stands in
[signoff/pending](signoff/pending) with its figure and cause, and
[runs/r22_clean_checkout.rst](runs/r22_clean_checkout.rst) gives each step.
Release 1.1 (below) was cut from run r19, on which both levels passed
`signoff` under the release bars.

The RTL is frozen at commit 8eda0c6, which changed the top after the first
freeze (5ac4b4e) because the bench found that four saturated harts
overflowed their FIFOs above about 1.7 flits a cycle; the top now sustains
one W beat per cycle (*Tuxford-TE design review*, items 16 to 19).

| target | limit | measured | run |
|---|---|---|---|
| setup, func, SS | met at both levels | +9.7 ps (`te_part`), +5.4 ps (`te_top`) | r22 |
| hold, both modes, FF | met at both levels | `te_part` +6.2 ps; `te_top` func +8.8 ps, shift +8.8 ps | r22 |
| slew at every pin, each corner | <= 320 ps | `te_part` met; `te_top` 8 pins over, 400.7 ps at worst (miss) | r22 |
| flat timing across the hierarchy, both modes, SS and FF | met | func SS setup -1.7 ps (miss), hold +27.3 ps; func FF setup +143.9 ps, hold +6.2 ps; shift SS hold -2.3 ps (miss); shift FF hold +6.2 ps | r22 |
| `enc_clk` insertion, top port to any flop or macro pin | <= 600 ps | 531.7 ps | r22 |
| insertion split, top and partition | 270 ps and 330 ps (design manual) | 258.9 to 263.3 ps and 268.4 to 268.5 ps | r22 |
| skew apart from the schedule | <= 100 ps | 82.9 ps on `enc_clk`; 25.8 to 31.2 ps on the hart clocks, lockup latches counted | r22 |
| scheduled offsets | <= 150 ps, each with path and reason | +40 and +20 ps (`te_part`), -80 ps (`te_top`) | r22 |
| routed tree against the schedule | within 25 ps | -7.3 and +7.1 ps in the partitions, -1.0 ps at the staging banks | r22 |
| clock-pin slew at TT | <= 60 ps | 37.9 ps (`te_part`), 25.4 ps (`te_top`) | r22 |
| hold buffers | <= 8% of cell area (`te_part`), 10% (`te_top`) | 6.12%, 3.50% | r22 |
| SLVT share | <= 32% of cells | 10.01% (`te_part`), 12.78% (`te_top`) | r22 |
| die area | <= 11,100 um2 (`te_part`), 87,000 um2 (`te_top`) | 11,071 um2, 86,862 um2 (466 x 186.4 um, 2.5:1) | r22 |
| top channels | <= 12 um | 10.0 to 10.2 um | r22 |
| static IR drop | <= 3% per rail (0.5% partition, 2.5% top) | 0.32% VDD, 0.36% VSS in the partition; 2.42% VDD, 1.97% VSS at the top | r22 |
| power at the workload, SS | (reported) | 48.56 mW a partition, 232.4 mW the whole block | r22 |
| scan shift through every chain | every chain | 4 of 4 (`te_part`), 18 of 18 (`te_top`) | r22 |
| no control output unknown after reset | none | none at either level | r22 |
| sustained W beats, sink always ready | >= 95% | 100% | r22 |
| retire throughput (bench workload) | >= 3,000 groups/us | 3,000 | r22 |
| dropped groups at peak (bench peak) | 0 | 0 | r22 |
| W beats within a burst (bench burst) | 100% | 100% | r22 |

The measured figures of each level's `signoff` run are kept in
`runs/signoff.csv`; they are run r19's, which run r22's record check read
within its bounds. The bad cases of the project's checks were last run on
run r19's build, where each was refused; the checks have not changed since.
CI (`make ci`) passed from a clean clone with an empty home in 912 s beside
run r19 and in 588 s on commit b2c3613.

## Releases

Release 1.1 is tagged `v1.1`. Its build inputs are those of commit
bb5bbba, which run r19 built; the later commits up to the tag add the
pending list, the recorded figures and documents. The release runs of
`signoff run --release` on that build:

| level | verdict | what is open |
|---|---|---|
| `te_part` | `SIGNOFF PASS` (commit 24a95db, the same inputs) | nothing |
| `te_top` | `SIGNOFF PASS` (commit 20be8ff) | nothing |

The block is released **not signed off** as a whole, because run r19
missed two of the project's targets: the top's share of the `enc_clk`
insertion (272.5 ps to the east pair of partitions against 270 ps) and flat
shift-mode hold at FF (-3.1 ps on the AXI response inputs). The
hand-off views of both levels are built by `make handoff` from this build;
their stand-alone constraints name commit bb5bbba on their first line and
passed their own check. The integration notes are in *Tuxford-TE
integration notes*.

After the release, the top's flow gained a shift-mode hold step on the
paths from input ports after global routing (`flow/te_top/port_hold.tcl`),
a buffer at the `enc_clk` port and a fork in the partitions' trunk
(`flow/te_top/trunk.tcl`). Run r22 built them from a clean checkout: they
close the insertion split and flat shift-mode hold at FF, but that build
misses the slew limit at the top and flat timing at SS (Status, above), so
no release was cut from it.

Release 1.0 (tag `v1.0`, commit f426be2) was cut from run r17's build, on
which `te_top` failed the release bars on shift-mode hold at FF (-2.5 ps).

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
