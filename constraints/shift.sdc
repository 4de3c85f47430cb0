# Scan mode: shift and capture on tck at 20 MHz
set ins_mode shift
source [file join [file dirname [info script]] ins.sdc]
