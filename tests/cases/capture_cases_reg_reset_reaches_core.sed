s/\.rst_n(core_rst_n),/.rst_n(core_rst_n \& reg_rst_n),/
