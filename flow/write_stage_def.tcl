read_db [file join $::env(RESULTS_DIR) $::env(STAGE_DB)]
write_def $::env(STAGE_DEF)
