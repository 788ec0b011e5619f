s/^module tsa_response_queue (/module tsa_response_queue_mutant (/
s/^\( *\.enable *\)(offset < 4'd3 && entry_free),$/\1(index == 8 ? (offset \& 4'b1011) < 4'd3 : offset < 4'd3 \&\& entry_free),/
