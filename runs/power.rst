Power recovery
==============

Release 1.0.1 closes at 1.0 GHz with setup in hand at both levels. This
record finds where its power goes and what of it the engine does not need,
before any change is made. The figures come from ``make signoff`` of
5e6b24d, whose design and layout scripts are those of release 1.0.1
(bf6f4a4), and agree with that release's record: 6.985 mW for the tile and
115.3 mW for the engine at TT, on the activity of the sign-off bench's
sustained workload.

``scripts/power_breakdown.py`` reads the sign-off run's instance report
(``power/instances.tsv``) and its activity file. It sorts each instance by
kind and by unit, and each register by how often its clock pin sees an
edge, relative to ``clk``, and by how often its output changes when it
does. A register that is clocked every cycle and whose output changes on
fewer than 5% of its edges is counted as holding. Combinational cells lose
their module names in synthesis, so their power is given for the level
as a whole. ``scripts/hold_buffers.py`` follows each hold buffer of the
routed netlist through the buffers after it to the pins it ends on.

Tile
----

.. list-table:: ``qr_tile`` at TT, 6.985 mW
   :header-rows: 1

   * - Kind
     - Cells
     - mW
   * - registers
     - 4,426
     - 3.185
   * - combinational logic
     - 19,945
     - 1.896
   * - clock tree buffers
     - 453
     - 1.346
   * - repair buffers
     - 1,474
     - 0.449
   * - hold buffers
     - 2,101
     - 0.044
   * - clock gates
     - 68
     - 0.041
   * - port buffers
     - 202
     - 0.024

Leakage is 0.066 mW of the total. The registers and the tree that
clocks them are two thirds of the tile.

.. list-table:: Tile registers by how often they are clocked
   :header-rows: 1

   * - Unit
     - Registers
     - mW
     - Clocked every cycle
     - Clocked on under 20% of cycles
     - Clocked every cycle and holding
   * - boundary unit (``u_boundary``)
     - 1,153
     - 1.396
     - 1,153
     - 0
     - 1,098 (1.324 mW)
   * - rotation unit (``u_rotator``)
     - 824
     - 1.268
     - 824
     - 0
     - 67 (0.082 mW)
   * - control (``u_control``)
     - 169
     - 0.198
     - 144
     - 25
     - 115 (0.142 mW)
   * - input register (``u_in_data``)
     - 89
     - 0.122
     - 89
     - 0
     - 9 (0.011 mW)
   * - factor store, elements, weights, accumulators and the rest
     - 2,191
     - 0.201
     - 6
     - 2,185
     - 4

Every register outside the boundary unit, the rotation unit, the control
tables and the input register already sits behind a clock gate of its own,
and together they take 0.2 mW. The four units above have only the gate
that stops them in a stall, so they see every edge of the workload.

Top level
---------

.. list-table:: ``pre_top``'s own cells at TT, 34.378 mW
   :header-rows: 1

   * - Kind
     - Cells
     - mW
   * - SRAMs (Liberty's internal power)
     - 10
     - 28.329
   * - clock tree buffers
     - 1,311
     - 1.793
   * - registers
     - 9,765
     - 1.392
   * - combinational logic
     - 23,025
     - 1.371
   * - repair buffers
     - 5,956
     - 0.992
   * - port buffers
     - 734
     - 0.294
   * - hold buffers
     - 7,562
     - 0.124
   * - clock gates
     - 196
     - 0.083

The engine's 115.3 mW adds to these the eight tiles at 6.985 mW each and
the sign-off configuration's 2.5 mW for each SRAM. Of the top's registers,
the row builder's take 0.988 mW (412 of them clocked on 20 to 95% of
cycles, 0.677 mW); every other unit's registers together take 0.40 mW,
since the top's registers are gated by unit and by field. Only 79 of the
top's registers are clocked every cycle and hold (0.10 mW), most of them in
the hub, the output unit and the power rebalancer.

Hold buffers by the pin that they end on, in the routed netlists:

.. list-table::
   :header-rows: 1

   * - Ends on
     - Top
     - Each tile
   * - a register's scan input (``SI``)
     - 5,853
     - 1,787
   * - a register's data input (``D``)
     - 1,511
     - 305
   * - logic or an output port
     - 197
     - 9
   * - an SRAM input
     - 1
     - 0

The SRAMs' inputs take no hold buffers. Their clock pins are sinks of the
register tree, and the worst hold at an SRAM input is +32.2 ps at FF with
no buffer on the path (layout chapter, section Clock trees).

Items the engine does not need
------------------------------

1. The boundary unit's pipeline is clocked every cycle, and 1,098 of its
   1,153 registers hold their value on at least 95% of those edges. That
   is 1.32 mW a tile and 10.6 mW over the eight tiles, 9% of the engine,
   before the leaf buffers that clock these registers are counted. The unit
   forms one rotation for each factor row that a row passes, so it is busy
   a few cycles in each 64-cycle row interval.
