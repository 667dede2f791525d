set database $::env(DATABASE)
set netlist $::env(NETLIST)
if {![file exists $database]} {
  puts "error: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# cells without signal pins have no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

# the tree builder escapes the slashes of names under a kept module, and the parasitics use the plain form
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
