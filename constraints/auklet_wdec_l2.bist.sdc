source [file join [file dirname [info script]] auklet_wdec.bist.sdc]