2. The hold buffers on the scan chains' links: 5,853 at the top and 1,787
   in each tile, 20,149 in all, or 7% of the engine's placed cells. They
   take little power (0.124 mW at the top, 0.044 mW a tile), since a link's
   buffer switches only with the register before it, but they are most of
   the hold buffers. The chains were ordered by place before the tree was
   built, so neighbours on a chain often hang on leaves of different
   arrival.
3. The control unit's tables are clocked every cycle, and 115 of their
   169 registers hold: 0.14 mW a tile, 1.1 mW over the eight tiles.

The rotation unit's registers are clocked every cycle too, but their
outputs change on most edges, since the operand registers load zeros
between rotations. What of them can be gated is found with the gating of
the boundary unit.

Attempts
--------

Each trial below rebuilt both levels from the tree of 5e6b24d with the
changes of its row, which then landed in the commits named. Hold buffers
are counted in the ECO stage's netlist, placed cells without fillers and
taps, and the sign-off figures come from ``signoff run --only
slack,electrical`` (and ``power`` for the tile) on the trial's layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - Top hold buffers
     - Top placed
     - Tile hold buffers
     - Tile placed
     - Sign-off
   * - release 1.0.1 (5e6b24d)
     - 7,562
     - 48,567
     - 2,101
     - 28,669
     - tile +60.7 / +14.9 ps, 6.985 mW; top +36.2 / +14.5 ps
   * - 1: chains ordered by leaf
     - 3,010 (655 on scan links)
     - 43,722
     - 931
     - 27,543
     - not run
   * - 2: as 1, top repairs hold to 5 ps at global route and 7 ps in the ECO
     - 2,512
     - 43,224
     - 931
     - 27,543
     - not run
   * - 3: as 1, hold repair mends only ends that miss (374d360, 1cc59ef)
     - 1,399 (95 on scan links)
     - 42,366
     - 552
     - 27,164
     - tile +64.9 / +14.2 ps, 6.983 mW; top +30.5 / +9.1 ps, one slew over its limit
   * - 4: as 3, tile hold margin 10 ps, slew kept in hand at global route
     - 956
     - 41,625
     - 305
     - 26,815
     - tile +56.8 / +10.4 ps; top +17.6 / +8.5 ps
   * - 5: as 4, boundary unit gated by stage (a085257), exact extraction in the ECO (f4deda2)
     - 464
     - 41,167
     - 308
     - 27,125
     - tile +63.4 / +9.3 ps, 5.096 mW; top +20.6 / +9.3 ps

Sign-off figures are setup at SS and hold at FF.

Ordering the chains by leaf on the built tree (trial 1) took the scan
links' hold buffers at the top from 5,853 to 655, but the top's hold
buffers on data inputs rose from 1,511 to 2,210. The logs showed why. At
each stage the hold repair found a few ends under the margin and then
padded hundreds more that met it narrowly, ending at +11.6 ps at global
route and +12.3 ps in the ECO, and trial 2 with lower margins ended at the
same figures. The layout tool's hold repair pads every end within about
12 ps unless it is told to mend only the ends that miss, which trial 3
does. Those data-input paths are short register-to-register paths whose
clocks part high in the top's tree, behind different clock gates, where
the 5% derates on the branches that are not shared take about 16 ps.

Trial 3 failed sign-off's slew check on one net of the top: an inverter
driving 34 fF over 80 um to the write-back path into SRAM 7 gave 323.8 ps
at SS against 320 ps. The global-route repair now keeps a tenth of each
slew limit in hand. In trial 4 the ECO stage's repair read +10.2 ps where
its final extraction read +4.5 ps, on a chain of full adders in the power
rebalancer whose arcs grow negative with a sharper slew. The ECO's rounds
now extract every net exactly, and in trial 5 the final extraction and
sign-off agree with the repair's figure to within 1 ps.

The tile's hold margin came down from 15 to 10 ps (constraints chapter,
section The tile's clock and margins). The flat timing of 5e6b24d read
+14.9 ps at FF inside every tile, the same as the tile alone, so no flat
loss was seen under the top's present tree. The top's setup fell from
+36.2 to about +20 ps. Its worst path now runs from the ``wo_ready`` port,
whose budget counts from the mean clock arrival at the registers, into the
output FIFO's counter, whose leaf behind its clock gate comes 78 ps
earlier than that mean at SS.

Gating the boundary unit's nine pipeline stages by the valid bit of the
operation moving in took the tile's registers from 3.185 to 1.865 mW and
its clock tree from 1.386 to 0.910 mW in the RTL trial, with the locked
testbench's figures unchanged, equivalence proved and no mutant surviving
in the unit. A second RTL change gated the rotation unit's operand,
product and result registers by their loads. It passed the locked
testbench, mutants and coverage, but its smaller synthesized area took the
tile's die one step (1.08 um) smaller. The die is sized from the
synthesized area before the scan flops are swapped in, and global
placement then found the density of 0.65 too low (0.6534 needed). With the
boundary unit alone the tile is at 5.1 mW against the target of 6.5 mW,
so the rotation unit's change was not landed. The die's sizing is listed
as an open weakness in the layout chapter.

