source scripts/power_load.tcl

# reports
report_power -digits 4 > $::env(POWER_OUT).txt
report_power -digits 4 -format json > $::env(POWER_OUT).json
report_power -digits 4 -instances [get_cells -filter "ref_name =~ fake*"] > $::env(POWER_OUT).macros.txt
