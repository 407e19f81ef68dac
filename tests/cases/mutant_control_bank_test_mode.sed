# rtl/bank_ram.v
s/assign macro_read_enable = read_enable \& ~test_mode;/assign macro_read_enable = read_enable;/
