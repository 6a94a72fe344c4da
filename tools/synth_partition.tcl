lassign $argv out threads
set rtl [lrange $argv 2 end]
set kit $::env(PLATFORM_DIR)
file mkdir $out
set_thread_count $threads

# slow corner, all three thresholds; the macro's view comes last
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/fakeram7_256x32.lef

# flops only as DFFHQN, which has a scan twin; no latches, no asynchronous controls
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# registers keep their names and stored values, for the scan swap and the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set level [expr {[info exists ::env(PART_LEVEL)] ? $::env(PART_LEVEL) : "wdec_partition"}]
read_rtl -top $level {*}$rtl
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc
synthesize -stages $out/stages
report_results
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
