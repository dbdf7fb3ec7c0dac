# Hand-off timing view at one corner
# Each corner is written by a run of its own, because with several
# corners loaded the fast view would take the slow corner's clock-to-output.

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ${design}_$corner $::env(HANDOFF_OUT)
source [file join [file dirname [info script]] view_period.tcl]
set_view_min_period $::env(HANDOFF_OUT)
