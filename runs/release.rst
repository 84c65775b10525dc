Releases
========

Each release is named by the commit that was built. Tags may mark the
same commits in a clone, but the records cite the commit.

Release 1.0
-----------

Release 1.0 is commit 0e6a606. This section was written at 60db6bd, and
the repeat from a clean clone of 60db6bd is recorded at a9a3e39. The
release runs read the layouts, views and recorded figures of the
final run (runs record "Closure after the first full pass", section Final
run), built by ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit 0e6a606 with the installed tools. Each level was then run with
the release bars, each with its own folder, in the same clone with the
pending list empty and the own checks mended as that record gives::

   signoff run signoff/qr_tile.toml --release --out build/signoff/qr_tile.release
   SIGNOFF PASS qr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/pre_top.toml --release --out build/signoff/pre_top.release
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not applicable, as the command gives: ``frozen`` (no start database is
named), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no
committed view is compared), ``faults`` (no project fault is listed),
and for the tile ``macros`` and ``levels`` (it holds no block). The LVS of
the kit has no deck; the command traced the GDS's metal and vias to the
cells' pins and extracted no device.

Own checks on the same databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, SS
     - PASS: setup +35.2 ps, hold +27.5 ps, skew 44.1 ps
   * - flat timing, FF
     - PASS: setup +237.7 ps, hold +6.0 ps, skew 38.9 ps
   * - scan shift
     - PASS: 24 chains of the tile, 240 of the top
   * - floorplan check
     - PASS at both levels (the top's with the mended chain trace)
   * - hand-off load check
     - FAIL, 2 of 51 checks (mended check of b54f965 on the final
       views): the model's input hold at ``ld_data[36]`` reads 8.2 ps better
       than the netlist at SS and 5.2 ps at FF, against the 5 ps allowed;
       every other check passes, the model meets the port budgets (SS
       +54.0 ps setup and +46.2 ps hold, FF +238.8 ps and +10.8 ps)
   * - hand-off load check on the fault inputs
     - fails as it must (20 of 51 checks failed in the final run)

The hand-off views under ``build/handoff`` are those of the final run:
GDS, LEF with the L outline and the supply pins at the bump sites, the
technology LEF with its OVERLAP layer, Liberty at SS, TT and FF, the
netlist, one SPEF (the kit has one extraction) and the SDC of ``func``
and ``shift`` for each level. The integration chapter describes them.

Release 1.0.1
-------------

Release 1.0.1 is commit bf6f4a4. Against 1.0 it gives every input port a
buffer at its pin (runs record "Hand-off model at long input nets"). It
also hands an SDC for each mode and corner that stands alone, and
``shift`` models of both levels. The load check now times both modes at
SS and FF. The crosstalk survey is in its own runs record.

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of
bf6f4a4, with ``build`` on an empty folder, and exited 0 after 52 min 52 s:

.. code-block:: text

   SIGNOFF PASS qr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS SS: setup +29.1 ps, hold +27.7 ps, broadcast +215.0/+205.8 ps, stall +263.8/+72.1 ps, skew 54.9 ps
   FLAT TIMING PASS FF: setup +245.7 ps, hold +11.9 ps, broadcast +586.8/+95.1 ps, stall +580.8/+32.5 ps, skew 39.8 ps
   SCAN SHIFT PASS qr_tile: 24 chains, longest 185, 4426 flops shifted, 1574 bits compared
   SCAN SHIFT PASS pre_top: 240 chains, longest 214, 45173 flops shifted, 21787 bits compared
   FLOORPLAN CHECK PASS (both levels)
   HANDOFF CHECK PASS: 91 checks
   hand-off load check fails on a missing LEF pin, a view of the wrong corner and shift budgets without the clock's arrival, as it must

The run renewed ``runs/signoff.csv``. Then, in the same clone, each level
ran under the release bars, each with its own folder::

   signoff run signoff/qr_tile.toml --release --out build/signoff/qr_tile.release
   SIGNOFF PASS qr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/pre_top.toml --release --out build/signoff/pre_top.release
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (0e6a606)
     - 1.0.1 (bf6f4a4)
   * - tile: placed cells, cell area
     - 28,813, 4,220.7 um2
     - 28,669, 4,219.4 um2
   * - tile: setup SS, hold FF
     - +61.0 ps, +14.8 ps
     - +60.7 ps, +14.9 ps
   * - tile: power at TT
     - 7.06 mW
     - 6.99 mW
   * - top: placed cells, cell area
     - 49,095, 7,462.2 um2
     - 48,549, 7,397.8 um2
   * - top: setup SS, hold FF
     - +42.0 ps, +12.7 ps
     - +36.2 ps, +14.5 ps
   * - top: power at TT
     - 116.0 mW
     - 115.3 mW
   * - top: drop, VDD and VSS
     - 1.29%, 1.61%
     - 1.15%, 1.59%
   * - top: clock slew at TT, port skew at SS
     - 23.3 ps, 19.3 ps
     - 26.4 ps, 17.7 ps
   * - flat: setup SS, hold FF, skew SS
     - +35.2 ps, +6.0 ps, 44.1 ps
     - +29.1 ps, +11.9 ps, 54.9 ps
   * - hand-off load check
     - FAIL, 2 of 51 (``func`` only)
     - PASS, 91 (both modes)

The port buffers changed the top's placement, its clock tree and its
repair, and the tile by two port buffers. The top's setup at SS fell by
5.8 ps, and flat setup at SS by 6.1 ps. Flat skew at SS grew by 10.8 ps.
The top's latest registers now see ``clk`` at 527.9 ps, where they saw
about 500 ps before, and the tiles' range is much as it was (473.0 to
506.6 ps). Neither was traced further, and both stay inside their limits.
Hold improved at every level.

