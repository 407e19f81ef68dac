# compact derivative: the 1.1 GHz grade, core period 909 ps, on the compact outline with its own
# floorplan, pins, grid and tree
include = ["signoff/quarto_ace_compact.limits.toml", "signoff/quarto_ace.common.toml"]
design = "design.json"

[files]
synth = "build/quarto_ace_compact/synth.v"
def = "build/quarto_ace_compact/final.def"
gds = "build/quarto_ace_compact/final.gds"

# the constraints take the core period in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }
