0,/reg_ack <= 1'b0;/s//reg_ack <= reg_ack;/
