read_db $::env(CORE_ODB)
write_def $::env(CORE_DEF)
