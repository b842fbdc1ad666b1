# Setup endpoints under a slack bound, each with its worst path's make-up
#
# One line an endpoint: endpoint startpoint slack slack_without_derate cell_arcs cell_ns wire_ns
# The slack without derate comes from timing the same endpoints again with every derate unset.

proc path_makeup {path_end} {
  set cells 0
  set cell_ns 0.0
  set wire_ns 0.0
  set previous ""
  set previous_arrival 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous_arrival}]

      # Count an arc out of an output pin or an input port as wire, any other as cell
      set direction [get_property $previous direction]
      if {$direction eq "output" || ([get_property $previous is_port] && $direction eq "input")} {
        set wire_ns [expr {$wire_ns + $delay}]
      } else {
        set cell_ns [expr {$cell_ns + $delay}]
        incr cells
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
  return [list $cells $cell_ns $wire_ns]
}

proc write_path_rows {slack_bound out_file} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
                      -slack_max $slack_bound -sort_by_slack] {
    set end [get_full_name [get_property $path_end endpoint]]
    set start [get_full_name [get_property $path_end startpoint]]
    lassign [path_makeup $path_end] cells cell_ns wire_ns
    dict set rows $end [list $start [get_property $path_end slack] $cells $cell_ns $wire_ns]
  }
  puts "path_rows: [dict size $rows] endpoints under $slack_bound ns"

  # Time the same endpoints without derates
  unset_timing_derate
  set out [open $out_file w]
  dict for {end row} $rows {
    lassign $row start slack cells cell_ns wire_ns
    set target [get_pins -quiet $end]
    if {$target eq ""} {
      set target [get_ports $end]
    }
    set plain [get_property [lindex [find_timing_paths -path_delay max -to $target] 0] slack]
    puts $out [format "%s %s %.4f %.4f %d %.4f %.4f" $end $start $slack $plain $cells $cell_ns $wire_ns]
  }
  close $out
  puts "path_rows: written to $out_file"
}
