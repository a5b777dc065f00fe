# Before the tree: clock wire estimate, then our trunk

# The platform's clock estimate is 51 ohm/um, far above M5's; the trunk and
# the upper tree run on M5 and M6.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] clock_trunk.tcl]
