foreach name {RCX_LEFS RCX_DEF RCX_RULES RCX_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "openrcx: FAIL, $name is not set"
    exit 1
  }
}

foreach lef $::env(RCX_LEFS) {
  read_lef $lef
}
read_def $::env(RCX_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
