# Cases for the hooks in layout_hooks.tcl: each must give the expected
# verdict or fail as expected. Run by the make target test-layout-hooks.
source [file join [file dirname [info script]] layout_hooks.tcl]
set good "\[INFO GRT-9038\] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.\n\[INFO GRT-9010\] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks."
set short "\[INFO GRT-9038\] Overflow: 9 tracks on 5 gcell edges, 2 edges short of tracks."
set no_free "\[INFO GRT-9038\] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks."
set clean "\[INFO GRT-9038\] Overflow: 0 tracks on 0 gcell edges, 0 edges short of tracks."
set table "\[INFO GRT-0096\] Final congestion report:\nLayer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion\nM2              376578        143597           38.13%             0 /  0 /  0\nTotal          4081181        886464           21.72%             0 /  0 /  0"
set settled "\[INFO GRT-9038\] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.\n\[INFO GRT-0102\] Start extra iteration 23/50\n$table"
set unsettled "\[INFO GRT-9038\] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.\n[string map {"0 /  0 /  0\n" "0 /  0 /  0\n" "21.72%             0 /  0 /  0" "21.72%             1 /  0 /  1"} $table]"
set failures 0
proc expect {name script want} {
  global failures
  if {[catch {uplevel #0 $script} got]} {
    set got error
  }
  if {$got ne $want} {
    puts "FAIL $name: got $got, want $want"
    incr failures
  } else {
    puts "ok   $name: $got"
  }
}
set merged "\[INFO GRT-9038\] Overflow: 80 tracks on 80 gcell edges, 0 edges short of tracks.\n\[INFO GRT-9010\] 80 gcell edges exceed the adjusted capacity by 80 tracks; all have free tracks."
expect "over the reserve, free tracks" {route_capacity_verdict $good 3} 0
expect "report entries that hold several edges" {route_capacity_verdict $merged 80} 0
expect "edges short of tracks" {route_capacity_verdict $short 5} 2
expect "no free-track line" {route_capacity_verdict $no_free 3} error
expect "report and summary disagree" {route_capacity_verdict $good 4} error
expect "no summary" {route_capacity_verdict "" 3} error
expect "clean route" {route_capacity_verdict $clean 0} 0
expect "clean after the last iteration" {route_capacity_verdict $settled 0} 0
expect "final table over capacity" {route_capacity_verdict $unsettled 0} error
if {$failures} {
  error "layout hooks: $failures cases failed"
}
