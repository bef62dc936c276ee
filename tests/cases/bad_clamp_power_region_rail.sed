# Bad input for the power-aware clamp simulation: the clamp of mem_req_valid[4] wired to the region's rail
/^ AND2x[0-9]*_ASAP7_75t_\(R\|L\|SL\) \\u_clamp\.u_and\[4\] /,/;/s/\.VDD(VDD)/.VDD(VDD_SW)/
