source constraints/func.sdc

# clock paths: 40 ps, well under the worst slew of the routed trees at SS (about 74 ps)
set_max_transition -clock_path 40 [all_clocks]
