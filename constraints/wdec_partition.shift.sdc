set sdc_mode shift
source [file join [file dirname [info script]] wdec_partition.sdc]
