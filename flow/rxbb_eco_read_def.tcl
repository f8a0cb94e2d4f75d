foreach view $::env(LEFS) { read_lef $view }
read_def $::env(STAGE_IN)
write_db $::env(STAGE_OUT)