Result
------

Release 1.1 (f4deda2, runs record "Releases", section Release 1.1) is the
tree of trial 5, and its clean ``make signoff`` gave the same layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 1.0.1
     - 1.1
   * - tile power at TT
     - at most 6.5 mW
     - 6.985 mW
     - 5.096 mW
   * - engine power at TT
     - at most 116.0 mW
     - 115.3 mW
     - 100.2 mW
   * - top hold buffers
     - fewer than 2,000
     - 7,562
     - 464
   * - top placed cells
     - at most 43,000
     - 48,549
     - 41,149
   * - top hold at FF
     - at least 5 ps
     - +14.5 ps
     - +9.3 ps

.. list-table:: ``qr_tile`` of release 1.1 at TT, 5.096 mW
   :header-rows: 1

   * - Kind
     - Cells
     - mW
   * - registers
     - 4,426
     - 1.872
   * - combinational logic
     - 20,048
     - 1.810
   * - clock tree buffers
     - 487
     - 0.865
   * - repair buffers
     - 1,577
     - 0.458
   * - clock gates
     - 77
     - 0.045
   * - hold buffers
     - 308
     - 0.024
   * - port buffers
     - 202
     - 0.022

The boundary unit's registers take 0.073 mW, against 1.396 mW in release
1.0.1: 1,144 of them are now clocked on 2 to 20% of cycles, and only the
nine valid bits every cycle.

What was not done: the rotation unit, the control tables and the input
register still see every unstalled edge (about 1.6 mW a tile together),
and the SRAMs' 28.3 mW and the 2.5 mW each that the sign-off
configuration adds are estimates that no change here touches.

Release 1.2
-----------

Once the tile's die was sized on the cells that enter placement (runs
record "Sizing on the placed cells"), a smaller tile no longer stopped
placement, and the rotation unit's gating landed (ed5f2f8) with the
gating of the control tables and the input register after it (be6cf76).
Counters bound into the tile over the bench's workload run (30,900
unstalled edges a tile) set each gate's load condition:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Loads on
   * - rotation unit: input copy, stage 1, stage 2, result line, e' output
     - 124, 276, 206, 176, 36
     - 28.6%, 58 to 60%, 58 to 60%, 29.5 to 31.2%, 28.6%
   * - back-substitution beat counter and table
     - 93
     - 3.9%
   * - row entry fields: boundary, reciprocal, rotation, pass
     - 10, 7, 15, 5
     - 3.1%, 3.1%, 36.0%, 1.6%
   * - input register: row feed, broadcast
     - 44, 45
     - 29.7%, 25.6%

The phase counters, the valid bits and the control's two-bit capture
register still load on every unstalled edge. Each change keeps the
clock-gate wrapper, passed the locked testbench with its figures
unchanged, equivalence after global placement, mutants (27 of 30 and 19
of 20 with both, no survivor in a changed unit that a test could reach)
and coverage. The tile's assertions on the lanes that the schedule reads
now also require the lane's valid bit, so that no held value is read
unseen.

.. list-table:: ``qr_tile`` at TT, ``signoff run --only slack,electrical,power`` on each commit's layout
   :header-rows: 1

   * - Commit
     - Change
     - mW
     - Registers mW
     - Clock tree mW
   * - cb1c13f
     - the die sized on the placed cells, 1.1's RTL
     - 5.084
     - not broken down
     - not broken down
   * - ed5f2f8
     - rotation unit gated
     - 4.092
     - not broken down
     - not broken down
   * - be6cf76
     - control tables and input register gated
     - 3.701
     - 1.118
     - 0.619

.. list-table:: ``qr_tile`` of be6cf76 at TT, 3.701 mW (``scripts/power_breakdown.py``)
   :header-rows: 1

   * - Kind
     - Cells
     - mW
   * - combinational logic
     - 20,123
     - 1.555
   * - registers
     - 4,426
     - 1.118
   * - clock tree buffers
     - 433
     - 0.619
   * - repair buffers
     - 1,284
     - 0.303
   * - clock gates
     - 89
     - 0.056
   * - port buffers
     - 202
     - 0.025
   * - hold buffers
     - 347
     - 0.025

The rotation unit's registers take 0.767 mW (1.268 mW in release 1.0.1),
the control's 0.045 mW (0.198) and the input register's 0.054 mW
(0.122). The rotation unit is now the largest item: its 818 gated
registers load on 20 to 95% of cycles, since the unit is busy on most
cycles of a solve. Release 1.1's tile had 1.872 mW in registers and
0.865 mW in its clock tree. The engine's figure is in the runs record "Releases", section
Release 1.2.
