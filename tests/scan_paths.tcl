# WORST PATHS
# A scan path ends at a scan flop's SI pin or at a scan_in or scan_out pin or
# port, or starts at a scan_in or scan_out pin or port. In func these are the
# SI arcs that stay timed while scan_en is held at 0.
proc is_scan_pin {name} {
  regexp {(^|/)(scan_in|scan_out)(\[\d+\])?$|/SI$} $name
}

# Returns {slack startpoint endpoint} for the worst setup path and for the
# worst one that is not a scan path, in ps, from the given number of worst
# endpoints. A search that finds no path that is not a scan path fails.
proc worst_setup_paths {count} {
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "worst paths: no setup path is timed"
  }
  set overall {}
  set functional {}
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set slack [expr {[get_property $end slack]}]
    if {$overall eq ""} {
      set overall [list $slack $start $finish]
    }
    if {![is_scan_pin $start] && ![is_scan_pin $finish]} {
      set functional [list $slack $start $finish]
      break
    }
  }
  if {$functional eq ""} {
    error "worst paths: the $count worst endpoints are all on scan paths"
  }
  return [list $overall $functional]
}
