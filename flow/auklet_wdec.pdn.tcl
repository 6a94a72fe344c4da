source flow/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails for the top's own rows, M7 straps over the whole core, M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset [expr {$strap_m7_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -pitch $strap_m8_pitch -offset [expr {$strap_m8_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -pitch $strap_m9_pitch -offset [expr {$strap_m9_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
# wider cut pitches keep the stacked vias apart as the kit's via spacing rules ask
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 pins join the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells wdec_partition -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
write_db $::env(FLOW_OUT)
