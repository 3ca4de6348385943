read_db $::env(DATABASE)
remove_fillers
write_db $::env(OUTPUT)
