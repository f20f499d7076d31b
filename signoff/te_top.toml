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

# Bump array. Each net has a bump every 50 um on its own M9 straps, in rows at
# y = 25, 75, 125 and 175 um, and the two nets are 25 um apart across. Each
# 16 um pad feeds its strap at three points, at its centre and 6 um either side.
[power]
sources.VDD = [
  ["M9", 38.58, 19.00], ["M9", 38.58, 25.00], ["M9", 38.58, 31.00],
  ["M9", 88.58, 19.00], ["M9", 88.58, 25.00], ["M9", 88.58, 31.00],
  ["M9", 138.58, 19.00], ["M9", 138.58, 25.00], ["M9", 138.58, 31.00],
  ["M9", 188.58, 19.00], ["M9", 188.58, 25.00], ["M9", 188.58, 31.00],
  ["M9", 238.58, 19.00], ["M9", 238.58, 25.00], ["M9", 238.58, 31.00],
  ["M9", 288.58, 19.00], ["M9", 288.58, 25.00], ["M9", 288.58, 31.00],
  ["M9", 338.58, 19.00], ["M9", 338.58, 25.00], ["M9", 338.58, 31.00],
  ["M9", 388.58, 19.00], ["M9", 388.58, 25.00], ["M9", 388.58, 31.00],
  ["M9", 438.58, 19.00], ["M9", 438.58, 25.00], ["M9", 438.58, 31.00],
  ["M9", 488.58, 19.00], ["M9", 488.58, 25.00], ["M9", 488.58, 31.00],
  ["M9", 38.58, 69.00], ["M9", 38.58, 75.00], ["M9", 38.58, 81.00],
  ["M9", 88.58, 69.00], ["M9", 88.58, 75.00], ["M9", 88.58, 81.00],
  ["M9", 138.58, 69.00], ["M9", 138.58, 75.00], ["M9", 138.58, 81.00],
  ["M9", 188.58, 69.00], ["M9", 188.58, 75.00], ["M9", 188.58, 81.00],
  ["M9", 238.58, 69.00], ["M9", 238.58, 75.00], ["M9", 238.58, 81.00],
  ["M9", 288.58, 69.00], ["M9", 288.58, 75.00], ["M9", 288.58, 81.00],
  ["M9", 338.58, 69.00], ["M9", 338.58, 75.00], ["M9", 338.58, 81.00],
  ["M9", 388.58, 69.00], ["M9", 388.58, 75.00], ["M9", 388.58, 81.00],
  ["M9", 438.58, 69.00], ["M9", 438.58, 75.00], ["M9", 438.58, 81.00],
  ["M9", 488.58, 69.00], ["M9", 488.58, 75.00], ["M9", 488.58, 81.00],
  ["M9", 38.58, 119.00], ["M9", 38.58, 125.00], ["M9", 38.58, 131.00],
  ["M9", 88.58, 119.00], ["M9", 88.58, 125.00], ["M9", 88.58, 131.00],
  ["M9", 138.58, 119.00], ["M9", 138.58, 125.00], ["M9", 138.58, 131.00],
  ["M9", 188.58, 119.00], ["M9", 188.58, 125.00], ["M9", 188.58, 131.00],
  ["M9", 238.58, 119.00], ["M9", 238.58, 125.00], ["M9", 238.58, 131.00],
  ["M9", 288.58, 119.00], ["M9", 288.58, 125.00], ["M9", 288.58, 131.00],
  ["M9", 338.58, 119.00], ["M9", 338.58, 125.00], ["M9", 338.58, 131.00],
  ["M9", 388.58, 119.00], ["M9", 388.58, 125.00], ["M9", 388.58, 131.00],
  ["M9", 438.58, 119.00], ["M9", 438.58, 125.00], ["M9", 438.58, 131.00],
  ["M9", 488.58, 119.00], ["M9", 488.58, 125.00], ["M9", 488.58, 131.00],
  ["M9", 38.58, 169.00], ["M9", 38.58, 175.00], ["M9", 38.58, 181.00],
  ["M9", 88.58, 169.00], ["M9", 88.58, 175.00], ["M9", 88.58, 181.00],
  ["M9", 138.58, 169.00], ["M9", 138.58, 175.00], ["M9", 138.58, 181.00],
  ["M9", 188.58, 169.00], ["M9", 188.58, 175.00], ["M9", 188.58, 181.00],
  ["M9", 238.58, 169.00], ["M9", 238.58, 175.00], ["M9", 238.58, 181.00],
  ["M9", 288.58, 169.00], ["M9", 288.58, 175.00], ["M9", 288.58, 181.00],
  ["M9", 338.58, 169.00], ["M9", 338.58, 175.00], ["M9", 338.58, 181.00],
  ["M9", 388.58, 169.00], ["M9", 388.58, 175.00], ["M9", 388.58, 181.00],
  ["M9", 438.58, 169.00], ["M9", 438.58, 175.00], ["M9", 438.58, 181.00],
  ["M9", 488.58, 169.00], ["M9", 488.58, 175.00], ["M9", 488.58, 181.00],
]
sources.VSS = [
  ["M9", 13.58, 19.00], ["M9", 13.58, 25.00], ["M9", 13.58, 31.00],
  ["M9", 63.58, 19.00], ["M9", 63.58, 25.00], ["M9", 63.58, 31.00],
  ["M9", 113.58, 19.00], ["M9", 113.58, 25.00], ["M9", 113.58, 31.00],
  ["M9", 163.58, 19.00], ["M9", 163.58, 25.00], ["M9", 163.58, 31.00],
  ["M9", 213.58, 19.00], ["M9", 213.58, 25.00], ["M9", 213.58, 31.00],
  ["M9", 263.58, 19.00], ["M9", 263.58, 25.00], ["M9", 263.58, 31.00],
  ["M9", 313.58, 19.00], ["M9", 313.58, 25.00], ["M9", 313.58, 31.00],
  ["M9", 363.58, 19.00], ["M9", 363.58, 25.00], ["M9", 363.58, 31.00],
  ["M9", 413.58, 19.00], ["M9", 413.58, 25.00], ["M9", 413.58, 31.00],
  ["M9", 463.58, 19.00], ["M9", 463.58, 25.00], ["M9", 463.58, 31.00],
  ["M9", 513.58, 19.00], ["M9", 513.58, 25.00], ["M9", 513.58, 31.00],
  ["M9", 13.58, 69.00], ["M9", 13.58, 75.00], ["M9", 13.58, 81.00],
  ["M9", 63.58, 69.00], ["M9", 63.58, 75.00], ["M9", 63.58, 81.00],
  ["M9", 113.58, 69.00], ["M9", 113.58, 75.00], ["M9", 113.58, 81.00],
  ["M9", 163.58, 69.00], ["M9", 163.58, 75.00], ["M9", 163.58, 81.00],
  ["M9", 213.58, 69.00], ["M9", 213.58, 75.00], ["M9", 213.58, 81.00],
  ["M9", 263.58, 69.00], ["M9", 263.58, 75.00], ["M9", 263.58, 81.00],
  ["M9", 313.58, 69.00], ["M9", 313.58, 75.00], ["M9", 313.58, 81.00],
  ["M9", 363.58, 69.00], ["M9", 363.58, 75.00], ["M9", 363.58, 81.00],
  ["M9", 413.58, 69.00], ["M9", 413.58, 75.00], ["M9", 413.58, 81.00],
  ["M9", 463.58, 69.00], ["M9", 463.58, 75.00], ["M9", 463.58, 81.00],
  ["M9", 513.58, 69.00], ["M9", 513.58, 75.00], ["M9", 513.58, 81.00],
  ["M9", 13.58, 119.00], ["M9", 13.58, 125.00], ["M9", 13.58, 131.00],
  ["M9", 63.58, 119.00], ["M9", 63.58, 125.00], ["M9", 63.58, 131.00],
  ["M9", 113.58, 119.00], ["M9", 113.58, 125.00], ["M9", 113.58, 131.00],
  ["M9", 163.58, 119.00], ["M9", 163.58, 125.00], ["M9", 163.58, 131.00],
  ["M9", 213.58, 119.00], ["M9", 213.58, 125.00], ["M9", 213.58, 131.00],
  ["M9", 263.58, 119.00], ["M9", 263.58, 125.00], ["M9", 263.58, 131.00],
  ["M9", 313.58, 119.00], ["M9", 313.58, 125.00], ["M9", 313.58, 131.00],
  ["M9", 363.58, 119.00], ["M9", 363.58, 125.00], ["M9", 363.58, 131.00],
  ["M9", 413.58, 119.00], ["M9", 413.58, 125.00], ["M9", 413.58, 131.00],
  ["M9", 463.58, 119.00], ["M9", 463.58, 125.00], ["M9", 463.58, 131.00],
  ["M9", 513.58, 119.00], ["M9", 513.58, 125.00], ["M9", 513.58, 131.00],
  ["M9", 13.58, 169.00], ["M9", 13.58, 175.00], ["M9", 13.58, 181.00],
  ["M9", 63.58, 169.00], ["M9", 63.58, 175.00], ["M9", 63.58, 181.00],
  ["M9", 113.58, 169.00], ["M9", 113.58, 175.00], ["M9", 113.58, 181.00],
  ["M9", 163.58, 169.00], ["M9", 163.58, 175.00], ["M9", 163.58, 181.00],
  ["M9", 213.58, 169.00], ["M9", 213.58, 175.00], ["M9", 213.58, 181.00],
  ["M9", 263.58, 169.00], ["M9", 263.58, 175.00], ["M9", 263.58, 181.00],
  ["M9", 313.58, 169.00], ["M9", 313.58, 175.00], ["M9", 313.58, 181.00],
  ["M9", 363.58, 169.00], ["M9", 363.58, 175.00], ["M9", 363.58, 181.00],
  ["M9", 413.58, 169.00], ["M9", 413.58, 175.00], ["M9", 413.58, 181.00],
  ["M9", 463.58, 169.00], ["M9", 463.58, 175.00], ["M9", 463.58, 181.00],
  ["M9", 513.58, 169.00], ["M9", 513.58, 175.00], ["M9", 513.58, 181.00],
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
