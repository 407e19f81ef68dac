s/wire issue = op_valid & ~hazard & ~(is_write & ~request_free) & ~abort_now;/wire issue = op_valid \& ~hazard \& ~(is_write \& ~request_free) \& ~(abort_now \& ~(is_write \& op_store));/
