# Release 1.6, ECO 3 on q05: q05's constraints and the register port's access hold
source [file join [file dirname [info script]] .. lp2_1200 shift.sdc]
source [file join [file dirname [info script]] access_hold.sdc]
