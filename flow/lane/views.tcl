source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/settings.tcl
set_threads

# One corner per session. With several loaded, each view would carry the
# slow clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
set ::env(SIGNOFF_ROLE) $corner
read_cells $corner
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# The constraints leave the driving cell out under TIMING_VIEWS, because a
# timing model would count its delay into every arc.
set ::env(TIMING_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
read_spef $::env(RESULTS_DIR)/$::env(STAGE).spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/sce_lane.lef
}
write_timing_model -library_name sce_lane_$corner $::env(VIEWS_DIR)/sce_lane_$corner.lib
