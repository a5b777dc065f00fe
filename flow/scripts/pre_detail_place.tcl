# Channel blockages served global placement only

# The legalizer treats a partial blockage as a full one, so every cell that
# global placement left in a channel would have to leave it: with the
# blockages in place it searched for over 20 minutes, and without them it
# legalizes in seconds.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Channel blockages removed before legalization: $removed"
