Top-level global-route congestion
=================================

commit: (to be filled)

Run: ``make global_route congestion-image BLOCK=correlator_core THREADS=4`` on
the placed top of ``runs/core_place.rst``. The router uses met1 to met4 with
the same reserve per layer as the routing stage (60%, 45%, 20% and 15% of the
tracks on met1 to met4), and the strips' abstracts block met1 to met4 over
their whole outline, so every top wire runs in the SRAM channels, the bands
and the 30 um channels between strips. The clock is still one unbuffered net
of 2,651 pins and is routed as it stands. Reports are in
``build/correlator_core/reports``: ``4_global_route_congestion.rpt`` (the
router's own lines), ``4_global_route_channels.rpt`` (per channel and layer)
and ``4_global_route_gcells.csv`` behind the map below.

The placed top routed with no overflow on any layer, after 17 extra
rip-up iterations::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            230298         34147           14.83%             0 /  0 /  0
  met2            298594         61683           20.66%             0 /  0 /  0
  met3            316351         38229           12.08%             0 /  0 /  0
  met4            213934         26490           12.38%             0 /  0 /  0
  Total          1059177        160549           15.16%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1302450 um

Before and after
----------------

The first run, with a 120 um east band, ended with GRT-0116 and 56 overflowed
tracks (5 on met1, 24 on met2, 2 on met3, 25 on met4). All 53 overflowed
gcells lay in the east band beside strips 1 and 2 (x 2546 to 2704 um, y 973 to
1214 um), and their nets were the strips' ``dump_data`` outputs and the
collector's read muxes. The 448 dump wires leave the strips' east edges along
1,340 um of stack and converge on the collector's muxes, so the band's
vertical tracks on met2 and met4 ran out. One wire, ``dump_data[207]``, was
pushed through 13 gcells inside strip 1's blocked outline. The band is now
180 um wide.

.. list-table::
   :header-rows: 1

   * - East band
     - Overflow (met1, met2, met3, met4)
     - Wirelength (um)
     - Placed worst slack (ns)
   * - 120 um
     - 5, 24, 2, 25
     - 1,477,876
     - +0.48
   * - 180 um
     - 0, 0, 0, 0
     - 1,302,450
     - +0.98

SRAM channels
-------------

The router counts its layer reserve, the power grid and macro obstructions as
taken tracks, so an empty channel is already about 40% taken. The wires column
counts the tracks that route guides cover, and full counts the gcells wholly
inside a channel that have no track left on that layer::

  channel              layer gcells   tracks    taken  taken%  wires%  full  over
  SRAM read rows 0-1   met3    1660    16766     9509    56.7    29.8    94     0
  SRAM read rows 0-1   all     1660    87814    59475    67.7    15.7           0
  SRAM write rows 1-2  met1    1494    30212    26857    88.9    16.9   284     0
  SRAM write rows 1-2  met3    1494    15106     9819    65.0    40.7    76     0
  SRAM write rows 1-2  all     1494    78956    54262    68.7    18.7           0
  SRAM read rows 2-3   all     1494    79099    49116    62.1    11.4           0
  SRAM north end       all     1494    79099    50943    64.4    10.0           0
  SRAM south end       all     1328    70228    42309    60.2     8.4           0
  SRAM column gap      met2    2072    31080    21943    70.6    21.2    79     0
  SRAM east side       met2    2331    34965    25132    71.9    23.2   180     0
  SRAM east side       met4    2331    17353     8914    51.4    19.2   120     0
  SRAM east side       all     2331   123283    78310    63.5    12.5           0
  east band            met2    5382    80730    61591    76.3    24.6   767     0
  east band            met4    5382    40365    25413    63.0    29.8   561     0

- No SRAM channel overflows on any layer. Wires take 8% to 19% of their
  tracks. The busiest is the shared write channel between rows 1 and 2, where
  met3 carries 41% of its tracks in wires for the two stations' packing logic
  and link inputs.
- Full met1 gcells in the channels between rows are those where the aligners'
  cells sit, with their pins, rails and the 60% reserve. The detailed router
  can still use met2 and met3 there.
- The east side of the SRAM block, where the aligners' outputs leave for the
  row skew registers and the framer, has the most full gcells on met2 and met4
  of the SRAM channels (180 and 120).
- The east band remains the tightest place on the die, with 767 full gcells on
  met2 and 561 on met4 but no overflow.

What it means for routing: the SRAM channels keep more than half their
tracks free of wires above the reserve, so the 60 um channels are wide enough
for the aligners' wiring. The east band has little margin left. The clock tree
will replace the single clock net with many short nets, and repair at routing
adds buffers, so the band should be read again at the routing stage before the
reserve per layer is lowered.

The map shows each gcell in the colour of its fullest layer's share of tracks
taken: blue under 70%, teal 70 to 80%, green 80 to 90%, orange 90 to 100%,
red full and magenta overflowed. Macros are drawn as white outlines.

.. image:: correlator_core_congestion.png

Not checked here: detailed routing, antennas, and congestion after the clock
tree and timing repair.
