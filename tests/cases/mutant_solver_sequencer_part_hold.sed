# rtl/solver_sequencer.v
204s/^\(                    LOAD: begin\)$/\1\n                        part <= 1'b0;/
285s/^\(                    SEED: begin\)$/\1\n                        part <= 1'b0;/
431s/^\(                    QUANTIZE: begin\)$/\1\n                        part <= 1'b0;/
446s/^\(                    STORE: begin\)$/\1\n                        part <= 1'b0;/
466s/^\(                    STORE_WAIT: begin\)$/\1\n                        part <= 1'b0;/
473s/^\(                    OUTPUT: begin\)$/\1\n                        part <= 1'b0;/
477s/^\(                    DRAIN: begin\)$/\1\n                        part <= 1'b0;/
483s/^\(                    default: begin\)$/\1\n                        part <= 1'b0;/
