# Memory BIST mode: sequencer, collars and the macros' BIST pins at 130 MHz
set ins_mode bist
source [file join [file dirname [info script]] ins.sdc]
