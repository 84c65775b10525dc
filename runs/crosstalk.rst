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

It took 10 to 15 s on one thread (390 MB), the longer time with
another job running. The SRAM and technology LEFs are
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

The figures come from the routed ECO databases of release 1.0.1: the
DEFs that the run read (md5 a0f0aba3... for the top, 9d6f9d71... for the
tile) are byte for byte those of ``make signoff`` from a clean clone of
bf6f4a4 (runs record "Releases", section Release 1.0.1). The report's file holds
the full lists (15 longest runs, 10 in the channel). Lengths in um.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - nets of the top
     - 51,220 signal, 1,509 clock (529 of them with the clock tree's
       double-spacing rule ``CTS_NDR_0``), 18 without wires
   * - signal wire length per layer (LEF direction)
     - M2 (H) 89,118; M3 (V) 109,535; M4 (H) 155,343; M5 (V) 104,872;
       M6 (H) 171,025; M7 (V) 56,910; all 686,804
   * - direction as used
     - every layer carries its wires in its LEF direction only (100.0% H
       on M2, M4, M6; 100.0% V on M3, M5, M7), at both levels
   * - signal wire over the tiles
     - 13,882: M7 13,826 (all north-south), and the ends onto the tiles'
       pins, M4 30.9 and M5 24.6, at most 0.036 inside the tile's edge
   * - signal wire over the SRAMs
     - 84,199: M5 10,548, M6 70,238, M7 3,381 (M4 31.9 of pin ends)
   * - signal wire in the hub-to-arm channel
     - 29,767: M2 11,179, M3 782, M4 9,848, M5 894, M6 6,440, M7 625
   * - clock wire
     - 36,052, of which 0.3 over the tiles, 1,056 over the SRAMs and 665
       in the channel
   * - hub-to-arm channel box
     - (185.544, 84.240) to (265.464, 95.040) um, 79.92 by 10.8 um
   * - the tile's own signal routing
     - M2 25,669 (H); M3 43,501 (V); M4 27,316 (H); M5 23,608 (V);
       M6 11,185 (H); highest layer M6; the tile's LEF obstructs M1 to M6
       over the whole tile
   * - the top's wires over the tiles against the tile's
     - M7 north-south over the tile's M6 east-west: 100% crosswise; the
       tile's M5 runs parallel to them two layers down, with M6 between
   * - parallel runs, all signal nets
     - 204,090 on 168,554 net pairs; by layer M2 20,667, M3 29,977,
       M4 50,403, M5 31,043, M6 59,737, M7 12,263; in the channel 13,052,
       over the tiles 2,797, over the SRAMs 29,622, elsewhere 158,618
   * - net pairs by their summed run
     - 3,742 of at least 10 um, 1,491 of at least 20, 154 of at least 50,
       1 of at least 100
   * - longest runs overall
     - 101.6 ``net8969`` and ``net8986``, M6, in the row channel between
       tiles 0 and 7 (y 89.4, from the west edge); 96.2 ``net9398`` and
       ``net9399``, 92.0 ``net9392`` and ``net9396``, 91.6 ``net9383`` and
       ``net9387``, M7 (the last partly M5), in the column channel west
       of the middle slot and tile 5 (x 86.7 to 87.6); 91.1 ``_11484_``
       and ``_11487_``, M4, in the row channel north of tiles 0 and 1
       (y 86.9); the other ten of the 15 longest, 83.3 to 90.7
       each, are eight M7 pairs across the full height of tile 7 or tile
       3 (79.9 over it), one M6 pair over the SRAMs and one M5 pair along
       the east side of SRAM 9
   * - longest runs in the hub-to-arm channel
     - 68.5 ``net7153`` and ``net7714``, M4; 65.2 ``net1812`` and
       ``net794``, M2; 55.9 ``net1780`` and ``net3703``, M4; 48.1
       ``net802`` and ``net9751``, M2; 45.4 ``net802`` and ``net8720``,
       M2; the 10th longest 36.0
   * - clock nets beside signal nets
     - 2,001 on 8,668 pairs; the longest 15.1 (``clknet_leaf_1__11693_``
       and ``net2266``, M6, in the hub-to-arm channel)

What it means
-------------

Long neighbours are found on a wire's own layer only. Every layer at
both levels runs in one direction only, so wires on adjacent
layers cross at right angles, and where the top crosses a tile it does
so on M7 alone, at right angles to the tile's top signal layer M6; the
tile's M5 wires, parallel to the top's M7, lie two layers down with M6
between. The side-by-side runs between two nets reach about one tile's
side (table). The longest lie in the channels between the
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
capacitances; nothing times what a switching neighbour does to a delay
or to a quiet net, and how each timer folds the coupling capacitance
into the load was not examined.
