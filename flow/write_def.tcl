# A stage's database as DEF, for the sign-off command and the open viewer
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
