s/^\( *assign first_read_ready = shadow_empty & (uncopied_count < 2'd2) & \)(exec_fills_ahead == 2'd0);$/\11'b1;/
