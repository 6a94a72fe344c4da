source [file join [file dirname [info script]] wdec_partition.shift.sdc]