Hand-off
~~~~~~~~

``build/handoff`` holds, for each level, the GDS, the LEF, the netlist and
the one SPEF, with Liberty and SDC for ``func`` and ``shift`` at SS, TT
and FF. The top's LEF needs the technology LEF with its OVERLAP layer,
which goes with it. The load check reads them as they are. The models
agree with the netlists within 0.5 ps on every input and within 1.2 ps
on every output in both modes at SS and FF (Integration chapter, section
The load check).

Release 1.1
-----------

Release 1.1 is commit f4deda2. Against 1.0.1 it gates the boundary unit's
pipeline by stage, orders the scan chains by clock leaf once the tree is
built, has hold repair mend only the ends that miss its margin, repairs
the tile's hold with 10 ps in hand where it kept 15, keeps a tenth of each
slew limit in hand at global route, and extracts every net exactly in the
ECO stage's rounds (runs record "Power recovery"). The testbench and its
cases are unchanged, and so are its figures.

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of
f4deda2, with ``build`` on an empty folder, and exited 0 after 49 min 29 s:

.. code-block:: text

   SIGNOFF PASS qr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS SS: setup +20.3 ps, hold +15.8 ps, broadcast +249.7/+196.3 ps, stall +293.1/+55.8 ps, skew 44.4 ps
   FLAT TIMING PASS FF: setup +234.6 ps, hold +9.3 ps, broadcast +627.8/+89.4 ps, stall +630.6/+21.4 ps, skew 30.8 ps
   SCAN SHIFT PASS qr_tile: 24 chains, longest 185, 4426 flops shifted, 1574 bits compared
   SCAN SHIFT PASS pre_top: 240 chains, longest 214, 45173 flops shifted, 21787 bits compared
   FLOORPLAN CHECK PASS (both levels)
   HANDOFF CHECK PASS: 91 checks
   hand-off load check fails on a missing LEF pin, a view of the wrong corner and shift budgets without the clock's arrival, as it must

The run renewed ``runs/signoff.csv``. Then, in the same clone, each level
ran under the release bars, each with its own folder::

   signoff run signoff/qr_tile.toml --release --out build/signoff/qr_tile.release
   SIGNOFF PASS qr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/pre_top.toml --release --out build/signoff/pre_top.release
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures against release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (bf6f4a4)
     - 1.1 (f4deda2)
   * - tile: placed cells, cell area
     - 28,669, 4,219.4 um2
     - 27,125, 4,109.2 um2
   * - tile: hold buffers
     - 2,101
     - 308
   * - tile: setup SS, hold FF
     - +60.7 ps, +14.9 ps
     - +63.4 ps, +9.3 ps
   * - tile: power at TT
     - 6.99 mW
     - 5.10 mW
   * - tile: SLVT share
     - 20.6%
     - 24.7%
   * - top: placed cells, cell area
     - 48,549, 7,397.8 um2
     - 41,149, 6,864.1 um2
   * - top: hold buffers
     - 7,562
     - 464
   * - top: setup SS, hold FF
     - +36.2 ps, +14.5 ps
     - +20.6 ps, +9.3 ps
   * - top: power at TT
     - 115.3 mW
     - 100.2 mW
   * - top: drop, VDD and VSS
     - 1.15%, 1.59%
     - 1.32%, 1.72%
   * - top: clock slew at TT, port skew at SS
     - 26.4 ps, 17.7 ps
     - 23.2 ps, 24.6 ps
   * - flat: setup SS, hold FF, skew SS
     - +29.1 ps, +11.9 ps, 54.9 ps
     - +20.3 ps, +9.3 ps, 44.4 ps
   * - hand-off: budgets at FF, netlist hold
     - +15.3 ps
     - +3.5 ps

Power fell by 1.89 mW a tile and 15.1 mW over the engine, nearly all of
it the boundary unit's registers and the clock tree behind them. The top's
own cells stayed at 34.4 mW, of which the SRAMs take 28.3 mW.

