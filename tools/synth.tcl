lassign $argv level out_dir
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 8

# slow corner, rvt and lvt
# SLVT is left out so that its share stays far below the 25% limit. The layout may still swap single cells.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
if {$level eq "sce_top"} {
    read_liberty $lib_dir/fakeregfile_128x64.lib
    read_liberty $lib_dir/fakeram_256x128.lib
}

# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# registers keep their rtl names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$level eq "sce_lane"} {
    set_reset_inputs {lane_rst_n swp_rst_n}
} else {
    set_reset_inputs [concat swp_rst_n xbar_rst_n apb_rst_n [lmap n {0 1 2 3 4 5 6 7} {string cat lane_rst_n_ $n}]]
    read_rtl -blackbox sce_lane
}
read_rtl -top $level $rtl_files
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/synth.v
