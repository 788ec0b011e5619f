s/^\( *assign entry_fills_left\[entry\] = count_down(entry_fills_ahead\[entry\], \)fill_write);$/\1fill_write | (entry == 1));/