Several figures got worse, each for a reason that was traced:

* Hold at FF is now close to each level's repair margin (10 ps), at
  +9.3 ps in both levels and in flat timing, because hold repair no longer
  pads the ends that meet the margin narrowly. The top's sign-off bar of
  5 ps (constraints chapter) holds. At the engine's ports the handed
  budgets leave +3.5 ps of hold at FF in the netlist and +3.3 ps in the
  model, against +15.3 ps and +18.2 ps before.
* The top's setup at SS fell from +36.2 to +20.6 ps. Its worst path runs
  from the ``wo_ready`` port into the output FIFO's counter, whose leaf
  behind its clock gate comes about 78 ps before the mean arrival that the
  port's budget counts from. Flat setup at SS fell from +29.1 to +20.3 ps
  on a path inside the power rebalancer.
* The top's port skew at SS grew from 17.7 to 24.6 ps (limit 50 ps, with
  the constraints chapter's 5 ps in hand), and its drop from 1.59% to
  1.72% on VSS (limit 2.25%). Both follow the new tree and placement and
  were not traced further.
* The tile's SLVT share rose from 20.6% to 24.7% (limit 28%): it has
  6,700 SLVT cells against 5,906, and 1,793 fewer hold buffers, which
  are of the regular threshold, in the count.

The hold buffers that remain at the top (242 on data inputs, 88 on scan
links, 91 before outputs and 43 before logic) are those of ends that miss
the margin without them.

Release 1.2
-----------

Release 1.2 is commit 7e555f0. Against 1.1 it sizes the tile's die on the
cells that enter placement and derives the placement density from the
floorplan's fill (runs record "Sizing on the placed cells"), lays the top
out around the larger tile, gates the rotation unit, the control tables
and the tile's input register (runs record "Power recovery", section
Release 1.2), keeps every synchronizer's first stage off a chain's end,
and repairs the top's hold with 16 ps in hand. The testbench and its
cases are unchanged, and so are its figures.

A first ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
5846e40 exited 2 on the top's crossings check and on hold in flat timing;
the runs record "Sizing on the placed cells" gives both and their fixes.
``make signoff SIGNOFF_FLAGS=--record`` then ran from a clean clone of
7e555f0, with ``build`` on an empty folder, and exited 0 after 53 min 15 s:

.. code-block:: text

   SIGNOFF PASS qr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS SS: setup +41.1 ps, hold +6.7 ps, broadcast +195.0/+197.7 ps, stall +256.1/+142.0 ps, skew 56.7 ps
   FLAT TIMING PASS FF: setup +244.8 ps, hold +6.4 ps, broadcast +575.0/+94.5 ps, stall +547.3/+72.2 ps, skew 43.2 ps
   SCAN SHIFT PASS qr_tile: 24 chains, longest 185, 4426 flops shifted, 1574 bits compared
   SCAN SHIFT PASS pre_top: 240 chains, longest 214, 45173 flops shifted, 21787 bits compared
   FLOORPLAN CHECK PASS (both levels)
   HANDOFF CHECK PASS: 91 checks
   hand-off load check fails on a missing LEF pin, a view of the wrong corner and shift budgets without the clock's arrival, as it must

The run renewed ``runs/signoff.csv``. Then, in the same clone, each level
ran under the release bars, each with its own folder::

   signoff run signoff/qr_tile.toml --release --out build/signoff/qr_tile.release
   SIGNOFF PASS qr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/pre_top.toml --release --out build/signoff/pre_top.release
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The test command (``make check``) of 7e555f0 stopped at the floorplan
check's pin fault, whose copied DEF had no floorplan stage beside it for
the new start fill verdict. 2acc9bd mends the fault target alone; the
layout, the checks and their figures are those of 7e555f0.

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (f4deda2)
     - 1.2 (7e555f0)
   * - tile: die, fill at the floorplan
     - 79.92 um (6,387 um2), 64.2%
     - 83.16 um (6,916 um2), 59.38%
   * - tile: placed cells, cell area
     - 27,125, 4,109.2 um2
     - 26,904, 4,094.0 um2
   * - tile: hold buffers
     - 308
     - 347
   * - tile: setup SS, hold FF
     - +63.4 ps, +9.3 ps
     - +64.1 ps, +9.9 ps
   * - tile: power at TT
     - 5.10 mW
     - 3.70 mW
   * - tile: SLVT share
     - 24.7%
     - 18.7%
   * - top: outline (bounding box)
     - 540 by 270 um (145,800 um2)
     - 559.44 by 279.72 um (156,487 um2)
   * - top: placed cells, cell area
     - 41,149, 6,864.1 um2
     - 42,060, 6,925.6 um2
   * - top: hold buffers
     - 464
     - 1,263
   * - top: setup SS, hold FF
     - +20.6 ps, +9.3 ps
     - +41.3 ps, +14.3 ps
   * - engine: power at TT
     - 100.2 mW
     - 89.2 mW
   * - top: drop, VDD and VSS
     - 1.32%, 1.72%
     - 1.29%, 1.66%
   * - top: clock slew at TT, port skew at SS
     - 23.2 ps, 24.6 ps
     - 22.6 ps, 19.8 ps
   * - flat: setup SS, hold FF, skew SS
     - +20.3 ps, +9.3 ps, 44.4 ps
     - +41.1 ps, +6.4 ps, 56.7 ps
   * - hand-off: budgets at FF, netlist hold
     - +3.5 ps
     - +6.8 ps
   * - bench runs, as sign-off notes them
     - 40 s
     - 64 s

