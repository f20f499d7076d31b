include = "signoff/te_top.limits.toml"
design = "designs/te_top.json"

[vars]
part = "build/flow/te_part/results/asap7/te_part/base"
views = "build/flow/te_part/views"

[files]
synth = "build/flow/te_top/results/asap7/te_top/base/1_2_yosys.v"
odb = "build/flow/te_top/results/asap7/te_top/base/6_final.odb"
gds = "build/flow/te_top/results/asap7/te_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/te_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/te_top_shift.sdc"]

[[macro]]
name = "te_part"
lef = "$views/te_part.lef"
gds = "$part/6_final.gds"
lib = { slow = "$views/te_part_slow.lib", typical = "$views/te_part_typical.lib", fast = "$views/te_part_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# Budgets that the specification leaves open, with their reasons in the
# constraints. In functional mode the scan ports leave the partitions' own
# budgets less 50 ps for the top's port buffer and route. In shift mode the
# tester drives and observes every data port with 3 ns each way.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

# Bump array over the 466 x 186.4 um die. Each net has nine columns of bumps
# 50 um apart on its own M9 straps, in rows at y = 18.2, 68.2, 118.2 and
# 168.2 um, centred on the die, and the two nets are 25 um apart across. Each
# 16 um pad feeds its strap at three points, at its centre and 6 um either
# side.
[power]
sources.VDD = [
  ["M9", 38.58, 12.20], ["M9", 38.58, 18.20], ["M9", 38.58, 24.20],
  ["M9", 88.58, 12.20], ["M9", 88.58, 18.20], ["M9", 88.58, 24.20],
  ["M9", 138.58, 12.20], ["M9", 138.58, 18.20], ["M9", 138.58, 24.20],
  ["M9", 188.58, 12.20], ["M9", 188.58, 18.20], ["M9", 188.58, 24.20],
  ["M9", 238.58, 12.20], ["M9", 238.58, 18.20], ["M9", 238.58, 24.20],
  ["M9", 288.58, 12.20], ["M9", 288.58, 18.20], ["M9", 288.58, 24.20],
  ["M9", 338.58, 12.20], ["M9", 338.58, 18.20], ["M9", 338.58, 24.20],
  ["M9", 388.58, 12.20], ["M9", 388.58, 18.20], ["M9", 388.58, 24.20],
  ["M9", 438.58, 12.20], ["M9", 438.58, 18.20], ["M9", 438.58, 24.20],
  ["M9", 38.58, 62.20], ["M9", 38.58, 68.20], ["M9", 38.58, 74.20],
  ["M9", 88.58, 62.20], ["M9", 88.58, 68.20], ["M9", 88.58, 74.20],
  ["M9", 138.58, 62.20], ["M9", 138.58, 68.20], ["M9", 138.58, 74.20],
  ["M9", 188.58, 62.20], ["M9", 188.58, 68.20], ["M9", 188.58, 74.20],
  ["M9", 238.58, 62.20], ["M9", 238.58, 68.20], ["M9", 238.58, 74.20],
  ["M9", 288.58, 62.20], ["M9", 288.58, 68.20], ["M9", 288.58, 74.20],
  ["M9", 338.58, 62.20], ["M9", 338.58, 68.20], ["M9", 338.58, 74.20],
  ["M9", 388.58, 62.20], ["M9", 388.58, 68.20], ["M9", 388.58, 74.20],
  ["M9", 438.58, 62.20], ["M9", 438.58, 68.20], ["M9", 438.58, 74.20],
  ["M9", 38.58, 112.20], ["M9", 38.58, 118.20], ["M9", 38.58, 124.20],
  ["M9", 88.58, 112.20], ["M9", 88.58, 118.20], ["M9", 88.58, 124.20],
  ["M9", 138.58, 112.20], ["M9", 138.58, 118.20], ["M9", 138.58, 124.20],
  ["M9", 188.58, 112.20], ["M9", 188.58, 118.20], ["M9", 188.58, 124.20],
  ["M9", 238.58, 112.20], ["M9", 238.58, 118.20], ["M9", 238.58, 124.20],
  ["M9", 288.58, 112.20], ["M9", 288.58, 118.20], ["M9", 288.58, 124.20],
  ["M9", 338.58, 112.20], ["M9", 338.58, 118.20], ["M9", 338.58, 124.20],
  ["M9", 388.58, 112.20], ["M9", 388.58, 118.20], ["M9", 388.58, 124.20],
  ["M9", 438.58, 112.20], ["M9", 438.58, 118.20], ["M9", 438.58, 124.20],
  ["M9", 38.58, 162.20], ["M9", 38.58, 168.20], ["M9", 38.58, 174.20],
  ["M9", 88.58, 162.20], ["M9", 88.58, 168.20], ["M9", 88.58, 174.20],
  ["M9", 138.58, 162.20], ["M9", 138.58, 168.20], ["M9", 138.58, 174.20],
  ["M9", 188.58, 162.20], ["M9", 188.58, 168.20], ["M9", 188.58, 174.20],
  ["M9", 238.58, 162.20], ["M9", 238.58, 168.20], ["M9", 238.58, 174.20],
  ["M9", 288.58, 162.20], ["M9", 288.58, 168.20], ["M9", 288.58, 174.20],
  ["M9", 338.58, 162.20], ["M9", 338.58, 168.20], ["M9", 338.58, 174.20],
  ["M9", 388.58, 162.20], ["M9", 388.58, 168.20], ["M9", 388.58, 174.20],
  ["M9", 438.58, 162.20], ["M9", 438.58, 168.20], ["M9", 438.58, 174.20],
]
sources.VSS = [
  ["M9", 13.58, 12.20], ["M9", 13.58, 18.20], ["M9", 13.58, 24.20],
  ["M9", 63.58, 12.20], ["M9", 63.58, 18.20], ["M9", 63.58, 24.20],
  ["M9", 113.58, 12.20], ["M9", 113.58, 18.20], ["M9", 113.58, 24.20],
  ["M9", 163.58, 12.20], ["M9", 163.58, 18.20], ["M9", 163.58, 24.20],
  ["M9", 213.58, 12.20], ["M9", 213.58, 18.20], ["M9", 213.58, 24.20],
  ["M9", 263.58, 12.20], ["M9", 263.58, 18.20], ["M9", 263.58, 24.20],
  ["M9", 313.58, 12.20], ["M9", 313.58, 18.20], ["M9", 313.58, 24.20],
  ["M9", 363.58, 12.20], ["M9", 363.58, 18.20], ["M9", 363.58, 24.20],
  ["M9", 413.58, 12.20], ["M9", 413.58, 18.20], ["M9", 413.58, 24.20],
  ["M9", 13.58, 62.20], ["M9", 13.58, 68.20], ["M9", 13.58, 74.20],
  ["M9", 63.58, 62.20], ["M9", 63.58, 68.20], ["M9", 63.58, 74.20],
  ["M9", 113.58, 62.20], ["M9", 113.58, 68.20], ["M9", 113.58, 74.20],
  ["M9", 163.58, 62.20], ["M9", 163.58, 68.20], ["M9", 163.58, 74.20],
  ["M9", 213.58, 62.20], ["M9", 213.58, 68.20], ["M9", 213.58, 74.20],
  ["M9", 263.58, 62.20], ["M9", 263.58, 68.20], ["M9", 263.58, 74.20],
  ["M9", 313.58, 62.20], ["M9", 313.58, 68.20], ["M9", 313.58, 74.20],
  ["M9", 363.58, 62.20], ["M9", 363.58, 68.20], ["M9", 363.58, 74.20],
  ["M9", 413.58, 62.20], ["M9", 413.58, 68.20], ["M9", 413.58, 74.20],
  ["M9", 13.58, 112.20], ["M9", 13.58, 118.20], ["M9", 13.58, 124.20],
  ["M9", 63.58, 112.20], ["M9", 63.58, 118.20], ["M9", 63.58, 124.20],
  ["M9", 113.58, 112.20], ["M9", 113.58, 118.20], ["M9", 113.58, 124.20],
  ["M9", 163.58, 112.20], ["M9", 163.58, 118.20], ["M9", 163.58, 124.20],
  ["M9", 213.58, 112.20], ["M9", 213.58, 118.20], ["M9", 213.58, 124.20],
  ["M9", 263.58, 112.20], ["M9", 263.58, 118.20], ["M9", 263.58, 124.20],
  ["M9", 313.58, 112.20], ["M9", 313.58, 118.20], ["M9", 313.58, 124.20],
  ["M9", 363.58, 112.20], ["M9", 363.58, 118.20], ["M9", 363.58, 124.20],
  ["M9", 413.58, 112.20], ["M9", 413.58, 118.20], ["M9", 413.58, 124.20],
  ["M9", 13.58, 162.20], ["M9", 13.58, 168.20], ["M9", 13.58, 174.20],
  ["M9", 63.58, 162.20], ["M9", 63.58, 168.20], ["M9", 63.58, 174.20],
  ["M9", 113.58, 162.20], ["M9", 113.58, 168.20], ["M9", 113.58, 174.20],
  ["M9", 163.58, 162.20], ["M9", 163.58, 168.20], ["M9", 163.58, 174.20],
  ["M9", 213.58, 162.20], ["M9", 213.58, 168.20], ["M9", 213.58, 174.20],
  ["M9", 263.58, 162.20], ["M9", 263.58, 168.20], ["M9", 263.58, 174.20],
  ["M9", 313.58, 162.20], ["M9", 313.58, 168.20], ["M9", 313.58, 174.20],
  ["M9", 363.58, 162.20], ["M9", 363.58, 168.20], ["M9", 363.58, 174.20],
  ["M9", 413.58, 162.20], ["M9", 413.58, 168.20], ["M9", 413.58, 174.20],
]

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]"]
reason = "every burst starts on a 16-byte beat boundary, so the four low address bits are zero"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["enc_rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "the encoder reset asserts asynchronously and is released through the two-stage te_reset_sync"
