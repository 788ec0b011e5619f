s/^\( *entry_fills_ahead\[entry\] <= \)input_fills_ahead;$/\1(entry == 1) ? {1'b0, input_fills_ahead[0]} : input_fills_ahead;/
