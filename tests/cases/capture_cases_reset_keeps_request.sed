0,/cap_req <= 1'b0;/s//cap_req <= cap_req;/
