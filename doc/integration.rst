Integration
===========

The engine (``pre_top``) is handed to the chip as a hard block with eight
hardened QR tiles (``qr_tile``) and ten ``fakeram_256x128`` SRAMs inside
it. ``make handoff`` writes the views of both levels under
``build/handoff/pre_top`` and ``build/handoff/qr_tile``, and
``make check-handoff`` loads them as the chip's tools would. The tile's
views are handed because the engine's netlist instantiates the tile.

Figures in this chapter come from the signed-off run of release 1.1
(runs record "Releases", section Release 1.1), whose views ``make handoff``
wrote with the rules described here, or from the files named with them.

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
of the first full pass; the signed-off run places the same groups on the
same edges, with a few pins moved between M4 and M6 (182 on M4 and 128 on
M6, against 186 and 124). Positions are in um from the lower left corner.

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
top's cells. The signed-off run measured 0.25% in the tile and, with
feeds at the sites above, 1.29% on VDD and 1.61% on VSS at the top (both
at clock buffers in the arm). The drop of the chip's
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
     - 8,548
     - 470.2 ps, 545.0 ps
     - 460.9 to 498.9 ps, 528.1 to 566.0 ps
   * - ``clk``, FF
     - 8,548
     - 283.6 ps, 326.2 ps
     - 278.3 to 296.7 ps, 319.0 to 337.3 ps
   * - ``hclk``, SS
     - 1,217
     - 220.3 ps, 262.5 ps
     - 216.4 to 253.5 ps, 239.6 to 276.5 ps
   * - ``hclk``, FF
     - 1,217
     - 133.5 ps, 156.5 ps
     - 133.0 to 150.6 ps, 146.8 to 164.3 ps

Skew inside the engine is the engine's concern. Across the top and its
eight tiles, flat timing of the signed-off run gives 44.4 ps of ``clk``
skew at SS and 30.8 ps at FF, against a limit of 100 ps: at SS from
495.1 ps at a tile's register to 539.6 ps at one of the hub's. The skew
between the registers that sit behind the engine's ports is 24.6 ps at SS
(sign-off, limit 50 ps). The SS model gives ``clk`` a ``minimum_period`` of
988.5 ps, 11.5 ps inside the 1,000 ps period.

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
``-max 450`` becomes ``set_input_delay -clock clk -max 995.0``. The
handed files need nothing but an SDC reader. They differ between
corners only in these numbers, so the chip picks the file of the corner
it times.

Sign-off resolves ``at_mean_arrival`` to the register nearest the mean,
and the handed files use the mean of all registers. In release 1.0.1, at
SS and FF, the register that sign-off chose for each clock lay within
1.2 ps of the handed means (its early and late arrival in the handed
netlist with its SPEF). That was not measured again for release 1.1. The arrivals are taken with the SDC's drivers on the ports. With
an ideal edge at the clock port, as the models are written, the top's
registers saw ``clk`` 12 to 15 ps early at SS.

The Liberty models were written from the ECO database and its parasitics
with the SDC of their mode, one mode and corner a session. Their setup
and hold arcs and their clock-to-output arcs include the clock insertion
to the registers at the ports, so that the chip times the engine from its
clock pin alone. The setup and hold arcs also include the on-chip
variation derates of the SDC (5%, 10% on the SRAM). The clock-to-output
arcs do not, so the chip's own cell derate must reach the model's cell.
With the derates of the SDC on the model, its output slack matched the
netlist within 1.2 ps at SS in release 1.0.1.

Every data port of the engine drives or is driven by a port buffer at its pin
(Layout chapter, section Timing repair), so that no model holds a long wire
as a lumped pin load. Before that, 51 inputs of the top had their first
cell up to 90 um inside, and the model read their hold up to 8.2 ps
better than the netlist (runs record "Hand-off model at long input
nets").

Timed with the handed SDC, the models of the signed-off run meet the
budgets in both modes at both corners, with no unconstrained endpoint:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func``, SS
     - +19.7 ps
     - +20.1 ps
   * - ``func``, FF
     - +241.9 ps
     - +3.3 ps
   * - ``shift``, SS
     - +5,216.8 ps
     - +20.1 ps
   * - ``shift``, FF
     - +5,582.3 ps
     - +3.3 ps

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
setup and hold). It also compares each level's GDS with its LEF (top
cell, bounding box and die area, every pin label on its LEF shape, every
supply pin on GDS metal). Each part runs in a session of its own, and a
warning that the kit's own libraries do not give fails the part. The
last line is ``HANDOFF CHECK PASS`` or ``HANDOFF CHECK FAIL``.

