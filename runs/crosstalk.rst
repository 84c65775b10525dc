Crosstalk survey of the routed layout
=====================================

The router's noise repair is off at both levels (the global-placement
hook), and no sign-off check analyses crosstalk. This record surveys
what the layout offers instead: where the top's wires run, over what,
in which direction against the tile's wires beneath, and which pairs of
nets run side by side on neighbouring tracks. It is geometry only.

What was run
------------

``scripts/coupling_survey.py`` (commit fdaead5) on the routed ECO
database of the top from the layout flow, ``build/pre_top/8_eco.def``
(the DEF of the ECO stage, from which the GDS is made), with the tile's
routed ECO database ``build/qr_tile/8_eco.def`` and the tile's LEF
abstract ``build/qr_tile/views/qr_tile.lef``, from the project's root::

   python3 scripts/coupling_survey.py build/pre_top/8_eco.def build/qr_tile/8_eco.def \
       > build/pre_top/coupling_survey.txt

It took 10 s on one thread (390 MB). The SRAM and technology LEFs are
the kit's (``fakeram_256x128.lef``, ``asap7_tech_1x_201209.lef``), and
the channel's slots and the tiles' slots are read from
``flow/pre_top.tcl``. The script stops with a message and exit status 1
on anything it cannot read rather than skip it; on a copy of the top's
DEF cut inside its NETS section it printed
``file ends inside the NETS section (truncated?)`` and wrote no report.

How the figures are made
------------------------

* Wire length is that of the centre lines of each net's routed paths, per
  layer and direction; vias and patches add nothing. Signal nets are
  the nets of ``USE SIGNAL``; clock nets (``USE CLOCK``) are counted
  apart; the supply nets are left out.
* Over a tile and over an SRAM: the part of a wire inside an instance's
  box, from its placement and orientation in COMPONENTS and the size in
  its LEF (79.92 by 79.92 um and 16.72 by 84 um), without the halo.
* The hub-to-arm channel: ``wire_channel`` names slots {2 0} and {2 1},
  which ``tile_slots`` gives to ``u_tile_2`` and ``u_tile_3``; the slots
  share a column, so the channel is the gap in y between the two tiles'
  boxes over the x range both cover. It is the same box as the soft
  placement blockage in the DEF. Its wires are part of "elsewhere" in the
  length figures.
* The tile's direction against the top's: no tile is turned by 90
  degrees (orientations N, FN, FS and S), so a wire that is vertical in
  the top is vertical in the tile too.
* Parallel runs: two wires of different signal nets on the same layer,
  centre lines at most one track pitch apart (the technology LEF's pitch
  across the layer's direction: M3 36 nm, M4 and M5 48 nm, M6 and M7
  64 nm; on M2 45 nm, the FIRSTLASTPITCH at a row boundary, since its
  tracks lie 36 or 45 nm apart), and the length over which they overlap,
  summed per net pair. Each net's wires on one track are merged first, so
  that overlapping pieces of one net count once.

Figures
-------

