# The spine carries about 520 west-to-east wires on M4 and M6 (20.8 and 15.6
# tracks per um), so 20.52 um uses 70% of their tracks.
set spine_height 20.52

# Five register-file columns (8.36 um) and the two capture buffers stacked
# in one column (16.72 um), with four pin channels in the 20.5 um left. The
# die is then 454.032 x 169.56 um (76,986 um2).
set compressor_width 79.056

set lane_utilization 0.54
set top_aspect 3.0

# Lane widths step by 0.432 um, so that abutted lanes keep every pin on the
# top's M3 and M5 tracks. Heights step by 1.08 um (four rows), which keeps
# M2 and M3 in phase when the top mirrors the south row.
set width_step 0.432
set height_step 1.08
