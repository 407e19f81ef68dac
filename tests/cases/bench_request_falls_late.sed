0,/end else if (last_pair) begin/s//end else if (capture_done) begin/
