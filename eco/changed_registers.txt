# Registers of the 1.0 layout whose next state the DROP_TAG patch changes, one name pattern a line.
# The read data register takes DROP_TAG at address 0x06, which read as zero before: bits 0 to 8
# (TAG) and 15 (VALID) change; bits 9 to 14 and 16 to 31 still read zero there.
# Registers that the patch adds are found by the ECO script itself.
u_csr.core_rdata[[]0[]]$*
u_csr.core_rdata[[]1[]]$*
u_csr.core_rdata[[]2[]]$*
u_csr.core_rdata[[]3[]]$*
u_csr.core_rdata[[]4[]]$*
u_csr.core_rdata[[]5[]]$*
u_csr.core_rdata[[]6[]]$*
u_csr.core_rdata[[]7[]]$*
u_csr.core_rdata[[]8[]]$*
u_csr.core_rdata[[]15[]]$*
