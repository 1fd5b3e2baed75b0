# ECO round extraction

# Read the round's routed block
read_db $::env(BEVP_EXTRACT_ODB)

# Extract with the flow's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BEVP_EXTRACT_SPEF)
