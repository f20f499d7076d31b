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

The picture is the routed top (run r10): the four partitions along the south
edge, the staging banks in the central block, the AXI and debug registers
along the north edge and the keep-out at the north-east corner. The routed
partition is in [runs/images/te_part_routed.png](runs/images/te_part_routed.png).

## Status

The design is **not signed off**. Both levels are routed to GDS and have been
through the whole of `signoff` and the project's own checks (runs r09 and
r10): `te_part` is `SIGNOFF OPEN` (26 checks passed, setup and static drop
open), and `te_top` passed 24 checks with macros, slack, clocks and
electrical open and its levels check open on the partition. Every miss
stands in [signoff/pending](signoff/pending) with its figure. The RTL is frozen at commit 5ac4b4e: it has not changed since, and a
later RTL change needs a reason from a report, a review or a failing test.
The outline (520 x 208 um) is frozen with it.

| target | limit | measured | run |
|---|---|---|---|
| setup, func, SS, `te_part` | met | -4.0 ps on 6 retire paths (miss) | r09 |
| setup, func, SS, `te_top` | met | +96.5 ps | r10 |
| hold, both modes, FF, `te_part` | met | +3.5 ps (func), +6.3 ps (shift) | r09 |
| hold, both modes, `te_top` | met | +9.0 ps (func, FF); -200.8 ps at SS on two hart chains' `scan_out` and -6.3 ps at FF on inputs, in shift (misses) | r10 |
| flat timing across the hierarchy, both modes, SS and FF | met | func: setup +3.6 ps (SS), hold +6.3 ps (FF); shift: hold -170.0 ps (SS) at the hart chains' `scan_out` (miss) | r10 |
| `enc_clk` insertion, top port to any flop or macro pin | <= 600 ps | 543.8 ps (top share 227 to 243 ps; partition share 301 to 304 ps against the plan's 280, a miss) | r10 |
| skew apart from the schedule | <= 100 ps | 179.6 ps on `enc_clk` (miss: the register files' `wclk` arrive early), 19.4 ps on each hart clock | r10 |
| scheduled offsets | <= 150 ps, each with path and reason | +40 and +20 ps (`te_part`), none at the top | r07 |
| routed tree against the schedule | within 25 ps | +45.7 and +20.1 ps against +40 and +20 ps | r10 |
| hold buffers | <= 8% of cell area (`te_part`), 10% (`te_top`) | 5.73%, 5.22% | r09, r10 |
| SLVT share | <= 32% of cells | 10.58% (`te_part`), 7.93% (`te_top`) | r09, r10 |
| starting utilization, `te_part` | 52% | 52.0% | r09 |
| top channels | <= 12 um | 10.0 to 10.2 um | r10 |
| static IR drop | <= 3% per rail (0.5% partition, 2.5% top) | 0.89% VDD, 0.82% VSS in the partition (miss); 1.23% at the top | r09, r10 |
| scan shift through every chain | every chain | 4 of 4 (`te_part`), 18 of 18 (`te_top`) | r09, r10 |
| no control output unknown after reset | none | none at either level | r10 |
| retire throughput (bench workload) | >= 3,000 groups/us | 3,000 | r09 |
| dropped groups at peak (bench peak) | 0 | 0 | r09 |
| W beats within a burst (bench burst) | 100% | 100% | r09 |

Run r09 is the partition at commit 67e5c09 and r10 the top at commit
01d53aa with the routed partition. Both were built in one build folder,
stage by stage, and the records say which stages were reused. `make
signoff` has not yet been run from a clean checkout; CI was run from one
(`make ci`, 7 passed in 24 minutes, commit d8d6d0a). The measured figures
of each level's `signoff` run are kept in `runs/signoff.csv`.

The misses have known causes, given in `signoff/pending` and the run
records: the retire hold padding costs 4 ps of setup in the partition, the
partition's grid drops 0.9% at the jump target cache, the register files'
write clocks hang on the clock-gate tree and arrive early, the hart chains'
scan outputs miss hold in shift mode at the top, 39 pins at the top miss
the slew limit after extraction, and the top was placed against the placed
partition's abstract, whose implant obstructions differ by 11 nm from the
routed one's.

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
| `make handoff` | the hand-off views of both levels in `build/handoff` (GDS, LEF, Liberty by corner, netlist, SPEF, constraints, skew schedule) |
| `make signoff` | rebuilds both levels, runs `signoff` at each and then the project's own checks |
| `make bench` | the testbench through `signoff` at both levels |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

The project's own checks, each with a bad case that it is seen to fail
(`scan-sim-bad`, `reset-sim-bad`, `shift-exceptions-bad`, `flat-timing-bad`,
`check-clock-bad`, `check-cells-bad`, `check-floorplan-bad` and
`check-floorplan-top-bad`): `scan-sim-part` and `scan-sim-top` (scan shift through every
chain), `reset-sim` (four-state reset simulation in Icarus),
`shift-exceptions` (the shift-mode hold exceptions end on scan flops
enabled from `scan_en`), `flat-timing` (both netlists and their parasitics,
both modes, SS and FF), `check-clock` (insertion through both levels, skew
apart from the schedule, the tree against the schedule), `check-cells-part`
and `check-cells-top` (hold-buffer area and SLVT share), and
`check-floorplan` and `check-floorplan-top` (utilization, channels, pins,
macros, keep-out, chains).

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
