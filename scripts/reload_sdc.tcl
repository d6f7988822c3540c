source [file join [file dirname [info script]] .. flow platform.tcl]

foreach lib [cell_libs slow] {
  read_liberty $lib
}
if {$::env(LEVEL) eq "top"} {
  foreach lib [concat [sram_libs] [list $::env(LANE_LIB)]] {
    read_liberty $lib
  }
}
read_verilog $::env(NETLIST)
link_design sce_$::env(LEVEL)
read_spef $::env(SPEF)

# The file must load without a message and without the sign-off helper.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC_FILE)} message]
set sdc_log [sta::redirect_string_end]
if {$failed || $sdc_log ne "" || [info commands at_mean_arrival] ne ""} {
  puts "reload: $::env(SDC_FILE) does not load cleanly"
  puts $sdc_log
  puts [expr {$failed ? $message : "it loads the sign-off helper"}]
  exit 1
}

set slack [open $::env(OUT_SLACK) w]
puts $slack [format "setup %.3f hold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $slack
