s/^\( *\)spare_read <= 1'b0;$/\1;/
