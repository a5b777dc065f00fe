# Copy of a database with every second logic cell swapped to its SLVT twin

read_db $::env(SLVT_CASE_IN)
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  if { [incr index] % 2 == 0 && [regexp {^(.*_ASAP7_75t_)[LR]$} [$master getName] -> stem] } {
    set twin [$db findMaster ${stem}SL]
    if { $twin != "NULL" && [$inst swapMaster $twin] } {
      incr swapped
    }
  }
}
puts "swapped $swapped cells to SLVT"
if { $swapped == 0 } {
  error "no cell could be swapped"
}
write_db $::env(SLVT_CASE_OUT)
