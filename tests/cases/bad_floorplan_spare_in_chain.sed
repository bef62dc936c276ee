# Bad input for the floorplan check: a chained flop named as a spare
s/g_lane\\\[0\\\]\.u_lane\.skid_addr0\\\[26\\\]\$_DFFE_PP_/u_spares.g99_sdfh0/g
