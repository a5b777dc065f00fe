# Before the tree: clock wire estimate, then the trunk or the tree builder's roots

# The platform's clock estimate is 51 ohm/um, far above M5's; the trunk and
# the upper tree run on M5 and M6.
set_wire_rc -clock -layer M5

if { $::env(GREENSTONE_CLOCK_TRUNK) } {
  source [file join [file dirname [info script]] clock_trunk.tcl]
} else {
  # The tree builder starts at both clock ports. Nets behind the SRAM clock
  # gates are left out, so each gate drives its SRAM directly.
  set ::env(CTS_ARGS) [list -sink_clustering_enable \
    -clk_nets {clk_l2 hclk} \
    -buf_list $::env(CTS_BUF_LIST) \
    -root_buf $::env(GREENSTONE_TRUNK_CELL)]
}
