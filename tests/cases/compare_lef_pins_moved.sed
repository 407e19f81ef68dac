/PIN core_clk/,/END core_clk/s/RECT  94.734 0 94.758 0.084/RECT  94.830 0 94.854 0.084/
