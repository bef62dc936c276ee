# Bad input for the power-aware clamp simulation: the enable of the clamp of mem_req_valid[4] tied open
/^ AND2x[0-9]*_ASAP7_75t_\(R\|L\|SL\) \\u_clamp\.u_and\[4\] /,/;/s/\.B([^)]*)/.B(1'b1)/
