# Targeted setup repair on the routed slice's extraction, for the few endpoints that a repair
# round leaves below zero. On the worst path to each endpoint below the margin at the slow
# corner, the load pin with the highest slew marks the stage that drives the longest wire for
# its strength. Where that stage's driver has this one load, a buffer is put next to the driver
# and takes over the load, so that the gate drives only the buffer and the buffer drives the
# wire. Everything else stays as routed: only the buffer is placed and only the nets at its pins
# are routed again (eco.tcl). An endpoint whose worst stage drives more than one load is left
# alone and named in the log.
proc buffer_worst_stages {margin cell} {
  set block [ord::get_db_block]
  set buffered {}
  set skipped {}
  set paths [find_timing_paths -corner slow -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set driver ""
    set load ""
    set worst -1.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input" && $previous ne ""} {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
          set driver $previous
          set load $pin
        }
      }
      set previous $pin
    }
    if {$driver eq ""} {
      lappend skipped "$endpoint (no driven stage)"
      continue
    }
    set net [get_nets -of_objects $driver]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      lappend skipped [format "%s (%s drives %d loads)" $endpoint [get_full_name $driver] [llength $loads]]
      continue
    }
    if {[dict exists $buffered [get_full_name $driver]]} continue
    set location [lmap value [[[sta::sta_to_db_pin $driver] getInst] getLocation] {ord::dbu_to_microns $value}]
    set buffer [insert_buffer -load_pins $load -buffer_cell $cell -location $location -buffer_name path_buffer]
    dict set buffered [get_full_name $driver] [get_full_name $buffer]
    utl::info FLW 984 [format "%s at %.1f ps: %s buffered at %s (slew %.1f ps at %s)" $endpoint $slack \
      [get_full_name $buffer] [get_full_name $driver] $worst [get_full_name $load]]
  }
  foreach entry $skipped {
    utl::warn FLW 985 "not buffered: $entry"
  }
  utl::info FLW 986 "[dict size $buffered] buffers for [llength $paths] endpoints below $margin ps at the slow corner"
}
