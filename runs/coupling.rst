Timing with coupling
====================

The engine (``pre_top``) and its eight tiles (``qr_tile``) are signed off
with the extraction's coupling capacitances counted once, as if every
neighbour were quiet. This record times both levels alone and the flat
top with its tiles under a bound on what a switching neighbour can do,
on the layout of release 1.3, and gives the paths that the bound breaks.
The check is ``scripts/coupling_timing.tcl``, run by the targets
``coupling-timing-qr_tile``, ``coupling-timing-pre_top`` and
``coupling-timing-flat`` in ``make signoff`` (``tools/`` names the
timer).

The bound
---------

A neighbour that switches the other way at the same time doubles the
charge that a coupling capacitance takes, and one that switches the same
way takes it to none. The check therefore times late paths with every
coupling capacitance at twice its value and early paths with none:

.. list-table::
   :header-rows: 1

   * - Analysis
     - Corner
     - Modes
     - Launch clock and data
     - Capture clock beyond the common point
   * - setup
     - SS
     - ``func``
     - twice
     - none
   * - hold
     - FF
     - ``func``, ``shift``
     - none
     - twice

The same factor on both clocks would hide the unshared branches, which
between tiles are a whole tile's tree. The timer gives the opposite
factor exactly: the sign-off SPEF is read once for late timing with a
coupling factor of 2 and once for early timing with a factor of 0
(``read_spef -max`` and ``-min``), and clock reconvergence pessimism
removal, which is on, credits back the difference on the common clock
path. One pair of reads serves setup and hold alike, so no clock derate
has to be derived from the clock nets' coupling.

A first session on the tile at FF showed that the two reads reach the
timer apart, and that the SDC's 5% derates still apply:

.. list-table::
   :header-rows: 1

   * - ``u_boundary.y_out_q[2]/D``
     - Late arrival
     - Early arrival
     - Reconvergence credit
   * - coupling once
     - 152.6 ps
     - 127.9 ps
     - 6.2 ps
   * - late twice, early none
     - 157.8 ps
     - 122.9 ps
     - 11.0 ps
   * - both twice (one read)
     - 157.8 ps
     - 132.7 ps
     -
   * - both none (one read)
     - 147.2 ps
     - 122.9 ps
     -
   * - once, derates set to 1.0
     - 145.3 ps
     - 134.6 ps
     -

A read without ``-min`` or ``-max`` puts both sides back to the single
count (152.6 and 127.9 ps again).

Between the hub and a tile the credit is exactly the common path's
difference. In the flat run at SS, the broadcast path from
``u_hub.u_bc.q[24]`` into ``u_tile_0`` shares the clock tree down to
``clkbuf_2_1_0_clk_root``, which the late launch reaches at 244.6 ps and
the early capture at 167.0 ps; the reconvergence credit on that path is
77.7 ps. Beyond it, the hub's branch (343.4 ps) is timed late and the
tile's branch (218.4 ps) early.

How a run goes
--------------

Each analysis is a session of its own, one corner and one mode, with the
libraries of that corner (the SRAM's typical view at both). A level alone
is its final netlist and sign-off SPEF with its own SDC; the top alone
takes the tiles as their routed timing views (``qr_tile_SS.lib``,
``qr_tile_FF.lib`` and ``qr_tile_shift_FF.lib``); the flat top is loaded
as flat timing loads it, with the tile's SPEF read for each of the eight
copies. The SPEF is read with the coupling once before the SDC, so that
``at_mean_arrival`` picks the reference registers that sign-off picks.
The session then:

#. finds the worst path of each set (all, from inputs, to outputs,
   between registers, broadcast, stall) with the coupling once;
#. reads the bound and finds them again, with the ten worst endpoints;
#. reads the coupling once again and re-times each of those paths alone
   (same startpoint, same pins), which gives the delay that the bound adds
   to each.

Broadcast paths run through the tiles' ``bc_*`` pins (at the tile, from
its ``bc_*`` ports) and stall paths through ``stall_in``. A run fails on
a negative slack under the bound in the whole design or in either set,
on an unconstrained endpoint, on a loaded net without parasitics, and on
any input it cannot read; a truncated SPEF and a missing one were each
seen to stop the session with an error.

What it leaves out
------------------

* Timing windows. Every neighbour is taken to switch in the worst
  direction exactly when the victim does, which is the reason the bound
  is far beyond what the chip will see on most nets.
