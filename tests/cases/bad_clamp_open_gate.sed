# Bad input for the clamp simulation: the clamp of mem_req_valid[4] made an OR gate, which passes X
s/^ AND2x[0-9]*_ASAP7_75t_\(R\|L\|SL\) \\u_clamp\.u_and\[4\] / OR2x2_ASAP7_75t_R \\u_clamp.u_and[4] /
