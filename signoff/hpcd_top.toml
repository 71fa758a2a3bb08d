include = "signoff/hpcd_top.limits.toml"
design = "design.json"

[files]
synth = "build/hpcd_top/synth.v"
def = "build/hpcd_top/final.def"
gds = "build/hpcd_top/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# partition views, written by the flow from each partition's own layout
[[macro]]
name = "hpcd_slice"
lef = "build/hpcd_slice/views/hpcd_slice.lef"
gds = "build/hpcd_slice/final.gds"
lib = { slow = "build/hpcd_slice/views/hpcd_slice_slow.lib", typical = "build/hpcd_slice/views/hpcd_slice_typical.lib", fast = "build/hpcd_slice/views/hpcd_slice_fast.lib" }

[[macro]]
name = "hpcd_xbar"
lef = "build/hpcd_xbar/views/hpcd_xbar.lef"
gds = "build/hpcd_xbar/final.gds"
lib = { slow = "build/hpcd_xbar/views/hpcd_xbar_slow.lib", typical = "build/hpcd_xbar/views/hpcd_xbar_typical.lib", fast = "build/hpcd_xbar/views/hpcd_xbar_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/hpcd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpcd_top.sdc"]

# scan ports in functional mode, where scan_en and test_mode hold at 0, take the budgets of the data ports
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.424]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# clock-domain crossings, as the specification's section on configuration and counters states
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.config_toggle", "u_crossing.counters_toggle", "u_reset_control.core_ready"]
reason = "toggles and the core's ready level cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.config_held", "u_crossing.counters_held"]
reason = "held data, taken only after the toggle that follows it has been synchronized"