The tile's power fell by 1.40 mW, 11.2 mW over the engine, and the top's
own cells take 59.6 mW (59.4 mW in 1.1). Several figures got worse, each
for a reason that was traced or is named here:

* The top has 1,263 hold buffers against 464, 520 of them on scan links,
  and 911 more placed cells, because its hold repair keeps 16 ps in hand
  where it kept 10 (Constraints chapter, section The tile's clock and
  margins). The links were ordered for 6 ps of skew under a 10 ps margin.
* Flat hold at FF is +6.4 ps against +9.3 ps, and flat skew at SS 56.7 ps
  against 44.4 ps (limit 100 ps). The larger outline lengthens the tree
  from the west edge to the arm. The worst flat hold at each corner is at
  an input port, whose budget flat timing counts from the mean of every
  register, the tiles' included, 15.4 ps earlier at SS and 11.1 ps at FF
  than the top's own mean that sign-off uses. Sign-off reads the same
  port's hold (``ld_data[32]``) at +21.9 ps where flat timing reads
  +6.7 ps.
* The tile's hold buffers rose from 308 to 347 with the gated units' new
  clock leaves.
* The bench runs took 64 s in sign-off's note (40 s in 1.1, 51 s in the
  first release run of 1.2), with only sign-off's own checks beside them,
  against the 40 s aim. The gated units add clock gates and the tile's
  lane assertions, and the run was not profiled further.

Mutants: the tile caught 26 of 30 (2 proved equivalent) and 18 of 20 in
the control draw, the top 27 of 30 and 19 of 20. Of the tile's survivors,
two are release 1.1's (``bnd_rowid`` in the control, ``bc_kind`` in a
rotation capture), two are in the bank's reset term of a clock gate's
enable (``'~rst_n' stuck at 0``), which changes only which edges clock a
register during reset, and two are new in changed units:

* 107, the rotation unit's product gate enabled on every advancing edge.
  The operands in front of the products are gated too, so the products
  reload the values they hold and no register value changes. It is a
  change of clock activity alone, which no functional test can see.
* 28, bit 10 of the back-substitution table's entry inverted where the
  control picks the column sent on the row-feed lane. It was not traced
  to a test that could catch it within the locked testbench and is
  listed as a miss.

Open after release 1.2:

* The handed SPEF is the layout's own extraction, and sign-off extracts
  again. The mean ``clk`` arrival at SS comes out 11.5 ps apart (477.1 ps
  in the handed views, 488.6 ps at sign-off). Each is consistent in
  itself (``ld_data[32]`` hold +22.6 ps handed, +21.9 ps at sign-off),
  and the cause was not traced.
* Hold at the engine's ports at FF is +6.8 ps in the handed budgets, at
  ``wo_data[1]``, the smallest port margin.
* The bench's runs are over the 40 s aim (64 s).
* Tile mutant 28 survives (see above).

Release 1.3
-----------

Release 1.3 is commit 90c2729. It adds the read-only register ``SCALED``
at 0x038 (Interface chapter, section Register map) as a functional ECO on
the routed top of release 1.2, which stays the frozen design: its RTL,
testbench, constraints and scripts are those of 7e555f0. The runs record
"The SCALED register ECO" gives the plan, the runs that shaped the stage
and the figures against release 1.2.

Three release runs were made, each ``make signoff SIGNOFF_FLAGS=--record``
from a clean clone with ``build`` on an empty folder:

* 35649d7 signed off both configurations (``qr_tile`` 27 checks,
  ``pre_top_eco`` 30) and rebuilt release 1.2's routed top byte for byte,
  but exited 2 on flat timing at SS (``clk`` skew 113.8 ps across the
  hierarchy, limit 100 ps), where the ECO's new clock gate hung too low
  in the tree. d372599 mends that alone.
