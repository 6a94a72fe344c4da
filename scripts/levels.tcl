# levels of the product that make selects, the release's when a check is run by hand
set part [expr {[info exists ::env(PART_LEVEL)] ? $::env(PART_LEVEL) : "wdec_partition"}]
set top [expr {[info exists ::env(TOP_LEVEL)] ? $::env(TOP_LEVEL) : "auklet_wdec"}]
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 4}]
set partitions 8
