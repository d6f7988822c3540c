add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M7 crosses every lane's M6 supply pins, and M8 and M9 carry the supply
# from the bumps. The top's cells draw about a tenth of the lanes' current
# per um2, so its M6 stripes stand twice as far apart as the lane's, which
# frees M6 tracks over the compressor macros. The M5 offset puts a stripe
# pair in every macro channel (see the floorplan settings) and keeps the first
# 4.8 um from the west edge, where the port wires climb from M4 to M6.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 4.8
add_pdn_stripe -grid top -layer M6 -width $core_m6_width -spacing $core_m6_spacing -pitch $core_m6_pitch -offset $core_m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 and V8 arrays break the cut spacing rules, so their pitch is
# set by hand.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes
# A lane blocks M1 to M6, so only M7 lands on its M6 supply pins.
define_pdn_grid -name lanes -macro -cells sce_lane -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs
# The macros block M1 to M4 and have their supply pins on M4, so M5
# straps over each macro take them up to the core mesh. A register file
# draws about 2.1 mA and a capture buffer 4.3 mA, which two and four stripe
# pairs carry with little drop. Stripes at 1.5 um and then every 4 um keep
# at least 1.5 um from the pin edge of either master in either orientation.
define_pdn_grid -name srams -macro -cells {fakeregfile_128x64 fakeram_256x128} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 4.0 -offset 1.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
