set nbt_sdc_mode shift
source [file join [file dirname [info script]] nbt_top_g160.sdc]
unset nbt_sdc_mode
