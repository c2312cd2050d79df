set nbt_sdc_views 1
source [file join [file dirname [info script]] nbt_top_g160.sdc]
unset nbt_sdc_views