* d372599 exited 0 after 72 min 6 s, and ``signoff run --release`` then
  passed on ``qr_tile`` (28 checks), ``pre_top`` (30) and
  ``pre_top_eco`` (31). Its hand-off load check passed too, but showed
  that the read data had lost their setup margin: ``ahb_hrdata[26]``
  kept +6.8 ps of its handed budget at SS, where release 1.2 had
  +511.2 ps. 90c2729 asks the ECO's repair for 100 ps more on the read
  data ports and changes nothing else.
* 90c2729 exited 0 after 59 min 47 s:

.. code-block:: text

   SIGNOFF PASS qr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pre_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   FLAT TIMING PASS SS: setup +41.1 ps, hold +6.9 ps, broadcast +198.4/+200.2 ps, stall +258.7/+142.0 ps, skew 69.0 ps
   FLAT TIMING PASS FF: setup +243.4 ps, hold +6.0 ps, broadcast +574.4/+94.5 ps, stall +548.9/+72.2 ps, skew 44.1 ps
   the frozen table names the 41 cells that the ECO removed
   SCAN SHIFT PASS qr_tile: 24 chains, longest 185, 4426 flops shifted, 1574 bits compared
   SCAN SHIFT PASS pre_top: 240 chains, longest 246, 45237 flops shifted, 29403 bits compared
   FLOORPLAN CHECK PASS (the tile, and the ECO's top)
   HANDOFF CHECK PASS: 91 checks
   hand-off load check fails on a missing LEF pin, a view of the wrong corner and shift budgets without the clock's arrival, as it must

In ``pre_top_eco`` the frozen check passed all six items against release
1.2's routed top (ports, pins, pin order, outline and placement, and
every name of ``frozen.except`` matched a change), with 309 cells added,
41 removed, none moved or resized, and 780 nets rerouted; its goals
passed (7 of 7). The scan shift, the floorplan check, flat timing and
the hand-off views of the top are those of the ECO's database. The run
renewed ``runs/signoff.csv``, which now holds the rows of
``pre_top_eco`` beside those of release 1.2's ``pre_top``; ``make
signoff`` no longer runs ``signoff/pre_top.toml``, whose rows stand as
release 1.2 recorded them.

Then, in the same clone, each configuration ran under the release bars,
each with its own folder:

.. code-block:: text

   signoff run signoff/qr_tile.toml --release --out build/signoff/qr_tile.release
   PASS  record       16 of 16 items passed
   SIGNOFF PASS qr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/pre_top.toml --release --out build/signoff/pre_top.release
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/pre_top_eco.toml --release --out build/signoff/pre_top_eco.release
   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pre_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``pre_top`` is release 1.2's top, rebuilt by the same run as the ECO's
start; its record check passed against the rows that release 1.2 wrote.

The tile, its views and the LEFs of both levels are those of release
1.2 (Integration chapter, section Changes from release 1.2).

Mutants of the ECO's configuration: 27 of 30 and 19 of 20 caught, the
same counts and the same survivors (5, 13 and 24 in the draw over all
modules, 101 in the control draw) as release 1.2's run, with the sources
now taken from the patched copy. 15 of the 50 mutants lie in the four
modules that the ECO changes (``pre_regs``, ``pre_cdc``, ``pre_power``,
``pre_top``): 13 caught, one proved equivalent, and survivor 24, the
SRAM 4 select of ``pre_top`` stuck at 1, in a line that the ECO leaves as
it was. None lies in a line that the ECO added. The new logic's
fail-once evidence is the five faults of the Verification chapter
(section SCALED (release 1.3)), of which four failed the bench.

Open after release 1.3:

* The fifth fault of the SCALED bench, the flags shifting while the
  output is frozen, passes every run. It is argued unreachable, not
  proved.
* The read data keep +114.5 ps of setup at SS in the handed budgets,
  down from +324.8 ps in release 1.2; the smallest port margin is still
  ``ld_valid``'s (+71.9 ps).
* The ``clk`` skew across the hierarchy is 69.0 ps at SS (56.7 ps in
  release 1.2) and the clock slew at TT 30.6 ps (22.6 ps), both at the
  ECO's new sinks and within their limits. Flat hold at FF is +6.0 ps
  (+6.4 ps), at an input port whose budget flat timing counts from the
  mean of every register.
* The bench's 12 runs took 74 s in sign-off's note, over the 40 s aim.
* Carried over from release 1.2: the handed SPEF against sign-off's own
  extraction, the hold at the engine's ports at FF (+6.6 ps at
  ``wo_data[1]``), tile mutant 28, the models' clock-to-output arcs
  without derate, one SPEF for every corner, typical-only SRAM timing,
  assumed bump sites and no crosstalk analysis.

Release 1.4
-----------

Release 1.4 is commit c4681b2. It is a full rebuild of both levels from
the source, which now holds the ``SCALED`` register of release 1.3, and
it adds what a later change of metal alone needs: spare islands at both
levels, the ID's revision byte from tie-cell pairs, clock nets above the
leaves at double spacing, and the project's timing check with coupling
(runs records "Clock routing rule" and "Timing with coupling"; Layout
chapter, sections Spare cells, Revision tie pairs, Clock routing rule and
Crosstalk).

