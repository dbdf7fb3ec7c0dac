# Worst path into one register, read as the patch report or as sign-off reads it

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set endpoint $::env(TRACE_TO)
set session $::env(TRACE_SESSION)
set side [env_or TRACE_SIDE max]
set out $::env(TRACE_OUT)

# Patch report: both corners in one session, the SDC ahead of the parasitics.
# With TRACE_SPEF_FIRST the parasitics are read ahead of the SDC as well.
if {$session eq "patch"} {
  define_corners slow fast
  read_db $::env(TRACE_DB)
  foreach library $::env(TRACE_LIBS_SLOW) {
    read_liberty -corner slow $library
  }
  foreach library $::env(TRACE_LIBS_FAST) {
    read_liberty -corner fast $library
  }
  if {[env_or TRACE_SPEF_FIRST 0]} {
    read_spef -corner slow $::env(TRACE_SPEF_SLOW)
    read_spef -corner fast $::env(TRACE_SPEF_FAST)
  }
  set ::clock_tree_built 1
  read_sdc $::env(TRACE_SDC)
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(TRACE_SPEF_SLOW)
  read_spef -corner fast $::env(TRACE_SPEF_FAST)
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  set corner_option [list -corner $corner]
}

# Sign-off order: one corner, parasitics ahead of the SDC and read again after it
if {$session eq "single"} {
  foreach library $::env(TRACE_LIBS) {
    read_liberty $library
  }
  read_db $::env(TRACE_DB)
  read_spef $::env(TRACE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(TRACE_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(TRACE_SPEF)
  set corner_option {}
}

# Clock arrival at the registers that the two sessions count the ports from
foreach pin [env_or TRACE_ARRIVALS ""] {
  puts "arrival at $pin"
  foreach scene [expr {$session eq "patch" ? {slow fast} : {{}}}] {
    report_arrival {*}[expr {$scene eq "" ? {} : [list -scene $scene]}] -digits 2 [get_pins $pin]
  }
}

puts "session $session, $side"
set to [get_pins -quiet $endpoint]
if {![llength $to]} {
  set to [get_ports $endpoint]
}
report_checks -path_delay $side {*}$corner_option -to $to \
  -format full_clock_expanded -fields {slew cap input_pin} -digits 2

# Port budgets as the timer holds them
write_sdc -no_timestamp -digits 4 $out/held.sdc

# Worst path from each input port to each register it reaches, and into
# each output port
if {[env_or TRACE_PORTS 0]} {
  set file [open $out/ports_$side.tsv w]
  set inputs [get_ports -quiet -filter "direction == input" *]
  foreach port $inputs {
    if {[get_full_name $port] eq "clk"} {
      continue
    }
    foreach path [find_timing_paths -from $port -path_delay $side {*}$corner_option -group_path_count 100000 -endpoint_path_count 1] {
      puts $file [format "%s\t%s\t%.3f" [get_full_name $port] [get_full_name [get_property $path endpoint]] \
        [expr {[get_property $path slack] * 1.0}]]
    }
  }
  foreach port [get_ports -quiet -filter "direction == output" *] {
    foreach path [find_timing_paths -to $port -path_delay $side {*}$corner_option -group_path_count 1] {
      puts $file [format "%s\t%s\t%.3f" [get_full_name [get_property $path startpoint]] [get_full_name $port] \
        [expr {[get_property $path slack] * 1.0}]]
    }
  }
  close $file
}
