source flow/setup.tcl
open_design eco
source_hook fill

filler_placement $fill_masters
check_placement -verbose
global_connect

save_checkpoint fill
