set grade_core_period 833
set constraints_mode shift
source [file join [file dirname [info script]] uakari_crw.sdc]
