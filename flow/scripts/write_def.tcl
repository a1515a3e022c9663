read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
write_def $::env(DEF_FILE)
