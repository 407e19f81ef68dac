s/\.enable(cap_req),/.enable(request_seen),/