* Glitches on quiet nets, and the noise margins of the inputs they reach.
* The aggressor's slew, and Miller factors above 2 that a fast aggressor
  on a slow victim can give.
* Coupling inside the tile when the top is timed alone, since the views
  were written with the coupling once; the flat run covers it.
* Common-path credit for port paths. The timer gives none where a port
  delay counts from a reference register, so the reference register's
  clock takes the launch factor over its whole tree.
  For the worst hold path of the top alone this makes up 31.7 ps of its
  change.

What was run
------------

The check of commit 8d2f665 on the sign-off results of release 1.3
(90c2729), from the project's root, two sessions at a time with four
threads each::

   make -k -j 2 coupling-timing-qr_tile coupling-timing-pre_top coupling-timing-flat check-coupling-fault \
       COUPLING_SIGNOFF=/var/cache/rel13c/main/build/signoff COUPLING_TOP_RUN=pre_top_eco \
       COUPLING_VIEWS=/var/cache/rel13c/main/build/qr_tile/views

Release 1.3's top is the ECO's run folder ``pre_top_eco``; from release
1.4 on it is ``pre_top``, the default. The whole set took 58 s; a run of
the same check at 49407aa gave the same figures in 75 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Session time
     - Memory
   * - ``qr_tile``
     - 26,904
     - 2 to 3 s
     - 523 MB
   * - ``pre_top``, tiles as views
     - 42,346
     - 3 to 4 s
     - 774 MB
   * - flat
     - 257,570
     - 24 to 26 s
     - 3,448 MB

Every loaded net had parasitics and no endpoint was unconstrained in any
session.

Results
-------

Slack in ps, with the coupling once (as sign-off counts it) and under
the bound. Hold in ``shift`` equals hold in ``func`` at every level, to
the path: the worst hold paths start at ports whose ``-min`` budgets are
the same in both modes, or end at the SRAMs.

.. list-table::
   :header-rows: 1

   * - Level
     - Analysis
     - All, once
     - All, bound
     - Broadcast, bound
     - Stall, bound
     - Verdict
   * - ``qr_tile``
     - setup, SS
     - +63.6
     - +20.2
     - +138.0
     - +260.3
     - PASS
   * - ``qr_tile``
     - hold, FF (both modes)
     - +9.9
     - -2.9
     - -2.8
     - +15.8
     - FAIL
   * - ``pre_top``
     - setup, SS
     - +41.1
     - -204.8
     - -72.5
     - +53.7
     - FAIL
   * - ``pre_top``
     - hold, FF (both modes)
     - +14.3
     - -79.8
     - +58.8
     - +117.0
     - FAIL
   * - flat
     - setup, SS
     - +41.1
     - -204.8
     - -92.4
     - +42.1
     - FAIL
   * - flat
     - hold, FF (both modes)
     - +6.0
     - -86.1
     - +52.3
     - +112.8
     - FAIL

The figures with the coupling once agree with sign-off's (+41.3 ps of
setup at the top) and with flat timing's (+6.0 ps of hold at FF), so the
sessions load what sign-off loads.

The worst paths under the bound, with the delay from coupling: the
change of the data arrival against the coupling once, the part of it
from the startpoint on, and the change of the required time (capture
clock with its reconvergence credit). The flat run's worst paths are the
top's own.

