# rtl/capture_ram.v
/clocked only in the cycle after a read/,/read_pending <=/s/read_pending <= macro_enable & ~write;/read_pending <= macro_enable;/
