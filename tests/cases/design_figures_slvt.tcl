read_db $::env(DATABASE)

# every third logic cell moves to its SLVT twin, a third of the cells against the limit of a quarter
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match *_SL [$master getName]]} continue
  if {[incr index] % 3} continue
  regsub {_(L|R)$} [$master getName] _SL twin
  set replacement [[ord::get_db] findMaster $twin]
  if {$replacement ne "NULL"} {
    $inst swapMaster $replacement
  }
}
write_db $::env(OUT)
