# Final block at one corner

# Read the flow settings
source $::env(BEVP_VARS)

# Read the corner's libraries
# The fakeram views are typical only, so the same ones serve every corner.
set corner [string toupper $::env(BEVP_VIEWS_CORNER)]
switch $corner {
    SS { set libraries $::env(SLOW_LIB_FILES) }
    TT { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    FF { set libraries $::env(FAST_LIB_FILES) }
    default { error "views: unknown corner $corner" }
}
suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}

# Read the final database and the corner's parasitics
puts "views: $::env(BEVP_VIEWS_IN)/6_final.odb at $corner"
read_db $::env(BEVP_VIEWS_IN)/6_final.odb
read_spef $::env(BEVP_VIEWS_OUT)/bevp_[string tolower $corner].spef
