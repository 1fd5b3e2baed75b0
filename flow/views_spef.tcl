# Parasitics of the final block

source $::env(BEVP_VARS)
suppress_message STA 1212
read_db $::env(BEVP_VIEWS_IN)/6_final.odb

# Set the flow's via resistances
# The platform's RC table takes its units from the libraries.
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract with the platform's rules
# The rules hold one process corner, so one extraction serves SS, TT and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Write one file a corner
foreach corner {SS TT FF} {
    write_spef $::env(BEVP_VIEWS_OUT)/bevp_[string tolower $corner].spef
    puts "views: wrote bevp_[string tolower $corner].spef"
}
