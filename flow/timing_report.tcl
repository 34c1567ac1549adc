proc report_stage_timing {stage} {
  set file_name $::env(REPORTS_DIR)/bpa_${stage}_timing.rpt
  set report [open $file_name w]

  set wns [sta::worst_slack_scene [sta::find_scene slow] max]
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
  set lines [list "Stage $stage, setup at the slow corner" \
    [format "  WNS %8.1f ps" [sta::time_sta_ui $wns]] \
    [format "  TNS %8.1f ps" [sta::time_sta_ui $tns]] \
    "" [format "  %8s  %5s  %-60s  %s" slack depth startpoint endpoint]]

  # The scan enable fans out to every flop and is buffered only by repair, so
  # its paths are listed after the functional ones.
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
    -endpoint_path_count 1 -sort_by_slack]
  set functional {}
  set scan {}
  foreach end $ends {
    if {[get_full_name [[[$end path] start_path] pin]] eq "scan_en"} {
      lappend scan $end
    } else {
      lappend functional $end
    }
  }
  # One line for each family of paths, named by its start and end registers.
  set families [dict create]
  set listed {}
  foreach end $functional {
    set path [$end path]
    set key [regsub -all {\\?\[\d+\\?\]|\$_\w+_/\w+$|/\w+$} \
      "[get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]" {}]
    if {![dict exists $families $key]} {
      dict set families $key 1
      lappend listed $end
    }
  }
  foreach end [concat [lrange $listed 0 29] [lrange $scan 0 2]] {
    set path [$end path]
    # Gates between the launching register or port and the endpoint.
    set depth -1
    foreach pin [$path pins] {
      if {[$pin is_driver]} {
        incr depth
      }
    }
    lappend lines [format "  %8.1f  %5d  %-60s  %s" [sta::time_sta_ui [$end slack]] $depth \
      [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
  }

  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}
