# Functional mode: data path at 130 MHz, ring node, TAP and crossings
set ins_mode func
source [file join [file dirname [info script]] ins.sdc]
