include = ["signoff/hpcd_top.limits.toml", "signoff/hpcd_top.power.toml", "signoff/hpcd_top.common.toml"]
design = "design.json"

[files]
synth = "build/hpcd_top/synth.v"
def = "build/hpcd_top/final.def"
gds = "build/hpcd_top/final.gds"
