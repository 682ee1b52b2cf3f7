# Scan shift mode of the 900 MHz grade: the releases' own, since the shift clocks stay at 100 MHz
source [file join [file dirname [info script]] shift.sdc]
