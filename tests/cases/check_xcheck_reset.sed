/^ *cap_req_id <= 4'd0;$/d
