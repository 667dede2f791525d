source flow/platform.tcl

# a synthesized netlist flattened with the layout's hierarchy separator, so that its names are the database's
foreach lib [concat [cell_liberty_files SS] $black_box_libs] {
  yosys read_liberty -lib $lib
}
yosys read_verilog $::env(NETLIST)
# a layout netlist also holds tap cells, which have a layout and no Liberty view
if {[info exists ::env(LAYOUT)]} {
  yosys hierarchy -top $top
} else {
  yosys hierarchy -check -top $top
}
yosys flatten -separator /
yosys write_json $::env(JSON)