.. list-table::
   :header-rows: 1

   * - Run
     - Endpoint (startpoint)
     - Once
     - Bound
     - Arrival
     - Data
     - Required
   * - flat, setup
     - ``u_power.run_scaled[28]/D`` (``power_rst_n``)
     - +71.1
     - -204.8
     - +282.2
     - +220.5
     - +6.3
   * - flat, setup
     - ``u_tile_0/u_in_bc.q[24]/D`` (``u_hub.u_bc.q[24]``)
     - +206.4
     - -92.4
     - +298.0
     - +242.3
     - -0.7
   * - flat, setup
     - ``u_tile_7/stall_q/D`` (``u_seq.stall_q``)
     - +258.7
     - +42.1
     - +216.8
     - +167.5
     - +0.1
   * - flat, hold
     - ``u_power.select_scale_q[8]/SI`` (``scan_in[208]``)
     - +37.0
     - -86.1
     - -89.5
     - -61.3
     - +33.6
   * - flat, hold
     - ``u_load.wr_data[75]/D`` (``ld_data[75]``)
     - +21.2
     - -81.6
     - -73.2
     - -45.2
     - +29.6
   * - ``pre_top``, hold
     - ``g_sram[0].u_sram.u_macro/wd_in[5]`` (``u_load.wr_data[5]``)
     - +30.7
     - -43.7
     - -71.8
     - -43.2
     - +2.6
   * - flat, hold
     - ``u_tile_5/u_in_bc.q[30]/D`` (``u_hub.u_bc.q[30]``)
     - +110.8
     - +52.3
     - -62.7
     - -25.2
     - -4.2
   * - ``qr_tile``, setup
     - ``u_rotator.product_q[4][37]/D`` (``u_rotator.operand_a_q[4][13]``)
     - +79.4
     - +20.2
     - +57.8
     - +35.2
     - -1.5
   * - ``qr_tile``, hold
     - ``u_in_rf.q[2]/SI`` (``scan_in[10]``)
     - +18.7
     - -2.9
     - -14.3
     - -9.4
     - +7.3
   * - ``qr_tile``, hold
     - ``u_in_bc.q[5]/D`` (``bc_data[5]``)
     - +18.4
     - -2.8
     - -14.4
     - -9.4
     - +6.8

The SRAM path is the worst between registers in the top alone and in the
flat run alike.

Causes
------

The extraction puts most of a long net's capacitance into coupling: 46
to 81% on every net below. Doubling or dropping it moves a weak driver's
delay by tens of picoseconds, and the failures follow from that with the
margin each path had.

**Top setup, the power unit's reset.** All ten worst setup paths run from
``power_rst_n`` to the 32 ``u_power.run_scaled`` flags that the SCALED
ECO added. The reset fans out through ``load_slew15647`` to ``15649``
(BUFx3 and BUFx5) over 120 to 170 um each, mostly M6 and M7, and every flag
then has an ECO gate (``eco_40595_``, NOR2x1) driving 97 um of M6::

   46.8  210.7   87.6 1014.4 ^ load_slew15647/Y (BUFx3_ASAP7_75t_L)
   49.6  270.7  205.3 1369.5 ^ load_slew15649/Y (BUFx3_ASAP7_75t_R)
   19.5  271.0  228.0 1597.5 v eco_40595_/Y (NOR2x1_ASAP7_75t_R)

Slews reach 270 ps under the bound. The cause is driver size on long
wires (``net14684`` 28.9 fF, 60% coupling; ``eco_net14563`` 12.9 fF,
46%). Stronger repeaters on the reset and a larger gate at each flag
would mend it.

**Broadcast setup, hub to tile.** The broadcast word runs from
``u_hub.u_bc`` through a chain of repeaters, INVx1 among them, to each
tile. ``net3869`` (INVx3, 128 um, mostly M4) carries 26.2 fF, 73% of it
to its neighbours, and ``net9948`` (BUFx4, 170 um of M6 and M7) 32.8 fF,
69%. The path into ``u_tile_0`` lost 299 ps of slack, nearly all of it
in the data path. The cause is again driver size along the long channel
runs; the stall paths, driven by a BUFx6f, keep +42.1 ps.

**Top hold at the ports.** The worst hold paths are scan inputs and the
load stream (``scan_in[208]``, ``ld_data[75]``), where the input buffer
(BUFx3) drives about 90 um on M4 and M6 beside the neighbouring scan
inputs: ``net9404`` (``scan_in[208]``) has 16.2 of its 20.0 fF as
coupling, 14.4 fF of it to the nets of ``scan_in[209]``, ``[210]`` and
``[212]``. These switch on the same shift edge, so the bound's
same-direction case is a real one here. In the top alone the data path
loses 61.3 ps, the reference register's clock 31.7 ps, and the required
time rises 33.6 ps, against 15 to 47 ps of hold margin with the coupling
once. The cause is spacing (a bus at the minimum pitch) with the hold
margin of the top's repair (16 ps). Without the reference register's
share the worst path would still miss by 48.1 ps.

**SRAM write data.** ``wd_in[5]`` of ``g_sram[0]`` keeps +30.7 ps with
the coupling once; the SRAM's 50 ps hold and 20 fF of mostly coupled
data wire (``net6581``, 14.2 fF of its 20.1 fF coupled) leave -43.7 ps
under the bound. The cause is the hold margin at the macro.