# The chip's micro-bumps sit on a 43.2 um grid centred on the top, VDD and VSS in a
# checkerboard. Each bump's pad is 16 um across and feeds every M9 strap of its rail that
# it covers, at three points 6 um apart.
[power]
sources.VDD = [
  ["M9", 21.33, 16.81], ["M9", 21.33, 22.81], ["M9", 21.33, 28.81], ["M9", 26.73, 16.81], ["M9", 26.73, 22.81], ["M9", 26.73, 28.81],
  ["M9", 21.33, 103.21], ["M9", 21.33, 109.21], ["M9", 21.33, 115.21], ["M9", 26.73, 103.21], ["M9", 26.73, 109.21], ["M9", 26.73, 115.21],
  ["M9", 64.53, 60.01], ["M9", 64.53, 66.01], ["M9", 64.53, 72.01], ["M9", 69.93, 60.01], ["M9", 69.93, 66.01], ["M9", 69.93, 72.01],
  ["M9", 64.53, 146.42], ["M9", 64.53, 152.42], ["M9", 64.53, 158.42], ["M9", 69.93, 146.42], ["M9", 69.93, 152.42], ["M9", 69.93, 158.42],
  ["M9", 107.73, 16.81], ["M9", 107.73, 22.81], ["M9", 107.73, 28.81], ["M9", 113.13, 16.81], ["M9", 113.13, 22.81], ["M9", 113.13, 28.81],
  ["M9", 107.73, 103.21], ["M9", 107.73, 109.21], ["M9", 107.73, 115.21], ["M9", 113.13, 103.21], ["M9", 113.13, 109.21], ["M9", 113.13, 115.21],
  ["M9", 150.93, 60.01], ["M9", 150.93, 66.01], ["M9", 150.93, 72.01], ["M9", 156.33, 60.01], ["M9", 156.33, 66.01], ["M9", 156.33, 72.01],
  ["M9", 150.93, 146.42], ["M9", 150.93, 152.42], ["M9", 150.93, 158.42], ["M9", 156.33, 146.42], ["M9", 156.33, 152.42], ["M9", 156.33, 158.42],
  ["M9", 194.13, 16.81], ["M9", 194.13, 22.81], ["M9", 194.13, 28.81], ["M9", 199.53, 16.81], ["M9", 199.53, 22.81], ["M9", 199.53, 28.81],
  ["M9", 194.13, 103.21], ["M9", 194.13, 109.21], ["M9", 194.13, 115.21], ["M9", 199.53, 103.21], ["M9", 199.53, 109.21], ["M9", 199.53, 115.21],
  ["M9", 237.33, 60.01], ["M9", 237.33, 66.01], ["M9", 237.33, 72.01], ["M9", 242.73, 60.01], ["M9", 242.73, 66.01], ["M9", 242.73, 72.01],
  ["M9", 237.33, 146.42], ["M9", 237.33, 152.42], ["M9", 237.33, 158.42], ["M9", 242.73, 146.42], ["M9", 242.73, 152.42], ["M9", 242.73, 158.42],
  ["M9", 280.53, 16.81], ["M9", 280.53, 22.81], ["M9", 280.53, 28.81], ["M9", 285.93, 16.81], ["M9", 285.93, 22.81], ["M9", 285.93, 28.81],
  ["M9", 280.53, 103.21], ["M9", 280.53, 109.21], ["M9", 280.53, 115.21], ["M9", 285.93, 103.21], ["M9", 285.93, 109.21], ["M9", 285.93, 115.21],
  ["M9", 323.73, 60.01], ["M9", 323.73, 66.01], ["M9", 323.73, 72.01], ["M9", 329.13, 60.01], ["M9", 329.13, 66.01], ["M9", 329.13, 72.01],
  ["M9", 323.73, 146.42], ["M9", 323.73, 152.42], ["M9", 323.73, 158.42], ["M9", 329.13, 146.42], ["M9", 329.13, 152.42], ["M9", 329.13, 158.42],
]
sources.VSS = [
  ["M9", 18.63, 60.01], ["M9", 18.63, 66.01], ["M9", 18.63, 72.01], ["M9", 24.03, 60.01], ["M9", 24.03, 66.01], ["M9", 24.03, 72.01], ["M9", 29.43, 60.01], ["M9", 29.43, 66.01], ["M9", 29.43, 72.01],
  ["M9", 18.63, 146.42], ["M9", 18.63, 152.42], ["M9", 18.63, 158.42], ["M9", 24.03, 146.42], ["M9", 24.03, 152.42], ["M9", 24.03, 158.42], ["M9", 29.43, 146.42], ["M9", 29.43, 152.42], ["M9", 29.43, 158.42],
  ["M9", 61.83, 16.81], ["M9", 61.83, 22.81], ["M9", 61.83, 28.81], ["M9", 67.23, 16.81], ["M9", 67.23, 22.81], ["M9", 67.23, 28.81], ["M9", 72.63, 16.81], ["M9", 72.63, 22.81], ["M9", 72.63, 28.81],
  ["M9", 61.83, 103.21], ["M9", 61.83, 109.21], ["M9", 61.83, 115.21], ["M9", 67.23, 103.21], ["M9", 67.23, 109.21], ["M9", 67.23, 115.21], ["M9", 72.63, 103.21], ["M9", 72.63, 109.21], ["M9", 72.63, 115.21],
  ["M9", 105.03, 60.01], ["M9", 105.03, 66.01], ["M9", 105.03, 72.01], ["M9", 110.43, 60.01], ["M9", 110.43, 66.01], ["M9", 110.43, 72.01], ["M9", 115.83, 60.01], ["M9", 115.83, 66.01], ["M9", 115.83, 72.01],
  ["M9", 105.03, 146.42], ["M9", 105.03, 152.42], ["M9", 105.03, 158.42], ["M9", 110.43, 146.42], ["M9", 110.43, 152.42], ["M9", 110.43, 158.42], ["M9", 115.83, 146.42], ["M9", 115.83, 152.42], ["M9", 115.83, 158.42],
  ["M9", 148.23, 16.81], ["M9", 148.23, 22.81], ["M9", 148.23, 28.81], ["M9", 153.63, 16.81], ["M9", 153.63, 22.81], ["M9", 153.63, 28.81], ["M9", 159.03, 16.81], ["M9", 159.03, 22.81], ["M9", 159.03, 28.81],
  ["M9", 148.23, 103.21], ["M9", 148.23, 109.21], ["M9", 148.23, 115.21], ["M9", 153.63, 103.21], ["M9", 153.63, 109.21], ["M9", 153.63, 115.21], ["M9", 159.03, 103.21], ["M9", 159.03, 109.21], ["M9", 159.03, 115.21],
  ["M9", 191.43, 60.01], ["M9", 191.43, 66.01], ["M9", 191.43, 72.01], ["M9", 196.83, 60.01], ["M9", 196.83, 66.01], ["M9", 196.83, 72.01], ["M9", 202.23, 60.01], ["M9", 202.23, 66.01], ["M9", 202.23, 72.01],
  ["M9", 191.43, 146.42], ["M9", 191.43, 152.42], ["M9", 191.43, 158.42], ["M9", 196.83, 146.42], ["M9", 196.83, 152.42], ["M9", 196.83, 158.42], ["M9", 202.23, 146.42], ["M9", 202.23, 152.42], ["M9", 202.23, 158.42],
  ["M9", 234.63, 16.81], ["M9", 234.63, 22.81], ["M9", 234.63, 28.81], ["M9", 240.03, 16.81], ["M9", 240.03, 22.81], ["M9", 240.03, 28.81], ["M9", 245.43, 16.81], ["M9", 245.43, 22.81], ["M9", 245.43, 28.81],
  ["M9", 234.63, 103.21], ["M9", 234.63, 109.21], ["M9", 234.63, 115.21], ["M9", 240.03, 103.21], ["M9", 240.03, 109.21], ["M9", 240.03, 115.21], ["M9", 245.43, 103.21], ["M9", 245.43, 109.21], ["M9", 245.43, 115.21],
  ["M9", 277.83, 60.01], ["M9", 277.83, 66.01], ["M9", 277.83, 72.01], ["M9", 283.23, 60.01], ["M9", 283.23, 66.01], ["M9", 283.23, 72.01], ["M9", 288.63, 60.01], ["M9", 288.63, 66.01], ["M9", 288.63, 72.01],
  ["M9", 277.83, 146.42], ["M9", 277.83, 152.42], ["M9", 277.83, 158.42], ["M9", 283.23, 146.42], ["M9", 283.23, 152.42], ["M9", 283.23, 158.42], ["M9", 288.63, 146.42], ["M9", 288.63, 152.42], ["M9", 288.63, 158.42],
  ["M9", 321.03, 16.81], ["M9", 321.03, 22.81], ["M9", 321.03, 28.81], ["M9", 326.43, 16.81], ["M9", 326.43, 22.81], ["M9", 326.43, 28.81], ["M9", 331.83, 16.81], ["M9", 331.83, 22.81], ["M9", 331.83, 28.81],
  ["M9", 321.03, 103.21], ["M9", 321.03, 109.21], ["M9", 321.03, 115.21], ["M9", 326.43, 103.21], ["M9", 326.43, 109.21], ["M9", 326.43, 115.21], ["M9", 331.83, 103.21], ["M9", 331.83, 109.21], ["M9", 331.83, 115.21],
]
