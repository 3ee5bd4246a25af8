# =============================================================================
# flat_timing.tcl : flat setup and hold slack, one corner and mode
# =============================================================================

# A report's text, for the report file
proc report_text {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $args} message]
  set said [sta::redirect_string_end]
  if {$failed} {
    error "$args: $message"
  }
  return $said
}

proc result {key value} {
  puts $::result_file "$key\t$value"
  note [format "%-11s %s" $key $value]
}

if {[catch {
  source [file join [file dirname [info script]] flat_load.tcl]
  set result_file [open $::env(FLAT_RESULT) w]

  # ---------------------------------------------------------------------------
  # Slack
  # ---------------------------------------------------------------------------
  # Recovery, removal and the clock gates' checks count with setup and hold
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e20} {
      error "no $check check has a constrained path"
    }
    set total [sta::total_negative_slack_cmd $side]
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      error "no worst $check path"
    }
    set from [get_full_name [get_property $path startpoint]]
    set to   [get_full_name [get_property $path endpoint]]
    result ${check}_wns [sta::format_time $worst 3]
    result ${check}_tns [sta::format_time $total 3]
    result ${check}_path "$from -> $to"
  }

  # ---------------------------------------------------------------------------
  # Paths
  # ---------------------------------------------------------------------------
  foreach side {max min} {
    puts $report_file ""
    puts -nonewline $report_file [report_text report_checks -path_delay $side -group_path_count 5 \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 3]
  }

  result done 1
  close $result_file
  close $report_file
} message]} {
  puts "FLAT ERROR: $message"
  exit 1
}