Four builds led to it, each ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone:

* 16269c7 (spares and the clock rule) built both levels in 20 minutes.
  The tile's sign-off failed ``equiv`` (three spare flops undecided) and
  ``constrained`` (three chain links after spare flops unconstrained in
  both modes). With the spare gate's enable on a tie, the timer took the
  gate's output as constant in ``shift`` too, and the synthesized netlist
  has no spare flop to pair with. 7cd8bf4 takes the gate's enable from the
  island's first spare flop, whose data is tied high, and compares the
  routed netlist with the one after global placement, which holds the
  spares. A probe of ``equiv`` and ``constrained`` then passed (5 of 5
  and 19 of 19). The run was stopped.
* 217dc60 added the top's data routing rule and the repair under the
  coupling bound. Its sign-off was stopped once 7cd8bf4 had mended the
  spare gates. The coupling check on its layout is the second attempt of
  the coupling record.
* 7cd8bf4 stopped in the top's finish stage on slew: two chain links and
  one repair net on the data rule were routed round the spaced nets into
  455 to 475 ps. 10d2539 leaves chain links out of the rule, and the same
  stages then passed.
* 10d2539 signed off both levels (``qr_tile`` 26 checks, ``pre_top`` 28),
  and flat timing, the scan shift, the floorplan checks and the hand-off
  load check passed, but the coupling check failed at each level and flat,
  and the run exited 2. c4681b2 lists those misses in ``signoff/pending``,
  with the make include's rule that a measured miss on the list is open.

c4681b2 exited 0 after 91 minutes, with a CI run and another build beside
it:

.. code-block:: text

   SIGNOFF PASS qr_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS SS: setup +27.1 ps, hold +31.5 ps, broadcast +233.7/+183.1 ps, stall +239.3/+73.5 ps, skew 45.3 ps
   FLAT TIMING PASS FF: setup +218.9 ps, hold +15.1 ps, broadcast +589.8/+74.8 ps, stall +609.1/+34.8 ps, skew 39.6 ps
   SCAN SHIFT PASS qr_tile: 24 chains, longest 185, 4438 flops shifted, 1562 bits compared
   SCAN SHIFT PASS pre_top: 240 chains, longest 216, 45375 flops shifted, 22065 bits compared
   FLOORPLAN CHECK PASS (both levels)
   HANDOFF CHECK PASS: 95 checks
   hand-off load check fails on a missing LEF pin, a view of the wrong corner, shift budgets without the clock's arrival and a derate counted twice, as it must
   OPEN coupling-qr_tile-func-FF, coupling-qr_tile-shift-FF, coupling-pre_top-func-SS, coupling-pre_top-func-FF,
        coupling-pre_top-shift-FF, coupling-flat-func-SS, coupling-flat-func-FF, coupling-flat-shift-FF: measured and on the pending list
   timing with coupling fails on a tile with doubled coupling, as it must

Then, in the same clone, each level ran under the release bars, each
with its own folder:

.. code-block:: text

   signoff run signoff/qr_tile.toml --release --out build/signoff/qr_tile.release
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS qr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/pre_top.toml --release --out build/signoff/pre_top.release
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pre_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars leave the tile's replay bench out of the mutants, so
tile mutants 12 and 28 survive there (26 of 30), as the Verification
chapter says. The clone had no locked folder beside it, so ``lock`` was
not applicable in these runs; CI compares the lock.

The coupling check passed the tile's setup (+35.7 ps under the bound).
Its misses are those of ``signoff/pending``, and equal to the figures of
10d2539's run to the tenth of a picosecond, as the flow is the same. The
run renewed ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - tile setup at SS, hold at FF (sign-off)
     - +64.1 ps, +9.9 ps
     - +69.3 ps, +15.4 ps
   * - top setup at SS, hold at FF (sign-off)
     - +41.3 ps, +14.3 ps
     - +27.4 ps, +15.1 ps
   * - flat setup at SS, hold at FF
     - +41.1 ps, +6.0 ps
     - +27.1 ps, +15.1 ps
   * - ``clk`` skew across the hierarchy, SS
     - 69.0 ps
     - 45.3 ps
   * - top placed cells without spares, hold buffers
     - 42,328, 1,265
     - 44,361, 1,943
   * - spare cells, tile and top
     - none
     - 135 (0.49%), 420 (0.94%)
   * - tile starting utilization
     - 59.38%
     - 59.62% (83.16 um)
   * - SLVT, tile and top
     - 18.7%, 10.2%
     - 19.8%, 12.3%
   * - longest chain, tile and top
     - 185, 246
     - 185, 216
   * - power at TT, tile and engine
     - 3.70 mW, 89.2 mW
     - 3.73 mW, 89.6 mW
   * - static drop, top VDD and VSS
     - 1.29%, 1.66%
     - 1.21%, 1.64%
   * - handed budgets, smallest setup at SS and hold at FF
     - +31.1 ps, +6.6 ps
     - +19.8 ps, +8.1 ps

