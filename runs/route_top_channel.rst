Top global route and the first compressor channel
=================================================

Global routing of the first clock-tree database overflowed by 1,239 tracks,
almost all of it in a 25 by 40 um window where the spine meets the
compressor block. The window holds the east end of the spine, the first
channel (between the spine and the bucket column, whose pins face west) and
the west edge of the bucket column.

The global router named as its tightest area (391.0, 94.6) to (393.3,
96.9) um, at 140% of what detailed routing can fill, found 666 nets that
must cross the edge of the area from (0, 0) to (384.8, 165.2) um with 742
tracks across it, and ended with congestion (log excerpt in
``tools/logs/route_top_channel.txt``).

Every wire between the spine and the compressor macros passes this window,
and so do the 256 ``xbar_out`` wires from the second pass-through stage,
which stands in the last 12 um of the spine. Of the 1,497 nets on overfull
gcells there, 544 were pass-through nets and 305 went to register-file
pins. Over the lanes only M7 is free, and over the macros only M5 to M7, so
the wires that turn north or south to reach the banks and the history
columns must do so in the first channel, which was 5.99 um wide. The
vertical overflow lay in that channel (x = 385.3 to 391.0 um), and the
horizontal overflow over the first 4 um of the bucket column.

Four changes were tried on the same placement or on a new one, each judged
by global routing alone:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow at 0.25 (tracks)
     - overflow at 0.10 (tracks)
   * - R1
     - none (four channels of 5.994 um, 20.52 um spine)
     - 1,239
     - 59
   * - R2
     - ``xbar_out`` ports moved into a band beside the spine
     - 1,235
     -
   * - R3
     - spine 22.68 um
     - 1,097
     -
   * - R4
     - first channel 8.532 um, pair channels 5.184 um
     - 14
     - 5

A taller spine adds tracks along the whole die but not in the channel, and
costs 2 points of utilization. The wider first channel keeps the
compressor block at 99.36 um and takes 0.81 um from each of the three
channels between facing macro columns, which still hold 96 M5 tracks. Its
remaining overflow lay in the pin channels of the history columns, where it
moved from one placement to the next (up to 5 tracks at 0.20 and 3 at
0.15). The layers above M2 now keep 0.10 in reserve and M2 0.15, which left
none there on the final placement.

The last 2 tracks of overflow are at two ``lane_rst_n`` ports (lanes 2 and 6
in R4, x = 240.5 um on the die edge). Each such port feeds its lane and the
APB block's reset observer in the spine. Port and lane pin are on M5 under
the lane's obstruction of M1 to M6, so the wire to the spine has no legal
way up to M7. The global route stage lets this overflow through and fails
on any other. The fix needs the lane, either a pass-through of the reset to
its spine edge or a gap in its obstruction above the pin.
