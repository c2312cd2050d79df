# Spare flops are sinks of the built tree now, so they are kept from repair like the other
# spares.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [$clock getSigType] ne "CLOCK"} {
      error "spare flops: [$inst getName] is not on a clock net"
    }
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
if {$spare_flops < $::env(SPARE_GROUPS)} {
  error "spare flops: $spare_flops found for at least $::env(SPARE_GROUPS) groups"
}
puts "spare flops: $spare_flops kept from repair"
