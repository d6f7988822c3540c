Top detailed route
==================

The first detailed route of the top (run R5, on the global route of R4)
stopped after five rounds with 8,125 violations, and the router judged that
the layout does not close.

Its marker count fell from 22,233 to 14,852 and 12,053 over the first
rounds, and 8,125 were left: 2,087 M4 spacing, 1,342 M6 shorts, 798 M4
end-of-line spacing, 618 M4 end-of-line keep-out, 579 M4 shorts and 549 M6
end-of-line keep-out among them. The router gave as its reason that
markers at obstructions, pins or supply wires do not move (log excerpt in
``tools/logs/route_top_detail.txt``).

All but about 150 of them lie in the compressor block, in strips 2 um wide
along the pin edges of the register files (x = 392 to 394, 408 to 410, 414
to 416, 430 to 432 and 436 to 438 um), where each bank has about 200 M4 pins
of 24 nm at a 144 nm pitch. Of the shorts on M6, 1,279 are signal wires
over the supply stripes of the compressor block, which cross the macros
every 5.4 um. The rest are at the west edge, where the 386 ports take every
track of M4 and M6 in 18.5 um, and at the ``lane_rst_n`` ports described in
:doc:`route_top_channel`.

A second route from the same database without the guide file, to rule out
the 6,084 differences that the router reported between the file and its
own global routes, ended at 8,042 violations in the same places.

Not done: a change of the macros' supply grid (M5 straps every 2.7 um and
their M4 and M6 vias) or of the pin channels' rows, which are the likely
causes. The database, DEF and GDS of this route are written with the
violations, and extraction takes the shorts as they are
(``-allow_connection_faults``), so timing can still be read. No figure from
them is a sign-off figure.
