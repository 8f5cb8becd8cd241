# Synthesis of one level with gatesyn, driven by tools.mk
#
# Environment: SYNTH_TOP, SYNTH_FILES (package first), SYNTH_SDC, SYNTH_LIBS (cells, then macros),
# SYNTH_DONT_USE, SYNTH_TIE_HIGH and SYNTH_TIE_LOW (cell and pin), SYNTH_PARAMS (name=value ...), SYNTH_OUT (netlist), SYNTH_REPORTS (folder),
# SYNTH_STAGES (folder for the equivalence checker), SYNTH_THREADS, SYNTH_EFFORT, and
# SYNTH_BLACKBOXES (hardened partitions, whose Liberty comes with the macros'),
# SYNTH_MEMORY_MAX_BITS (the largest array built from registers), and SYNTH_CLOCK_GATE with
# SYNTH_CLOCK_GATE_MIN_BITS (the gate cell for inferred clock gating, none to leave it off).

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# libraries: the first sets the units, macros come last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# A clock gate named here must not be barred, so the level's gate cell is freed again.
set clock_gate [expr {[info exists ::env(SYNTH_CLOCK_GATE)] ? $::env(SYNTH_CLOCK_GATE) : ""}]
if {$clock_gate ne ""} {
  unset_dont_use $clock_gate
}
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW)

# sources
set rtl_options [list -top $top -ignore_assertions]
foreach param [split [string trim [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}]]] {
  if {$param ne ""} {
    lappend rtl_options -parameter $param
  }
}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# Arrays of registers are meant as such (the memories of the design are macros).
set_memory_limit $::env(SYNTH_MEMORY_MAX_BITS)

# Registers keep their names and are never joined or dropped for being constant or equal,
# so that the sign-off comparison with the RTL can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those that are always enabled in some configuration.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# inferred clock gates in place of the enable multiplexers
if {$clock_gate ne ""} {
  set_clock_gating -cells $clock_gate -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $::env(SYNTH_OUT)
