set sdc_mode shift
source [file join [file dirname [info script]] auklet_wdec.sdc]
