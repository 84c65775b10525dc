Integration
===========

The engine (``pre_top``) is handed to the chip as a hard block with eight
hardened QR tiles (``qr_tile``) and ten ``fakeram_256x128`` SRAMs inside
it. ``make handoff`` writes the views of both levels under
``build/handoff/pre_top`` and ``build/handoff/qr_tile``, and
``make check-handoff`` loads them as the chip's tools would. The tile's
views are handed because the engine's netlist instantiates the tile.

Figures in this chapter come from the first full pass (runs record "First
full pass", layout of the ECO stage), whose views ``make handoff`` wrote
again with the rules described here, or from the files named with them.
They will be refreshed from the final sign-off run.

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
     - timing models, one corner each
   * - ``pre_top.v``
     - netlist of the ECO stage, with the tile and the SRAM as cells
   * - ``pre_top_nominal.spef``
     - parasitics of the ECO stage
   * - ``pre_top_func.sdc``, ``pre_top_shift.sdc``
     - the engine's constraints in both modes
   * - ``qr_tile.*``
     - the same views of the tile, without a technology LEF of its own

The layout has one extraction, made with the kit's only RC model, so one
SPEF is handed and it is named ``nominal``. It holds for all three
corners. The sign-off run extracts again and writes the same file under
each corner's name. The hand-off rule takes per-corner files from the
sign-off run only when they differ and are newer than the ECO database.

Outline and notch
-----------------

The outline is a 540 by 270 um box less its north-east quarter (270 by
135 um), which is left to the fronthaul packet engine. ``SIZE`` in the LEF
is the bounding box, 540 by 270 um, with ``CLASS BLOCK`` and the origin at
the lower left corner. The L itself is given as a polygon on the
``OVERLAP`` layer. Every obstruction covers the L alone, as two
rectangles (0, 0 to 540, 135 and 0, 135 to 270, 270), so nothing of the
engine lies in the notch. The obstructions reach from the implant layers
to M9. The Pad layer is left free because the engine draws nothing on it,
so the chip's bumps can land above the engine.

The kit's technology LEF has its ``OVERLAP`` layer commented out. A tool
that reads ``pre_top.lef`` on that file drops the polygon with a warning
(undefined layer) and sees the bounding box. The chip's technology LEF
must therefore define a layer of type ``OVERLAP`` named ``OVERLAP``, as
the copy in the hand-off does.

``scripts/handoff_lef.py`` writes the LEF from the layout's own abstract.
It takes the outline from the routed DEF, checks every signal pin against
the pin that the floorplan placed (layer and shape), and rebuilds the
obstructions and the supply pins. It also checks the tile's LEF, which
needs no change: a 79.92 um square, 216 signal pins as placed on M4 and
M5, and VDD and VSS on M6.

Pins
----

Every signal pin lies on an outer edge, and none lies on the two notch
edges. The table counts the pins of ``build/handoff/pre_top/pre_top.lef``
of the first full pass. Positions are in um from the lower left corner.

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
     - y 84.2 to 95.0 (lower channel mouth)
     - ``clk``, ``rst_n``, ``ld_valid``, ``ld_data``, ``ld_ready``
     - 132
     - 76
     -
     - 56
     -
   * - west
     - y 175.0 to 185.7 (upper channel mouth)
     - ``hclk``, ``hresetn``, ``ahb_*``, ``irq``
     - 97
     - 56
     -
     - 41
     -
   * - south
     - x 346.6 to 406.9
     - ``wo_valid``, ``wo_data``, ``wo_last``, ``wo_ready``
     - 35
     -
     - 19
     -
     - 16
   * - south
     - x 82.9 to 186.9
     - ``scan_in``, ``scan_out`` of tiles 0 to 2 (chains 0 to 71)
     - 144
     -
     - 82
     -
     - 62
   * - north
     - x 0.7 to 269.2
     - ``scan_in``, ``scan_out`` of tiles 3 to 7 (chains 72 to 191) and
       chains 232 to 239
     - 256
     -
     - 149
     -
     - 107
   * - east
     - y 0.7 to 134.3
     - ``scan_in``, ``scan_out`` of chains 192 to 231, ``scan_en``
     - 81
     - 54
     -
     - 27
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
1.07 um to 268.93 um in the west half and to 134 um under the arm. The
mesh feeds the M7 straps, the tiles' M6 supply pins and the SRAMs' M4
pins through the grid described in the Layout chapter.

The bump map of the chip is not known yet. The engine assumes one VDD and
one VSS site every 50 um under a 16 um pad, in columns 20 um in from the
west edge, with VSS 25 um north of VDD, and takes only pads wholly inside
the outline. ``signoff/pre_top.bumps.toml`` lists the feed points of the
M9 straps under those pads. The LEF states each site as a supply pin
where the pad meets the mesh: the M9 strap under the pad (1.6 by 16 um)
and the M8 strap of the same net where it crosses it (1.6 by 1.6 um).

.. list-table::
   :header-rows: 1

   * - Net
     - Sites
     - Rows of pad centres (y)
     - Pin shapes
   * - VDD
     - 48
     - 10, 60, 110, 160, 210, 260 um (three rows under the arm)
     - 48 on M9, 48 on M8
   * - VSS
     - 37
     - 35, 85, 135, 185, 235 um (two rows under the arm)
     - 37 on M9, 37 on M8

The chip must connect every site, or the drop figures below do not hold.
The rest of each strap is metal of the engine, covered by the M8 and M9
obstructions.

The static drop limit of 3% of the supply is shared between the levels:
0.75% inside a tile and 2.25% from the bumps to the tile's pins and the
top's cells. The sign-off of the first full pass measured 0.23% in the
tile and, with feeds at the sites above, 1.15% on VDD (at SRAM 6) and
1.56% on VSS (at a clock leaf buffer) at the top. The drop of the chip's
own bumps and redistribution layer is outside these figures.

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
left out, with the handed netlist and SPEF and the derates of the SDC
(``make check-handoff``, files ``arrival_SS.txt`` and ``arrival_FF.txt``
of its work folder). The Liberty models carry the insertion as the clock
pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` tables.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Mean arrival, early and late
     - Model insertion, min and max (rise, at 0 to 319 ps of input slew)
   * - ``clk``, SS
     - 8,548
     - 415.8 ps, 487.0 ps
     - 400.7 to 438.0 ps, 525.0 to 562.4 ps
   * - ``clk``, FF
     - 8,548
     - 264.1 ps, 306.3 ps
     - 256.6 to 274.5 ps, 337.4 to 355.2 ps
   * - ``hclk``, SS
     - 1,217
     - 205.7 ps, 245.0 ps
     - 200.5 to 238.1 ps, 222.9 to 260.3 ps
   * - ``hclk``, FF
     - 1,217
     - 124.8 ps, 146.2 ps
     - 122.8 to 140.7 ps, 137.7 to 155.5 ps

Skew inside the engine is the engine's concern. Across the top and its
eight tiles, flat timing of the first full pass gives 109.2 ps of ``clk``
skew at SS and 73.1 ps at FF, against a limit of 100 ps. The far SRAMs of
the arm arrive last (544.4 ps at SS at SRAM 9) and the tiles' registers
first (435.2 ps). The skew between the registers that sit behind the
engine's ports is 49.7 ps at SS (sign-off, limit 50 ps). The SS model gives
``clk`` a ``minimum_period`` of 994.5 ps, 5.5 ps inside the 1,000 ps
period.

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
     - 214 flops over chains 192 to 239
   * - 232 to 239
     - ``hclk``
     - the register port
     - 214 flops over chains 192 to 239

Every chain shifts in the scan shift simulation of the final netlists
(``make check-scan-qr_tile check-scan-pre_top``, 45,173 flops). In
``shift`` mode ``scan_en`` is held high, which also opens every clock
gate, and both clocks run at 10 ns. Every scan port then has a budget of
4,000 ps. ``scan_en`` is a static control and is set by case analysis in
both SDC files, so it has no timing arc in the models. It must be
settled before the first shift edge and held until the last. In
``func`` it must be low.

Port budgets and the models
---------------------------

The port budgets are derived in the Constraints chapter, section
Top-level ports. Each counts from the mean clock arrival at the engine's
registers, not from the edge at the clock pin. The SDC files express this
with ``at_mean_arrival``, a procedure of the sign-off command that the
files source. A chip flow has no copy of it. It can read the files after
defining ``at_mean_arrival`` to return ``-clock`` with a virtual clock of
the same period whose early and late source latency is the mean arrival
of the table above. That is how the load check reads them.

The Liberty models were written from the ECO database and its parasitics
with the ``func`` SDC, one corner a session. Their setup and hold arcs and
their clock-to-output arcs include the clock insertion to the registers
at the ports, so that the chip times the engine from its clock pin alone.
The setup and hold arcs also include the on-chip variation derates of the
SDC (5%, 10% on the SRAM). The clock-to-output arcs do not, so the chip's
own cell derate must reach the model's cell. With the derates of the SDC
on the model, its output slack matches the netlist within 1.2 ps at SS;
without them it is 34 ps optimistic (the load check, first run).

Timed with the budgets, the model of the first full pass meets them at
both corners with no unconstrained endpoint:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +18.2 ps
     - +27.3 ps
   * - FF
     - +224.8 ps
     - +11.0 ps

The load check
--------------

``make check-handoff`` starts from ``build/handoff`` and the kit alone
and prints one PASS or FAIL line for each check. It checks that every view
is present and that each Liberty view names its own corner and the kit's
voltage and temperature for it. It reads the technology LEF, the kit's
cell LEFs and the SRAM's, and both levels' LEFs, and checks each macro's
class, outline and pins. It links the engine's netlist on the kit's SS
and FF libraries, the SRAM's typical view and the tile's model, reads its
SPEF, and times it with the ``func`` budgets. It times the engine's model
in a wrapper of the same ports with the same budgets. It compares the two
port by port (input setup and hold, output setup and hold), and it
compares each level's GDS with its LEF (top cell, bounding box and die
area, every pin label on its LEF shape, every supply pin on GDS metal).
Each part runs in a session of its own, and a warning that the kit's own
libraries do not give fails the part. The last line is ``HANDOFF CHECK
PASS`` or ``HANDOFF CHECK FAIL``. ``make check-handoff-fault`` runs it on a
copy with the ``wo_valid`` pin removed from the LEF and the FF model in
place of the SS one, and requires it to fail on both.

The model and the netlist may differ by at most 5 ps at any port. On the
top's own ports, setup and clock-to-output agree within 3.8 ps at both
corners (at most 2.5 ps at SS), which is the error of reading the tables
between their points. 5 ps covers that with some margin and is small
against the smallest budget margin. A larger difference is a model that
misstates a path. Ports whose worst path starts or ends in a tile are
reported separately, because their arcs pass through the tile's model as
well. The first run on the views of the first full pass gives:

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - SS, model less netlist
     - FF, model less netlist
   * - the top's own, 231 inputs
     - setup
     - -2.5 ps (pass)
     - -3.8 ps (pass)
   * - the top's own, 231 inputs
     - hold
     - -13.5 ps at ``ahb_hwdata[1]`` (fail)
     - -6.8 ps (fail)
   * - the top's own, 118 outputs
     - setup
     - -1.2 ps (pass)
     - -0.8 ps (pass)
   * - the top's own, 118 outputs
     - hold
     - -20.2 ps at ``ahb_hrdata[25]`` (fail)
     - -7.9 ps (fail)
   * - through a tile, 192 inputs
     - setup, hold
     - -63.5 ps, +46.9 ps at ``scan_in[128]`` (fail)
     - -19.3 ps, +15.5 ps (fail)
   * - through a tile, 192 outputs
     - setup, hold
     - -52.0 ps, +46.8 ps at ``scan_out[56]`` (fail)
     - -17.6 ps, +13.6 ps (fail)

Every other check passes: the views and their corners, both LEFs, the
links (65,421 cells, none without a view), the parasitics (9 drivers
without parasitics, none with a load), no unconstrained endpoint in the
netlist or the model, and both GDS files against their LEFs. The hold
misses on the AHB data ports make the model pessimistic. The misses
through the tiles go both ways, and the hold side is optimistic by up to
46.9 ps at SS. Until they are resolved, the chip must time the tile
chains' scan ports (``scan_in`` and ``scan_out`` 0 to 191) on the netlist
with its SPEF and the tile's model, not on the engine's model. In
``func`` these ports carry no data, so the miss matters for the chip's
hold repair of the scan nets.

A whole run takes about 13 minutes on one thread, most of it in finding
each port's worst path.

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

These will be filled from the final sign-off run.

.. list-table::
   :header-rows: 1

   * - Item
     - State today
   * - sign-off
     - both levels OPEN (the README, section Status); the top on its
       surviving mutants, the tile's open run and the clock slew of eight
       pins (85.1 ps at TT, limit 60), the tile on its mutants
   * - flat timing
     - ``clk`` skew 109.2 ps at SS (limit 100) and setup -0.4 ps inside
       tile 1 (``signoff/pending``)
   * - model accuracy
     - the hold arcs of the AHB data ports and every arc of the tile
       chains' scan ports miss the 5 ps tolerance (section The load check)
   * - constraints
     - the SDC files source the sign-off command's procedures, which the
       chip does not have
   * - bump map
     - the supply pins follow the assumed sites; the chip's bump map will
       move them, and the drop must be run again on it
   * - SRAM
     - typical-only timing (section Estimates)
   * - parasitics
     - one nominal extraction for all corners
   * - shift mode
     - the load check times ``func`` only; the ``shift`` SDC is handed as
       signed off by the sign-off command
