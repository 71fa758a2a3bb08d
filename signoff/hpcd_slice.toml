include = "signoff/hpcd_slice.limits.toml"
design = "designs/hpcd_slice.json"

[files]
synth = "build/hpcd_slice/synth.v"
def = "build/hpcd_slice/final.def"
gds = "build/hpcd_slice/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hpcd_slice.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/hpcd_slice.sdc"]

# port budgets of the partition, from the specification's section on port budgets
[[timing.port]]
name = ["ing_*", "cor_credit*", "fold_*", "flip_*", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["egr_*"]
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["cor_valid*", "cor_component*", "cor_position*", "cor_time*", "stat_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied at the top to the instance number; it never changes while the clock runs"

# power at the workload at TT, release 1.4 target of the specification (release 1.3's energy per frame at 1.15 GHz)
[[goal]]
figure = "power_mw"
max = 31.39

# core clock period of the 1.15 GHz grade
[[goal]]
figure = "period_ns"
max = 0.8696

# core period in ps and the power workload, which -D sets for a run at the nominal grade (make power-nominal)
[vars]
core_period = "869.6"
power_workload = "test=workload,revision=14"

[power]
workload = "$power_workload"
