# Writes a stage's database as DEF, for tools that read no database of the router.
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
