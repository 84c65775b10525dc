Integration
===========

The engine (``pre_top``) is handed to the chip as a hard block with eight
hardened QR tiles (``qr_tile``) and ten ``fakeram_256x128`` SRAMs inside
it. ``make handoff`` writes the views of both levels under
``build/handoff/pre_top`` and ``build/handoff/qr_tile``, and
``make check-handoff`` loads them as the chip's tools would. The tile's
views are handed because the engine's netlist instantiates the tile.

Figures in this chapter come from the signed-off run of release 1.3
(runs record "Releases", section Release 1.3), whose views ``make handoff``
wrote with the rules described here, or from the files named with them,
unless they name release 1.4 or 1.5. Release 1.4 rebuilt both levels, and its
figures stand in the sections Crosstalk and Changes from release 1.3 and
in the runs record (section Release 1.4). Release 1.5 changes the
engine's metal alone, and its figures stand in the section Changes from
release 1.4. The rules that write and check the views are the same in
every release, and the load check passed on release 1.5's views (95
checks). A figure that was not measured again names the release that
gave it.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pre_top.gds``
     - layout, the tile's and the kit's cells merged in; the SRAMs keep
       their LEF outline on the boundary layer (100/0), since the kit has
       no layout for them
   * - ``pre_top.lef``
     - abstract with the L outline, signal pins and the supply pins at the
       bump sites
   * - ``asap7_tech_1x_201209_overlap.lef``
     - the kit's technology LEF with its OVERLAP layer enabled, which
       ``pre_top.lef`` needs
   * - ``pre_top_SS.lib``, ``pre_top_TT.lib``, ``pre_top_FF.lib``
     - timing models of ``func``, one corner each
   * - ``pre_top_shift_SS.lib``, ``pre_top_shift_TT.lib``,
       ``pre_top_shift_FF.lib``
     - timing models of ``shift``, one corner each
   * - ``pre_top.v``
     - netlist of the ECO stage, with the tile and the SRAM as cells
   * - ``pre_top_nominal.spef``
     - parasitics of the ECO stage
   * - ``pre_top_func_SS.sdc`` to ``pre_top_shift_FF.sdc``
     - the engine's constraints, one file for each mode and corner, with
       the port budgets resolved for that corner
   * - ``qr_tile.*``
     - the same views of the tile, without a technology LEF of its own

The layout has one extraction, made with the kit's only RC model, so one
SPEF is handed and it is named ``nominal``. It holds for all three
corners. The sign-off run extracts again and writes the same file under
each corner's name. The hand-off rule takes per-corner files from the
sign-off run only when they differ and are newer than the ECO database.

The handed SPEF is the layout tool's own extraction, and sign-off extracts
with OpenROAD's extractor and the kit's via resistances, both from the
kit's ``rcx_patterns.rules``. The two extractions give different clock
arrivals. Timed in one session with the same database, libraries and SDC,
only the SPEF changed, the mean ``clk`` arrival at SS (midway between
early and late, over the engine's 8,580 registers) is 11.3 ps later with
sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Handed SPEF
     - Sign-off's extraction
     - Difference
   * - ``clk``, SS
     - 477.6 ps
     - 488.8 ps
     - +11.3 ps
   * - ``clk``, FF
     - 289.4 ps
     - 298.9 ps
     - +9.5 ps
   * - ``hclk``, SS
     - 216.2 ps
     - 220.6 ps
     - +4.4 ps

The handed figures are those of the views rule, and the session with the
handed SPEF reproduces them to 0.01 ps. Sign-off's are its own (``sink``
records of its timing run). The difference therefore lies in the
extraction alone. Sign-off's file gives the clock trunk more capacitance
(``clknet_0_clk`` 13.9 fF against 12.6 fF) and every clock net together
less (4.58 pF against 4.98 pF over 1,264 nets), so the trunk stages are
slower and the leaves faster. Each file is consistent with the views
written from it. The handed SPEF, models and budgets agree with each other
in the load check, and sign-off's figures agree with its own extraction.
The chip must time the engine with the handed SPEF together with the
handed models and SDC, never with sign-off's figures. The mend, views and
budgets taken from the same extraction as sign-off's, is open
(Open items).

Outline and notch
-----------------

The outline is a 559.44 by 279.72 um box less its north-east quarter
(279.72 by 139.86 um), which is left to the fronthaul packet engine. The
box follows from the tile's side (Layout chapter, section Top level).
``SIZE`` in the LEF is the bounding box, 559.44 by 279.72 um
(156,487 um2), with ``CLASS BLOCK`` and the origin at the lower left
corner. The L itself, three quarters of the box (117,365 um2), is given
as a polygon on the ``OVERLAP`` layer. Every obstruction covers the L
alone, as two rectangles (0, 0 to 559.44, 139.86 and 0, 139.86 to
279.72, 279.72), so nothing of the engine lies in the notch. The
obstructions reach from the implant layers to M9. The Pad layer is left
free because the engine draws nothing on it, so the chip's bumps can land
above the engine.

The kit's technology LEF has its ``OVERLAP`` layer commented out. A tool
that reads ``pre_top.lef`` on that file drops the polygon with a warning
(undefined layer) and sees the bounding box. The chip's technology LEF
must therefore define a layer of type ``OVERLAP`` named ``OVERLAP``, as
the copy in the hand-off does.

``scripts/handoff_lef.py`` writes the LEF from the layout's own abstract.
It takes the outline from the routed DEF, checks every signal pin against
the pin that the floorplan placed (layer and shape), and rebuilds the
obstructions and the supply pins. It also checks the tile's LEF, which
needs no change: an 83.16 um square, 216 signal pins as placed on M4
(102) and M5 (114), and VDD and VSS on M6.

Pins
----

Every signal pin lies on an outer edge, and none lies on the two notch
edges. The table counts the 745 signal pins of the hand-off LEF of the
release run. Spans are those of the pin centres, in um from the lower
left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Pins
     - Count
     - M4
     - M5
     - M6
     - M7
   * - west
     - y 87.7 to 98.3 (lower channel mouth)
     - ``clk``, ``rst_n``, ``ld_valid``, ``ld_data``, ``ld_ready``
     - 132
     - 77
     -
     - 55
     -
   * - west
     - y 181.5 to 192.2 (upper channel mouth)
     - ``hclk``, ``hresetn``, ``ahb_*``, ``irq``
     - 97
     - 54
     -
     - 43
     -
   * - south
     - x 379.9 to 421.1
     - ``wo_valid``, ``wo_data``, ``wo_last``, ``wo_ready``
     - 35
     -
     - 23
     -
     - 12
   * - south
     - x 51.4 to 228.3
     - ``scan_in``, ``scan_out`` of tiles 0 to 2 (chains 0 to 71)
     - 144
     -
     - 96
     -
     - 48
   * - north
     - x 0.7 to 278.9
     - ``scan_in``, ``scan_out`` of tiles 3 to 7 (chains 72 to 191) and
       chains 232 to 239
     - 256
     -
     - 159
     -
     - 97
   * - east
     - y 0.7 to 139.1
     - ``scan_in``, ``scan_out`` of chains 192 to 231, ``scan_en``
     - 81
     - 50
     -
     - 31
     -

Horizontal pins are on M4 and M6 and vertical pins on M5 and M7, placed
with a spacing of at least two tracks. Each pin is a single rectangle on
the edge (M4 0.084 by 0.024 um, for example). The floorplan that places
them is described in the Layout chapter, section Top level.

Power
-----

The engine has one supply, VDD and VSS. Its top grid is a mesh of M8
(horizontal) and M9 (vertical) straps, 1.6 um wide at a 20 um pitch, VSS
at 2.28 um from the origin and VDD 10 um further. The M9 straps run from
1.07 um to 278.65 um in the west half and to 138.86 um under the arm. The
mesh feeds the M7 straps, the tiles' M6 supply pins and the SRAMs' M4
pins through the grid described in the Layout chapter.

The bump map of the chip is not known yet. The engine assumes one VDD and
one VSS site every 50 um under a 16 um pad, on a lattice centred on the
bounding box: columns from 29.72 um in from the west edge to 29.72 um in
from the east edge, VDD rows from 14.86 um above the south edge, and VSS
25 um north of VDD. Only pads wholly inside the outline are taken.
``signoff/pre_top.bumps.toml`` lists the feed points of the M9 straps
under those pads. The LEF states each site as a supply pin where the pad
meets the mesh: the M9 strap under the pad (1.6 by 16 um) and the M8 strap
of the same net where it crosses it. That crossing is 1.6 by 1.6 um, or
1.6 by 0.58 um in the VDD rows at 64.86, 164.86 and 264.86 um, where the
pad's north edge cuts the strap.

.. list-table::
   :header-rows: 1

   * - Net
     - Sites
     - Rows of pad centres (y)
     - Pin shapes
   * - VDD
     - 48
     - 14.86, 64.86, 114.86, 164.86, 214.86, 264.86 um (three rows under
       the arm)
     - 48 on M9, 48 on M8
   * - VSS
     - 37
     - 39.86, 89.86, 139.86, 189.86, 239.86 um (two rows under the arm)
     - 37 on M9, 37 on M8

The chip must connect every site, or the drop figures below do not hold.
The rest of each strap is metal of the engine, covered by the M8 and M9
obstructions.

The static drop limit of 3% of the supply is shared between the levels:
0.75% inside a tile and 2.25% from the bumps to the tile's pins and the
top's cells. The release run measured 0.19% on VDD and 0.18% on VSS in
the tile and, with feeds at the sites above (432 points on VDD and 333
on VSS), 1.29% on VDD and 1.66% on VSS at the top, both at a clock
buffer in the arm by the notch edge. The drop of the chip's own bumps and
redistribution layer is outside these figures.

Clocks
------

``clk`` (1.0 GHz) runs the core and ``hclk`` (500 MHz) the register port.
The two clocks are asynchronous. Each enters at its west pin and is
distributed by the engine's own trees. The tree of ``clk`` starts at a
root buffer in the middle of the tile ring and reaches the tiles, whose
own trees follow, and the SRAMs. The chip sees the engine's clock pins as
ends of its tree. It balances them against the chip registers that
exchange data with the engine, which must see their clock edge at the
engine's mean register arrival after the edge at the engine's pin.

The mean arrival below is taken over the engine's own registers, blocks
left out, with the ECO database, its SPEF, and the drivers and derates of
the SDC, one corner a session (the views rule, files
``pre_top_func_SS.arrival`` and so on in each level's views folder; the
handed SDC files repeat them in a comment). ``shift`` gives the same
figures. The Liberty models carry the insertion
as the clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path``
tables.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Mean arrival, early and late
     - Model insertion, min and max (rise, over the table's input slews)
   * - ``clk``, SS
     - 8,580
     - 441.6 ps, 513.6 ps
     - 421.0 to 458.9 ps, 511.9 to 549.7 ps
   * - ``clk``, FF
     - 8,580
     - 268.8 ps, 310.0 ps
     - 256.9 to 275.0 ps, 309.5 to 327.4 ps
   * - ``hclk``, SS
     - 1,249
     - 196.7 ps, 235.7 ps
     - 194.4 to 232.0 ps, 225.9 to 263.3 ps
   * - ``hclk``, FF
     - 1,249
     - 118.6 ps, 139.4 ps
     - 117.9 to 136.0 ps, 135.7 to 153.7 ps

The model's insertion tables are read from the handed Liberty files of
the release run (rise tables of the clock pins). Their late ends rose by
about 20 ps on ``clk`` and 11 ps on ``hclk`` against release 1.2, while
the means moved by less than 2 ps: the ECO's 32 flags on ``clk`` and its
32 capture registers on ``hclk`` are now the latest sinks of their trees
(Clocks, below, and the runs record "The SCALED register ECO").

Skew inside the engine is the engine's concern. Across the top and its
eight tiles, flat timing of the release run gives 69.0 ps of ``clk``
skew at SS and 44.1 ps at FF, against a limit of 100 ps. At SS it runs
from 453.8 ps at a tile's register to 522.9 ps at one of the power
rebalancer's new flags (``u_power.run_scaled[20]``); in release 1.2 it
was 56.7 ps, to 508.6 ps at a register of the top's hub. The skew between
the 295 registers that sit behind the engine's ``clk`` ports is 19.5 ps
at SS (sign-off, limit 50 ps). The SS
model gives ``clk`` a ``minimum_period`` of 968.9 ps, 31.1 ps inside the
1,000 ps period.

Resets
------

``rst_n`` resets the core and ``hresetn`` the register port. Each is
active low and synchronous to its own clock, and is registered at the
pin. Each must be held low for at least 16 cycles of its clock with the
clock running. Both may be asserted together or alone, at any time. Their
effect on the ports and registers is given in the Interface chapter,
section Resets. ``rst_n`` has a budget of 500 ps and ``hresetn`` one of
1,000 ps, like the data ports. The chip's reset synchronizers must drive
them from a register on the same clock.

Scan
----

The engine has 240 chains, each from ``scan_in[n]`` to ``scan_out[n]``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Inside
     - Longest
   * - 0 to 191
     - ``clk``
     - tile t holds chains 24t to 24t+23
     - 185 flops
   * - 192 to 231
     - ``clk``
     - the top's core logic
     - 246 flops (chain 201)
   * - 232 to 239
     - ``hclk``
     - the register port
     - 185 flops (chain 239)

Every chain shifts in the scan shift simulation of the final netlists
(``make check-scan-qr_tile check-scan-pre_top``, 45,237 flops). In
``shift`` mode ``scan_en`` is held high, which also opens every clock
gate, and both clocks run at 10 ns. Every scan port then has a budget of
4,000 ps. ``scan_en`` is a static control and is set by case analysis in
every SDC file, so it has no timing arc in the models. It must be
settled before the first shift edge and held until the last. In
``func`` it must be low.

Port budgets and the models
---------------------------

The port budgets are derived in the Constraints chapter, section
Top-level ports. Each counts from the mean clock arrival at the engine's
registers, not from the edge at the clock pin. The project's SDC files
express this with ``at_mean_arrival``, a procedure of the sign-off
command, which a chip flow does not have. The handed files are therefore
written by the hand-off rule (``scripts/handoff_sdc.py``), one for each
mode and corner, from the project's files and the mean arrivals of that
corner. Each budget is resolved against the port's own clock: the
external delay of an input is its budget plus the late mean arrival for
``-max`` and plus the early mean for ``-min``. An output's is its budget
less the early mean for ``-max`` and less the late mean for ``-min``. A
virtual clock with the mean arrival as its source latency times the same.
Resolved this way, every exception between ``clk`` and ``hclk`` still
names the real clocks. For example, at SS the load stream's
``-max 450`` becomes ``set_input_delay -clock clk -max 963.6``. The
handed files need nothing but an SDC reader. They differ between
corners only in these numbers, so the chip picks the file of the corner
it times.

Sign-off resolves ``at_mean_arrival`` to the register nearest the mean,
and the handed files use the mean of all the engine's own registers. In release 1.0.1, at
SS and FF, the register that sign-off chose for each clock lay within
1.2 ps of the handed means (its early and late arrival in the handed
netlist with its SPEF). That was not measured again for releases 1.1 to
1.3. The arrivals are taken with the SDC's drivers on the ports. With an
ideal edge at the clock port, as the models are written, the top's
registers saw ``clk`` 12 to 15 ps early at SS in release 1.0.1, which was
not measured again either.

The Liberty models were written from the ECO database and its parasitics
with the SDC of their mode, one mode and corner a session. Their setup
and hold arcs and their clock-to-output arcs include the clock insertion
to the registers at the ports, so that the chip times the engine from its
clock pin alone. The setup and hold arcs also include the on-chip
variation derates of the SDC (5%, 10% on the SRAM).

The clock-to-output arcs carry no derate. Their derate is counted once,
at the chip, where the cell derate of the chip's constraints reaches the
model's instance. The handed SDC's ``set_timing_derate -cell_delay`` lines
(0.95 early, 1.05 late) have no object, so they reach the model's cell in
the load check, and a chip SDC written the same way does the same. The
chip must therefore neither exempt the model's instance from its cell
derate, which counts it zero times, nor give the instance or its Liberty
cell a derate on top of the design's, which counts it twice. The views
must never be written with the derate inside the arcs either. Counted
twice, hold at ``wo_data[1]`` at FF falls from +6.6 ps to -9.5 ps (the
fault of The load check). The load check measures it on every arc:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs
     - Derate reaching the model's cell, late and early
     - Arrival without derates, model less netlist
   * - SS
     - 620
     - x1.0500, x0.9500
     - -0.7 to +1.1 ps
   * - FF
     - 620
     - x1.0500, x0.9500
     - -0.4 to +0.9 ps

The figures come from the load check of runs record "Hand-off items of
release 1.4" on release 1.3's views, and are the same in both modes. The
slowest arc at SS (``ahb_hrdata[27]``) takes 1,092.4 ps without the derate
and 1,147.0 ps with it.

Every data port of the engine drives or is driven by a port buffer at its pin
(Layout chapter, section Timing repair), so that no model holds a long wire
as a lumped pin load. In release 1.0, before that, 51 inputs of the top
had their first cell up to 90 um inside, and the model read their hold
up to 8.2 ps better than the netlist (runs record "Hand-off model at
long input nets").

Timed with the handed SDC, the models of the release run meet the
budgets in both modes at both corners, with no unconstrained endpoint:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func``, SS
     - +71.8 ps
     - +22.3 ps
   * - ``func``, FF
     - +237.7 ps
     - +6.6 ps
   * - ``shift``, SS
     - +5,014.1 ps
     - +22.3 ps
   * - ``shift``, FF
     - +5,471.6 ps
     - +6.6 ps

In release 1.2 they were +72.2 and +22.1 ps, +237.8 and +6.8 ps,
+5,224.5 and +22.1 ps, and +5,601.3 and +6.8 ps.

The load check
--------------

``make check-handoff`` starts from ``build/handoff`` and the kit alone
and prints one PASS or FAIL line for each check. It checks that every view
is present and that each Liberty view of either mode names its own mode
and corner and the kit's voltage and temperature for it. It reads the
technology LEF, the kit's cell LEFs and the SRAM's, and both levels'
LEFs, and checks each macro's class, outline and pins. For each mode at SS
and FF, it links the engine's netlist on the kit's libraries, the SRAM's
typical view and the tile's model of that mode, reads its SPEF and times
it with the handed SDC of that mode and corner as it is. It times the
engine's model of the mode in a wrapper of the same ports with the same
file, and compares the two port by port (input setup and hold, output
setup and hold). For each output it measures the model's clock-to-output
arc with the SDC's derates and without them. The arc must grow by exactly
the SDC's cell derate (within 0.05%), and without derates the model's
arrival must match the netlist's, also timed without derates, within the
tolerance below. It also compares each level's GDS with its LEF (top
cell, bounding box and die area, every pin label on its LEF shape, every
supply pin on GDS metal). Each part runs in a session of its own, and a
warning that the kit's own libraries do not give fails the part. The
last line is ``HANDOFF CHECK PASS`` or ``HANDOFF CHECK FAIL``.

The check times with the layout tool's timer. OpenSTA passes no clock
edge through a clock gate whose test enable is held at 1, as it is in
``shift``, and left 16,271 endpoints of the netlist untimed there in
release 1.0.1 (not counted again since). A chip flow that times ``shift``
on the netlist needs a timer that propagates the clock through the gates,
or must time ``shift`` on the models.

``make check-handoff-fault`` runs the check on a copy with four faults:
the ``wo_valid`` pin removed from the LEF, the FF model in place of the
SS one, a ``shift`` SDC at FF whose budgets have lost the clock arrival,
and an FF model of ``func`` whose clock-to-output tables are scaled by
0.95, as if the early derate had been written into them. It requires the
check to fail on each of them.

The model may read at most 5 ps better than the netlist at any port, and
at most 25 ps worse. On the top's own ports, setup and clock-to-output
agree within 3.8 ps at both corners of the first full pass (at most 2.5 ps
at SS), which is the error of reading the tables between their points,
and 5 ps covers that with some margin. A model that reads worse than the
netlist only costs the chip margin, so 25 ps bounds that side. Ports
whose worst path starts or ends in a tile are reported separately,
because their arcs pass through the tile's model as well. The views of
the release run give the following, as the model's slack less the
netlist's, from the worst pessimistic to the worst optimistic. The figures
are the same in both modes:

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - SS
     - FF
   * - the top's own, 231 inputs
     - setup, hold
     - -0.2 to +0.4 ps, -0.5 to +0.1 ps
     - -0.5 to +0.3 ps, -0.4 to +0.1 ps
   * - the top's own, 118 outputs
     - setup, hold
     - -1.1 to 0.0 ps, -0.7 to 0.0 ps
     - -0.9 to 0.0 ps, -0.4 to 0.0 ps
   * - through a tile, 192 inputs
     - setup, hold
     - 0.0 to +0.4 ps, -0.5 to 0.0 ps
     - 0.0 to +0.3 ps, -0.4 to 0.0 ps
   * - through a tile, 192 outputs
     - setup, hold
     - -1.1 to 0.0 ps, -0.4 to 0.0 ps
     - -0.7 to 0.0 ps, -0.3 to 0.0 ps

All 91 checks pass (95 with the derate checks, on the same views in runs
record "Hand-off items of release 1.4"). They cover the views of both modes and their
corners, both LEFs, the links (42,346 cells, none without a view), the
parasitics (9 drivers without parasitics, none with a load), the
netlist and the models meeting the budgets with no unconstrained
endpoint, and both GDS files against their LEFs. The netlist meets the
budgets at SS with +31.1 ps of setup and +22.9 ps of hold in ``func``,
and at FF with +237.5 ps and +6.6 ps (release 1.2: +31.1, +22.6,
+237.6 and +6.8 ps). Its parts run side by side; the check took 51 s in
the run of release 1.2 and was not timed in that of release 1.3.

Crosstalk
---------

The handed SPEF files hold the extraction's coupling capacitances, and
sign-off grounds each at its own value, as if every neighbour were quiet.
The coupling check (``make coupling-timing-qr_tile``,
``coupling-timing-pre_top`` and ``coupling-timing-flat``, part of
``make signoff``) bounds what a switching neighbour can do. It times the
tile, the engine on the tile's views and the flat engine with its tiles,
each from its sign-off SPEF, with every coupling capacitance at twice its
value on late paths and at none on early paths. Setup at SS then sees the
launch clock and the data slowed and the capture clock sped up, and hold
at FF the reverse; clock reconvergence pessimism removal credits the
common part of the two clock paths back, so that only the unshared
branches, whole tile trees among them, take opposite factors. Setup is
timed in ``func`` and hold in ``func`` and ``shift``. The check fails on
any negative slack, the broadcast and stall paths included, as well as on
an unconstrained endpoint or a loaded net without parasitics. It leaves
out timing windows, so every neighbour switches at the worst moment, and
glitches on quiet nets.

On the layout of release 1.4 (runs record "Timing with coupling", the
release run of c4681b2) only the tile's setup meets the bound. Slack in
ps, with the coupling once and under the bound:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS, once
     - Setup, bound
     - Hold at FF, once
     - Hold, bound
   * - ``qr_tile``
     - +69.3
     - +35.7
     - +15.4
     - -7.1
   * - ``pre_top`` on the tile's views
     - +27.1
     - -61.9
     - +15.1
     - -65.6
   * - flat, all
     - +27.1
     - -120.6
     - +15.1
     - -67.5
   * - flat, broadcast
     - +233.7
     - -15.0
     - +74.8
     - +28.8
   * - flat, stall
     - +318.3
     - +170.9
     - +134.7
     - +94.8

Hold in ``shift`` equals hold in ``func`` at every level. The layout
routes the clock nets above the leaves and the engine's long data nets at
double spacing and repairs the engine twice under the bound (Layout
chapter, section Crosstalk), which took the engine from -204.8 ps of
setup and -79.8 ps of hold in release 1.3. Setup still fails on the
tiles' output paths into the hub's registers, through INVx1 and INVx2
repeaters on long channel wires. Hold fails at the load-stream inputs,
where the repair stopped at the engine's hold-buffer limit, and on scan
links in the tile. The repair reads the layout tool's own extraction,
which gives 28% less coupling capacitance than sign-off's. This check replaces the geometry
survey of release 1.0.1 as the evidence on crosstalk.

Estimates
---------

The SRAM has only a typical view. The kit's file is read at every corner,
so the SS and FF models and every path through an SRAM rest on typical
SRAM timing with a 10% derate in place of corner data. This covers the
SRAM clock arrival in the skew figures, the paths from and to the SRAMs
inside the models, and the flat timing. The drop figures rest on the
activity of the sign-off bench.

Open items
----------

The release run signs off the tile and the ECO's top, and its flat
timing, the scan shift of both levels, both floorplan checks and the load
check pass. The load check fails on its faults as it must. The views
under ``build/handoff`` are those of this run. Open for the integrator:

* Hold at the engine's ports has +6.6 ps at FF in the handed budgets
  (``wo_data[1]``), in the netlist and in the models alike and in both
  modes (release 1.2: +6.8 ps). It is the smallest margin of any port at
  either corner (+22.9 ps at SS), and it is all the chip has in hand at
  those ports for clock error beyond the budgets of the Constraints
  chapter.
* Flat timing takes its port reference over the engine's own registers,
  as sign-off does, since release 1.4. On release 1.3's sign-off data
  its input hold agrees with sign-off's within 1.7 ps (below). Its output
  hold still reads lower than sign-off's. The two timers place the
  reference register's arrival differently in an output's hold
  requirement, and that was not traced further. The handed budgets,
  which count an output's hold from the late mean arrival, read lower
  still. The port figures of sign-off and of the handed budgets are the
  ones that hold, and flat timing is the check of the paths between the
  top and the tiles.

  .. list-table::
     :header-rows: 1

     * - Corner, ports
       - Flat timing, before
       - Flat timing
       - Sign-off
       - Handed budgets
     * - SS, inputs
       - +6.9 ps (``ld_data[32]``)
       - +22.0 ps (``ld_data[32]``)
       - +23.7 ps (``ld_data[32]``)
       - +22.9 ps (``ld_data[32]``)
     * - FF, inputs
       - +6.0 ps (``scan_in[227]``)
       - +15.9 ps (``scan_in[227]``)
       - +16.6 ps (``scan_in[227]``)
       - +17.0 ps (``ld_data[124]``)
     * - SS, outputs
       - not reported
       - +56.0 ps (``wo_data[5]``)
       - +105.8 ps (``wo_data[5]``)
       - +36.9 ps (``wo_data[1]``)
     * - FF, outputs
       - not reported
       - +28.2 ps (``wo_data[5]``)
       - +47.5 ps (``wo_data[1]``)
       - +6.6 ps (``wo_data[1]``)

* The handed SPEF and sign-off's extraction give mean ``clk`` arrivals
  11.3 ps apart at SS (Views). The views, budgets and SPEF must be taken
  from one extraction that matches sign-off's before they can agree with
  sign-off's figures. That needs a change of the layout's extraction, or
  of the views rule, and a new build of the views.
* Release 1.5 does not meet the coupling bound (section Crosstalk): setup
  misses by 61.9 ps at the engine and 125.7 ps flat, hold by 64.3 ps at
  the engine, 68.7 ps flat and 7.1 ps in the tile (release 1.4: 61.9 ps,
  120.6 ps, 65.6 ps, 67.5 ps and 7.1 ps). The router's noise
  repair is off at both levels. The chip flow's signal-integrity
  analysis, with timing windows, must clear those paths from the handed
  SPEF, and it must also judge glitches on quiet nets, which no check of
  the project times.
* The bump sites are assumed until the chip's bump map is known.
* The SRAM timing is typical only, so every path through an SRAM is an
  estimate.
* The kit has one extraction for all corners, so one SPEF is handed.
* The models' clock-to-output arcs carry no derate, and the chip's cell
  derate must reach the model's instance exactly once (Port budgets and
  the models).
* OpenSTA does not time the netlist in ``shift`` (The load check). The
  chip times ``shift`` on the models or with a timer that propagates the
  clock through gates held open by the test enable.
* Some figures were not measured again for releases 1.2 and 1.3 and
  name their release where they are given: the agreement of sign-off's reference
  registers with the handed means, the early arrival with an ideal edge
  at the clock port and the models' output slack under the SDC's derates
  (all release 1.0.1), the untimed endpoints of OpenSTA in ``shift``
  (release 1.0.1) and the long input nets (release 1.0).

Changes from release 1.5
------------------------

Release 1.6 writes the cycle counters and ``SCALED`` only in the cycle in
which DONE is set (Interface chapter, section Register map), by a change
of metal and vias alone on release 1.5's routed engine (Layout chapter,
section Metal-only ECO). After a reset of ``hclk`` whose first low edge
came up to about five ``hclk`` edges before a run's DONE, release 1.5 read
that run's figures although the run ended without DONE. Software that reads
the counters or ``SCALED`` after such a reset now gets those of the last
run that set DONE, and the next LOAD's DONE writes the unfinished run's.
The register map, the ID (0x50524532) and every port are release 1.5's,
so software cannot tell the two releases apart by the ID.
No cell is added, removed, moved or resized, one more spare is in use,
and 6 nets are routed again. The LEFs of both levels and the tile's
views are release 1.4's, byte for byte. The engine's netlist, SPEF, GDS,
Liberty views and SDC files are new, and their timing figures are
release 1.5's to the tenth of a picosecond (runs record "Releases",
section Release 1.6).

