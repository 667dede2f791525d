# hold repair in two passes
# shift links (a flop's output straight into the next flop's scan input) read 10 to 17 ps of hold slack at FF on
# one leaf, and the estimate's error on their short wires is small, so the margin for the estimate's error on long
# functional wires would pad nearly every link (5,468 of the seventh pass's 6,706 hold cells drove a scan input);
# the links are held out of the first pass and repaired to a margin of their own in the second; at its buffer
# limit a pass stops with an error, and the stage goes on with its reports showing what is left
proc repair_hold {margin shift_margin} {
  set links [get_pins -quiet -hierarchical */SI]
  if {[llength $links]} {
    set_false_path -hold -to $links
  }
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent 30} message]} {
    puts "hold repair stopped: $message"
  }
  if {[llength $links]} {
    unset_path_exceptions -hold -to $links
    if {[catch {repair_timing -hold -hold_margin $shift_margin -max_buffer_percent 30} message]} {
      puts "shift-link hold repair stopped: $message"
    }
  }
}
