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

![te_top placed](runs/images/te_top_placed.png)

The picture is the placed top (run r06): the four partitions along the south
edge, the staging banks in the central block, the register strip along the
north edge and the keep-out at the north-east corner.

## Status

The design is **not signed off**. Both levels are synthesized and placed; the
clock trees, routing, GDS and the full sign-off run are not built yet. The
table gives each target of the specification against what has been measured,
with the run that measured it (runs are listed in [runs/README.rst](runs/README.rst)).

| target | limit | measured | run |
|---|---|---|---|
| setup, `te_part`, func, SS, placed | WNS >= -56 ps (5% of the period) at placement | +5.5 ps, TNS 0 | r06 |
| setup, `te_top`, func, SS, placed | met | +124.6 ps, TNS 0 | r06 |
| setup and hold, both modes, both levels, routed | met | not built | |
| hold, FF, placed (before hold repair) | met after clock tree | -5.1 ps (`te_part`), +13.1 ps (`te_top`) | r06 |
| `enc_clk` insertion | <= 600 ps | not built | |
| skew apart from the schedule | <= 100 ps | not built | |
| scheduled offsets | <= 150 ps, written with path and reason | not built | |
| hold buffers | <= 8% of cell area (`te_part`), 10% (`te_top`) | not built | |
| SLVT share | <= 32% of cells | 9.8% (`te_part`), 5.9% (`te_top`), placed | r06 |
| starting utilization, `te_part` | 52% | 52.0% at the floorplan, 52.2% placed | r06 |
| top channels | <= 12 um | 10 um | r06 |
| static IR drop | <= 3% per rail (0.5% partition, 2.5% top) | not built | |
| retire throughput (bench workload) | >= 3,000 groups/us | 3,000 | bench |
| dropped groups at peak (bench peak) | 0 | 0 | bench |
| W beats within a burst (bench burst) | 100% | 100% | bench |
| cells at first synthesis | 26,000 (`te_part`), 16,000 (`te_top`) | 26,229 (16-entry return stack), 16,614 | r01 |

The placed figures come from run r06, a clean checkout of commit 6bcd82a run
as CI runs it, and the bench figures from the bench and mutants checks of
that run. The mutants
check passes at both levels (at `te_top` 26 of 30 caught, the bar, and 20 of
20 in control logic, with the bench of the commit after r06). Routing
has not been reached, so no check of the full sign-off run has been judged
yet and none of its items is listed there. Items that fail a `signoff` check are
listed with their figures in `signoff/pending`.

## Tools

The project needs the machine's installed tools and nothing else:

* `signoff`, the sign-off command, which judges every check at both levels;
  only its `SIGNOFF PASS` counts as signed off;
* OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), and the ASAP7
  kit and platform it ships;
* Verilator and Icarus Verilog;
* KLayout, for the GDS once the flow reaches it.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the lock, design, bench and mutants checks of `signoff` at both levels, the partition flow through global placement with the flow's own checks, `signoff --early` at both levels, and the floorplan check with its bad case |
| `make` | synthesizes and places both levels |
| `make bench` | the testbench through `signoff` at both levels |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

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
