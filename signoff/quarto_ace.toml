include = ["signoff/quarto_ace.limits.toml", "signoff/quarto_ace.common.toml"]
design = "design.json"

[files]
synth = "build/quarto_ace/synth.v"
def = "build/quarto_ace/final.def"
gds = "build/quarto_ace/final.gds"
