set nbt_sdc_mode shift
source [file join [file dirname [info script]] nbt_coil_group_g160.sdc]
unset nbt_sdc_mode
