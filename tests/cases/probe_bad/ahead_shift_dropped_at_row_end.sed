s/^\( *current_valid <= \)ahead_valid || arriving_ahead;$/\1ahead_valid;/