The check times with the layout tool's timer. OpenSTA passes no clock
edge through a clock gate whose test enable is held at 1, as it is in
``shift``, and left 16,271 endpoints of the netlist untimed there. A chip
flow that times ``shift`` on the netlist needs a timer that propagates
the clock through the gates, or must time ``shift`` on the models.

``make check-handoff-fault`` runs the check on a copy with three faults:
the ``wo_valid`` pin removed from the LEF, the FF model in place of the
SS one, and a ``shift`` SDC at FF whose budgets have lost the clock
arrival. It requires the check to fail on each of them.

The model may read at most 5 ps better than the netlist at any port, and
at most 25 ps worse. On the top's own ports, setup and clock-to-output
agree within 3.8 ps at both corners of the first full pass (at most 2.5 ps
at SS), which is the error of reading the tables between their points,
and 5 ps covers that with some margin. A model that reads worse than the
netlist only costs the chip margin, so 25 ps bounds that side. Ports
whose worst path starts or ends in a tile are reported separately,
because their arcs pass through the tile's model as well. The views of
the signed-off run give the following, as the model's slack less the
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
     - -0.4 to +0.3 ps, -0.4 to +0.7 ps
     - -0.6 to +0.2 ps, -0.3 to +0.4 ps
   * - the top's own, 118 outputs
     - setup, hold
     - -1.1 to 0.0 ps, -0.7 to 0.0 ps
     - -0.7 to 0.0 ps, -0.4 to 0.0 ps
   * - through a tile, 192 inputs
     - setup, hold
     - 0.0 to +0.3 ps, -0.4 to 0.0 ps
     - 0.0 to +0.2 ps, -0.3 to 0.0 ps
   * - through a tile, 192 outputs
     - setup, hold
     - -1.0 to 0.0 ps, -0.5 to 0.0 ps
     - -0.6 to 0.0 ps, -0.3 to 0.0 ps

All 91 checks pass. They cover the views of both modes and their
corners, both LEFs, the links (41,167 cells, none without a view), the
parasitics (11 drivers without parasitics, none with a load), the
netlist and the models meeting the budgets with no unconstrained
endpoint, and both GDS files against their LEFs. The netlist meets the
budgets at SS with +11.5 ps of setup and +20.5 ps of hold in ``func``,
and at FF with +241.7 ps and +3.5 ps. Hold at the ports at FF is thinner
than in release 1.0.1 (+15.3 ps), since hold repair no longer pads the
ends that meet its margin narrowly (Layout chapter, section Timing
repair). Its parts run side by side, and
a whole run takes about a minute.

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

Both levels are signed off in release 1.1 (SIGNOFF PASS, release
record), with flat timing, the scan shift, the floorplan checks and the
hand-off load check passing. Open for the integrator:

* No check analyses crosstalk at either level. The router's noise repair
  is off for both, and neither sign-off nor flat timing times the delay
  that a switching neighbour adds or a glitch on a quiet net. The chip
  flow's signal-integrity analysis must cover both blocks from the
  handed SPEF, which holds the coupling capacitances.
* What the layout offers instead is geometry (runs record "Crosstalk
  survey of the routed layout"). The top crosses the tiles on M7 alone,
  at right angles to the tiles' M6. The longest side-by-side runs of two
  nets, about a tile's side, lie in the channels between the tiles, on
  M7 across the tiles and on M6 over the SRAMs. Those in the hub-to-arm
  channel reach 68.5 um.
* The bump sites are assumed until the chip's bump map is known.
* The SRAM timing is typical only, so every path through an SRAM is an
  estimate.
* The kit has one extraction for all corners, so one SPEF is handed.
* The models' clock-to-output arcs carry no derate (Port budgets and the
  models).
* OpenSTA does not time the netlist in ``shift`` (The load check); the chip
  times ``shift`` on the models or with a timer that propagates the
  clock through gates held open by the test enable.
