proc report_corner_slack {stage} {
  set lines [list "Stage $stage, worst and total negative slack" \
    [format "  %-6s  %10s  %12s  %10s  %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
  foreach corner {slow fast} {
    if {[catch {sta::find_scene $corner} scene] || $scene in {"" NULL}} {
      continue
    }
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    lappend lines [format "  %-6s  %7.1f ps  %9.1f ps  %7.1f ps  %9.1f ps" $corner {*}$figures]
  }

  set report [open $::env(REPORTS_DIR)/bpa_${stage}_corners.rpt w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}
