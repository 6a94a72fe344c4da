set sdc_mode func
source [file join [file dirname [info script]] auklet_wdec.sdc]
