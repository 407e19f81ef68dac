/end else if (capture_count >= stall_limit) begin/{n;s/capture_stalled <= 1'b1;/capture_stalled <= 1'b1;\n        end else if (capture_stalled) begin\n            capture_stalled <= 1'b0;/}
