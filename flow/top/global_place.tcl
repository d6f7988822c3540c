source $::env(FLOW_DIR)/platform.tcl
source [file dirname [info script]]/settings.tcl
set_threads

read_cells slow
read_db $::env(RESULTS_DIR)/2_scan.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# cluster nets
# Each cluster port lies right over its lane pin, so the port's net must be
# the pin's net: a buffer between them would short two nets in the layout.
# Timing-driven placement buffers long nets, and on top R11 it had put
# buffers ahead of six of the eight lane_rst_n pins, so these nets are kept
# from the start. lane_rst_n also feeds the APB block's reset observer,
# which gets a buffer of its own at the spine, and only the short net from
# the port to the lane pin and that buffer is kept.
set block [ord::get_db_block]
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net == "NULL" || ![regexp {_([0-7])(\[\d+\])?$} [$port getName] -> lane]} {
    continue
  }
  if {[string match lane_rst_n_* [$port getName]]} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[get_name [get_cells -of_objects $pin]] ne "u_lane_$lane"} {
        lappend loads $pin
      }
    }
    if {![llength $loads]} {
      error "cluster nets: [$port getName] feeds nothing beside its lane"
    }
    insert_buffer -net [get_nets [$net getName]] -load_pins $loads -buffer_cell $port_buffer \
      -buffer_name [$port getName]_observer_buffer -net_name [$port getName]_observer
  }
  $net setDoNotTouch 1
  incr kept
}
puts "cluster nets: $kept kept from repair"

# The spine's east end, where every wire to the macros turns, overflowed at
# global route, so placement spreads cells where its own route estimate
# finds congestion.
global_placement -timing_driven -routability_driven -density $place_density

write_db $::env(RESULTS_DIR)/3_global_place.odb
write_def $::env(RESULTS_DIR)/3_global_place.def
write_verilog $::env(RESULTS_DIR)/3_global_place.v
