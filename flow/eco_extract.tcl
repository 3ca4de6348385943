read_db $::env(DATABASE)

# Extraction drops the router's patches from the database in memory, so this
# session only writes the parasitics and never the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
