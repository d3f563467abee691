read_db $::env(ODB)

# The platform has one set of extraction rules, so the same parasitics serve every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
