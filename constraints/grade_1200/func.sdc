# 1.2 GHz grade: the block's func constraints at a functional period of 833 ps
set functional_period 833
source [file join [file dirname [info script]] .. func.sdc]
