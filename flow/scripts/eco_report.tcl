# Timing of one mode on an ECO database, extracted when asked
source [file join [file dirname [info script]] eco_common.tcl]

eco_load $::env(ECO_DB)

if {$::env(ECO_EXTRACT)} {
  eco_extract $::env(ECO_SPEF)
}
eco_read_spef $::env(ECO_SPEF)

eco_figures $::env(ECO_STAGE)
