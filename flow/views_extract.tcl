source $::env(FLOW_VARS)

read_db $::env(VIEWS_ODB)

# The platform has one set of RC rules, so every corner takes this extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_SPEF)
