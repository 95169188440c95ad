# Liberty timing model of a finished edec at one corner, in a session of its own so that no other corner's
# clock-to-output reaches it
# Environment: DB, SPEF, SDC (the functional hand-off SDC without set_driving_cell), CORNER (SS, TT or FF), OUT
source flow/settings.tcl
set_thread_count $threads

set corner $::env(CORNER)
read_db $::env(DB)
foreach lib [concat [cell_libs $corner {L R SL}] $macro_libs] {
  read_liberty $lib
}
read_spef $::env(SPEF)
source $::env(SDC)

report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name edec_$corner -cell_name edec $::env(OUT)
