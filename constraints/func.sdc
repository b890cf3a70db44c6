# Functional mode holds the scan enable low, so every flop captures its
# functional data and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] binner.sdc]
