s/^\( *fill_ready <= strips_[a-z]* <= \)3'd2;$/\13'd3;/
