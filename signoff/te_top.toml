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
# 50 um apart, in rows at y = 18.2, 68.2, 118.2 and 168.2 um, centred on the
# die, and the two nets are 25 um apart across. Each 16 um pad covers three
# M9 straps of its net, 6 um apart, and feeds each at its centre and 5 um
# either side. VSS has a tenth column at the east edge, of 10 um pads
# centred at x = 460.5 um over the straps at 457.58 and 463.58 um, since the
# ninth stands 52 um from that edge and partition 3 read 2.58% there (run
# r17).
[power]
sources.VDD = [
  ["M9", 32.58, 13.20], ["M9", 32.58, 18.20], ["M9", 32.58, 23.20], ["M9", 38.58, 13.20], ["M9", 38.58, 18.20], ["M9", 38.58, 23.20], ["M9", 44.58, 13.20], ["M9", 44.58, 18.20], ["M9", 44.58, 23.20],
  ["M9", 82.58, 13.20], ["M9", 82.58, 18.20], ["M9", 82.58, 23.20], ["M9", 88.58, 13.20], ["M9", 88.58, 18.20], ["M9", 88.58, 23.20], ["M9", 94.58, 13.20], ["M9", 94.58, 18.20], ["M9", 94.58, 23.20],
  ["M9", 132.58, 13.20], ["M9", 132.58, 18.20], ["M9", 132.58, 23.20], ["M9", 138.58, 13.20], ["M9", 138.58, 18.20], ["M9", 138.58, 23.20], ["M9", 144.58, 13.20], ["M9", 144.58, 18.20], ["M9", 144.58, 23.20],
  ["M9", 182.58, 13.20], ["M9", 182.58, 18.20], ["M9", 182.58, 23.20], ["M9", 188.58, 13.20], ["M9", 188.58, 18.20], ["M9", 188.58, 23.20], ["M9", 194.58, 13.20], ["M9", 194.58, 18.20], ["M9", 194.58, 23.20],
  ["M9", 232.58, 13.20], ["M9", 232.58, 18.20], ["M9", 232.58, 23.20], ["M9", 238.58, 13.20], ["M9", 238.58, 18.20], ["M9", 238.58, 23.20], ["M9", 244.58, 13.20], ["M9", 244.58, 18.20], ["M9", 244.58, 23.20],
  ["M9", 282.58, 13.20], ["M9", 282.58, 18.20], ["M9", 282.58, 23.20], ["M9", 288.58, 13.20], ["M9", 288.58, 18.20], ["M9", 288.58, 23.20], ["M9", 294.58, 13.20], ["M9", 294.58, 18.20], ["M9", 294.58, 23.20],
  ["M9", 332.58, 13.20], ["M9", 332.58, 18.20], ["M9", 332.58, 23.20], ["M9", 338.58, 13.20], ["M9", 338.58, 18.20], ["M9", 338.58, 23.20], ["M9", 344.58, 13.20], ["M9", 344.58, 18.20], ["M9", 344.58, 23.20],
  ["M9", 382.58, 13.20], ["M9", 382.58, 18.20], ["M9", 382.58, 23.20], ["M9", 388.58, 13.20], ["M9", 388.58, 18.20], ["M9", 388.58, 23.20], ["M9", 394.58, 13.20], ["M9", 394.58, 18.20], ["M9", 394.58, 23.20],
  ["M9", 432.58, 13.20], ["M9", 432.58, 18.20], ["M9", 432.58, 23.20], ["M9", 438.58, 13.20], ["M9", 438.58, 18.20], ["M9", 438.58, 23.20], ["M9", 444.58, 13.20], ["M9", 444.58, 18.20], ["M9", 444.58, 23.20],
  ["M9", 32.58, 63.20], ["M9", 32.58, 68.20], ["M9", 32.58, 73.20], ["M9", 38.58, 63.20], ["M9", 38.58, 68.20], ["M9", 38.58, 73.20], ["M9", 44.58, 63.20], ["M9", 44.58, 68.20], ["M9", 44.58, 73.20],
  ["M9", 82.58, 63.20], ["M9", 82.58, 68.20], ["M9", 82.58, 73.20], ["M9", 88.58, 63.20], ["M9", 88.58, 68.20], ["M9", 88.58, 73.20], ["M9", 94.58, 63.20], ["M9", 94.58, 68.20], ["M9", 94.58, 73.20],
  ["M9", 132.58, 63.20], ["M9", 132.58, 68.20], ["M9", 132.58, 73.20], ["M9", 138.58, 63.20], ["M9", 138.58, 68.20], ["M9", 138.58, 73.20], ["M9", 144.58, 63.20], ["M9", 144.58, 68.20], ["M9", 144.58, 73.20],
  ["M9", 182.58, 63.20], ["M9", 182.58, 68.20], ["M9", 182.58, 73.20], ["M9", 188.58, 63.20], ["M9", 188.58, 68.20], ["M9", 188.58, 73.20], ["M9", 194.58, 63.20], ["M9", 194.58, 68.20], ["M9", 194.58, 73.20],
  ["M9", 232.58, 63.20], ["M9", 232.58, 68.20], ["M9", 232.58, 73.20], ["M9", 238.58, 63.20], ["M9", 238.58, 68.20], ["M9", 238.58, 73.20], ["M9", 244.58, 63.20], ["M9", 244.58, 68.20], ["M9", 244.58, 73.20],
  ["M9", 282.58, 63.20], ["M9", 282.58, 68.20], ["M9", 282.58, 73.20], ["M9", 288.58, 63.20], ["M9", 288.58, 68.20], ["M9", 288.58, 73.20], ["M9", 294.58, 63.20], ["M9", 294.58, 68.20], ["M9", 294.58, 73.20],
  ["M9", 332.58, 63.20], ["M9", 332.58, 68.20], ["M9", 332.58, 73.20], ["M9", 338.58, 63.20], ["M9", 338.58, 68.20], ["M9", 338.58, 73.20], ["M9", 344.58, 63.20], ["M9", 344.58, 68.20], ["M9", 344.58, 73.20],
  ["M9", 382.58, 63.20], ["M9", 382.58, 68.20], ["M9", 382.58, 73.20], ["M9", 388.58, 63.20], ["M9", 388.58, 68.20], ["M9", 388.58, 73.20], ["M9", 394.58, 63.20], ["M9", 394.58, 68.20], ["M9", 394.58, 73.20],
  ["M9", 432.58, 63.20], ["M9", 432.58, 68.20], ["M9", 432.58, 73.20], ["M9", 438.58, 63.20], ["M9", 438.58, 68.20], ["M9", 438.58, 73.20], ["M9", 444.58, 63.20], ["M9", 444.58, 68.20], ["M9", 444.58, 73.20],
  ["M9", 32.58, 113.20], ["M9", 32.58, 118.20], ["M9", 32.58, 123.20], ["M9", 38.58, 113.20], ["M9", 38.58, 118.20], ["M9", 38.58, 123.20], ["M9", 44.58, 113.20], ["M9", 44.58, 118.20], ["M9", 44.58, 123.20],
  ["M9", 82.58, 113.20], ["M9", 82.58, 118.20], ["M9", 82.58, 123.20], ["M9", 88.58, 113.20], ["M9", 88.58, 118.20], ["M9", 88.58, 123.20], ["M9", 94.58, 113.20], ["M9", 94.58, 118.20], ["M9", 94.58, 123.20],
  ["M9", 132.58, 113.20], ["M9", 132.58, 118.20], ["M9", 132.58, 123.20], ["M9", 138.58, 113.20], ["M9", 138.58, 118.20], ["M9", 138.58, 123.20], ["M9", 144.58, 113.20], ["M9", 144.58, 118.20], ["M9", 144.58, 123.20],
  ["M9", 182.58, 113.20], ["M9", 182.58, 118.20], ["M9", 182.58, 123.20], ["M9", 188.58, 113.20], ["M9", 188.58, 118.20], ["M9", 188.58, 123.20], ["M9", 194.58, 113.20], ["M9", 194.58, 118.20], ["M9", 194.58, 123.20],
  ["M9", 232.58, 113.20], ["M9", 232.58, 118.20], ["M9", 232.58, 123.20], ["M9", 238.58, 113.20], ["M9", 238.58, 118.20], ["M9", 238.58, 123.20], ["M9", 244.58, 113.20], ["M9", 244.58, 118.20], ["M9", 244.58, 123.20],
  ["M9", 282.58, 113.20], ["M9", 282.58, 118.20], ["M9", 282.58, 123.20], ["M9", 288.58, 113.20], ["M9", 288.58, 118.20], ["M9", 288.58, 123.20], ["M9", 294.58, 113.20], ["M9", 294.58, 118.20], ["M9", 294.58, 123.20],
  ["M9", 332.58, 113.20], ["M9", 332.58, 118.20], ["M9", 332.58, 123.20], ["M9", 338.58, 113.20], ["M9", 338.58, 118.20], ["M9", 338.58, 123.20], ["M9", 344.58, 113.20], ["M9", 344.58, 118.20], ["M9", 344.58, 123.20],
  ["M9", 382.58, 113.20], ["M9", 382.58, 118.20], ["M9", 382.58, 123.20], ["M9", 388.58, 113.20], ["M9", 388.58, 118.20], ["M9", 388.58, 123.20], ["M9", 394.58, 113.20], ["M9", 394.58, 118.20], ["M9", 394.58, 123.20],
  ["M9", 432.58, 113.20], ["M9", 432.58, 118.20], ["M9", 432.58, 123.20], ["M9", 438.58, 113.20], ["M9", 438.58, 118.20], ["M9", 438.58, 123.20], ["M9", 444.58, 113.20], ["M9", 444.58, 118.20], ["M9", 444.58, 123.20],
  ["M9", 32.58, 163.20], ["M9", 32.58, 168.20], ["M9", 32.58, 173.20], ["M9", 38.58, 163.20], ["M9", 38.58, 168.20], ["M9", 38.58, 173.20], ["M9", 44.58, 163.20], ["M9", 44.58, 168.20], ["M9", 44.58, 173.20],
  ["M9", 82.58, 163.20], ["M9", 82.58, 168.20], ["M9", 82.58, 173.20], ["M9", 88.58, 163.20], ["M9", 88.58, 168.20], ["M9", 88.58, 173.20], ["M9", 94.58, 163.20], ["M9", 94.58, 168.20], ["M9", 94.58, 173.20],
  ["M9", 132.58, 163.20], ["M9", 132.58, 168.20], ["M9", 132.58, 173.20], ["M9", 138.58, 163.20], ["M9", 138.58, 168.20], ["M9", 138.58, 173.20], ["M9", 144.58, 163.20], ["M9", 144.58, 168.20], ["M9", 144.58, 173.20],
  ["M9", 182.58, 163.20], ["M9", 182.58, 168.20], ["M9", 182.58, 173.20], ["M9", 188.58, 163.20], ["M9", 188.58, 168.20], ["M9", 188.58, 173.20], ["M9", 194.58, 163.20], ["M9", 194.58, 168.20], ["M9", 194.58, 173.20],
  ["M9", 232.58, 163.20], ["M9", 232.58, 168.20], ["M9", 232.58, 173.20], ["M9", 238.58, 163.20], ["M9", 238.58, 168.20], ["M9", 238.58, 173.20], ["M9", 244.58, 163.20], ["M9", 244.58, 168.20], ["M9", 244.58, 173.20],
  ["M9", 282.58, 163.20], ["M9", 282.58, 168.20], ["M9", 282.58, 173.20], ["M9", 288.58, 163.20], ["M9", 288.58, 168.20], ["M9", 288.58, 173.20], ["M9", 294.58, 163.20], ["M9", 294.58, 168.20], ["M9", 294.58, 173.20],
  ["M9", 332.58, 163.20], ["M9", 332.58, 168.20], ["M9", 332.58, 173.20], ["M9", 338.58, 163.20], ["M9", 338.58, 168.20], ["M9", 338.58, 173.20], ["M9", 344.58, 163.20], ["M9", 344.58, 168.20], ["M9", 344.58, 173.20],
  ["M9", 382.58, 163.20], ["M9", 382.58, 168.20], ["M9", 382.58, 173.20], ["M9", 388.58, 163.20], ["M9", 388.58, 168.20], ["M9", 388.58, 173.20], ["M9", 394.58, 163.20], ["M9", 394.58, 168.20], ["M9", 394.58, 173.20],
  ["M9", 432.58, 163.20], ["M9", 432.58, 168.20], ["M9", 432.58, 173.20], ["M9", 438.58, 163.20], ["M9", 438.58, 168.20], ["M9", 438.58, 173.20], ["M9", 444.58, 163.20], ["M9", 444.58, 168.20], ["M9", 444.58, 173.20],
]
sources.VSS = [
  ["M9", 7.58, 13.20], ["M9", 7.58, 18.20], ["M9", 7.58, 23.20], ["M9", 13.58, 13.20], ["M9", 13.58, 18.20], ["M9", 13.58, 23.20], ["M9", 19.58, 13.20], ["M9", 19.58, 18.20], ["M9", 19.58, 23.20],
  ["M9", 57.58, 13.20], ["M9", 57.58, 18.20], ["M9", 57.58, 23.20], ["M9", 63.58, 13.20], ["M9", 63.58, 18.20], ["M9", 63.58, 23.20], ["M9", 69.58, 13.20], ["M9", 69.58, 18.20], ["M9", 69.58, 23.20],
  ["M9", 107.58, 13.20], ["M9", 107.58, 18.20], ["M9", 107.58, 23.20], ["M9", 113.58, 13.20], ["M9", 113.58, 18.20], ["M9", 113.58, 23.20], ["M9", 119.58, 13.20], ["M9", 119.58, 18.20], ["M9", 119.58, 23.20],
  ["M9", 157.58, 13.20], ["M9", 157.58, 18.20], ["M9", 157.58, 23.20], ["M9", 163.58, 13.20], ["M9", 163.58, 18.20], ["M9", 163.58, 23.20], ["M9", 169.58, 13.20], ["M9", 169.58, 18.20], ["M9", 169.58, 23.20],
  ["M9", 207.58, 13.20], ["M9", 207.58, 18.20], ["M9", 207.58, 23.20], ["M9", 213.58, 13.20], ["M9", 213.58, 18.20], ["M9", 213.58, 23.20], ["M9", 219.58, 13.20], ["M9", 219.58, 18.20], ["M9", 219.58, 23.20],
  ["M9", 257.58, 13.20], ["M9", 257.58, 18.20], ["M9", 257.58, 23.20], ["M9", 263.58, 13.20], ["M9", 263.58, 18.20], ["M9", 263.58, 23.20], ["M9", 269.58, 13.20], ["M9", 269.58, 18.20], ["M9", 269.58, 23.20],
  ["M9", 307.58, 13.20], ["M9", 307.58, 18.20], ["M9", 307.58, 23.20], ["M9", 313.58, 13.20], ["M9", 313.58, 18.20], ["M9", 313.58, 23.20], ["M9", 319.58, 13.20], ["M9", 319.58, 18.20], ["M9", 319.58, 23.20],
  ["M9", 357.58, 13.20], ["M9", 357.58, 18.20], ["M9", 357.58, 23.20], ["M9", 363.58, 13.20], ["M9", 363.58, 18.20], ["M9", 363.58, 23.20], ["M9", 369.58, 13.20], ["M9", 369.58, 18.20], ["M9", 369.58, 23.20],
  ["M9", 407.58, 13.20], ["M9", 407.58, 18.20], ["M9", 407.58, 23.20], ["M9", 413.58, 13.20], ["M9", 413.58, 18.20], ["M9", 413.58, 23.20], ["M9", 419.58, 13.20], ["M9", 419.58, 18.20], ["M9", 419.58, 23.20],
  ["M9", 7.58, 63.20], ["M9", 7.58, 68.20], ["M9", 7.58, 73.20], ["M9", 13.58, 63.20], ["M9", 13.58, 68.20], ["M9", 13.58, 73.20], ["M9", 19.58, 63.20], ["M9", 19.58, 68.20], ["M9", 19.58, 73.20],
  ["M9", 57.58, 63.20], ["M9", 57.58, 68.20], ["M9", 57.58, 73.20], ["M9", 63.58, 63.20], ["M9", 63.58, 68.20], ["M9", 63.58, 73.20], ["M9", 69.58, 63.20], ["M9", 69.58, 68.20], ["M9", 69.58, 73.20],
  ["M9", 107.58, 63.20], ["M9", 107.58, 68.20], ["M9", 107.58, 73.20], ["M9", 113.58, 63.20], ["M9", 113.58, 68.20], ["M9", 113.58, 73.20], ["M9", 119.58, 63.20], ["M9", 119.58, 68.20], ["M9", 119.58, 73.20],
  ["M9", 157.58, 63.20], ["M9", 157.58, 68.20], ["M9", 157.58, 73.20], ["M9", 163.58, 63.20], ["M9", 163.58, 68.20], ["M9", 163.58, 73.20], ["M9", 169.58, 63.20], ["M9", 169.58, 68.20], ["M9", 169.58, 73.20],
  ["M9", 207.58, 63.20], ["M9", 207.58, 68.20], ["M9", 207.58, 73.20], ["M9", 213.58, 63.20], ["M9", 213.58, 68.20], ["M9", 213.58, 73.20], ["M9", 219.58, 63.20], ["M9", 219.58, 68.20], ["M9", 219.58, 73.20],
  ["M9", 257.58, 63.20], ["M9", 257.58, 68.20], ["M9", 257.58, 73.20], ["M9", 263.58, 63.20], ["M9", 263.58, 68.20], ["M9", 263.58, 73.20], ["M9", 269.58, 63.20], ["M9", 269.58, 68.20], ["M9", 269.58, 73.20],
  ["M9", 307.58, 63.20], ["M9", 307.58, 68.20], ["M9", 307.58, 73.20], ["M9", 313.58, 63.20], ["M9", 313.58, 68.20], ["M9", 313.58, 73.20], ["M9", 319.58, 63.20], ["M9", 319.58, 68.20], ["M9", 319.58, 73.20],
  ["M9", 357.58, 63.20], ["M9", 357.58, 68.20], ["M9", 357.58, 73.20], ["M9", 363.58, 63.20], ["M9", 363.58, 68.20], ["M9", 363.58, 73.20], ["M9", 369.58, 63.20], ["M9", 369.58, 68.20], ["M9", 369.58, 73.20],
  ["M9", 407.58, 63.20], ["M9", 407.58, 68.20], ["M9", 407.58, 73.20], ["M9", 413.58, 63.20], ["M9", 413.58, 68.20], ["M9", 413.58, 73.20], ["M9", 419.58, 63.20], ["M9", 419.58, 68.20], ["M9", 419.58, 73.20],
  ["M9", 7.58, 113.20], ["M9", 7.58, 118.20], ["M9", 7.58, 123.20], ["M9", 13.58, 113.20], ["M9", 13.58, 118.20], ["M9", 13.58, 123.20], ["M9", 19.58, 113.20], ["M9", 19.58, 118.20], ["M9", 19.58, 123.20],
  ["M9", 57.58, 113.20], ["M9", 57.58, 118.20], ["M9", 57.58, 123.20], ["M9", 63.58, 113.20], ["M9", 63.58, 118.20], ["M9", 63.58, 123.20], ["M9", 69.58, 113.20], ["M9", 69.58, 118.20], ["M9", 69.58, 123.20],
  ["M9", 107.58, 113.20], ["M9", 107.58, 118.20], ["M9", 107.58, 123.20], ["M9", 113.58, 113.20], ["M9", 113.58, 118.20], ["M9", 113.58, 123.20], ["M9", 119.58, 113.20], ["M9", 119.58, 118.20], ["M9", 119.58, 123.20],
  ["M9", 157.58, 113.20], ["M9", 157.58, 118.20], ["M9", 157.58, 123.20], ["M9", 163.58, 113.20], ["M9", 163.58, 118.20], ["M9", 163.58, 123.20], ["M9", 169.58, 113.20], ["M9", 169.58, 118.20], ["M9", 169.58, 123.20],
  ["M9", 207.58, 113.20], ["M9", 207.58, 118.20], ["M9", 207.58, 123.20], ["M9", 213.58, 113.20], ["M9", 213.58, 118.20], ["M9", 213.58, 123.20], ["M9", 219.58, 113.20], ["M9", 219.58, 118.20], ["M9", 219.58, 123.20],
  ["M9", 257.58, 113.20], ["M9", 257.58, 118.20], ["M9", 257.58, 123.20], ["M9", 263.58, 113.20], ["M9", 263.58, 118.20], ["M9", 263.58, 123.20], ["M9", 269.58, 113.20], ["M9", 269.58, 118.20], ["M9", 269.58, 123.20],
  ["M9", 307.58, 113.20], ["M9", 307.58, 118.20], ["M9", 307.58, 123.20], ["M9", 313.58, 113.20], ["M9", 313.58, 118.20], ["M9", 313.58, 123.20], ["M9", 319.58, 113.20], ["M9", 319.58, 118.20], ["M9", 319.58, 123.20],
  ["M9", 357.58, 113.20], ["M9", 357.58, 118.20], ["M9", 357.58, 123.20], ["M9", 363.58, 113.20], ["M9", 363.58, 118.20], ["M9", 363.58, 123.20], ["M9", 369.58, 113.20], ["M9", 369.58, 118.20], ["M9", 369.58, 123.20],
  ["M9", 407.58, 113.20], ["M9", 407.58, 118.20], ["M9", 407.58, 123.20], ["M9", 413.58, 113.20], ["M9", 413.58, 118.20], ["M9", 413.58, 123.20], ["M9", 419.58, 113.20], ["M9", 419.58, 118.20], ["M9", 419.58, 123.20],
  ["M9", 7.58, 163.20], ["M9", 7.58, 168.20], ["M9", 7.58, 173.20], ["M9", 13.58, 163.20], ["M9", 13.58, 168.20], ["M9", 13.58, 173.20], ["M9", 19.58, 163.20], ["M9", 19.58, 168.20], ["M9", 19.58, 173.20],
  ["M9", 57.58, 163.20], ["M9", 57.58, 168.20], ["M9", 57.58, 173.20], ["M9", 63.58, 163.20], ["M9", 63.58, 168.20], ["M9", 63.58, 173.20], ["M9", 69.58, 163.20], ["M9", 69.58, 168.20], ["M9", 69.58, 173.20],
  ["M9", 107.58, 163.20], ["M9", 107.58, 168.20], ["M9", 107.58, 173.20], ["M9", 113.58, 163.20], ["M9", 113.58, 168.20], ["M9", 113.58, 173.20], ["M9", 119.58, 163.20], ["M9", 119.58, 168.20], ["M9", 119.58, 173.20],
  ["M9", 157.58, 163.20], ["M9", 157.58, 168.20], ["M9", 157.58, 173.20], ["M9", 163.58, 163.20], ["M9", 163.58, 168.20], ["M9", 163.58, 173.20], ["M9", 169.58, 163.20], ["M9", 169.58, 168.20], ["M9", 169.58, 173.20],
  ["M9", 207.58, 163.20], ["M9", 207.58, 168.20], ["M9", 207.58, 173.20], ["M9", 213.58, 163.20], ["M9", 213.58, 168.20], ["M9", 213.58, 173.20], ["M9", 219.58, 163.20], ["M9", 219.58, 168.20], ["M9", 219.58, 173.20],
  ["M9", 257.58, 163.20], ["M9", 257.58, 168.20], ["M9", 257.58, 173.20], ["M9", 263.58, 163.20], ["M9", 263.58, 168.20], ["M9", 263.58, 173.20], ["M9", 269.58, 163.20], ["M9", 269.58, 168.20], ["M9", 269.58, 173.20],
  ["M9", 307.58, 163.20], ["M9", 307.58, 168.20], ["M9", 307.58, 173.20], ["M9", 313.58, 163.20], ["M9", 313.58, 168.20], ["M9", 313.58, 173.20], ["M9", 319.58, 163.20], ["M9", 319.58, 168.20], ["M9", 319.58, 173.20],
  ["M9", 357.58, 163.20], ["M9", 357.58, 168.20], ["M9", 357.58, 173.20], ["M9", 363.58, 163.20], ["M9", 363.58, 168.20], ["M9", 363.58, 173.20], ["M9", 369.58, 163.20], ["M9", 369.58, 168.20], ["M9", 369.58, 173.20],
  ["M9", 407.58, 163.20], ["M9", 407.58, 168.20], ["M9", 407.58, 173.20], ["M9", 413.58, 163.20], ["M9", 413.58, 168.20], ["M9", 413.58, 173.20], ["M9", 419.58, 163.20], ["M9", 419.58, 168.20], ["M9", 419.58, 173.20],
  ["M9", 457.58, 13.20], ["M9", 457.58, 18.20], ["M9", 457.58, 23.20], ["M9", 463.58, 13.20], ["M9", 463.58, 18.20], ["M9", 463.58, 23.20],
  ["M9", 457.58, 63.20], ["M9", 457.58, 68.20], ["M9", 457.58, 73.20], ["M9", 463.58, 63.20], ["M9", 463.58, 68.20], ["M9", 463.58, 73.20],
  ["M9", 457.58, 113.20], ["M9", 457.58, 118.20], ["M9", 457.58, 123.20], ["M9", 463.58, 113.20], ["M9", 463.58, 118.20], ["M9", 463.58, 123.20],
  ["M9", 457.58, 163.20], ["M9", 457.58, 168.20], ["M9", 457.58, 173.20], ["M9", 463.58, 163.20], ["M9", 463.58, 168.20], ["M9", 463.58, 173.20],
]

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]"]
reason = "every burst starts on a 16-byte beat boundary, so the four low address bits are zero"

[[allow]]
what = "latch"
names = ["u_part*_scan_lockup"]
reason = "lockup latches at the end of each hart chain, open while the hart clock is low, hand the chain's last bit to scan_out half a cycle later; the flow inserts them after global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["enc_rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "the encoder reset asserts asynchronously and is released through the two-stage te_reset_sync"
