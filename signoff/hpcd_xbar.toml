include = "signoff/hpcd_xbar.limits.toml"
design = "designs/hpcd_xbar.json"

[files]
synth = "build/hpcd_xbar/synth.v"
def = "build/hpcd_xbar/final.def"
gds = "build/hpcd_xbar/final.gds"

# the bench runs the crossbar inside the whole design, whose slices hold the SRAMs
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hpcd_xbar.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/hpcd_xbar.sdc"]

# port budgets of the partition, from the specification's section on port budgets
[[timing.port]]
name = ["s*_cor_valid*", "s*_cor_component*", "s*_cor_position*", "s*_cor_time*", "ing_*", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["s*_cor_credit*", "s*_fold_*", "s*_flip_*", "stat_*", "scan_out*"]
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

# power at the workload at TT, release 1.4 target of the specification (release 1.3's energy per frame at 1.15 GHz)
[[goal]]
figure = "power_mw"
max = 3.32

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