**Tile hold.** The tile's input buffers (BUFx3, ``input1710`` and
``input1654``) drive 38 to 42 um of M4 and M6 with 70 to 72% coupling,
to the neighbouring input nets. The data path loses 9.4 ps, the
reference register's clock 4.9 ps, and the required time rises 7.3 ps,
against the tile's hold margin of 10 ps, so hold misses by
2.9 ps at ``u_in_rf.q[2]/SI`` and 2.8 ps on the broadcast at
``u_in_bc.q[5]/D``. The cause is the hold margin; within the tile,
between registers, hold is just met (+0.0 ps).

Fault
-----

``make check-coupling-fault`` doubles every coupling capacitance of the
tile's SPEF (770,494 entries), as if every neighbour stood at half its
spacing, and runs the tile's setup. It must fail for its slack:

.. list-table::
   :header-rows: 1

   * - Input
     - Setup, once
     - Setup, bound
     - Verdict
   * - tile of release 1.3, sign-off SPEF
     - +63.6 ps
     - +20.2 ps
     - PASS
   * - same, coupling doubled
     - +34.4 ps
     - -182.1 ps (``u_out.q[3]/D``)
     - FAIL, as it must
   * - tile's ECO stage (``8_eco.spef``), coupling doubled
     - +51.0 ps
     - -65.6 ps
     - FAIL, as it must

The doubled tile still passes with the coupling once, as sign-off counts
it, so the fault is one that only this check finds. ``make check`` runs
the last row, on the ECO stage that it builds, in about 5 s.

Fixes at the top
----------------

The fixes were tried on the top's routing stages, not on the released
top. Each run starts from release 1.3's clock tree database
(``pre_top/5_cts.odb`` of 90c2729) with the release's tile views, runs
the route, finish and ECO stages of ``flow/`` with the changes that the
table names, and is timed by the check on the top alone, on the stage's
netlist and SPEF (the stages extract one SPEF, read at SS and at FF). The route stage
holds none of the SCALED ECO, so the power unit's reset paths above are
not in these runs. The reference run ``pre_top_before`` is the route
stage as released, with no change.

Causes at the route stage
~~~~~~~~~~~~~~~~~~~~~~~~~

In ``pre_top_before`` the worst setup paths run from ``u_load.wr_data``
and ``u_wb.wn_data`` to the write data of the far SRAMs (``g_sram[6]``
to ``[9]``). The route stage's setup repair drives these nets with INVx1
and INVx2 rebuffers, and the wires are long and closely packed:
``net2276`` (``rebuffer2276``, INVx2) has 14.0 fF, 62% of it coupled,
and the bound adds 269.6 ps to the arrival at ``wd_in[72]``::

   -113.0   +159.9   +269.6   +195.3     -3.3  g_sram[9].u_sram.u_macro/wd_in[72] (u_load.wr_data[72]$_DFF_P_/QN); +57.9 rebuffer2276/Y (INVx2_ASAP7_75t_R)
    -45.1   +178.5   +226.5   +148.8     +2.9  u_tile_6/bc_data[20] (u_hub.u_bc.q[20]$_DFF_P_/QN); +47.8 _38939_/Y (INVx1_ASAP7_75t_R)

Hold fails at the load and scan ports as in the release. The net of
``ld_data[75]``'s input buffer (``net9265``) has 21.9 fF, 80% coupled.
Across the route stage's nets, 41% of all capacitance is coupling, and
56% on the 2,201 nets over 15 fF. The causes are therefore spacing on
long nets, weak drivers on them, and the hold margin at the ports and
SRAM inputs.

Fixes
~~~~~

**Spacing.** The route stage gives a rule of double spacing on M4 to M7
(``data_spacing``, single width) to every signal net whose pins span
more than 80 um (half perimeter) and to every net that an input port's
buffer drives, before the first global route. The threshold lies below
the 90 um port nets and the 97 to 170 um nets of the failing paths. On
release 1.3's placement it takes 2,765 nets, and the global router drops
the rule on 204 of them where it would overflow (GRT-0273). The route
stage's coupling falls from 41% to 32% of all capacitance, and to 37% on
the nets over 15 fF; ``net9265`` keeps 19% coupled, ``net2276`` 33%.
The first global route overflows in 102 gcells, against 241 without the
rule. The rule is set in
``flow/pre_top.tcl`` (``data_rule_length``, ``data_rule_spacing``,
``data_rule_layers``), and nets that already have a rule, such as the
clock nets, keep it.

