s/^\( *queue_count <= \)2'd0;$/\12'd2;/
