# Reports of the small case on one timer, at one corner

proc report_text {command} {
  if {[info commands ::sta::redirect_string_begin] ne ""} {
    sta::redirect_string_begin
    {*}$command
    return [sta::redirect_string_end]
  }
  with_output_to_variable text $command
  return $text
}

foreach lef $::env(READING_LEFS) {
  read_lef $lef
}
foreach lib $::env(READING_LIBS) {
  read_liberty $lib
}
read_verilog tests/reference_pin/refpin.v
link_design refpin
source tests/reference_pin/refpin.sdc

foreach pin {reference/CLK clkbuf_root/Y clkbuf_near/Y} {
  puts "ARRIVAL $pin"
  puts [report_text [list report_arrival -digits 3 [get_pins $pin]]]
  puts "END"
}
foreach port {out_far out_near} {
  puts "REPORT $::env(READING_SIDE) $port"
  puts [report_text [list report_checks -path_delay $::env(READING_SIDE) -to [get_ports $port] -format full_clock_expanded -digits 3]]
  puts "END"
}
