set sdc_mode func
source [file join [file dirname [info script]] wdec_partition.sdc]
