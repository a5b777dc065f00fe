# Cell counts of the trial syntheses, one per walker count

source [file join [file dirname [info script]] cell_area.tcl]

puts [format "%-8s %8s %8s %8s %8s %11s %11s" walkers cells buffers "no buf" flops "area um2" "scan um2"]
foreach walkers $::env(SYNTH_COUNT_WALKERS) {
  set file "$::env(SYNTH_COUNT_WORK)/results/asap7/greenstone_pf/walkers$walkers/1_synth.odb"
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set size [greenstone_cell_area [[$db getChip] getBlock]]
  puts [format "%-8s %8d %8d %8d %8d %11.1f %11.1f" $walkers [dict get $size cells] [dict get $size buffers] \
    [expr { [dict get $size cells] - [dict get $size buffers] }] [dict get $size flops] \
    [dict get $size cell_area] [dict get $size scan_area]]
  odb::dbDatabase_destroy $db
}
puts "Areas are LEF cell areas without the 12 macros (7,022.4 um2); scan area counts every flop as its SDFH."
