s/capture_abort <= |((in_capture | is_filled) & aborted);/capture_abort <= |((in_capture | is_filled) \& aborted) \& ~capture_start;/
