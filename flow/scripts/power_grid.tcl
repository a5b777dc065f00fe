# Power grid: M1/M2 rails, M5/M6/M7 straps, M8/M9 for power alone

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0

# M8 and M9 carry no signals, so each rail takes a strap every 5.4 um there.
# A 16 um bump pad then covers three straps of its own rail on each layer and
# nine M8 to M9 via arrays, wherever the chip's bump array falls.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays here break the deck's cut spacing, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: their M4 supply stripes take vias from the M5 straps passing over them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram_256x64} \
  -orient {R0 MX MY R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
