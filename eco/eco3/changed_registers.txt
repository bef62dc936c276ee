# Registers of layout q05 whose next state the access hold changes, one name pattern a line.
# The core's access capture now takes the register port's held access instead of the ports.
# The eight hold registers that the patch adds are found by the ECO script itself.
u_csr.write_q$*
u_csr.addr_q[[]0[]]$*
u_csr.addr_q[[]1[]]$*
u_csr.addr_q[[]2[]]$*
u_csr.addr_q[[]3[]]$*
u_csr.addr_q[[]4[]]$*
u_csr.addr_q[[]5[]]$*
u_csr.wdata_q$*
