# DEF of a saved stage, for readers of DEF alone
read_db $::env(ODB_IN)
write_def $::env(DEF_OUT)
