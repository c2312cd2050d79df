# The integration SDC must read without a warning against the routed netlist alone.

set nbt_sdc_mode $::env(READ_MODE)
set nbt_corner $::env(READ_CORNER)
set label "integration sdc $::env(READ_DESIGN) $nbt_sdc_mode $nbt_corner"
if {![llength $::env(READ_LIBS)]} {
  puts "$label: FAIL, no Liberty given"
  exit 1
}
foreach library $::env(READ_LIBS) {
  read_liberty $library
}
read_verilog $::env(READ_NETLIST)
with_output_to_variable text { link_design $::env(READ_DESIGN) }
if {[regexp -line {^Warning.*not found} $text line]} {
  puts "$label: FAIL, $line"
  exit 1
}

if {[catch {with_output_to_variable text { read_sdc $::env(READ_SDC) }} message]} {
  puts "$label: FAIL, $message"
  exit 1
}
set warnings [regexp -all -line {^Warning} $text]
set clocks [llength [all_clocks]]
if {$warnings || !$clocks} {
  puts $text
  puts "$label: FAIL, $warnings warnings, $clocks clocks"
  exit 1
}
puts "$label: PASS, $clocks clocks"
