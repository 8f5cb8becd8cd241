# One hand-off SDC in a plain session: the level's netlist, Liberty and SPEF, then the SDC alone
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
puts "view sdc: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs"
