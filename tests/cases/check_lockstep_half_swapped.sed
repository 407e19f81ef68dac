s/read_half ? macro_read_data\[127:64\] : macro_read_data\[63:0\];/read_half ? macro_read_data[63:0] : macro_read_data[127:64];/
