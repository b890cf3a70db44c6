# before global placement of the power-recovered part: the release abstract's
# pins, then the pricing of power
source [file dirname [info script]]/pins_release.tcl
source [file dirname [info script]]/power_test.tcl
