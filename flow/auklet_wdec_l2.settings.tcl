source flow/auklet_wdec.settings.tcl

set partition_master wdec_partition_l2
