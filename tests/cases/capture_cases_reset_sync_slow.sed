s/^    reg  \[1:0\] stage;$/    reg  [2:0] stage;/
s/stage <= {stage\[0\], rst_n};/stage <= {stage[1:0], rst_n};/
s/\.B2(stage\[1\]),/.B2(stage[2]),/
