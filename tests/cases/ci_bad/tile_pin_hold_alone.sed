/^set_clock_uncertainty -setup 30 \[get_pins u_tile\*\/clk\]$/d
