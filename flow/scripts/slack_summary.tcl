proc slack_summary {scene side} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path_end $paths {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $scene] 0] slack]
  puts [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" \
    $scene $side $worst $total [llength $paths]]
}
