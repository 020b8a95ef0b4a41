read_db $::env(DESIGN_DB)
write_def $::env(DESIGN_DEF)
