s/end else if (capture_abort) begin/end else if (capture_abort \& ~store) begin/
