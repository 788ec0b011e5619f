s/^\( *assign head_fills_ahead = queue_empty ? input_fills_ahead : entry_fills_left\[\)read_pointer\];$/\1!read_pointer];/
