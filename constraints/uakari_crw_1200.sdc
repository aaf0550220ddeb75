set grade_core_period 833
source [file join [file dirname [info script]] uakari_crw.sdc]
