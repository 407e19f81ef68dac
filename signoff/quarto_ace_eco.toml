include = ["signoff/quarto_ace.limits.toml", "signoff/quarto_ace.common.toml"]
name = "quarto_ace-eco"
design = "eco/design.json"

# release 1.1: the patched RTL's synthesis is the reference of the ECO netlist
[files]
synth = "build/quarto_ace_eco/synth.v"
def = "build/quarto_ace_eco/final.def"
gds = "build/quarto_ace_eco/final.gds"

# The ECO edits the routed 1.0 database. Fill is taken out only where a new cell goes, and
# the two new flags are sinks of the core clock tree.
[frozen]
start = "build/quarto_ace/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*", "u_reg_file.abandoned*"]
reason = "fill cells taken out where new cells are placed; the ABANDONED flip-flops are new sinks on the clock net of the SATURATION flip-flops"
