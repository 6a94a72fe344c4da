set sdc_mode bist
source [file join [file dirname [info script]] wdec_partition.sdc]
