read_lef $::env(VIEWS_TECH_LEF)
foreach lef $::env(VIEWS_CELL_LEFS) {
  read_lef $lef
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports "\"[$bterm getName]\""
}
set result [open $::env(VIEWS_RESULT) w]
puts $result "{"
puts $result "  \"instances\": [llength [$block getInsts]],"
puts $result "  \"ports\": \[[join $ports {, }]\]"
puts $result "}"
close $result
