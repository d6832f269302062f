# One mode's slack on extracted parasitics, timed as sign-off times it
source flow/lib.tcl

set mode $::env(MODE)
set stage $::env(STAGE)

read_corner_libraries
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_mode_sdc $mode
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}

# Setup and recovery are max checks, hold and removal min checks.
set out [open $build/reports/${stage}_$mode.timing w]
puts $out "mode\tcorner\tcheck\twns_ns\ttns_ns\tviolators"
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set wns [sta::worst_slack -$delay -corner $corner]
    set tns [sta::total_negative_slack -$delay -corner $corner]
    set violators [llength [find_timing_paths -path_delay $delay -corner $corner \
      -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%d" $mode $corner $check $wns $tns $violators]
    puts [format "%s %s: %s %s WNS %.3f ns, TNS %.3f ns, %d endpoints negative" \
      $stage $mode $corner $check $wns $tns $violators]
  }
}
close $out

report_checks -path_delay max -corner slow -format full_clock -fields {slew capacitance fanout} \
  > $build/reports/${stage}_${mode}_setup.rpt
report_checks -path_delay min -corner fast -format full_clock -fields {slew capacitance fanout} \
  > $build/reports/${stage}_${mode}_hold.rpt
