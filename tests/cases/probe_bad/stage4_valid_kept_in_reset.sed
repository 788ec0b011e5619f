s/^\( *\)stage4_valid <= 1'b0;$/\1;/
