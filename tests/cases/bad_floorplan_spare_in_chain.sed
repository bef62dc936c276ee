# Bad input for the floorplan check: a chained flop named as a spare, its data input taken off its
# net and, where the layout has spares, tied like a free spare's
s/g_lane\\\[0\\\]\.u_lane\.skid_addr0\\\[26\\\]\$_DFFE_PP_/u_spares.g99_sdfh0/g
s/ ( u_spares\.g99_sdfh0 D )//
s/^\(    - u_banks_sw\.u_spares\.g24_tie_low ( u_banks_sw\.u_spares\.g24_tie L )\)/\1 ( u_spares.g99_sdfh0 D )/
