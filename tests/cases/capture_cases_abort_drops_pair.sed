s/assign store = valid_in & window & (match/assign store = valid_in \& window \& ~capture_abort \& (match/
