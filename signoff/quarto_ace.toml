# speed grade 1100: the block at 1.1 GHz, core period 909 ps
include = ["signoff/quarto_ace.limits.toml", "signoff/quarto_ace.common.toml"]
design = "design.json"

[files]
synth = "build/quarto_ace/synth.v"
def = "build/quarto_ace/final.def"
gds = "build/quarto_ace/final.gds"

# the constraints take the grade's core period in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }
