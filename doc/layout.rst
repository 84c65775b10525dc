Layout
======

Both levels are laid out by the scripts in ``flow/``, one stage a session:
floorplan with the scan flop swap, power grid, global placement with scan
stitching, placement, clock tree, routing, finish (fillers and
extraction), and an ECO stage that mends the last timing misses on the
routed database. The GDS is the DEF of the ECO stage with the cells' own
layouts merged in. Figures in this chapter name the run record that made
them.

Tile
----

The tile is square. Its side is the smallest whole number of 1.08 um
steps (four rows, twenty sites) at which the cells that enter global
placement fill at most 60% of the core, the specification's starting
utilization, with a core margin of 1.08 um. Those cells are the
synthesized netlist with every flop swapped for its scan twin, and the
tap cells, so the floorplan swaps the flops first, sizes the die from
the swapped netlist's area, places the taps and grows the die a step
while the fill is above 60%. The floorplan check reads the fill back
from the floorplan stage's database and fails it above 60.0%, or when a
die one step smaller would also hold it at 60% or less.

Release 1.1 sized the die from synthesis's area alone, before the swap
(about 320 um2) and the taps (31 um2), so its cells filled 64.2% of the
core, and an RTL change that made the tile smaller took the die a step
down below what placement at its fixed density of 0.65 could take. The
tile grows to fit rather than shrinking its cells: the scan flops, the
clock gates and the taps are all needed, and the limit on the tile's
area (6,950 um2) was set for a die sized this way. With release 1.2's
netlist (3,543 um2 from synthesis, 3,865 um2 with the scan flops, 3,896 um2
with the taps) the die is 83.16 um, 77 steps, and the cells fill 59.38%
of the core at the floorplan, against 61.00% one step smaller. The old
sizing would have given this netlist a 79.92 um die at 64.4%, and the
check fails on such a floorplan (``make check-start-fault``). Placed and
repaired, the cells fill 62.4% of the core at the ECO stage. The spare
cells (section Spare cells) are made before the die is sized and count
in its fill. With them the release 1.4 netlist enters placement with
3,881.0 um2 of cells, 3,911.7 um2 with the taps, and fills 59.62% of the
83.16 um die's core, against 61.24% one step smaller.

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
   * - signal pins
     - M4 (horizontal) and M5 (vertical), on the north and east edges, in
       the half of each edge next to the north-east corner
   * - supply
     - M1 and M2 rails; M5 straps (0.12 um at 5.4 um) and M6 straps
       (0.288 um at 5.4 um), the M6 straps brought out as the supply pins
   * - routing
     - signals M2 to M6, clock M4 to M6; nothing above M6
   * - scan
     - 24 chains on ``clk``, ``scan_in[23:0]`` to ``scan_out[23:0]``
   * - clock tree
     - LVT buffers BUFx4f to BUFx12f, clusters of 24 sinks within 30 um,
       30 ps skew bound, clock wires estimated on M5

Top level
---------

The outline is a 2:1 box (W = 2H) less its north-east quarter, with
H = 3A + 2 channels + 2 margins for the tile side A. The tiles' pins sit on
the M4 and M5 tracks (0.048 um pitch from 0.012 um), so each tile corner
goes where the placement grid (0.054 um by 0.27 um) and those tracks meet
after the tile's flip: x on a 0.432 um grid and y on a 2.16 um grid. A
mirrored copy's pins land at its corner plus A less their offset, so its
corner takes twice the tracks' offset less A, modulo the pitch. That is
half a pitch when A is a whole number of pitches (79.92 um in release
1.1) and none for A = 83.16 um. A tile placed off that grid leaves its
pins off the tracks, and the router then finds no way into them (648
pins at the first route of the 83.16 um tile).

Channels are set to 10.8 um and margins to 4.32 um, which with
A = 83.16 um gives H = 279.72 um and W = 559.44 um: a bounding box of
156,486 um2, of which the L is three quarters (117,364 um2). Each corner
goes to the nearest point of its grid, and a corner halfway between two
points goes to the upper one. Since 83.16 um is an odd number of 1.08 um
steps, the second row of tiles lies halfway, and the channel below it,
which is the wire channel into the arm, comes out at 11.88 um and the one
above at 9.72 um. Taken the other way, the wire channel was 9.72 um wide,
global routing overflowed in it (up to 36 wires on 29 tracks), and one
load net took a 440 ps detour. The column channels are 11.02 and
10.58 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
   * - tiles
     - a ring of eight in the west square, each turned so that its pin
       corner faces the middle slot; channels 9.72 to 11.88 um
   * - SRAMs
     - five pairs in the south-east arm, each pair mirrored about a 16.2 um
       gap that its pins face, pairs 2.16 um apart and packed to the east,
       tops along the notch edge; the 18.6 um left at the arm's west end
       (8.8 um in release 1.1) is the way from the hub into the arm
   * - pins
     - ``clk``, ``rst_n`` and ``ld_*`` at the lower west channel mouth,
       ``hclk``, ``hresetn``, ``ahb_*`` and ``irq`` at the upper one,
       ``wo_*`` on the arm's south edge, scan ports on the north and outer
       south and east edges, none on the notch edges
   * - supply
     - M1 and M2 rails, M5 and M6 straps as in the tile, stopping 0.2 um
       short of each tile, M7 straps (0.544 um at 10.8 um) onto the tiles'
       M6 pins, and an M8 and M9 mesh of 1.6 um straps at 20 um; the SRAMs'
       M4 pins meet the M5 straps
   * - routing
     - signals M2 to M7, clock M4 to M7; M8 and M9 carry power only; 15%
       of each layer's tracks kept back at global route (25% in the tile)
   * - wire channel
     - a soft placement blockage over the channel between tiles 2 and 3,
       the only way east-west from the middle slot into the arm, so that
       its tracks carry the buses between them and no cells
   * - scan
     - 40 chains on ``clk`` (192 to 231) and 8 on ``hclk`` (232 to 239);
       each tile's 24 chains go straight to ports 24t to 24t+23

The mesh is fed at the chip's bumps, taken as one VDD and one VSS site
every 50 um under a 16 um pad until the bump map is known: a lattice
centred on the bounding box with at least 20 um from its outer columns to
the west and east edges (29.72 um for W = 559.44 um), VSS 25 um north of
VDD, and a feed point every 2 um along each M9 strap of the site's net
under its pad (``scripts/bump_sources.py`` writes them from the routed
DEF). With the 540 um box of release 1.1 the lattice started 20 um from
the west edge and 10 um from the south edge, as it was then set.

The top's M6 straps ended flush beside the tiles in release 1.1, where
no strap happened to end next to a tile's corner. With the 83.16 um tile
one did, 0.024 um from the corner of tile 7's M6 obstruction, and broke
the M6 spacing rule. The straps now stop 0.2 um short of each tile (the
tiles' macro grid has a halo of 0.2 um); the M7 straps that join the
tiles' M6 pins run over them as before.

The SRAM pairs were first spread evenly over the arm, which left a 4.5 um
strip between the last tile column and the first SRAM. Every wire between
the hub and the arm turned south through it, and detailed routing ended
with 1,379 violations. Packing the pairs east doubled the strip and the
route closed.

The top's own cells are placed without regions. The placement follows
the data flow (``runs/pre_top_units.png``, made by ``scripts/unit_map.py``
from the routed DEF): the register port and the clock crossing in the
middle slot by the AHB-Lite mouth, the hub along the slot's east side
next to the tiles' pins, and the row builder with the hub's row buffer,
the power rebalancer, the write-back and the output stage in the arm
among the SRAMs. The widest buses left in the channel into the arm are
the load stream and the new weights (128 bits each). Regions that held
each unit to the middle slot or the arm were tried and routed worse (the
runs record "Closure after the first full pass").

Placement density
-----------------

Global placement's target density is derived at each level from the
fill measured at the floorplan, in the global placement stage itself.
Its lower bound is the fill that the core reaches at the end, the
placed cells' share of the free rows u grown by the level's headroom g
for the clock tree, the repair and the hold buffers. A bin may be filled
to no more than the density that reaches the final fill at which the
tile routed clean in release 1.1 (68%) once the same headroom is added.
The density is the larger of the two:

   density = max(u (1 + g), 0.68 / (1 + g))

The headroom is the growth of the placed cell area from global placement
to the ECO stage in release 1.1: 6.5% in the tile (3,855 to 4,104 um2)
and 15% at the top (6,073 to 6,981 um2), where the hold buffers and the
port buffers weigh more. The first term guards the start. A tile whose
cells grow or shrink still places, since the density never falls below
what its cells need, which a fixed density of 0.65 did not guarantee
(GPL-0302 at a fill of 65.3%). The second term holds the local fill of
a cluster.

.. list-table:: Target density in release 1.2 (commit 7e555f0)
   :header-rows: 1

   * - Level
     - u at the floorplan
     - g
     - u (1 + g)
     - 0.68 / (1 + g)
     - Density
   * - ``qr_tile``
     - 59.19%
     - 6.5%
     - 0.630
     - 0.638
     - 0.6385
   * - ``pre_top``
     - 14.95%
     - 15%
     - 0.172
     - 0.591
     - 0.5913

The fill u here is the global placement stage's: the movable cells over
the rows less the taps, which gives 59.19% in the tile against the
floorplan check's 59.38% over the whole core.

At the top the cells fill only about 15% of the free rows, and the
second term sets the density, so the top's logic clusters around the
hub and the tiles' pins as in release 1.1. Spreading it at its own fill
instead (a density of 0.19, with the 1.1 floorplan) lengthened the wires
at global placement by 39% (909 mm against 654 mm), left 649 ps of setup
to repair at placement against 97 ps, and ended placement 31 ps worse.

Clock trees
-----------

The tile's tree is built from its ``clk`` port. Its insertion delay enters
the tile's Liberty views as the clock tree path, which the top's tree
builder balances against.

The top's tree starts at a root buffer (BUFx16f) placed in the middle of
the middle slot, so that it spreads from the hub to the eight tiles alike.
The wire from the ``clk`` port at the west edge to that buffer is common to
every sink. The SRAMs' clock pins stay on the net and are sinks of the
register tree, which the tree builder balances with the registers; none
is behind a clock gate. ``hclk`` gets a small tree of its own.

The first full pass took the SRAMs' pins off the net while the tree was
built and hung each on the nearest ungated leaf afterwards, or on a copy
of a leaf where none lay within 20 um. The copy beside SRAM 9 hung on a
118 um wire, and its clock arrived at 544 ps against 435 to 464 ps at the
tiles' registers, 109 ps of skew in flat timing against the 100 ps limit.

The SRAMs' inputs need no hold buffers of their own. Their launching
registers (load writer, write-back, row builder and output unit) hang on
the same tree, and every path into an SRAM passes at least one gate or
buffer after the register's clock-to-output delay. In release 1.2
(7e555f0) none of the top's 1,263 hold buffers drives an SRAM pin, directly
or through other buffers (``scripts/hold_buffers.py``), as in release 1.1,
where the 50 ps that the SRAM asks was met with +11.9 ps to spare at FF
(+32.2 ps in release 1.0.1). At the 559.44 um outline, with 10 ps of
hold margin, an SRAM input was the top's worst hold end at sign-off
(+1.9 ps at FF), and the top's margin went to 16 ps (Constraints chapter,
section The tile's clock and margins). In release 1.2 the worst hold end
at FF is a register of the power rebalancer (+14.3 ps). The setup
figures below are release 1.1's and were not measured again. At SS the SRAMs' clocks arrive at 539 to
545 ps, and the register that launches the worst write path at 548 ps.
The worst read path, from an SRAM's clock through its 218 ps access to
the output unit's capture register, has +352.1 ps of setup, and the
worst SRAM input +192.5 ps. Each picosecond by which an SRAM's clock were
pulled ahead of its launching registers would add one to the read paths'
setup and to the inputs' hold, and take one from the inputs' setup. No
such offset is built, since the inputs meet hold without it.

Behind the tree the constraints are read again with the tree marked built,
so that each port's budget follows the mean clock arrival at the
registers.

Clock routing rule
------------------

Every net of the ``clk`` and ``hclk`` trees above the leaves is routed
on the non-default rule ``clock_tree``, which doubles the spacing on the
clock layers (M4 to M6 in the tile, M4 to M7 at the top) and keeps each
layer's own width. Below the clock layers, where the nets reach their
pins, the rule keeps the default spacing.

A net lies above the leaves when it drives a cell of the tree: a
buffer, an inverter or a clock gate. Among these are the net from each
clock port, the top's root net and every clock gate output that feeds a
subtree. Every other clock net is a leaf and drives only sinks:
registers, SRAM clock pins and, at the top, the tiles' clock pins. The
route stage finds both sets on the database, from each clock's port
down (``flow/clock_nets.tcl``), and gives the rule after the tree and
its repairs, just before global routing, because repair after the tree
can stop on clock nets that carry a rule (ODB-0445, and GRT-0183 on a
clock net). The rule replaces the tree builder's own, which doubled the
spacing on every layer. That rule reached only 30 of the tile's 185
nets above the leaves, and at the top its double spacing on M1 to M3
crowded the hub, where the first global route overflowed in 241 gcells
against 20 with ``clock_tree``. The repairs of the routed stages keep
the rule, and the ECO stage's databases still have it on every net
above the leaves.

.. list-table:: Clock nets of release 1.3's trees (runs record "Clock routing rule")
   :header-rows: 1

   * - Level
     - Above the leaves
     - Leaves
     - Sinks
   * - ``qr_tile``
     - 185
     - 338
     - 4,426
   * - ``pre_top``
     - 532
     - 925
     - 9,783

The width stays single, since double width made the wires overlap more
of the wires that cross them. At the top that raised the coupling of
the nets above the leaves by 60%, and the mean insertion delay by 6 ps
(runs record "Clock routing rule").

The leaves stay on the default rule. In the tile global routing has no
overflow, and at the top it overflows only in the hub along the middle
slot's east side, where the leaves of the hub's registers run. With
the rule on the leaves as well, the top's first global route overflowed
in 138 gcells there against 20 without it. Leaves carry 5 to 6% of
their capacitance as coupling, and with the rule their total
capacitance rose at both levels (by 57 fF in the tile and 54 fF at the
top), although their coupling fell (runs record "Clock routing rule").

``make clock-report-qr_tile`` and ``make clock-report-pre_top`` extract
a routed stage again (``CLOCK_STAGE``, by default ``8_eco``) and write
``logs/clock_report_STAGE.txt`` in the level's build folder. It holds
each clock's skew, the insertion delay and slew at its sinks, and the
total and coupling capacitance of the nets above the leaves and of the
leaves, with a line for each net.

Scan chains
-----------

The chains are stitched by place after the first global placement, and
ordered again once the tree is built. Each chain keeps its flops. They are
taken leaf by leaf, from the leaf whose clock arrives latest, and the next
leaf is the nearest one that the link can reach with its capture clock at
most 6 ps later at FF (``scan_order_skew``). That lateness counts the
capture's late arrival against the launch's early one, less the pessimism
that their common path gives back, with the constraints' 5% derates on
every stage of the tree. Where no leaf is within reach the least late one
follows. Within a leaf the flops go nearest first. A register-to-register
shift path has a clock-to-output delay of 34 to 45 ps at FF against a scan
input hold time of 4 to 9 ps and 8 ps of hold uncertainty, so a link with
6 ps of skew still keeps the hold margin.

Ordered by place alone, neighbours on a chain often hung on leaves of
different arrival, and the chains' links took 5,853 hold buffers at the
top and 1,787 in each tile. Ordered by leaf in release 1.1 (f4deda2), the
links take 88 hold buffers at the top and 68 in the tile. The top's shift
wire is 10% shorter (47.3 mm against 52.6 mm by the placement order), the
tile's 6% longer (12.9 mm against 12.2 mm), as the 5_cts stage's log
gives (runs record "Power recovery").

No chain may end on a synchronizer's first stage, since its output would
then also drive a scan output. Both orderings move the last flop that is
no first stage to the end of the chain. An earlier rule swapped the last
two flops, and in the first release run of 1.2 two first stages came
last together on chain 239, which sign-off's crossings check failed.

Spare cells
-----------

Both levels carry islands of spare cells for a later change of metal and
vias alone. Each island lies beside the unit whose logic it would extend,
so that the change's wires stay short: in the tile beside the control,
the boundary unit and the rotation unit, and at the top beside each unit
on the data path from the register port to the output stage. Every spare
cell is named ``spare_<island>_<kind>_<n>`` (``spare_control_nand2_3``),
so that a name query finds and counts them.

.. list-table:: Islands, at the tree stage of commit 72ebb69
   :header-rows: 1

   * - Level
     - Island
     - Unit
     - Clock
     - Lower left corner (um)
     - Cells
   * - ``qr_tile``
     - ``control``
     - ``u_control``
     - ``clk``
     - 64.3, 58.3
     - 45
   * - ``qr_tile``
     - ``boundary``
     - ``u_boundary``
     - ``clk``
     - 54.1, 28.4
     - 45
   * - ``qr_tile``
     - ``rotator``
     - ``u_rotator``
     - ``clk``
     - 26.4, 34.3
     - 45
   * - ``pre_top``
     - ``registers``
     - ``u_regs``
     - ``hclk``
     - 155.2, 141.8
     - 60
   * - ``pre_top``
     - ``crossing``
     - ``u_cdc``
     - ``clk``
     - 154.2, 126.9
     - 60
   * - ``pre_top``
     - ``sequencer``
     - ``u_seq``
     - ``clk``
     - 166.1, 176.0
     - 60
   * - ``pre_top``
     - ``feeder``
     - ``u_hub``
     - ``clk``
     - 320.4, 67.5
     - 60
   * - ``pre_top``
     - ``target``
     - ``u_rowbuild``
     - ``clk``
     - 370.4, 47.0
     - 60
   * - ``pre_top``
     - ``rebalancer``
     - ``u_power``
     - ``clk``
     - 316.3, 86.1
     - 60
   * - ``pre_top``
     - ``output``
     - ``u_out``
     - ``clk``
     - 431.2, 27.8
     - 60

The mix of an island follows from a small register change: a field of
four bits with its write enable, its read-back and an interrupt term.
That takes four flops and a clock gate for the enable, a few NAND and NOR
gates with inverters to decode the write, one 2:1 multiplexer a bit on
the read path, and AOI and OAI gates to set, clear and mask the interrupt,
with buffers for the wires that the change lengthens. The library has no
2:1 multiplexer, so an AO22 with an inverter on the select stands for
one. A top island holds six flops, for the field and two status or
interrupt bits, and more of each gate, since a change at the top reaches
further.

.. list-table:: Cells of one island
   :header-rows: 1

   * - Cell
     - Tile
     - Top
     - Use in a change
   * - ``SDFHx1_ASAP7_75t_R``
     - 4
     - 6
     - register bits
   * - ``ICGx1_ASAP7_75t_R``
     - 1
     - 1
     - the register's enable
   * - ``NAND2x1_ASAP7_75t_R``
     - 8
     - 10
     - write decode
   * - ``NOR2x1_ASAP7_75t_R``
     - 6
     - 8
     - write decode, interrupt merge
   * - ``INVx1_ASAP7_75t_R``
     - 8
     - 10
     - selects and polarity
   * - ``AO22x1_ASAP7_75t_R``
     - 4
     - 6
     - read multiplexer, one a bit
   * - ``AOI21x1_ASAP7_75t_R``
     - 3
     - 4
     - interrupt set and clear
   * - ``OAI21x1_ASAP7_75t_R``
     - 3
     - 4
     - interrupt mask
   * - ``AOI22x1_ASAP7_75t_R``
     - 2
     - 3
     - read-back merge
   * - ``BUFx2_ASAP7_75t_R``
     - 4
     - 6
     - longer wires, hold
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 1
     - the island's low inputs
   * - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - 1
     - a high input for the change
   * - total
     - 45
     - 60
     -

Every input of the gates is tied to the island's own TIELO cell, and every
output is open. One tie cell serves the whole island (87 pins in the tile,
119 at the top), since one a pin would take the tile's room. The tie nets
are ``dont_touch``, or repair would split them. The flops are the scan
flop of the flow with their data input on the tie net, their scan enable
on ``scan_en`` and their clock on the island's clock gate. The gate's
enable is on the tie net and its test enable on ``scan_en``, so the flops
hold in function and shift with the rest of the chain in test. A change
then moves only each flop's data input and the gate's enable onto new
nets. Before the tree is built the gate's clock is the level's clock port
(``hclk`` for the register port's island, ``clk`` elsewhere), and the tree
builder hangs it on an ungated leaf of its own.

The gates, buffers, tie cells and clock gates are ``dont_touch``. The flops
are not, since a ``dont_touch`` flop stops the tree builder (ODB-0370).
A ``dont_touch`` clock gate does not, but the top's root buffer step, which
moves every load of the ``clk`` port onto the root buffer's net, lifts the
flag while it moves the gate's clock pin.

The enable of each spare clock gate is the output of the island's first
spare flop, whose data input is tied high, so the gate closes itself at the
first edge after power-up and after every shift. A tie on the enable would
hold the gate closed as well, but the timer then takes the gate's output as
constant even in shift, where the test enable is high, and leaves the
spare flops and the next link of their chain untimed in both modes. A later
change moves the enable to its own logic by metal and vias. The layout
stages also hold the spare gates' test enables at 1 by case analysis, as in
shift, so that the flops and their chain links are timed and repaired like
the others.

Sign-off compares the routed netlist with the netlist written after the
first global placement, which already holds the spare islands and the
stitched chains with ``scan_en`` held low. The synthesized netlist has no
spare flops to pair with. That netlist is proved equal to the RTL by the
tile's own equivalence check.

The spares are made at the floorplan, after the scan swap, so that they
count in the starting utilization and the tile's die is sized with them.
Unconnected, they would drift through global placement. After the first
global placement each island goes into a window of twice its area, with a
site between cells, and the window is chosen among points within
``spare_reach`` of the centre of the unit's cells (12 um in the tile, 30 um
at the top) by the least placed cell area in it plus its distance as a
share of the reach. Windows over a macro, its halo or a blockage, or
without whole rows, are skipped. At the top the tiles count as macros
with a halo of 11.88 um, the widest channel, since the channels' tracks
lead to the tiles' pins. The first layout put two islands where the
channels north and east of the middle slot cross, at the tiles' pin
corners. A placed island is a keep-out for the next, which would otherwise
fill the first one's free sites. The cells are put in the window's rows
clear of the taps and locked, so that the timed placement, legalization
and every later stage leave them in place, and the scan stitch sees the
flops where they stay.

The spares are counted apart from the logic, whose placed-cell target
leaves them out:

.. list-table:: Spare share, commit 72ebb69
   :header-rows: 1

   * - Level
     - Stage
     - Placed cells without spares
     - Spares
     - Share
   * - ``qr_tile``
     - placement
     - 26,139
     - 135
     - 0.51%
   * - ``qr_tile``
     - clock tree
     - 26,894
     - 135
     - 0.50%
   * - ``pre_top``
     - placement
     - 40,542
     - 420
     - 1.03%
   * - ``pre_top``
     - clock tree
     - 42,339
     - 420
     - 0.98%

The spare flops join the chains of their clock at the stitch. The tile's
24 chains then hold 4,438 flops, at most 185 a chain, and the top's own 40
chains on ``clk`` and 8 on ``hclk`` at most 216 and 157. Both levels'
chains shift in ``make check-scan-qr_tile`` and ``check-scan-pre_top``. The
spare flops reach no output with ``scan_en`` low, and the tile's netlist
after global placement is still proved equal to the RTL. The tile with its
spares routes without violations and keeps +55.4 ps of setup and +10.4 ps
of hold at the ECO stage, against +53.9 ps and +10.1 ps in release 1.3.
The top's tree stage inserts 809 hold buffers and keeps +9.7 ps of setup,
against 797 and +3.9 ps for the same netlist without spares. Hold
buffers sit on 3 of the 50 nets at the spare flops' scan inputs and
outputs, and the rest of the difference moves with the placement.

The floorplan check (``scripts/check_floorplan.tcl``) counts the spares by
island and kind and gives the placed cells without them. It fails a level
whose islands differ from the mix, whose island spreads beyond a 10 um
square, or whose island lies further than ``spare_reach`` from the centre of
its unit's cells (``make check-spare-fault``).

Revision tie pairs
~~~~~~~~~~~~~~~~~~

The ID register's low byte, the revision, comes from eight pairs of tie
cells in the register port (``u_regs.g_revision[N].u_bit.u_high``, a
TIEHIx1, and ``u_bit.u_low``, a TIELOx1). One cell of each pair drives the
read multiplexer and the other is unused, so a change of metal and vias
alone can move the bit from one to the other. Both cells are ``dont_touch``
in layout as in synthesis. After the first global placement the pairs go
into a column beside the read multiplexer's inputs that they drive, one
pair a row with a site between its two cells, and are locked like the
islands. The floorplan check fails a pair whose cells are not in one row
at most one site apart.

Timing repair
-------------

Repair runs at the slow corner for setup and at both the slow and the
fast corner for hold. The tile keeps 40 ps of setup and 16 ps of hold in
hand, for what it loses in flat timing under the top's clock, and the top
16 ps of hold (the constraints chapter derives both). Hold repair mends
only the ends that miss the margin. The layout tool's repair also pads, by
default, every end that meets the margin narrowly, up to about 12 ps,
whichever margin is asked. At the top that padding came to over a thousand
buffers at each of the tree, global-route and ECO stages. ``scan_en`` is left
free during repair, so that the chains' shift paths get hold repair too,
and held at 0 for every report. Every input gets a port buffer at its
pin at placement. ``buffer_ports`` skips an input whose net already
drives a buffer, and the timed global placement had left rebuffers on 51
of the top's inputs, up to 90 um from the pins. Those ports now get a
buffer of their own by ``insert_buffer``. The port buffers and the port
nets are ``dont_touch`` from then on. A setup repair once took a port
buffer out, and hold repair had put buffers on port nets ahead of the
port buffer. With a long port net the timing model of the level holds
the wire as one lumped pin load, and read input hold up to 8.2 ps better
than the netlist (runs record "Hand-off model at long input nets"). The
ECO stage first evens out the top's routed clock tree for 40 ps of slew at
SS and then repairs on extracted parasitics with the level's margins (at
least 5 ps), rerouting what it touched.

At global route, ``repair_design`` keeps a tenth of each slew limit in
hand. Without it one routed net of the top, 80 um from an inverter, came
out at 324 ps of slew at SS against the limit of 320 ps.

The router's repair would also buffer nets into or over the tiles for
sharper edges against crosstalk, which no limit asks for. In the first
pass that came to 15,960 buffers on 14,925 nets of the top at global
route, and it crowded the channel into the arm; it is turned off for both
levels at global placement. Most of the hold buffers that remain pad
short register-to-register paths whose launch and capture clocks part
high in the top's tree, behind different clock gates, where the 5% derates
on the branches that are not shared outweigh the path.

Views
-----

Each level's LEF abstract and its Liberty views of ``func`` and
``shift`` at SS, TT and FF are written from the ECO stage's database and
parasitics, one mode and corner a session, from that mode's SDC without
its ``set_driving_cell`` lines. The top's ``shift`` views take the tile's.
With several corners in one session every view would take the slow
corner's clock-to-output, and a driving cell on the clock port would enter
every arc. Each session also records the mean clock arrival at the
level's registers. ``make handoff`` collects the GDS, LEF, Liberty,
netlist and SPEF of both levels under ``build/handoff``, together with
an SDC for each mode and corner in which the port budgets hold that
arrival (Integration chapter, section Port budgets and the models).

Metal-only ECO
--------------

Release 1.5 adds bit 2 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` (Interface
chapter, section Interrupts) and revision 2 by a change of metal and vias
alone on the routed top of release 1.4. Release 1.4's RTL, testbench,
constraints and scripts are left as they are, so ``make`` builds its
routed top (``build/pre_top/8_eco``) as the start. The RTL and testbench
changes are patches in ``eco/``, applied to a copy of the tree under
``build/pre_top_eco/src``. Release 1.3's functional ECO, which added cells,
builds from its own release.

The new logic is made of release 1.4's spare cells (section Spare cells)
and the revision's tie pairs. The stage's table (``flow/irq_eco.tcl``)
gives each new cell its kind, its island and the nets of its pins.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Island
   * - ``IRQ_STATUS`` bit 2, set by the event, cleared by a write of 1 and
       by ``hresetn``
     - SDFH, INV, NAND2, AOI21, NOR2
     - register port
   * - ``IRQ_ENABLE`` bit 2
     - SDFH, 2 INV, AOI22, NOR2
     - register port
   * - ``irq`` with bit 2
     - AO22
     - register port
   * - bit 2 in the read data of ``IRQ_STATUS`` and ``IRQ_ENABLE``
     - NAND2, INV, AOI22, NOR2, AO22
     - register port
   * - the run's flag that any port was scaled
     - SDFH, INV, AO22
     - sequencer
   * - the event, DONE of a START with the flag set
     - NAND2, NOR2
     - sequencer

The flag takes the data and clear of the rebalancer's last scaled-port
register, and the event the crossing unit's DONE and command kind. The
sequencer's island lies 12 um from the command kind's register and 54 um
from the rebalancer's clock gate, while the rebalancer's own island lies
140 um from the scaled-port registers, so the sequencer's island takes the
flag. Each spare flop keeps its scan chain and its place on its island's
clock gate. The island's gate takes the enable of the gate that clocks the
same register in the RTL (``u_regs.u_irq_gate`` and
``u_power.u_scaled_gate``), so the new registers see the same edges, and
the island's unused flops, whose data are tied, are clocked with them.
Bit 0 of the revision moves to its TIELO and bit 1 to its TIEHI, and the
other cell of each pair takes the open net.

Release 1.6 takes the cycle counters and ``SCALED`` into the register port
only in the cycle in which DONE is set (Interface chapter, section Register
map), by a second change of metal and vias on release 1.5's routed top
(``build/pre_top_eco/9_irq``), in the stage ``flow/count_eco.tcl``
(``10_count``). The enable of the counters' clock gate
(``u_cdc.u_count_gate``) becomes ``(done & hresetn) | core_reset`` in
place of the synchronized acknowledge or the core's reset. One spare OAI21
of the sequencer's island, 6 um from the gate, forms it from nets that
release 1.5 already carries: DONE inverted, ``hresetn`` inverted and the
inverted output of the core reset's synchronizer. The gate's old enable
net keeps its two other loads.

Each stage reads its start with its parasitics and resolves every net of
the table before any pin moves. A net named in the table must still have
the driver that the table gives, since the names are those of release
1.4's synthesis, which ``make`` repeats exactly. The spares and their
ties are ``dont_touch``, so the flag is lifted around the moves and set
again. Every net whose pins changed is routed again: 45 in release 1.5,
two of which (the ties' open outputs) carry no wire, and 6 in release 1.6,
the island's tie net among them. Every other routed net is
marked special while the router runs, since the detailed router takes a
special net's wires as fixed, and without that it lays neighbours and
clock trunks again (Design review chapter, DR-15). The stage then
requires every held net's wiring to equal the start's shape by shape, no
cell to be added, removed, moved or resized, and no design rule violation
over the whole top by the router's own check. Fillers and taps are left
as they are. The stage ends with extraction and timing reports of the
changed paths; it repairs nothing, and if a spare of a kind is missing in
an island it stops and names what is missing.

Equivalence compares the changed layout with the patched RTL synthesized
again. A spare flop that the changes leave unused has no partner there,
and sign-off's equivalence leaves such a flop undecided (three of them on
release 1.4's layout), so ``scripts/eco_reference.py`` adds the unused
spares to that netlist with the layout's names. A pin whose net reaches
the design takes the reference's net at a register, clock gate or block
pin of the same name, and a clock or scan enable the port behind its
buffer tree.

Crosstalk
---------

Sign-off grounds each coupling capacitance at its own value, so the delay
that a switching neighbour adds or takes away is not timed there. The
project's coupling check bounds it on the routed levels (Integration
chapter, section Crosstalk). The layout answers the bound in three ways.

* Every clock net above the leaves is routed at twice the spacing on the
  clock layers (section Clock routing rule).
* At the top, every data net whose pins lie more than 80 um apart, and
  every net that an input port's buffer drives, is routed at twice the
  spacing on M4 to M7 (``data_spacing``, set in ``flow/route.tcl`` just
  after the clock rule). Most of a long net's capacitance is to its
  neighbours: on release 1.3's layout 46 to 81% on the nets of the worst
  paths. Chain links, which feed scan inputs alone, are left out, since
  two of them were routed round the spaced nets into 455 to 475 ps of
  slew. In the release build of release 1.4 (c4681b2) the rule took
  2,647 nets.
* The top's ECO stage repairs twice under the bound itself. It extracts,
  reads the SPEF with every coupling capacitance doubled for late paths
  and dropped for early ones, repairs setup and then hold, and routes
  again what the repair touched. Hold repair there stops at 1,950 hold
  buffers, below the top's limit of 2,000. The tile's hold margin covers
  part of what its input paths lose under the bound (Constraints chapter,
  section The tile's clock and margins).

The repair reads the layout tool's own extraction, which gives less
coupling than sign-off's OpenROAD extraction. On the release build
the top met the bound to -5.3 ps of setup and -30.0 ps of hold on its own
extraction, and the tile passed, while on sign-off's the misses are
those of the pending list (runs record "Timing with coupling"). The
router's noise repair stays off at both levels: the global-placement hook
(``tools/hooks/3_global_place.tcl``) sets ``set_signoff_parts
-noise_cures 0``, since at the top it added 15,960 buffers (Timing repair
above). The SPEF handed over holds the coupling capacitances for a chip
flow that analyses crosstalk with timing windows.
