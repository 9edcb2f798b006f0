# DEF of a stage's database, for the viewer and the early sign-off run
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(DEF)
