read_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(FINAL_DEF)
