# STAGE DEF
# Other tools read the layout as DEF: OpenROAD cannot open this flow's .odb.
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE).def
