# before global placement of the compact part: the pins in release 1.0's order
# on the new edges, then the pricing of power
source [file dirname [info script]]/compact_pins.tcl
source [file dirname [info script]]/power_test.tcl
