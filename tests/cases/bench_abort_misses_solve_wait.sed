s/end else if (aborted\[h\]) begin/end else if (aborted[h] \& ~is_waiting[h]) begin/
