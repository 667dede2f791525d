# deliberately broken: the middle flop of chain 3 takes its scan input from three flops up the chain, so two
# flops drop out and the chain is two stages short
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[3]}] getNet]
set chain {}
while {$net ne "NULL"} {
  set loads {}
  set next ""
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] ne "INPUT"} continue
    lappend loads $term
    if {[[$term getMTerm] getName] eq "SI"} {
      set next [$term getInst]
    }
  }

  # a port buffer may stand before the first flop
  if {$next ne ""} {
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  } elseif {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  } else {
    break
  }
}
if {[llength $chain] < 8} {
  error "chain 3 has [llength $chain] flops, too few to break"
}

set middle [expr {[llength $chain] / 2}]
set flop [lindex $chain $middle]
set source [lindex $chain [expr {$middle - 3}]]
set input [$flop findITerm SI]
$input disconnect
$input connect [[$source findITerm QN] getNet]
puts "chain 3 of [llength $chain] flops: [$flop getName] now follows [$source getName]"
