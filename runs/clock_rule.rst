Clock routing rule
==================

Release 1.3 routed the clock trees on the tree builder's own rule,
``CTS_NDR_0``, which doubles the spacing on every layer, M1 to M3
included. The builder gives it to half of the tree's levels. In the tile
that came to 30 of the 185 nets above the leaves, and at the top to all
532 of them and 16 leaves, the nets from the last buffers to the tiles'
clock pins. The route stage now gives every net above the leaves of
``clk`` and ``hclk`` a rule of its own, ``clock_tree`` (layout chapter,
section Clock routing rule), and this record compares the two on the
same clock trees.

What was run
------------

The clock tree databases of release 1.3 (``5_cts.odb`` of both levels,
run 90c2729, whose route, finish and ECO scripts are those of 35abd54) were
copied into ``build/clock_rule``, with the tile's views and the SRAM's
fast view that the top reads. The route stage was run on each copy, once
from the scripts of 35abd54 (before) and once from those of 15540a6
(after; de6b45d routes the tile to the same DEF), and then the finish
and ECO stages of the same commit, at
4 threads. Each route stage took well under a minute in the tile and
about a minute at the top. ``make clock-report-qr_tile`` and
``clock-report-pre_top`` (bf454e0) extracted each routed database again
and wrote the figures below, with ``BUILD`` pointed at the copies and
``CLOCK_STAGE`` set to ``6_route`` and ``8_eco``. Between the two
stages the repairs add 5 fF of wire to the tile's leaves and 17 to
20 fF to the top's, bring ``hclk``'s latest sink 2 to 3 ps earlier and
raise its mean sink slew from 19 to 22 ps, alike before and after. The
table gives the ECO stage.

Skew is ``report_clock_skew`` with the constraints' uncertainty and 5%
derates (setup at SS, hold at FF). Insertion delay is the rising edge's
arrival at every sink, late at SS and early at FF. The top's minimum
for ``clk`` is at the tiles' clock pins, whose own trees come after it.
Capacitance is from the SPEF of the extraction (``rcx_patterns.rules``),
summed over each net's section: the net's total and its couplings. The
SPEF lists each coupling under both of its nets, so a net's sum holds
all of its coupling. The report of release 1.3's own ECO databases,
copied from the release build, equals the before column line for line,
so the before runs reproduce the release.

.. list-table:: Clock trees before and after the rule, ECO stage (ps, fF)
   :header-rows: 1

   * - Figure
     - ``qr_tile`` before
     - ``qr_tile`` after
     - ``pre_top`` before
     - ``pre_top`` after
   * - nets above the leaves on a rule
     - 30 of 185
     - 185 of 185
     - 532 of 532
     - 532 of 532
   * - leaves on a rule
     - 0 of 338
     - 0 of 338
     - 16 of 925
     - 0 of 925
   * - ``clk`` setup skew, SS
     - 164.5
     - 165.4
     - 282.5
     - 284.3
   * - ``clk`` hold skew, FF
     - 48.2
     - 47.8
     - -149.4
     - -152.6
   * - ``hclk`` setup / hold skew
     - -
     - -
     - 135.8 / 42.0
     - 134.8 / 41.6
   * - ``clk`` insertion, SS (min / mean / max)
     - 191.0 / 204.7 / 218.0
     - 191.9 / 204.8 / 217.0
     - 299.3 / 512.9 / 530.7
     - 302.3 / 515.9 / 536.6
   * - ``clk`` insertion, FF (min / mean / max)
     - 88.3 / 95.2 / 103.2
     - 88.6 / 95.2 / 102.6
     - 164.5 / 268.4 / 282.7
     - 166.0 / 270.3 / 286.6
   * - ``hclk`` insertion, SS (min / mean / max)
     - -
     - -
     - 231.9 / 233.8 / 237.3
     - 232.0 / 234.4 / 237.6
   * - sink slew, SS (mean / max)
     - 28.5 / 37.7
     - 28.5 / 37.6
     - 24.4 / 34.3 (``hclk`` 22.2 / 29.6)
     - 24.4 / 34.5 (``hclk`` 22.0 / 28.2)
   * - above the leaves: coupling / total
     - 99.4 / 523.2
     - 66.5 / 504.8
     - 391.7 / 2,107.8
     - 403.9 / 2,115.7
   * - leaves: coupling / total
     - 58.3 / 1,198.9
     - 58.8 / 1,201.0
     - 171.7 / 2,884.3
     - 180.2 / 2,885.2
   * - first global route, gcells over capacity
     - 0
     - 0
     - 241
     - 20
   * - after the repair's global route
     - 0
     - 0
     - 202
     - 18
   * - wire length after detailed route (um)
     - 146,202
     - 146,492
     - 726,631
     - 724,123
   * - DRC after detailed route and after the ECO stage
     - 0
     - 0
     - 0
     - 0
   * - worst setup / hold slack after the ECO stage
     - +53.9 / +10.1
     - +50.3 / +10.1
     - +31.1 / +16.1
     - +26.4 / +16.1

