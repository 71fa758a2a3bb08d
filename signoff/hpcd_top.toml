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

# The chip's micro-bumps sit on a 43.2 um grid over the top, VDD and VSS in a checkerboard,
# each 1.35 um east of a VDD strap of the mesh. A bump's pad is 16 um across, so it covers
# three M9 straps of its rail, and feeds each along its whole width, at points 2 um apart.
[power]
sources.VDD = [
  ["M9", 15.93, 14.81], ["M9", 15.93, 16.81], ["M9", 15.93, 18.81], ["M9", 15.93, 20.81], ["M9", 15.93, 22.81], ["M9", 15.93, 24.81], ["M9", 15.93, 26.81], ["M9", 15.93, 28.81], ["M9", 15.93, 30.81], ["M9", 21.33, 14.81], ["M9", 21.33, 16.81], ["M9", 21.33, 18.81], ["M9", 21.33, 20.81], ["M9", 21.33, 22.81], ["M9", 21.33, 24.81], ["M9", 21.33, 26.81], ["M9", 21.33, 28.81], ["M9", 21.33, 30.81], ["M9", 26.73, 14.81], ["M9", 26.73, 16.81], ["M9", 26.73, 18.81], ["M9", 26.73, 20.81], ["M9", 26.73, 22.81], ["M9", 26.73, 24.81], ["M9", 26.73, 26.81], ["M9", 26.73, 28.81], ["M9", 26.73, 30.81],
  ["M9", 15.93, 101.21], ["M9", 15.93, 103.21], ["M9", 15.93, 105.21], ["M9", 15.93, 107.21], ["M9", 15.93, 109.21], ["M9", 15.93, 111.21], ["M9", 15.93, 113.21], ["M9", 15.93, 115.21], ["M9", 15.93, 117.21], ["M9", 21.33, 101.21], ["M9", 21.33, 103.21], ["M9", 21.33, 105.21], ["M9", 21.33, 107.21], ["M9", 21.33, 109.21], ["M9", 21.33, 111.21], ["M9", 21.33, 113.21], ["M9", 21.33, 115.21], ["M9", 21.33, 117.21], ["M9", 26.73, 101.21], ["M9", 26.73, 103.21], ["M9", 26.73, 105.21], ["M9", 26.73, 107.21], ["M9", 26.73, 109.21], ["M9", 26.73, 111.21], ["M9", 26.73, 113.21], ["M9", 26.73, 115.21], ["M9", 26.73, 117.21],
  ["M9", 59.13, 58.01], ["M9", 59.13, 60.01], ["M9", 59.13, 62.01], ["M9", 59.13, 64.01], ["M9", 59.13, 66.01], ["M9", 59.13, 68.01], ["M9", 59.13, 70.01], ["M9", 59.13, 72.01], ["M9", 59.13, 74.01], ["M9", 64.53, 58.01], ["M9", 64.53, 60.01], ["M9", 64.53, 62.01], ["M9", 64.53, 64.01], ["M9", 64.53, 66.01], ["M9", 64.53, 68.01], ["M9", 64.53, 70.01], ["M9", 64.53, 72.01], ["M9", 64.53, 74.01], ["M9", 69.93, 58.01], ["M9", 69.93, 60.01], ["M9", 69.93, 62.01], ["M9", 69.93, 64.01], ["M9", 69.93, 66.01], ["M9", 69.93, 68.01], ["M9", 69.93, 70.01], ["M9", 69.93, 72.01], ["M9", 69.93, 74.01],
  ["M9", 59.13, 144.42], ["M9", 59.13, 146.42], ["M9", 59.13, 148.42], ["M9", 59.13, 150.42], ["M9", 59.13, 152.42], ["M9", 59.13, 154.42], ["M9", 59.13, 156.42], ["M9", 59.13, 158.42], ["M9", 59.13, 160.42], ["M9", 64.53, 144.42], ["M9", 64.53, 146.42], ["M9", 64.53, 148.42], ["M9", 64.53, 150.42], ["M9", 64.53, 152.42], ["M9", 64.53, 154.42], ["M9", 64.53, 156.42], ["M9", 64.53, 158.42], ["M9", 64.53, 160.42], ["M9", 69.93, 144.42], ["M9", 69.93, 146.42], ["M9", 69.93, 148.42], ["M9", 69.93, 150.42], ["M9", 69.93, 152.42], ["M9", 69.93, 154.42], ["M9", 69.93, 156.42], ["M9", 69.93, 158.42], ["M9", 69.93, 160.42],
  ["M9", 102.33, 14.81], ["M9", 102.33, 16.81], ["M9", 102.33, 18.81], ["M9", 102.33, 20.81], ["M9", 102.33, 22.81], ["M9", 102.33, 24.81], ["M9", 102.33, 26.81], ["M9", 102.33, 28.81], ["M9", 102.33, 30.81], ["M9", 107.73, 14.81], ["M9", 107.73, 16.81], ["M9", 107.73, 18.81], ["M9", 107.73, 20.81], ["M9", 107.73, 22.81], ["M9", 107.73, 24.81], ["M9", 107.73, 26.81], ["M9", 107.73, 28.81], ["M9", 107.73, 30.81], ["M9", 113.13, 14.81], ["M9", 113.13, 16.81], ["M9", 113.13, 18.81], ["M9", 113.13, 20.81], ["M9", 113.13, 22.81], ["M9", 113.13, 24.81], ["M9", 113.13, 26.81], ["M9", 113.13, 28.81], ["M9", 113.13, 30.81],
  ["M9", 102.33, 101.21], ["M9", 102.33, 103.21], ["M9", 102.33, 105.21], ["M9", 102.33, 107.21], ["M9", 102.33, 109.21], ["M9", 102.33, 111.21], ["M9", 102.33, 113.21], ["M9", 102.33, 115.21], ["M9", 102.33, 117.21], ["M9", 107.73, 101.21], ["M9", 107.73, 103.21], ["M9", 107.73, 105.21], ["M9", 107.73, 107.21], ["M9", 107.73, 109.21], ["M9", 107.73, 111.21], ["M9", 107.73, 113.21], ["M9", 107.73, 115.21], ["M9", 107.73, 117.21], ["M9", 113.13, 101.21], ["M9", 113.13, 103.21], ["M9", 113.13, 105.21], ["M9", 113.13, 107.21], ["M9", 113.13, 109.21], ["M9", 113.13, 111.21], ["M9", 113.13, 113.21], ["M9", 113.13, 115.21], ["M9", 113.13, 117.21],
  ["M9", 145.53, 58.01], ["M9", 145.53, 60.01], ["M9", 145.53, 62.01], ["M9", 145.53, 64.01], ["M9", 145.53, 66.01], ["M9", 145.53, 68.01], ["M9", 145.53, 70.01], ["M9", 145.53, 72.01], ["M9", 145.53, 74.01], ["M9", 150.93, 58.01], ["M9", 150.93, 60.01], ["M9", 150.93, 62.01], ["M9", 150.93, 64.01], ["M9", 150.93, 66.01], ["M9", 150.93, 68.01], ["M9", 150.93, 70.01], ["M9", 150.93, 72.01], ["M9", 150.93, 74.01], ["M9", 156.33, 58.01], ["M9", 156.33, 60.01], ["M9", 156.33, 62.01], ["M9", 156.33, 64.01], ["M9", 156.33, 66.01], ["M9", 156.33, 68.01], ["M9", 156.33, 70.01], ["M9", 156.33, 72.01], ["M9", 156.33, 74.01],
  ["M9", 145.53, 144.42], ["M9", 145.53, 146.42], ["M9", 145.53, 148.42], ["M9", 145.53, 150.42], ["M9", 145.53, 152.42], ["M9", 145.53, 154.42], ["M9", 145.53, 156.42], ["M9", 145.53, 158.42], ["M9", 145.53, 160.42], ["M9", 150.93, 144.42], ["M9", 150.93, 146.42], ["M9", 150.93, 148.42], ["M9", 150.93, 150.42], ["M9", 150.93, 152.42], ["M9", 150.93, 154.42], ["M9", 150.93, 156.42], ["M9", 150.93, 158.42], ["M9", 150.93, 160.42], ["M9", 156.33, 144.42], ["M9", 156.33, 146.42], ["M9", 156.33, 148.42], ["M9", 156.33, 150.42], ["M9", 156.33, 152.42], ["M9", 156.33, 154.42], ["M9", 156.33, 156.42], ["M9", 156.33, 158.42], ["M9", 156.33, 160.42],
  ["M9", 188.73, 14.81], ["M9", 188.73, 16.81], ["M9", 188.73, 18.81], ["M9", 188.73, 20.81], ["M9", 188.73, 22.81], ["M9", 188.73, 24.81], ["M9", 188.73, 26.81], ["M9", 188.73, 28.81], ["M9", 188.73, 30.81], ["M9", 194.13, 14.81], ["M9", 194.13, 16.81], ["M9", 194.13, 18.81], ["M9", 194.13, 20.81], ["M9", 194.13, 22.81], ["M9", 194.13, 24.81], ["M9", 194.13, 26.81], ["M9", 194.13, 28.81], ["M9", 194.13, 30.81], ["M9", 199.53, 14.81], ["M9", 199.53, 16.81], ["M9", 199.53, 18.81], ["M9", 199.53, 20.81], ["M9", 199.53, 22.81], ["M9", 199.53, 24.81], ["M9", 199.53, 26.81], ["M9", 199.53, 28.81], ["M9", 199.53, 30.81],
  ["M9", 188.73, 101.21], ["M9", 188.73, 103.21], ["M9", 188.73, 105.21], ["M9", 188.73, 107.21], ["M9", 188.73, 109.21], ["M9", 188.73, 111.21], ["M9", 188.73, 113.21], ["M9", 188.73, 115.21], ["M9", 188.73, 117.21], ["M9", 194.13, 101.21], ["M9", 194.13, 103.21], ["M9", 194.13, 105.21], ["M9", 194.13, 107.21], ["M9", 194.13, 109.21], ["M9", 194.13, 111.21], ["M9", 194.13, 113.21], ["M9", 194.13, 115.21], ["M9", 194.13, 117.21], ["M9", 199.53, 101.21], ["M9", 199.53, 103.21], ["M9", 199.53, 105.21], ["M9", 199.53, 107.21], ["M9", 199.53, 109.21], ["M9", 199.53, 111.21], ["M9", 199.53, 113.21], ["M9", 199.53, 115.21], ["M9", 199.53, 117.21],
  ["M9", 231.93, 58.01], ["M9", 231.93, 60.01], ["M9", 231.93, 62.01], ["M9", 231.93, 64.01], ["M9", 231.93, 66.01], ["M9", 231.93, 68.01], ["M9", 231.93, 70.01], ["M9", 231.93, 72.01], ["M9", 231.93, 74.01], ["M9", 237.33, 58.01], ["M9", 237.33, 60.01], ["M9", 237.33, 62.01], ["M9", 237.33, 64.01], ["M9", 237.33, 66.01], ["M9", 237.33, 68.01], ["M9", 237.33, 70.01], ["M9", 237.33, 72.01], ["M9", 237.33, 74.01], ["M9", 242.73, 58.01], ["M9", 242.73, 60.01], ["M9", 242.73, 62.01], ["M9", 242.73, 64.01], ["M9", 242.73, 66.01], ["M9", 242.73, 68.01], ["M9", 242.73, 70.01], ["M9", 242.73, 72.01], ["M9", 242.73, 74.01],
  ["M9", 231.93, 144.42], ["M9", 231.93, 146.42], ["M9", 231.93, 148.42], ["M9", 231.93, 150.42], ["M9", 231.93, 152.42], ["M9", 231.93, 154.42], ["M9", 231.93, 156.42], ["M9", 231.93, 158.42], ["M9", 231.93, 160.42], ["M9", 237.33, 144.42], ["M9", 237.33, 146.42], ["M9", 237.33, 148.42], ["M9", 237.33, 150.42], ["M9", 237.33, 152.42], ["M9", 237.33, 154.42], ["M9", 237.33, 156.42], ["M9", 237.33, 158.42], ["M9", 237.33, 160.42], ["M9", 242.73, 144.42], ["M9", 242.73, 146.42], ["M9", 242.73, 148.42], ["M9", 242.73, 150.42], ["M9", 242.73, 152.42], ["M9", 242.73, 154.42], ["M9", 242.73, 156.42], ["M9", 242.73, 158.42], ["M9", 242.73, 160.42],
  ["M9", 275.13, 14.81], ["M9", 275.13, 16.81], ["M9", 275.13, 18.81], ["M9", 275.13, 20.81], ["M9", 275.13, 22.81], ["M9", 275.13, 24.81], ["M9", 275.13, 26.81], ["M9", 275.13, 28.81], ["M9", 275.13, 30.81], ["M9", 280.53, 14.81], ["M9", 280.53, 16.81], ["M9", 280.53, 18.81], ["M9", 280.53, 20.81], ["M9", 280.53, 22.81], ["M9", 280.53, 24.81], ["M9", 280.53, 26.81], ["M9", 280.53, 28.81], ["M9", 280.53, 30.81], ["M9", 285.93, 14.81], ["M9", 285.93, 16.81], ["M9", 285.93, 18.81], ["M9", 285.93, 20.81], ["M9", 285.93, 22.81], ["M9", 285.93, 24.81], ["M9", 285.93, 26.81], ["M9", 285.93, 28.81], ["M9", 285.93, 30.81],
  ["M9", 275.13, 101.21], ["M9", 275.13, 103.21], ["M9", 275.13, 105.21], ["M9", 275.13, 107.21], ["M9", 275.13, 109.21], ["M9", 275.13, 111.21], ["M9", 275.13, 113.21], ["M9", 275.13, 115.21], ["M9", 275.13, 117.21], ["M9", 280.53, 101.21], ["M9", 280.53, 103.21], ["M9", 280.53, 105.21], ["M9", 280.53, 107.21], ["M9", 280.53, 109.21], ["M9", 280.53, 111.21], ["M9", 280.53, 113.21], ["M9", 280.53, 115.21], ["M9", 280.53, 117.21], ["M9", 285.93, 101.21], ["M9", 285.93, 103.21], ["M9", 285.93, 105.21], ["M9", 285.93, 107.21], ["M9", 285.93, 109.21], ["M9", 285.93, 111.21], ["M9", 285.93, 113.21], ["M9", 285.93, 115.21], ["M9", 285.93, 117.21],
  ["M9", 318.33, 58.01], ["M9", 318.33, 60.01], ["M9", 318.33, 62.01], ["M9", 318.33, 64.01], ["M9", 318.33, 66.01], ["M9", 318.33, 68.01], ["M9", 318.33, 70.01], ["M9", 318.33, 72.01], ["M9", 318.33, 74.01], ["M9", 323.73, 58.01], ["M9", 323.73, 60.01], ["M9", 323.73, 62.01], ["M9", 323.73, 64.01], ["M9", 323.73, 66.01], ["M9", 323.73, 68.01], ["M9", 323.73, 70.01], ["M9", 323.73, 72.01], ["M9", 323.73, 74.01], ["M9", 329.13, 58.01], ["M9", 329.13, 60.01], ["M9", 329.13, 62.01], ["M9", 329.13, 64.01], ["M9", 329.13, 66.01], ["M9", 329.13, 68.01], ["M9", 329.13, 70.01], ["M9", 329.13, 72.01], ["M9", 329.13, 74.01],
  ["M9", 318.33, 144.42], ["M9", 318.33, 146.42], ["M9", 318.33, 148.42], ["M9", 318.33, 150.42], ["M9", 318.33, 152.42], ["M9", 318.33, 154.42], ["M9", 318.33, 156.42], ["M9", 318.33, 158.42], ["M9", 318.33, 160.42], ["M9", 323.73, 144.42], ["M9", 323.73, 146.42], ["M9", 323.73, 148.42], ["M9", 323.73, 150.42], ["M9", 323.73, 152.42], ["M9", 323.73, 154.42], ["M9", 323.73, 156.42], ["M9", 323.73, 158.42], ["M9", 323.73, 160.42], ["M9", 329.13, 144.42], ["M9", 329.13, 146.42], ["M9", 329.13, 148.42], ["M9", 329.13, 150.42], ["M9", 329.13, 152.42], ["M9", 329.13, 154.42], ["M9", 329.13, 156.42], ["M9", 329.13, 158.42], ["M9", 329.13, 160.42],
]
sources.VSS = [
  ["M9", 18.63, 58.01], ["M9", 18.63, 60.01], ["M9", 18.63, 62.01], ["M9", 18.63, 64.01], ["M9", 18.63, 66.01], ["M9", 18.63, 68.01], ["M9", 18.63, 70.01], ["M9", 18.63, 72.01], ["M9", 18.63, 74.01], ["M9", 24.03, 58.01], ["M9", 24.03, 60.01], ["M9", 24.03, 62.01], ["M9", 24.03, 64.01], ["M9", 24.03, 66.01], ["M9", 24.03, 68.01], ["M9", 24.03, 70.01], ["M9", 24.03, 72.01], ["M9", 24.03, 74.01], ["M9", 29.43, 58.01], ["M9", 29.43, 60.01], ["M9", 29.43, 62.01], ["M9", 29.43, 64.01], ["M9", 29.43, 66.01], ["M9", 29.43, 68.01], ["M9", 29.43, 70.01], ["M9", 29.43, 72.01], ["M9", 29.43, 74.01],
  ["M9", 18.63, 144.42], ["M9", 18.63, 146.42], ["M9", 18.63, 148.42], ["M9", 18.63, 150.42], ["M9", 18.63, 152.42], ["M9", 18.63, 154.42], ["M9", 18.63, 156.42], ["M9", 18.63, 158.42], ["M9", 18.63, 160.42], ["M9", 24.03, 144.42], ["M9", 24.03, 146.42], ["M9", 24.03, 148.42], ["M9", 24.03, 150.42], ["M9", 24.03, 152.42], ["M9", 24.03, 154.42], ["M9", 24.03, 156.42], ["M9", 24.03, 158.42], ["M9", 24.03, 160.42], ["M9", 29.43, 144.42], ["M9", 29.43, 146.42], ["M9", 29.43, 148.42], ["M9", 29.43, 150.42], ["M9", 29.43, 152.42], ["M9", 29.43, 154.42], ["M9", 29.43, 156.42], ["M9", 29.43, 158.42], ["M9", 29.43, 160.42],
  ["M9", 61.83, 14.81], ["M9", 61.83, 16.81], ["M9", 61.83, 18.81], ["M9", 61.83, 20.81], ["M9", 61.83, 22.81], ["M9", 61.83, 24.81], ["M9", 61.83, 26.81], ["M9", 61.83, 28.81], ["M9", 61.83, 30.81], ["M9", 67.23, 14.81], ["M9", 67.23, 16.81], ["M9", 67.23, 18.81], ["M9", 67.23, 20.81], ["M9", 67.23, 22.81], ["M9", 67.23, 24.81], ["M9", 67.23, 26.81], ["M9", 67.23, 28.81], ["M9", 67.23, 30.81], ["M9", 72.63, 14.81], ["M9", 72.63, 16.81], ["M9", 72.63, 18.81], ["M9", 72.63, 20.81], ["M9", 72.63, 22.81], ["M9", 72.63, 24.81], ["M9", 72.63, 26.81], ["M9", 72.63, 28.81], ["M9", 72.63, 30.81],
  ["M9", 61.83, 101.21], ["M9", 61.83, 103.21], ["M9", 61.83, 105.21], ["M9", 61.83, 107.21], ["M9", 61.83, 109.21], ["M9", 61.83, 111.21], ["M9", 61.83, 113.21], ["M9", 61.83, 115.21], ["M9", 61.83, 117.21], ["M9", 67.23, 101.21], ["M9", 67.23, 103.21], ["M9", 67.23, 105.21], ["M9", 67.23, 107.21], ["M9", 67.23, 109.21], ["M9", 67.23, 111.21], ["M9", 67.23, 113.21], ["M9", 67.23, 115.21], ["M9", 67.23, 117.21], ["M9", 72.63, 101.21], ["M9", 72.63, 103.21], ["M9", 72.63, 105.21], ["M9", 72.63, 107.21], ["M9", 72.63, 109.21], ["M9", 72.63, 111.21], ["M9", 72.63, 113.21], ["M9", 72.63, 115.21], ["M9", 72.63, 117.21],
  ["M9", 105.03, 58.01], ["M9", 105.03, 60.01], ["M9", 105.03, 62.01], ["M9", 105.03, 64.01], ["M9", 105.03, 66.01], ["M9", 105.03, 68.01], ["M9", 105.03, 70.01], ["M9", 105.03, 72.01], ["M9", 105.03, 74.01], ["M9", 110.43, 58.01], ["M9", 110.43, 60.01], ["M9", 110.43, 62.01], ["M9", 110.43, 64.01], ["M9", 110.43, 66.01], ["M9", 110.43, 68.01], ["M9", 110.43, 70.01], ["M9", 110.43, 72.01], ["M9", 110.43, 74.01], ["M9", 115.83, 58.01], ["M9", 115.83, 60.01], ["M9", 115.83, 62.01], ["M9", 115.83, 64.01], ["M9", 115.83, 66.01], ["M9", 115.83, 68.01], ["M9", 115.83, 70.01], ["M9", 115.83, 72.01], ["M9", 115.83, 74.01],
  ["M9", 105.03, 144.42], ["M9", 105.03, 146.42], ["M9", 105.03, 148.42], ["M9", 105.03, 150.42], ["M9", 105.03, 152.42], ["M9", 105.03, 154.42], ["M9", 105.03, 156.42], ["M9", 105.03, 158.42], ["M9", 105.03, 160.42], ["M9", 110.43, 144.42], ["M9", 110.43, 146.42], ["M9", 110.43, 148.42], ["M9", 110.43, 150.42], ["M9", 110.43, 152.42], ["M9", 110.43, 154.42], ["M9", 110.43, 156.42], ["M9", 110.43, 158.42], ["M9", 110.43, 160.42], ["M9", 115.83, 144.42], ["M9", 115.83, 146.42], ["M9", 115.83, 148.42], ["M9", 115.83, 150.42], ["M9", 115.83, 152.42], ["M9", 115.83, 154.42], ["M9", 115.83, 156.42], ["M9", 115.83, 158.42], ["M9", 115.83, 160.42],
  ["M9", 148.23, 14.81], ["M9", 148.23, 16.81], ["M9", 148.23, 18.81], ["M9", 148.23, 20.81], ["M9", 148.23, 22.81], ["M9", 148.23, 24.81], ["M9", 148.23, 26.81], ["M9", 148.23, 28.81], ["M9", 148.23, 30.81], ["M9", 153.63, 14.81], ["M9", 153.63, 16.81], ["M9", 153.63, 18.81], ["M9", 153.63, 20.81], ["M9", 153.63, 22.81], ["M9", 153.63, 24.81], ["M9", 153.63, 26.81], ["M9", 153.63, 28.81], ["M9", 153.63, 30.81], ["M9", 159.03, 14.81], ["M9", 159.03, 16.81], ["M9", 159.03, 18.81], ["M9", 159.03, 20.81], ["M9", 159.03, 22.81], ["M9", 159.03, 24.81], ["M9", 159.03, 26.81], ["M9", 159.03, 28.81], ["M9", 159.03, 30.81],
  ["M9", 148.23, 101.21], ["M9", 148.23, 103.21], ["M9", 148.23, 105.21], ["M9", 148.23, 107.21], ["M9", 148.23, 109.21], ["M9", 148.23, 111.21], ["M9", 148.23, 113.21], ["M9", 148.23, 115.21], ["M9", 148.23, 117.21], ["M9", 153.63, 101.21], ["M9", 153.63, 103.21], ["M9", 153.63, 105.21], ["M9", 153.63, 107.21], ["M9", 153.63, 109.21], ["M9", 153.63, 111.21], ["M9", 153.63, 113.21], ["M9", 153.63, 115.21], ["M9", 153.63, 117.21], ["M9", 159.03, 101.21], ["M9", 159.03, 103.21], ["M9", 159.03, 105.21], ["M9", 159.03, 107.21], ["M9", 159.03, 109.21], ["M9", 159.03, 111.21], ["M9", 159.03, 113.21], ["M9", 159.03, 115.21], ["M9", 159.03, 117.21],
  ["M9", 191.43, 58.01], ["M9", 191.43, 60.01], ["M9", 191.43, 62.01], ["M9", 191.43, 64.01], ["M9", 191.43, 66.01], ["M9", 191.43, 68.01], ["M9", 191.43, 70.01], ["M9", 191.43, 72.01], ["M9", 191.43, 74.01], ["M9", 196.83, 58.01], ["M9", 196.83, 60.01], ["M9", 196.83, 62.01], ["M9", 196.83, 64.01], ["M9", 196.83, 66.01], ["M9", 196.83, 68.01], ["M9", 196.83, 70.01], ["M9", 196.83, 72.01], ["M9", 196.83, 74.01], ["M9", 202.23, 58.01], ["M9", 202.23, 60.01], ["M9", 202.23, 62.01], ["M9", 202.23, 64.01], ["M9", 202.23, 66.01], ["M9", 202.23, 68.01], ["M9", 202.23, 70.01], ["M9", 202.23, 72.01], ["M9", 202.23, 74.01],
  ["M9", 191.43, 144.42], ["M9", 191.43, 146.42], ["M9", 191.43, 148.42], ["M9", 191.43, 150.42], ["M9", 191.43, 152.42], ["M9", 191.43, 154.42], ["M9", 191.43, 156.42], ["M9", 191.43, 158.42], ["M9", 191.43, 160.42], ["M9", 196.83, 144.42], ["M9", 196.83, 146.42], ["M9", 196.83, 148.42], ["M9", 196.83, 150.42], ["M9", 196.83, 152.42], ["M9", 196.83, 154.42], ["M9", 196.83, 156.42], ["M9", 196.83, 158.42], ["M9", 196.83, 160.42], ["M9", 202.23, 144.42], ["M9", 202.23, 146.42], ["M9", 202.23, 148.42], ["M9", 202.23, 150.42], ["M9", 202.23, 152.42], ["M9", 202.23, 154.42], ["M9", 202.23, 156.42], ["M9", 202.23, 158.42], ["M9", 202.23, 160.42],
  ["M9", 234.63, 14.81], ["M9", 234.63, 16.81], ["M9", 234.63, 18.81], ["M9", 234.63, 20.81], ["M9", 234.63, 22.81], ["M9", 234.63, 24.81], ["M9", 234.63, 26.81], ["M9", 234.63, 28.81], ["M9", 234.63, 30.81], ["M9", 240.03, 14.81], ["M9", 240.03, 16.81], ["M9", 240.03, 18.81], ["M9", 240.03, 20.81], ["M9", 240.03, 22.81], ["M9", 240.03, 24.81], ["M9", 240.03, 26.81], ["M9", 240.03, 28.81], ["M9", 240.03, 30.81], ["M9", 245.43, 14.81], ["M9", 245.43, 16.81], ["M9", 245.43, 18.81], ["M9", 245.43, 20.81], ["M9", 245.43, 22.81], ["M9", 245.43, 24.81], ["M9", 245.43, 26.81], ["M9", 245.43, 28.81], ["M9", 245.43, 30.81],
  ["M9", 234.63, 101.21], ["M9", 234.63, 103.21], ["M9", 234.63, 105.21], ["M9", 234.63, 107.21], ["M9", 234.63, 109.21], ["M9", 234.63, 111.21], ["M9", 234.63, 113.21], ["M9", 234.63, 115.21], ["M9", 234.63, 117.21], ["M9", 240.03, 101.21], ["M9", 240.03, 103.21], ["M9", 240.03, 105.21], ["M9", 240.03, 107.21], ["M9", 240.03, 109.21], ["M9", 240.03, 111.21], ["M9", 240.03, 113.21], ["M9", 240.03, 115.21], ["M9", 240.03, 117.21], ["M9", 245.43, 101.21], ["M9", 245.43, 103.21], ["M9", 245.43, 105.21], ["M9", 245.43, 107.21], ["M9", 245.43, 109.21], ["M9", 245.43, 111.21], ["M9", 245.43, 113.21], ["M9", 245.43, 115.21], ["M9", 245.43, 117.21],
  ["M9", 277.83, 58.01], ["M9", 277.83, 60.01], ["M9", 277.83, 62.01], ["M9", 277.83, 64.01], ["M9", 277.83, 66.01], ["M9", 277.83, 68.01], ["M9", 277.83, 70.01], ["M9", 277.83, 72.01], ["M9", 277.83, 74.01], ["M9", 283.23, 58.01], ["M9", 283.23, 60.01], ["M9", 283.23, 62.01], ["M9", 283.23, 64.01], ["M9", 283.23, 66.01], ["M9", 283.23, 68.01], ["M9", 283.23, 70.01], ["M9", 283.23, 72.01], ["M9", 283.23, 74.01], ["M9", 288.63, 58.01], ["M9", 288.63, 60.01], ["M9", 288.63, 62.01], ["M9", 288.63, 64.01], ["M9", 288.63, 66.01], ["M9", 288.63, 68.01], ["M9", 288.63, 70.01], ["M9", 288.63, 72.01], ["M9", 288.63, 74.01],
  ["M9", 277.83, 144.42], ["M9", 277.83, 146.42], ["M9", 277.83, 148.42], ["M9", 277.83, 150.42], ["M9", 277.83, 152.42], ["M9", 277.83, 154.42], ["M9", 277.83, 156.42], ["M9", 277.83, 158.42], ["M9", 277.83, 160.42], ["M9", 283.23, 144.42], ["M9", 283.23, 146.42], ["M9", 283.23, 148.42], ["M9", 283.23, 150.42], ["M9", 283.23, 152.42], ["M9", 283.23, 154.42], ["M9", 283.23, 156.42], ["M9", 283.23, 158.42], ["M9", 283.23, 160.42], ["M9", 288.63, 144.42], ["M9", 288.63, 146.42], ["M9", 288.63, 148.42], ["M9", 288.63, 150.42], ["M9", 288.63, 152.42], ["M9", 288.63, 154.42], ["M9", 288.63, 156.42], ["M9", 288.63, 158.42], ["M9", 288.63, 160.42],
  ["M9", 321.03, 14.81], ["M9", 321.03, 16.81], ["M9", 321.03, 18.81], ["M9", 321.03, 20.81], ["M9", 321.03, 22.81], ["M9", 321.03, 24.81], ["M9", 321.03, 26.81], ["M9", 321.03, 28.81], ["M9", 321.03, 30.81], ["M9", 326.43, 14.81], ["M9", 326.43, 16.81], ["M9", 326.43, 18.81], ["M9", 326.43, 20.81], ["M9", 326.43, 22.81], ["M9", 326.43, 24.81], ["M9", 326.43, 26.81], ["M9", 326.43, 28.81], ["M9", 326.43, 30.81], ["M9", 331.83, 14.81], ["M9", 331.83, 16.81], ["M9", 331.83, 18.81], ["M9", 331.83, 20.81], ["M9", 331.83, 22.81], ["M9", 331.83, 24.81], ["M9", 331.83, 26.81], ["M9", 331.83, 28.81], ["M9", 331.83, 30.81],
  ["M9", 321.03, 101.21], ["M9", 321.03, 103.21], ["M9", 321.03, 105.21], ["M9", 321.03, 107.21], ["M9", 321.03, 109.21], ["M9", 321.03, 111.21], ["M9", 321.03, 113.21], ["M9", 321.03, 115.21], ["M9", 321.03, 117.21], ["M9", 326.43, 101.21], ["M9", 326.43, 103.21], ["M9", 326.43, 105.21], ["M9", 326.43, 107.21], ["M9", 326.43, 109.21], ["M9", 326.43, 111.21], ["M9", 326.43, 113.21], ["M9", 326.43, 115.21], ["M9", 326.43, 117.21], ["M9", 331.83, 101.21], ["M9", 331.83, 103.21], ["M9", 331.83, 105.21], ["M9", 331.83, 107.21], ["M9", 331.83, 109.21], ["M9", 331.83, 111.21], ["M9", 331.83, 113.21], ["M9", 331.83, 115.21], ["M9", 331.83, 117.21],
]
