set core_period 10000
set axi_period 10000

# Shift mode holds the scan enable high, so every flop loads its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] binner.sdc]