In the tile the rule takes a third of the coupling off the nets above
the leaves (99.4 to 66.5 fF) and 18 fF off their total. At the top those
nets were already double spaced, so their coupling stays (+3%). There
the gain is in routing: the tree's rule doubled the spacing on M1 to M3
too, where the hub's clock nets reach their pins, and the first global
route overflowed in 241 gcells of the hub, 98 of them with leaf nets.
With the rule on the clock layers alone, 20 remain. Skew, insertion
delay and slew move by no more than 6 ps at either level. The top's
``clk`` tree comes 3 ps later on the mean and 6 ps later at its latest
sink. The 16 leaves that lose the tree's rule at the top carry 6 fF in
all, and no coupling was extracted on them before.

Settings that were tried
------------------------

Each was run through the route stage only, from the same trees, and
measured at ``6_route``.

.. list-table:: Variants at the route stage (fF, ps)
   :header-rows: 1

   * - Variant
     - Level
     - Above the leaves: coupling / total
     - Leaves: coupling / total
     - ``clk`` mean insertion, SS
     - First global route, gcells over
   * - double spacing (chosen)
     - ``qr_tile``
     - 66.5 / 504.5
     - 59.5 / 1,195.7
     - 204.8
     - 0
   * - double spacing (chosen)
     - ``pre_top``
     - 403.4 / 2,112.4
     - 181.2 / 2,864.9
     - 515.8
     - 20
   * - double width and spacing
     - ``qr_tile``
     - 100.3 / 526.7
     - 61.8 / 1,194.0
     - 206.0
     - 0
   * - double width and spacing
     - ``pre_top``
     - 647.0 / 2,295.9
     - 174.6 / 2,854.8
     - 522.0
     - 20
   * - triple spacing
     - ``qr_tile``
     - 69.7 / 505.9
     - 60.3 / 1,196.8
     - 204.5
     - 0
   * - triple spacing
     - ``pre_top``
     - 398.7 / 2,102.7
     - 183.0 / 2,864.5
     - 515.0
     - 20
   * - double spacing on every layer
     - ``pre_top``
     - 416.6 / 2,120.0
     - 184.0 / 2,867.1
     - 512.9
     - 281
   * - double spacing, leaves too
     - ``qr_tile``
     - 68.0 / 502.0
     - 37.5 / 1,253.0
     - 205.2
     - 0
   * - double spacing, leaves too
     - ``pre_top``
     - 397.5 / 2,108.5
     - 120.0 / 2,918.6
     - 511.3
     - 138

Double width took the coupling of the nets above the leaves back to
where it was in the tile, and at the top raised it by 60% over double
spacing alone. The wider
wires overlap more of the wires that cross them on the layers above and
below, and the extraction counts those overlaps as coupling. The wider
wire's lower resistance did not make up for its capacitance, since the
mean insertion rose by 1.2 ps in the tile and 6 ps at the top. Triple
spacing routed as double spacing did, within 5 fF. On M4 to M7 a
default wire at twice the spacing already keeps the next track on each
side free, and a wire two tracks away stands at exactly three times the
layer's spacing, so a third spacing frees no further track. All variants ended detailed routing with no violation.

Double spacing on every layer, M1 to M3 included, as the tree's own
rule has it, took the top's first global route back to 281 gcells over
capacity (450 after the repair), with no gain in coupling. The
crowding of release 1.3's hub came from those lower layers, where the
hub's clock nets reach their pins.

The rule on the leaves took 22 fF of coupling off them in the tile and
61 fF at the top. Their detours added 57 and 54 fF of capacitance, so the
leaves drive more than before, not less, and the top's first global route overflowed
in 138 gcells instead of 20 (71 of them with leaf nets).

Not checked
-----------

No sign-off run was made on the routed copies, so flat timing, the
hand-off views and the sign-off limits are not checked with the rule.
Crosstalk delay and noise are not analysed by any tool of the flow
(layout chapter, section Crosstalk), so the coupling figures are
capacitances only. Skew at FF was measured with the same extraction as
at SS, since the kit has one set of extraction rules. The clock report
stops with ``FLOW ERROR: no database ...`` when the stage named has no
database, and on the unrouted clock tree stage it stops at the
extraction (``RCX-0577``), since no clock net has wires there.

Release 1.4
-----------

``make clock-report-qr_tile clock-report-pre_top`` on the ECO databases of
the release run of c4681b2, whose trees were built anew with the spare
islands on them. Every net above the leaves carries the rule, and every
leaf the default rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qr_tile``
     - ``pre_top``
   * - nets above the leaves, leaf nets
     - 187, 386
     - 544, 967
   * - ``clk`` skew, setup at SS / hold at FF
     - 153.9 / 41.0 ps
     - 253.8 / -148.7 ps
   * - ``hclk`` skew, setup at SS / hold at FF
     - -
     - 136.7 / 37.0 ps
   * - ``clk`` insertion delay at SS, min / mean / max
     - 197.0 / 211.4 / 222.5 ps
     - 286.3 / 482.5 / 504.5 ps
   * - ``clk`` sink slew at SS, mean / max
     - 28.4 / 38.5 ps
     - 25.4 / 34.1 ps
   * - above the leaves: coupling / total
     - 136.1 / 751.4 fF (18.1%)
     - 419.6 / 2,368.2 fF (17.7%)
   * - leaves: coupling / total
     - 57.4 / 1,195.3 fF (4.8%)
     - 276.5 / 3,114.0 fF (8.9%)

The skew figures are the report's, with the constraints' uncertainty and
derates, as in the table above. These trees differ from release 1.3's, so
the columns of the two tables are not a comparison of the rule alone;
the comparison is the one above, on release 1.3's tree.