Figures that got worse, each with its reason:

* The top's setup at sign-off (+27.4 ps) and in the handed budgets
  (+19.8 ps). The top's repair asks for 0 ps of setup and its ECO stage
  for 5 ps, so the margin that release 1.3 kept had not been asked for,
  and the rebuilt layout, with the routing rules and the repair under the
  coupling bound, kept less of it. The clock rule alone cost the top
  4.7 ps on release 1.3's tree (runs record "Clock routing rule").
* The top's placed cells, 44,361 against the target of 43,000, and the
  hold buffers, 1,943 of the 2,000 allowed. The global-route repair adds
  1,152 cells to the tree stage's 42,962, and the repair under the
  coupling bound 685 more, 592 of them hold buffers. This miss is listed in
  ``signoff/pending``.
* The SLVT share rose at both levels (tile 19.8%, top 12.3%), within the
  28% allowed. The tile was repaired to 16 ps of hold and the top under
  the coupling bound; the share of each cause was not measured.

Release 1.5
-----------

Release 1.5 is commit 6be8a55. It adds bit 2 of ``IRQ_STATUS`` (SCALED)
with its enable, and revision 2, by a metal-only ECO on release 1.4's
routed top (runs record "The SCALED interrupt ECO"; Layout chapter,
section Metal-only ECO). Release 1.4's sources are unchanged, so ``make``
rebuilds its database first: the rebuilt top and tile (``8_eco.def``) had
the MD5 of the 1.4 release run's.

Two builds led to it, each ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone:

* 0ba9239 signed off the tile and the ECO's top side by side. The top's
  ``levels`` check found no verdict of the tile on its GDS, since the
  tile's run had not ended, and failed; every other check of both runs
  passed (``pre_top_eco`` 29 checks), and so did the project's checks.
  6be8a55 signs off the tile first again, as earlier releases did.
* 6be8a55 built release 1.4 and the ECO and signed off the tile (SIGNOFF
  PASS, 27 checks), but the kernel's out-of-memory killer stopped the
  ECO's sign-off, which ran beside two release runs of 0ba9239. ``make
  signoff SIGNOFF_FLAGS=--record`` was then run again in the same clone;
  it found every stage up to date and ran the sign-off and the project's
  checks again.

The second run exited 0. It gave SIGNOFF PASS for ``qr_tile`` (27
checks) and ``pre_top_eco`` (30 checks, ``frozen`` and the goals
included: 0 cells added, removed, moved or resized, 43 nets rerouted),
and the project's checks on the ECO's top passed: flat timing at SS and
FF, the scan shift of both levels (24 chains, longest 185; 240 chains,
longest 216, 45,375 flops), both floorplan checks, the comparison of the
ECO's LEF and handed LEF with release 1.4's (byte for byte), and the
hand-off load check (95 checks) with its faults. The timing check with
coupling ran at every level and flat, and its misses are the open rows of
``signoff/pending``.

