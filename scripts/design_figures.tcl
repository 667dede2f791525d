proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set bottom [lindex $ys $j]
      set top [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $left && $x1 >= $right && $y0 <= $bottom && $y1 >= $top} {
          set area [expr {$area + double($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return $area
}

proc clip {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit lx0 ly0 lx1 ly1
  list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]
}

proc row {name value {limit ""} {verdict ""}} {
  puts [format "%-34s %14s %10s %s" $name $value $limit $verdict]
}

set failed 0
set status [catch {
  set level $::env(LEVEL)
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
  set database_dir [expr {[info exists ::env(DB_DIR)] ? $::env(DB_DIR) : "build/$level"}]
  set database $database_dir/$stage.odb
  if {![file exists $database]} {
    error "$database is missing"
  }
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$database holds no block"
  }
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set core_area [expr {double([$core dx]) * [$core dy]}]

  # instances by kind
  set macro_area 0.0
  set cell_area 0.0
  set macros 0
  set cells 0
  set flops 0
  set slvt 0
  set logic 0
  set physical 0
  set fillers 0
  set added {}
  set taken {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      set box [$inst getBBox]
      lappend taken [clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $core_box]
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lappend taken [clip [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]] $core_box]
      }
      continue
    }
    if {[$master isFiller]} {
      incr fillers
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[$master getType] ne "CORE"} {
      incr physical
      continue
    }
    incr logic
    if {[$master isSequential]} {
      incr flops
    }
    if {[string match *_SL $name]} {
      incr slvt
    }

    # the flow names its buffers by a word and a number, the synthesis netlist never does
    set leaf [lindex [split [$inst getName] /] end]
    if {[regexp {^(BUF|HB|INV|CKINV)} $name] && \
        ([regexp {^([a-z]+)\d+$} $leaf -> prefix] || [regexp {^(clkbuf|clkload|delaybuf)_} $leaf -> prefix])} {
      dict incr added $prefix
    }
  }
  if {$cells == 0} {
    error "$database holds no standard cells"
  }
  if {$flops == 0} {
    error "no cell of $database is marked sequential, so the flop count can't be read"
  }

  # full placement blockages
  set partial 0
  foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {[$blockage isSoft] || ($density > 0 && $density < 100)} {
      incr partial
      continue
    }
    set box [$blockage getBBox]
    lappend taken [clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $core_box]
  }
  set open_area [expr {$core_area - [union_area $taken]}]

  set area_unit [expr {$micron * $micron}]
  set share [expr {double($slvt) / $logic}]
  puts "design figures of $level at $stage"
  row figure value limit
  row "core area (um2)" [format %.1f [expr {$core_area / $area_unit}]]
  row "macros" $macros
  row "macro area (um2)" [format %.1f [expr {$macro_area / $area_unit}]]
  row "standard cell area (um2)" [format %.1f [expr {$cell_area / $area_unit}]]
  row "utilization, cells and macros" [format %.1f%% [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  row "area left by macros and blockages" [format %.1f [expr {$open_area / $area_unit}]]
  row "utilization of that area" [format %.1f%% [expr {100 * $cell_area / $open_area}]]
  row "partial blockages, not counted" $partial
  row "standard cells" $cells
  row "logic cells" $logic
  row "taps and end caps" $physical
  row "fillers" $fillers
  row "flops" $flops

  # the specification's limit on SLVT cells
  set verdict [expr {$share <= 0.25 ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set failed 1
  }
  row "SLVT logic cells" "$slvt ([format %.1f%% [expr {100 * $share}]])" 25% $verdict

  puts ""
  row "buffers added, by name" count
  set total 0
  foreach prefix [lsort [dict keys $added]] {
    row "  $prefix" [dict get $added $prefix]
    incr total [dict get $added $prefix]
  }
  row "  all" $total
} message]

if {$status} {
  puts "error: $message"
  set failed 1
}
if {$failed} {
  puts "DESIGN_FIGURES FAIL"
  exit 1
}
puts "DESIGN_FIGURES PASS"
