source flow/platform.tcl
open_stage floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid, with the M6 straps as the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_straps
add_pdn_stripe -grid core -layer M6 {*}$m6_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register-file rails on M4
# the core straps cross a register file only twice a net, which left its rails 6 mV down, so
# the macro grid adds its own M5 straps at half the core pitch; at a quarter they left no M5 track free over
# the register files, and the global route overflowed along their south edge
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 {*}$macro_m5_straps
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# M4 pads of the register-file vias
# the M4-to-M5 vias on the register files' rails take the rails' height of 0.096 um on M4, four times the
# minimum width of 0.024 um, and the deck's rule M4.W.3 forbids every even multiple up to 0.48 um; each pad grows
# by half a minimum width north and south, to five times the minimum
set block [ord::get_db_block]
set m4 [[[ord::get_db] getTech] findLayer M4]
set step [expr {round(0.024 * [$block getDbUnitsPerMicron])}]
set padded 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set pads {}
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne $m4 || ([$shape yMax] - [$shape yMin]) % (2 * $step) != 0} continue
        lappend pads [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin] - $step / 2}] \
          [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax] + $step / 2}]]
      }
    }
    foreach pad $pads {
      odb::dbSBox_create $swire $m4 {*}$pad STRIPE
      incr padded
    }
  }
}
puts "pdn: $padded M4 via pads grown to five minimum widths"

check_supplies
save_stage pdn