``signoff run --release``, each with its own ``--out``, gave SIGNOFF PASS
on ``qr_tile`` (28 checks) and ``pre_top`` (release 1.4's top, 30 checks)
in the clone of 0ba9239, whose layouts, views and netlists are those of
6be8a55 byte for byte and whose GDS files differ only in their date
stamps (the two commits differ in the order of the sign-off runs in
``make signoff`` and in documents). On ``pre_top_eco`` the bars in that
clone failed ``record`` alone, since its recorded power came from the run
whose ``levels`` check had failed and so left the tiles out (59.7 mW
against 89.6 mW). In the clone of 6be8a55, after its ``make signoff``,
they gave SIGNOFF PASS (31 checks, record 18 of 18).

A CI dry run of 0ba9239 from a clean clone with an empty HOME passed
(``.ci/run``, exit 0). It took 106 minutes at low priority beside the
release builds; the test command now builds and runs the bench twice,
for ``pre_top`` and for the ECO's configuration, and each build of the
top's bench takes about 20 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - ``ID``
     - 0x50524531
     - 0x50524532
   * - cells added, removed, moved, resized by the ECO
     - 
     - 0, 0, 0, 0
   * - nets routed again
     - 
     - 43
   * - top setup SS, hold FF, sign-off
     - +27.4 ps, +15.1 ps
     - +27.4 ps, +15.1 ps
   * - flat SS: setup, hold, skew
     - +27.1 ps, +31.5 ps, 45.3 ps
     - +27.1 ps, +31.5 ps, 47.6 ps
   * - flat FF: setup, hold, skew
     - +218.9 ps, +15.1 ps, 39.6 ps
     - +219.2 ps, +15.1 ps, 40.3 ps
   * - coupling bound: top setup, hold; flat setup, hold
     - -61.9, -65.6, -120.6, -67.5 ps
     - -61.9, -64.3, -125.7, -68.7 ps
   * - power at TT, engine; static drop, top VSS
     - 89.6 mW; 1.64%
     - 89.6 mW; 1.64%
   * - handed budgets, smallest setup at SS and hold at FF
     - +19.8 ps, +8.1 ps
     - +19.8 ps, +8.1 ps
   * - longest chain, flops shifted
     - 216, 45,375
     - 216, 45,375
   * - mutants of the top, all and control
     - 90%, 95%
     - 90%, 95%
   * - LEFs of the tile and the engine
     - 
     - those of 1.4, byte for byte

Figures that got worse, each with its reason: the flat ``clk`` skew
(+2.3 ps at SS, +0.7 ps at FF) and the flat setup under the coupling
bound (-5.1 ps). The clock wiring is held, but sign-off's extraction sees
the new wires beside 2,807 other nets, clock trunks among them, and the
worst flat path runs beside the new branch of the rebalancer's clear
(runs record "The SCALED interrupt ECO"). Every other figure of 1.4
holds; the top's hold under the coupling bound improved by 1.3 ps.

Release 1.6
-----------

Release 1.6 is commit e49e4c8. It takes the cycle counters and ``SCALED``
into the register port only in the cycle in which DONE is set, so that a
reset of ``hclk`` as a run ends no longer writes the run's figures
without DONE, by a metal-only ECO on release 1.5's routed top (runs
record "The counters' capture ECO"; Layout chapter, section Metal-only
ECO). ``make`` builds release 1.4's layout, release 1.5's ECO on it and
then this one on release 1.5's. The tile and the LEFs of both levels are
release 1.4's, and the ID stays 0x50524532.

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of e49e4c8,
with ``build`` on an empty folder, exited 0 after 108 min 26 s, with a
sign-off trial and a CI dry run beside it. It gave SIGNOFF PASS for
``qr_tile`` (27 checks) and ``pre_top_eco`` (30 checks, ``frozen`` and
the goals included: 0 cells added, removed, moved or resized, 6 nets
rerouted), and the project's checks on the ECO's top passed: flat timing
at SS and FF, the scan shift of both levels (24 chains, longest 185; 240
chains, longest 216, 45,375 flops), both floorplan checks, the
comparison of the ECO's LEF and handed LEF with release 1.4's (byte for
byte), and the hand-off load check (95 checks) with its faults. The
timing check with coupling ran at every level and flat, and its misses
are the open rows of ``signoff/pending``, with release 1.5's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - counters and ``SCALED`` after an ``hclk`` reset whose first low
       edge comes up to about five edges before a run's DONE
     - the run's, without DONE
     - the last DONE's
   * - spares in use, nets routed again by the release's ECO
     - 21, 43
     - 22, 6
   * - top setup SS, hold FF, sign-off
     - +27.4 ps, +15.1 ps
     - +27.4 ps, +15.1 ps
   * - flat SS: setup, hold, skew
     - +27.1 ps, +31.5 ps, 47.6 ps
     - +27.1 ps, +31.5 ps, 47.6 ps
   * - flat FF: setup, hold, skew
     - +219.2 ps, +15.1 ps, 40.3 ps
     - +219.2 ps, +15.1 ps, 40.3 ps
   * - coupling bound: top setup, hold; flat setup, hold
     - -61.9, -64.3, -125.7, -68.7 ps
     - -61.9, -64.3, -125.7, -68.7 ps
   * - power at TT, engine; static drop, top VSS
     - 89.6 mW; 1.64%
     - 89.6 mW; 1.64%
   * - handed budgets, smallest setup at SS and hold at FF
     - +19.8 ps, +8.1 ps
     - +19.8 ps, +8.1 ps
   * - longest chain, flops shifted
     - 216, 45,375
     - 216, 45,375
   * - mutants of the top, all and control
     - 90%, 95%
     - 90%, 95%
   * - LEFs of the tile and the engine
     - those of 1.4, byte for byte
     - those of 1.4, byte for byte

``signoff run --release`` in the same clone, each with its own
``--out``, gave SIGNOFF PASS on ``qr_tile`` (28 checks) and
``pre_top_eco`` (31 checks, record 18 of 18). Release 1.4's top
(``pre_top``) is not handed over and was not run again. A CI dry run of
e49e4c8 from a clean clone with an empty HOME passed (``.ci/run``, exit
0) in 88 minutes at low priority beside the release runs.

No figure got worse. The bench's runs took 87 s in sign-off's note, over
its 40 s aim, with the new test inside ``+test=scaled``.
