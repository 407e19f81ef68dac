# rtl/solver_sequencer.v
235s/^\(                                \)if (part) begin$/\1if (~part) begin\n\1    offset <= offset ^ 3'b010;\n\1end\n\1if (part) begin/
