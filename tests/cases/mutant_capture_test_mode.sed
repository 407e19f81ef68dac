# rtl/capture_ram.v
/shift must never write a RAM$/,/macro_enable =/s/assign macro_enable = enable \& ~test_mode;/assign macro_enable = enable;/
