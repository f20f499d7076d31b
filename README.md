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

The picture is the routed top of run r12 (466 x 186.4 um): the four
partitions along the south edge, the staging banks in the central block, the
AXI and debug registers along the north edge and the keep-out at the
north-east corner. The routed partition of run r13 is in
[runs/images/te_part_routed.png](runs/images/te_part_routed.png).

## Status

The design is **not signed off**. The RTL is frozen at commit 8eda0c6. That
commit changed the top after the first freeze (5ac4b4e) for one reason from
the bench: four saturated harts overflowed their FIFOs above about 1.7 flits
a cycle, because the funnel stored one flit in a cycle whose first packet had
one flit, and the top sustained 96.06% of a W beat per cycle. The funnel now
hands the staging buffer whole beats through a carry register, and the
staging buffer writes a second beat in a cycle when its bank is free; the
top sustains 100% (``bench_sustained_beat_pct``), and a six-beat burst phase
of the same run holds 99.97%. The change and its review are in
*Tuxford-TE design review*, items 16 to 19.

`te_part` (run r13) is `SIGNOFF OPEN`: it passes every check of `signoff`
but its clock slew, where two clock pins read 120.5 ps against 60 ps at TT.
`te_top` (run r12) is `SIGNOFF OPEN` with 25 checks passed: its shift-mode
scan outputs miss hold, two clock-net pins miss the slew limit, its static
drop reads 8.3% against 2.5%, and its levels check follows the partition.
The project's clock check and flat timing fail at the top on the clock
causes (the staging banks' early clock loaded the top's register tree).
Parts of the fixes are in the flow already and not yet through a full run.
Every miss stands in [signoff/pending](signoff/pending) with its figure and
cause, and the run records give the fix where it was found. `make signoff` has not yet
been run from a clean checkout: r11 to r13 were built stage by stage in one
build folder, and the records say which stages were kept. CI (`make ci`)
passed from a clean clone of commit 12f3415 with an empty home, 7 of 7 steps
in 21 minutes.

| target | limit | measured | run |
|---|---|---|---|
| setup, func, SS, `te_part` | met | +0.9 ps | r13 |
| setup, func, SS, `te_top` | met | +1.5 ps | r12 |
| hold, both modes, FF, `te_part` | met | met (sign-off slack check passes) | r13 |
| hold, both modes, `te_top` | met | func +12.8 ps (FF); shift -135.0 ps at SS on two hart chains' `scan_out` and -5.5 ps at FF on three inputs (misses) | r12 |
| flat timing across the hierarchy, both modes, SS and FF | met | func SS: setup -74.8 ps, hold -40.9 ps; shift SS: hold -193.0 ps (misses); func FF: setup +226.6 ps, hold +3.1 ps | r12 with r13 |
| `enc_clk` insertion, top port to any flop or macro pin | <= 600 ps | 656.6 ps at the top's own registers (miss); 599.6 ps into the partitions | r12 with r13 |
| insertion split, top and partition | 270 ps and 330 ps (design manual) | 245.5 to 266.3 ps and 329.1 to 333.3 ps (miss by 3.3 ps) | r12 with r13 |
| skew apart from the schedule | <= 100 ps | 218.6 ps on `enc_clk` (miss: the staging banks' early clock loaded the register tree), 13.8 ps on each hart clock | r12 with r13 |
| scheduled offsets | <= 150 ps, each with path and reason | +40 and +20 ps (`te_part`), -80 ps (`te_top` staging banks) | r12, r13 |
| routed tree against the schedule | within 25 ps | +7.6 to +8.1 ps and -0.7 to -0.2 ps in the partitions | r12 with r13 |
| hold buffers | <= 8% of cell area (`te_part`), 10% (`te_top`) | 7.22%, 5.74% | r13, r12 |
| SLVT share | <= 32% of cells | 9.75% (`te_part`), 12.29% (`te_top`) | r13, r12 |
| die area | <= 11,100 um2 (`te_part`), 87,000 um2 (`te_top`) | 11,071 um2, 86,862 um2 (466 x 186.4 um, 2.5:1) | r13, r12 |
| top channels | <= 12 um | 10.0 to 10.2 um | r12 |
| static IR drop | <= 3% per rail (0.5% partition, 2.5% top) | 0.31% VDD, 0.30% VSS in the partition; 7.97% VDD, 8.29% VSS at the top (miss, r10 read 1.23% on the old outline) | r13, r12 |
| scan shift through every chain | every chain | 4 of 4 (`te_part`), 18 of 18 (`te_top`) | r13, r12 |
| no control output unknown after reset | none | none at either level | RTL at 8eda0c6 |
| sustained W beats, sink always ready | >= 95% | 100% | r12 |
| retire throughput (bench workload) | >= 3,000 groups/us | 3,000 | r12 |
| dropped groups at peak (bench peak) | 0 | 0 | r12 |
| W beats within a burst (bench burst) | 100% | 100% | r12 |

Run r13 is the partition built with the flow of commit 12f3415 and r12 the
top at the RTL of 8eda0c6 on the routed partition of r11, whose abstract is
the same as r13's and whose tree is 1.7 ps longer. The measured figures of
each level's `signoff` run are kept in `runs/signoff.csv`.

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
| `make ci` | the test command: the lock, design, bench, mutants and coverage checks of `signoff` at both levels, the partition flow through global placement with the flow's own checks, `signoff --early` at both levels, the floorplan check with its bad case and the top's pin check |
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
