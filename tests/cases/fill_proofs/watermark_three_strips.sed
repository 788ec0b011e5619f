s/^\( *fill_ready <= strips_outstanding <= \)3'd2;$/\13'd3;/
