s/^\( *assign fill_slot = phase_odd\)\(.*\);$/\1 \& !command_valid\2;/
