include = ["signoff/hpcd_top.limits.toml", "signoff/hpcd_top.power.toml"]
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
vars = { CORE_PERIOD = "$core_period" }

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
from = ["u_crossing.config_held", "u_crossing.config_held_tag", "u_crossing.counters_held", "u_crossing.counters_held_tag"]
reason = "held data and its tag (the toggle value of its send), changed only together with the toggle and never by a reset (make own-crossing proves it), and taken only when the synchronized toggle changes to the tag"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in", "u_xbar.scan_in"]
modes = ["func"]
reason = "scan_en holds every flop on its data input in functional mode, so a scan input reaches only a scan data pin that no flop takes; the constraints take setup from it as false there, and the equivalence proofs with scan_en at 0 show that no register depends on it"

# power at the workload at TT, release 1.4 target of the specification (release 1.3's energy per frame at 1.15 GHz)
[[goal]]
figure = "power_mw"
max = 146.1

# core clock period of the 1.15 GHz grade
[[goal]]
figure = "period_ns"
max = 0.8696

# core period in ps and the power workload, which -D sets for a run at the nominal grade (make power-nominal)
[vars]
core_period = "869.6"
power_workload = "test=workload,revision=14"
