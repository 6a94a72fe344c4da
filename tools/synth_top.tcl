lassign $argv out threads partition_lib
set rtl [lrange $argv 3 end]
set kit $::env(PLATFORM_DIR)
file mkdir $out
set_thread_count $threads

# slow corner, all three thresholds; the partition's own view comes last
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
if {[file exists $partition_lib]} {
    read_liberty $partition_lib
}
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the partition is hardened apart and stays an instance
set level [expr {[info exists ::env(TOP_LEVEL)] ? $::env(TOP_LEVEL) : "auklet_wdec"}]
set partition [expr {[info exists ::env(PART_LEVEL)] ? $::env(PART_LEVEL) : "wdec_partition"}]
read_rtl -top $level -blackbox $partition {*}$rtl
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc
synthesize -stages $out/stages
report_results
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
