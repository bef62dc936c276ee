# Bad SPEF: the first net's parasitics left out
/^\*D_NET/ && !done { skipping = 1 }
!skipping { print }
skipping && /^\*END/ { skipping = 0; done = 1 }
