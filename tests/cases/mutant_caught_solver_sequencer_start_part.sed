# rtl/solver_sequencer.v
167s/^\(                            \)part <= 1'b0;$/\1part <= part;/