Changes from release 1.4
------------------------

Release 1.5 adds bit 2 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` and revision 2
(Interface chapter, sections Register map and Interrupts) by a change of
metal and vias alone on release 1.4's routed engine (Layout chapter,
section Metal-only ECO). No cell is added, removed, moved or resized, and
the pins, the outline and the bump sites stay. The hand-off LEFs of both
levels are release 1.4's, byte for byte, and the tile's views are
release 1.4's. The engine's netlist, SPEF, GDS, Liberty views and SDC
files are new. Software can take the new interrupt in place of polling
``SCALED``, and it tells the release by the ID. The figures are those of
the release runs:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - ``ID``
     - 0x50524531
     - 0x50524532
   * - ``IRQ_STATUS``, ``IRQ_ENABLE``
     - bits 1:0
     - bits 2:0, bit 2 SCALED
   * - engine's placed cells, spares among them in use
     - 44,361 and 420 spares, none in use
     - the same cells, 21 spares in use
   * - nets routed again
     - 
     - 43; every other net keeps its wiring
   * - ``clk`` and ``hclk`` registers, mean arrival at SS (sign-off)
     - 454.4 ps, 263.5 ps
     - 454.5 ps, 263.5 ps
   * - ``clk`` skew across the hierarchy, flat timing at SS
     - 45.3 ps
     - 47.6 ps
   * - handed budgets, func: smallest setup at SS, hold at FF
     - +19.8 ps, +8.1 ps
     - +19.8 ps, +8.1 ps
   * - longest scan chain, flops shifted
     - 216, 45,375
     - 216, 45,375
   * - power at TT, engine (eight tiles included)
     - 89.6 mW
     - 89.6 mW

The clock wiring is unchanged. The new wires add coupling capacitance to
nets beside them, clock trunks among them, in sign-off's extraction, and
the latest ``clk`` register arrives 2.3 ps later (runs record "The SCALED
interrupt ECO").

Changes from release 1.3
------------------------

Release 1.4 is a full rebuild of both levels from the source, which now
holds the ``SCALED`` register of release 1.3. The outlines of both
levels, the pin edges and the bump sites stay as they were, but the
pins move along their edges: the placement that the pin placer follows
changed with the spare islands and the routing rules, so 195 of the
tile's 218 pins and 424 of the engine's 747 take new places, and the
chip floorplan must take the new LEFs. The register map is that of
release 1.3, and ID reads 0x50524531 as before, now with its low byte
made of tie cells that a metal-only change can set (Interface chapter,
section Register map). The figures are those of the release runs:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - LEF ``SIZE``, tile and engine
     - 83.16 by 83.16 um; 559.44 by 279.72 um
     - the same
   * - pins that moved along their edge, tile and engine
     - none (LEFs of release 1.2)
     - 195 of 218; 424 of 747
   * - engine's placed cells
     - 42,328
     - 44,361 and 420 spare cells
   * - ``clk`` mean arrival at SS, sign-off
     - 488.8 ps
     - 454.4 ps
   * - ``hclk`` mean arrival at SS, sign-off
     - 220.6 ps
     - 263.5 ps
   * - ``clk`` skew across the hierarchy, flat timing at SS
     - 69.0 ps
     - 45.3 ps
   * - smallest port setup margin, handed budgets at SS
     - +31.1 ps
     - +19.8 ps
   * - smallest port hold margin, handed budgets at FF
     - +6.6 ps (``wo_data[1]``)
     - +8.1 ps
   * - longest scan chain, flops shifted
     - 246, 45,237
     - 216, 45,375 (spare flops included)
   * - power at TT, engine (eight tiles included)
     - 89.2 mW
     - 89.6 mW

Both trees were built anew, and the engine's mean arrival moved by 34 ps
earlier at ``clk`` and 43 ps later at ``hclk``. The cause of each move was
not traced. The handed SDC resolves its budgets at the new mean arrivals. The
coupling bound is not met at either level (section Crosstalk), so the
chip's signal-integrity analysis, with timing windows, must clear the
engine's paths from the handed SPEF, which holds the coupling
capacitances.

Changes from release 1.2
------------------------

Release 1.3 adds the read-only register ``SCALED`` at 0x038 (Interface
chapter, section Register map) by a functional ECO on the routed top of
release 1.2 (runs record "The SCALED register ECO"). The abstracts do not
change: the hand-off LEFs of both levels are byte for byte those of the
release 1.2 run, and so are the tile's netlist, Liberty views, SDC files and SPEF;
its GDS differs only in the date stamps of its records. The engine's
netlist, SPEF, GDS and Liberty views are new, and its SDC files differ
from release 1.2's only in the resolved budgets, which follow the mean
arrivals below. The figures are those of the two release runs:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - read of 0x038 on the register port
     - ERROR response, no effect
     - OKAY, ``SCALED``
   * - engine's placed cells
     - 42,060
     - 42,328 (309 added, 41 removed, none moved)
   * - ``clk`` registers, mean arrival at SS (early, late)
     - 8,548; 441.1 ps, 513.1 ps
     - 8,580; 441.6 ps, 513.6 ps
   * - ``hclk`` registers, mean arrival at SS (early, late)
     - 1,217; 195.0 ps, 233.8 ps
     - 1,249; 196.7 ps, 235.7 ps
   * - ``clk`` model insertion at SS, max (rise)
     - 491.8 to 529.6 ps
     - 511.9 to 549.7 ps
   * - ``clk`` skew across the hierarchy, flat timing at SS
     - 56.7 ps
     - 69.0 ps
   * - smallest port setup margin, handed budgets at SS
     - +72.3 ps (``ld_valid``)
     - +71.9 ps (``ld_valid``)
   * - smallest setup margin of the read data, handed budgets at SS
     - +324.8 ps (``ahb_hrdata[0]``)
     - +114.5 ps (``ahb_hrdata[27]``)
   * - smallest port hold margin, handed budgets at FF
     - +6.8 ps (``wo_data[1]``)
     - +6.6 ps (``wo_data[1]``)
   * - longest scan chain, flops shifted
     - 214, 45,173
     - 246, 45,237
   * - power at TT, engine (eight tiles included)
     - 89.2 mW
     - 89.2 mW

The read data keep over 114 ps of setup margin at SS, down from 325 ps:
the new word of the register port's read multiplexer lies on their
paths, and the ECO's repair was asked for 100 ps beyond their budget
(runs record "The SCALED register ECO"). The pins, the outline, the
bump sites and the budgets of the Constraints chapter stay as they
were. Software that read 0x038 and took its ERROR
response as the end of the register map must be changed.

Changes from release 1.1
------------------------

Release 1.2 sizes the tile on the cells that enter placement, scan flops
and taps counted, at the specification's starting utilization of 60%
(Layout chapter, section Tile). The tile grows from 79.92 um to 83.16 um a side,
and the engine's outline grows with it (Layout chapter, section Top
level). The chip floorplan must take the new abstracts at the next drop:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - ``pre_top`` LEF ``SIZE``
     - 540 by 270 um (145,800 um2)
     - 559.44 by 279.72 um (156,487 um2)
   * - the L (three quarters of the box)
     - 109,350 um2
     - 117,365 um2
   * - notch, north-east quarter
     - 270 by 135 um, from (270, 135)
     - 279.72 by 139.86 um, from (279.72, 139.86)
   * - ``qr_tile`` LEF ``SIZE``
     - 79.92 um square
     - 83.16 um square
   * - bump lattice, first column and first VDD row
     - 20 um from the west edge, 10 um from the south edge
     - 29.72 um and 14.86 um (centred on the box)
   * - bump sites
     - 48 VDD, 37 VSS
     - 48 VDD, 37 VSS
   * - ``clk`` mean arrival at SS, early and late
     - 470.2 ps, 545.0 ps
     - 441.1 ps, 513.1 ps
   * - power at TT, tile and engine (eight tiles included)
     - 5.10 mW, 100.2 mW
     - 3.70 mW, 89.2 mW

The signal pins keep their edges and their counts (745 in all), and none
lies on the notch edges. Their positions moved with the outline. The
table gives them by port group, from ``scripts/lef_pins.py`` on the two
releases' hand-off LEFs: the span of the pin centres along the edge, in
um from the lower left corner (y on the west and east edges, x on the
south and north edges).

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Count
     - 1.1 span
     - 1.2 span
   * - ``scan_en``
     - east
     - 1
     - 65.72
     - 85.46
   * - ``scan_in``
     - east
     - 40
     - 0.73 to 2.94
     - 0.73 to 138.68
   * - ``scan_out``
     - east
     - 40
     - 131.10 to 134.27
     - 136.09 to 139.07
   * - ``scan_in``
     - north
     - 128
     - 0.73 to 269.24
     - 0.73 to 278.94
   * - ``scan_out``
     - north
     - 128
     - 49.60 to 266.32
     - 51.41 to 276.69
   * - ``scan_in``
     - south
     - 72
     - 83.58 to 186.20
     - 86.84 to 192.92
   * - ``scan_out``
     - south
     - 72
     - 49.60 to 220.19
     - 51.42 to 228.30
   * - ``wo_data``
     - south
     - 32
     - 399.32 to 409.30
     - 411.13 to 421.07
   * - ``wo_last``
     - south
     - 1
     - 362.08
     - 380.60
   * - ``wo_ready``
     - south
     - 1
     - 361.40
     - 379.93
   * - ``wo_valid``
     - south
     - 1
     - 361.60
     - 380.12
   * - ``ahb_haddr``
     - west
     - 12
     - 174.97 to 180.92
     - 181.46 to 187.36
   * - ``ahb_hburst``
     - west
     - 3
     - 185.55 to 185.72
     - 192.06 to 192.21
   * - ``ahb_hmastlock``
     - west
     - 1
     - 185.53
     - 191.96
   * - ``ahb_hprot``
     - west
     - 4
     - 185.30 to 185.44
     - 191.77 to 191.95
   * - ``ahb_hrdata``
     - west
     - 32
     - 175.26 to 176.99
     - 181.71 to 183.50
   * - ``ahb_hready``
     - west
     - 1
     - 180.05
     - 186.45
   * - ``ahb_hreadyout``
     - west
     - 1
     - 179.87
     - 186.32
   * - ``ahb_hresp``
     - west
     - 1
     - 179.58
     - 186.06
   * - ``ahb_hsel``
     - west
     - 1
     - 179.77
     - 186.20
   * - ``ahb_hsize``
     - west
     - 3
     - 180.64 to 180.94
     - 187.07 to 187.45
   * - ``ahb_htrans``
     - west
     - 2
     - 180.06 to 185.24
     - 186.49 to 191.70
   * - ``ahb_hwdata``
     - west
     - 32
     - 177.08 to 178.77
     - 183.52 to 185.24
   * - ``ahb_hwrite``
     - west
     - 1
     - 179.20
     - 185.68
   * - ``clk``
     - west
     - 1
     - 84.82
     - 87.71
   * - ``hclk``
     - west
     - 1
     - 178.91
     - 185.42
   * - ``hresetn``
     - west
     - 1
     - 178.90
     - 185.34
   * - ``irq``
     - west
     - 1
     - 178.81
     - 185.30
   * - ``ld_data``
     - west
     - 128
     - 84.25 to 95.00
     - 89.30 to 98.27
   * - ``ld_ready``
     - west
     - 1
     - 84.44
     - 94.91
   * - ``ld_valid``
     - west
     - 1
     - 84.54
     - 94.80
   * - ``rst_n``
     - west
     - 1
     - 84.56
     - 94.62

Four of the east edge's ``scan_in`` pins (chains 228 to 231) moved from
the south-east corner to the arm's north-east corner, beside the
``scan_out`` pins of the same chains, so that group's span now runs up
the whole east edge.

The load check (``make check-handoff``) passes on the release 1.2 views
with all 91 checks (The load check).
