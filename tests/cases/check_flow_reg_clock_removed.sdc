source constraints/shift.sdc

# the register port clock taken away, so the port and bridge registers are no longer timed
delete_clock [get_clocks reg_clk]
