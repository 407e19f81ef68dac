s/end else if (valid_in & window & first_in) begin/end else if (window \& first_in) begin/
