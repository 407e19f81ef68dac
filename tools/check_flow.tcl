source flow/setup.tcl
read_db $env(CHECK_DB)

# under the run's no-guess rule a constraint that matches nothing stops here
read_sdc $env(SDC)

# every register clocked, every endpoint constrained, every supply pin joined
check_run {clocked timed power_grid}
