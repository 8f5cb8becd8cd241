# The final layout from its DEF, for the open timer, which cannot read the router's database
foreach lef $::env(TIMER_LEFS) {
  read_lef $lef
}
read_def $::env(TIMER_DEF)
write_db $::env(TIMER_DB)
