# memory derivative: the 1.1 GHz grade, core period 909 ps, with the capture memory in two
# 256x128 SRAMs; its RTL view sets the capture RAM word to 128 bits
include = ["signoff/quarto_ace_ram128.limits.toml", "signoff/quarto_ace.common.toml"]
design = "designs/quarto_ace_ram128.json"

[files]
synth = "build/quarto_ace_ram128/synth.v"
def = "build/quarto_ace_ram128/final.def"
gds = "build/quarto_ace_ram128/final.gds"

# the project's own model: a write replaces the whole word and read data holds
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }
