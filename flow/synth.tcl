source flow/platform.tcl

set flavour [lindex $vt_flavours [lsearch $vt_tags $synthesis_flavour]]
set cell_libs [lsearch -all -inline [cell_liberty_files SS] *_${flavour}_SS_*]
set sequential_lib [lsearch -inline $cell_libs *SEQ*]

# kit cells and macros as black boxes
foreach lib [concat [cell_liberty_files SS] $black_box_libs] {
  yosys read_liberty -lib $lib
}
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$synthesis_flavour"
puts $constraints "set_load 4.0"
close $constraints

# elaboration
set parameters {}
foreach {name value} $::env(PARAMETERS) {
  lappend parameters -G $name=$value
}
set black_box_modules {}
foreach module $black_box_rtl {
  lappend black_box_modules --blackboxed-module $module
}
yosys read_slang --keep-hierarchy --top $top {*}$parameters {*}$black_box_modules {*}$::env(RTL_FILES)
yosys hierarchy -check -top $top

# registers copied on purpose to share a fanout carry keep on their wires, and opt_merge would merge them back
yosys setattr -set keep 1 w:* a:keep %i %ci1:+\[Q\] t:\$*dff* %i
foreach module $black_box_rtl {
  rtlil::set_attr -mod -uint $module gate_cost_equivalent 1
}

# coarse synthesis, keeping the large units as modules
set nand_area [rtlil::get_attr -mod -string NAND2xp5_ASAP7_75t_$synthesis_flavour area]
foreach cell [yosys tee -q -s result.string select -list-mod =A:area] {
  set area [rtlil::get_attr -mod -string $cell area]
  rtlil::set_attr -mod -uint $cell gate_cost_equivalent [expr {int(ceil($area / $nand_area))}]
}
yosys synth -top $top -run :fine
foreach module $keep_modules {
  yosys setattr -mod -set keep_hierarchy 1 $module\$*
}
yosys keep_hierarchy -min_cost $keep_hierarchy_cost
yosys synth -top $top -flatten -noabc -run coarse:check

# flops keep their register names for equivalence and placement queries
yosys opt_clean -purge
yosys splitnets
yosys rename -wire t:*DFF*

# flops: DFFHQNx1 has a scan twin, DFFHQx4 has none
yosys dfflibmap -liberty $sequential_lib -dont_use *DFFHQx4* -dont_use *DFFLQ* -dont_use *SDF* -dont_use *DHL* -dont_use *DLL*
yosys opt

# logic mapped for delay
set abc_liberty {}
set abc_dont_use {}
foreach lib $cell_libs {
  lappend abc_liberty -liberty $lib
}
foreach pattern $dont_use {
  lappend abc_dont_use -dont_use $pattern
}
yosys setundef -zero
yosys abc -script flow/abc.script -D $clock_period {*}$abc_liberty {*}$abc_dont_use -constr $build_dir/abc.constr
yosys splitnets
yosys opt_clean -purge

# ties and pass-through buffers
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$synthesis_flavour H -locell TIELOx1_ASAP7_75t_$synthesis_flavour L
yosys insbuf -buf BUFx2_ASAP7_75t_$synthesis_flavour A Y

# black-box instances lose the RTL parameters, which the netlist readers downstream refuse
foreach module $black_box_rtl {
  set cells [yosys tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $cells] {
    yosys setparam -unset $name t:$module
  }
}

# reports and netlist
yosys tee -o $build_dir/synth_check.txt check -assert -mapped
set stat_liberty {}
foreach lib [concat [cell_liberty_files SS] $black_box_libs] {
  lappend stat_liberty -liberty $lib
}
yosys tee -o $build_dir/synth_stat.txt stat -top $top {*}$stat_liberty
yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
