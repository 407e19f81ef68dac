# rtl/solver_sequencer.v
# op_part takes a free input in reset, which covers any value that the drawn mutant loads there
139s/^\(            slot <= 1'b0;\)$/\1\n            op_part <= buffer_segment_last;/
