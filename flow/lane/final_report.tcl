# Lane timing at each corner

# Read the extracted parasitics into every corner. Read once, they left the fast corner's
# hold several ps away from sign-off's.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# worst setup and hold slack at each corner, then the totals
set report [open $::env(REPORTS_DIR)/6_lane_timing.rpt w]
puts $report "Lane timing from 6_final.spef, read for each corner (ps)"
foreach corner $::env(CORNERS) {
    foreach delay {max min} check {setup hold} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
        set line [format "%-5s %-5s worst slack %8.1f at %s" $corner $check \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        puts $report $line
        puts "Lane timing: $line"
    }
}
close $report
tee -file $::env(REPORTS_DIR)/6_lane_timing.rpt -append {report_tns -max -digits 1}
tee -file $::env(REPORTS_DIR)/6_lane_timing.rpt -append {report_tns -min -digits 1}
tee -file $::env(REPORTS_DIR)/6_lane_timing.rpt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $::env(REPORTS_DIR)/6_lane_timing.rpt -append {report_design_area}
