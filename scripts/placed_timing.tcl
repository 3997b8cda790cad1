# Placed paths at the slow corner in functional mode, with the SDC as
# sign-off reads it: scan_en held low, 5% derates and 30 ps of uncertainty.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
unset -nocomplain ::env(SPGEMM_SCAN_ENABLE_FREE)
read_sdc $::env(SPGEMM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts $report [format "worst setup slack %.1f ps, total negative slack %.1f ps" $worst $total]
puts $report "violating endpoints [sta::endpoint_violation_count max]"

# worst endpoints with their logic depth (cells between the launching register or port and the endpoint)
puts $report [format "\n%8s %5s  %-60s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set depth 0
  foreach point [lrange [get_property $path_end points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      incr depth
    }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $report [format "%8.1f %5d  %-60s %s" [get_property $path_end slack] $depth $start $end]
}
close $report

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(TIMING_REPORT)
report_checks -path_delay min -digits 1 >> $::env(TIMING_REPORT)
puts [exec cat $::env(TIMING_REPORT)]
