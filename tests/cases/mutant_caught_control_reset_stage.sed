# rtl/reset_sync.v
s/\.B2(stage\[1\])/.B2(1'b0)/

