s/wire abort_now = solve_busy & solve_abort & ~solve_output_started;/wire abort_now = solve_busy \& solve_abort;/
