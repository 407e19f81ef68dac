s/dropped_pulse <= valid_in & ~store;/dropped_pulse <= valid_in \& (~store | capture_abort);/
