/^ SDFH[[:alnum:]]*_ASAP7_75t_[[:alnum:]]* \\accumulator\[100\]_reg /,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
