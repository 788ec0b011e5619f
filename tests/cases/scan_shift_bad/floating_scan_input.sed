/^ SDFH[[:alnum:]]*_ASAP7_75t_[[:alnum:]]* \\u_mac_array\.product\[234\]_reg /,/\.SI(/s/\.SI([^)]*)/.SI()/
