s/sweep_abort <= |(in_accumulation & aborted);/sweep_abort <= 1'b0;/
