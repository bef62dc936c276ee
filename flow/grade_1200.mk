# Layout settings of the 1.2 GHz grade that differ from the block's, by stage

# Placement: 40 spare cell groups after the scan stitch
export SPARE_CELLS = 1

# Libraries: SLVT beside RVT and LVT for repair, which swaps cells on the paths that miss
# 833 ps. Synthesis keeps RVT and LVT.
export ASAP7_USE_VT = RVT LVT SLVT

# Clock tree repair: the nets between ports and their buffers stay as placed
export KEEP_PORT_NETS = 1
