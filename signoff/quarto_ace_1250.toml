# speed grade 1250: the same RTL, testbench and flow closed at 1.25 GHz, core period 800 ps, on
# the outline and pins of the 1.1 GHz grade
include = ["signoff/quarto_ace_1250.limits.toml", "signoff/quarto_ace.common.toml"]
design = "design.json"

[files]
synth = "build/quarto_ace_1250/synth.v"
def = "build/quarto_ace_1250/final.def"
gds = "build/quarto_ace_1250/final.gds"

# the constraints take the grade's core period in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "800" }

# The bench runs at the design's first clock, 909 ps; the power workload runs at this grade's
# period, so that its activity is that of 1.25 GHz.
[power]
workload = "test=workload +period_ns=0.8"
