# rtl/reset_sync.v
s/assign functional = ~test_mode;/assign functional = 1'b1;/