**Repair under the bound.** The ECO stage, after the routed repair,
extracts, reads the SPEF with a coupling factor of 2 for late timing and
0 for early timing, repairs setup and then hold to a margin of 0 (hold
only at the ends that miss), and routes again the nets whose pins or
cells changed. This is done twice (``coupling_repair_rounds``), because
the first round's new routes moved setup from -0.1 to -17.3 ps. The
final extraction and reports then count the coupling once, as before.
The repair resizes 60 cells in the first round, 36 of them up, and
adds 534 hold buffers over both rounds; 1,025 and then 24 nets are
routed again, without DRC violations.

Results
~~~~~~~

Slack in ps, with the coupling once and under the bound; hold is at FF
in ``func`` (``shift`` gave the same figures in the runs that were
checked in both). Cells are the instances of the stage's netlist,
overflow the gcells over capacity in the first global route. Every run
routed without DRC violations.

.. list-table::
   :header-rows: 1

   * - Run, stage
     - Change
     - Setup once
     - Setup bound
     - Broadcast bound
     - Hold once
     - Hold bound
     - Hold buffers
     - Cells
     - Overflow
   * - ``pre_top_before``, 7_final
     - none
     - +31.1
     - -113.0
     - -45.1
     - +3.5
     - -55.4
     - 1,219
     - 42,034
     - 241
   * - ``pre_top_before``, 8_eco
     - none
     - +31.1
     - -113.0
     - -45.0
     - +16.1
     - -54.2
     - 1,263
     - 42,078
     - 241
   * - ``rule``, 7_final
     - spacing
     - +38.6
     - -46.1
     - +67.9
     - +2.3
     - -44.6
     - 1,225
     - 42,390
     - 102
   * - ``cut``, 7_final
     - spacing, wires cut at 100 um
     - +36.7
     - -85.2
     - -0.7
     - +1.3
     - -47.5
     - 1,217
     - 43,419
     - 76
   * - ``rule``, 8_eco
     - spacing, one round under the bound
     - +38.6
     - -17.3
     - +67.8
     - +16.1
     - -14.1
     - 1,794
     - 42,959
     - 102
   * - ``margin``, 8_eco
     - as ``rule``, margins of 20 (setup) and 10 ps (hold)
     - +39.0
     - -28.5
     - +68.0
     - +16.1
     - -13.0
     - 2,179
     - 43,344
     - 102
   * - ``rounds``, 8_eco
     - spacing, two rounds under the bound
     - +38.6
     - +0.7
     - +67.6
     - +16.1
     - -14.1
     - 1,805
     - 42,970
     - 102
   * - ``full``, 7_final
     - clock rule and spacing
     - +34.5
     - -85.1
     - -29.4
     - -2.9
     - -44.6
     - 1,458
     - 42,902
     - 6
   * - ``full2``, 8_eco
     - clock rule, spacing, two rounds under the bound
     - +7.2
     - -8.8
     - +49.9
     - +16.0
     - -0.6
     - 2,188
     - 44,237
     - 6

``rounds`` is the change in the flow. It meets setup and the broadcast
paths under the bound, and keeps the slack with the coupling once (setup
+38.6, hold +16.1 ps) and the limits of the top (under 2,000 hold
buffers, about 43,000 cells).

Two changes were dropped. Cutting wires at 100 um before global route
(``repair_design -max_wire_length``, run ``cut``) added 853 buffers, and
the route stage's setup repair then put INVx2 rebuffers on the shorter
nets, which left fewer nets over the rule's length and setup at -85.2 ps.
Larger margins in the ECO's repair (run ``margin``) took 2,179 hold
buffers and cost setup on the hub's nets (-28.5 ps).

What stays failing
~~~~~~~~~~~~~~~~~~

In ``rounds`` hold fails at two load ports under the bound (FF, both
modes):

.. list-table::
   :header-rows: 1

   * - Endpoint (startpoint)
     - Once
     - Bound
     - Data
     - Launch clock
     - Required
   * - ``u_load.wr_data[65]/D`` (``ld_data[65]``)
     - +64.2
     - -14.1
     - -39.3
     - -18.4
     - +20.6
   * - ``u_load.wr_data[55]/D`` (``ld_data[55]``)
     - +64.4
     - -8.1
     - -34.2
     - -18.5
     - +19.8

