include = ["signoff/quarto_ace.limits.toml", "signoff/quarto_ace.common.toml"]
name = "quarto_ace-eco"
design = "eco/design.json"

# release 1.1: the patched RTL's synthesis is the reference of the ECO netlist
[files]
synth = "build/quarto_ace_eco/synth.v"
def = "build/quarto_ace_eco/final.def"
gds = "build/quarto_ace_eco/final.gds"

# The ECO edits the routed 1.0 database in place. The two ABANDONED flip-flops are new sinks
# of the core clock tree, on the leaf net of the SATURATION flip-flops.
[frozen]
start = "build/quarto_ace/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reg_file.abandoned*"]
reason = "the ABANDONED flip-flops are new clock sinks; no buffer or wire of the tree above that leaf net changes"

# the patch needs 41 cells (39 of logic and flags, two buffers that read the coefficient
# port's registers beside them) and the scan link one buffer, so any repair buffer shows here
[[goal]]
figure = "cells_added"
max = 42

# every start cell is locked while the new cells are placed in fill
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 42 new cells bring 44 new nets and tap or split about 40 start nets; 90 leaves no
# room for a reroute of untouched nets
[[goal]]
figure = "nets_rerouted"
max = 90

# No path of the ECO comes near the worst paths of 1.0 (setup +22.4 ps, hold +5.8 ps). The
# bounds allow 5 ps of setup and 2 ps of hold for the extraction of the rerouted nets.
[[goal]]
figure = "setup_slack_ns"
min = 0.0174

[[goal]]
figure = "hold_slack_ns"
min = 0.0038
