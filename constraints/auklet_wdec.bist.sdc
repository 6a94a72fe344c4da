set sdc_mode bist
source [file join [file dirname [info script]] auklet_wdec.sdc]
