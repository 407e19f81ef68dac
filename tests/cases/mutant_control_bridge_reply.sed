# rtl/reg_bridge.v
s/if ((state == ACCESS) \& access_done) begin/if (!((state == ACCESS) \& access_done)) begin/
