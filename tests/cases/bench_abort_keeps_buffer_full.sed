/^ *if (capture_abort) begin/{n;s/full <= 1'b0;/full <= last_pair;/}
