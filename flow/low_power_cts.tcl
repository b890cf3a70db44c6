# before the clock tree of the power-recovered part: the pricing of power, then
# release 1.0's steps
source [file dirname [info script]]/power_test.tcl
source [file dirname [info script]]/cts_pre.tcl