Both paths run through an INVx1 rebuffer (``rebuffer960``,
``rebuffer7260``), and the repair under the bound left them after two
rounds although setup at these ends has 570 ps. The launch clock is the
port's reference register, which gets no common-path credit (see above).
Without that share both would pass. Six scan inputs into the tiles
(``scan_in[143]``, ``[13]``, ``[133]``, ``[23]``, ``[103]``, ``[123]``)
miss by 0.4 ps or less, and the SRAM inputs meet the bound.

With the clock routing rule of 15540a6 as well (``full2``), hold is within 0.6 ps
of the bound, but the top then carries 2,188 hold buffers and 44,237
cells, and setup with the coupling once falls to +7.2 ps. The route stage
with the clock rule left more INVx1 and INVx2 drivers on the SRAM write
data (-85.1 ps at 7_final), and the first round under the bound needed
605 buffers and 620 hold buffers to mend them. The two rules together
therefore need a limit on the repair's hold buffers before they go into
a release. The flat top, the tile and sign-off were not run on these
layouts.

Release 1.4
-----------

Release 1.4 takes the clock routing rule, the data routing rule without
chain links, the two repair rounds under the bound with hold repair
stopped at 1,950 hold buffers at the top, and 16 ps of hold margin in the
tile. Four attempts were judged by the check, each on sign-off's
extraction (the build of 217dc60 with the layout's netlists and sign-off's
SPEF, since its sign-off run was stopped after the parasitics). Slack in
ps under the bound, setup at SS and hold at FF in ``func``:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tile setup
     - Tile hold
     - Top setup
     - Top hold
     - Flat setup
     - Flat hold
   * - none, release 1.3 (90c2729)
     - +20.2
     - -2.9
     - -204.8
     - -79.8
     - -204.8
     - -86.1
   * - rules and two rounds, scan links spaced (217dc60)
     - +24.1
     - -3.6
     - -62.9
     - -42.5
     - -106.6
     - -60.7
   * - the same, scan links left out (10d2539, and the release run of
       c4681b2, whose flow is the same)
     - +35.7
     - -7.1
     - -61.9
     - -65.6
     - -120.6
     - -67.5

The build of 217dc60 kept the spare clock gates' enables tied, and its
tile left three chain links unconstrained, so its tile rows are a
reading of timing, not a pass. On the layout tool's own extraction the
build of 10d2539 met the bound in the tile (+56.4 ps of setup, +4.9 ps of
hold) and came to -5.3 ps of setup and -30.0 ps of hold at the top. The
repair rounds and the tile's margin work on that extraction, which puts
34% of the top's capacitance into coupling (44.0 pF of coupling against
85.6 pF to ground, summed over the SPEF's nets), where sign-off's OpenROAD
extraction puts 51% (61.2 pF against 58.1 pF). The misses that remain
on sign-off's extraction are:

* setup at the top: tile outputs (``po_*``) into the hub's registers and
  the row feed, through INVx1 and INVx2 rebuffers on long channel wires,
  each stage 45 to 60 ps later under the bound;
* hold at the top and flat: the load stream's inputs into
  ``u_load.wr_data``, where the repair's hold buffers ran out at the
  limit and the port's reference register takes the launch factor
  without common-path credit;
* hold in the tile: scan links into the factor store, 7.1 ps short of a
  bound that the tile's 16 ps margin met on the layout's extraction.

Each miss stands in ``signoff/pending`` under the key of its analysis
(``coupling-LEVEL-MODE-CORNER``). A measured miss whose key is listed
lets ``make signoff`` pass, a listed key whose analysis passes fails it,
and a session that cannot run fails whatever the list says. Removing the
row of ``coupling-qr_tile-func-FF`` failed the target, and so did a row
added for the passing ``coupling-qr_tile-func-SS``.

Open
----

The bound is not met on sign-off's extraction at either level or flat.
The next step is to repair under the bound on sign-off's own extraction
(an OpenROAD extraction of the routed DEF, read back by the repair
rounds), with a hold-buffer budget that covers the input ports, and to
give the top's tile-output paths stronger drivers. The bound leaves out
timing windows, which would relieve most of the failing paths.
