s/assign ram_write = store & write_index\[0\] & (write_index\[9\] == n);/assign ram_write = store \& write_index[0] \& (write_index[9] == n) \& (write_index != 10'd1023);/
