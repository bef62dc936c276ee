# 1.2 GHz grade: the block's shift constraints, with crossings bounded to 833 ps
set functional_period 833
source [file join [file dirname [info script]] .. shift.sdc]