The figures come from the DEFs the run read: copies of
``build/pre_top/8_eco.def`` and ``build/qr_tile/8_eco.def`` from the main
checkout's rebuild of a9a3e39 (md5 ff1b0440... and 6a0f1aec...). A rerun
on the final database replaces this table only, and the report's file
holds the full lists (15 longest runs, 10 in the channel). Lengths in
um.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - nets of the top
     - 51,746 signal, 1,528 clock (545 of them with the clock tree's
       double-spacing rule ``CTS_NDR_0``), 18 without wires
   * - signal wire length per layer (LEF direction)
     - M2 (H) 87,098; M3 (V) 109,802; M4 (H) 154,946; M5 (V) 105,807;
       M6 (H) 173,070; M7 (V) 55,543; all 686,267
   * - direction as used
     - every layer carries its wires in its LEF direction only (100.0% H
       on M2, M4, M6; 100.0% V on M3, M5, M7), at both levels
   * - signal wire over the tiles
     - 12,443: M7 12,388 (all north-south), and the ends onto the tiles'
       pins, M4 30.9 and M5 24.6, at most 0.036 inside the tile's edge
   * - signal wire over the SRAMs
     - 84,033: M5 10,625, M6 70,646, M7 2,730 (M4 31.9 of pin ends)
   * - signal wire in the hub-to-arm channel
     - 29,492: M2 9,821, M3 705, M4 10,515, M5 822, M6 6,944, M7 685
   * - clock wire
     - 36,353, of which 0.3 over the tiles, 1,326 over the SRAMs and 690
       in the channel
   * - hub-to-arm channel box
     - (185.544, 84.240) to (265.464, 95.040) um, 79.92 by 10.8 um
   * - the tile's own signal routing
     - M2 25,809 (H); M3 43,943 (V); M4 27,894 (H); M5 23,504 (V);
       M6 10,838 (H); highest layer M6; the tile's LEF obstructs M1 to M6
       over the whole tile
   * - the top's wires over the tiles against the tile's
     - M7 north-south over the tile's M6 east-west: 100% crosswise; the
       tile's M5 runs parallel to them two layers down, with M6 between
   * - parallel runs, all signal nets
     - 205,731 on 169,517 net pairs; by layer M2 18,981, M3 30,263,
       M4 51,455, M5 31,104, M6 62,565, M7 11,363; in the channel 14,073,
       over the tiles 1,998, over the SRAMs 30,775, elsewhere 158,886
   * - net pairs by their summed run
     - 3,806 of at least 10 um, 1,458 of at least 20, 126 of at least 50,
       none of 100
   * - longest runs overall
     - 96.7 ``ahb_hwdata[26]`` and ``net8887``, M6, in the row channel
       between tiles 7 and 6 (y 178.3, x 6.5 to 99.1);
       96.3 ``net9347`` and ``net9356``, M7, 79.9 of it over tile 6;
       93.5 ``net9358`` and ``net9361``, M7, in the column channel between
       tiles 6 and 5 (x 87.5); 88.9 ``net10108`` and ``net7822``, M6, 66.9
       of it over the SRAMs; 88.4 ``net9338`` and ``net9346``, M7, column
       channel between tiles 6 and 5; the other ten of the 15 longest,
       81.7 to 87.9 each, are nine M7 pairs across a tile's full height
       (79.9 over it) and one M6 pair over the SRAMs
   * - longest runs in the hub-to-arm channel
     - 60.0 ``net2206`` and ``net7714``, M6; 54.4 ``net1772`` and
       ``net7725``, M4; 42.5 ``net798`` and ``net8707``, M2; 41.3
       ``_25076_`` and ``net10824``, M6; 38.9 ``net14300`` and
       ``net2078``, M2; the 10th longest 34.9
   * - clock nets beside signal nets
     - 2,337 on 9,229 pairs; the longest 9.2 (``clknet_leaf_1__11642_``
       and ``_13242_``, M4, in the arm)

What it means
-------------

Long neighbours are found on a wire's own layer only. Every layer at
both levels runs in one direction only, so wires on adjacent
layers cross at right angles, and where the top crosses a tile it does
so on M7 alone, at right angles to the tile's top signal layer M6; the
tile's M5 wires, parallel to the top's M7, lie two layers down with M6
between. The side-by-side runs between two nets are no longer than about
one tile's side (table). The longest lie in the channels between the
tiles, across a tile on M7 and on M6 over the SRAMs. In the hub-to-arm
channel, where the load stream and the new weights run as buses, the
longest runs are shorter. The clock nets hardly run beside signal nets
(table): most of the tree's nets above the leaves route with the
double-spacing rule, which keeps a free track either side, and most leaf
nets do not. These lists name where a noise analysis would look first.

What it does not mean
---------------------

No coupling capacitance was computed, and no noise, glitch or
delta-delay analysis was run, here or in sign-off. The figures are
geometry only. A run's length says nothing of its drivers' strength,
slews or timing windows, so a long run may be harmless and a short one
may not. The survey does not count wires on the layers above and below,
tracks two pitches apart, the tile's own nets against each other, or
wire width (only centre distance). The layout flow's extracted
parasitics (``8_eco.spef``, the SPEF handed over) do hold coupling
capacitances, and timing without a crosstalk analysis counts them as
load only: nothing times what a switching neighbour does to a delay or
to a quiet net.
