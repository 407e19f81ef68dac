s/capture_id <= capture_id + 4'd1;/capture_id <= (capture_id == 4'd15) ? 4'd1 : capture_id + 4'd1;/
