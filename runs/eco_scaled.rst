The SCALED register ECO
=======================

Release 1.3 adds the read-only register ``SCALED`` at 0x038 (Interface
chapter, section Register map) as a functional ECO on the routed top of
release 1.2. This record gives the plan, the runs that shaped the stage
and the figures. The stage (``flow/scaled_eco.tcl``) and its netlist
scripts build from the commits of release 1.3; release 1.4 merged the
change into the source.

Plan
----

The change is small and sits in three top-level units: 32 flags in the
power rebalancer (``u_power.run_scaled``) behind a clock gate of their
own, 32 capture registers in the crossing unit (``u_cdc.scaled``) on the
cycle counters' gated ``hclk``, and one more word of the register port's
read multiplexer and address decode (``u_regs``). The tiles, the SRAMs,
the floorplan and the power grid are untouched, and so are the ports.

Release 1.2 stays the frozen design. ``make`` rebuilds its routed top from
its own RTL and scripts, and the ECO starts from that database. The start
rebuilt from a clean clone of 35649d7 was byte for byte the database of the
1.2 release run (``8_eco.odb`` and ``8_eco.def`` have the same MD5).

The plan's size of the change is what the layout tool's netlist update
brings into 1.2's database, measured on a trial: C = 230 cells (the 64
registers, the clock gate and 165 gates and buffers) and N = 387 nets
with other pins. The ECO's own targets follow from it and stand as goals
in ``signoff/pre_top_eco.toml``:

.. list-table::
   :header-rows: 1

   * - Goal
     - Ceiling
     - Derivation
   * - start cells moved
     - 0
     - the start's cells are locked whenever anything is placed
   * - cells added
     - 600
     - C, and up to 1.5 C more for the repair of the new paths (2.5 C)
   * - nets rerouted
     - 1,550
     - four times N, for the nets that repair splits and the neighbours
       that the detailed router takes up and lays again

Runs
----

**The synthesized netlist as it stands.** On the new netlist alone the
netlist update took every one of the start's 9,765 scan flops for a
register of another kind (``SDFH`` against ``DFFHQN``) and the top's
scan outputs for constants. It would have taken 11,157 cells out and put
10,043 in, and it stopped on a port buffer that was ``dont_touch``
(``ECO-0017``). ``scripts/eco_netlist.py`` now gives the new netlist the
start's scan cells, chains and port buffers first. The update then paired
every register by name and kind, and changed 387 nets.

**Port buffers.** Seven output ports of ``ahb_hrdata`` came back driven by
new logic, their start buffers removed. The stage puts each one back by
name and master on its old site.

**A new gate under a start cell's name.** Synthesis numbers its gates as
the start's were once numbered, and the new ``OA332x1`` named ``_36841_``
took the place of the start's ``INVx3`` of that name. The router then
found no access point for seven of its pins next to a new neighbour
(``DRT-0073``). The new netlist's gates now take the prefix ``eco``, and
new cells are legalized with a site's gap on both sides.

**The new clock gate.** Left where the update placed them, the 32 flags
spread over 170 um between their data pins, on one ``ICGx1`` without a
tree: 1,904 ps of clock slew against Liberty's 320 ps, and setup
-145 ps at SS. The flags were then started at their clock gate and given
a tree of three buffers (62 ps of latency, 17 ps of slew), which met
timing (setup +42.8 ps, hold +13.0 ps at sign-off), but the gate sat in
the power unit and the capture 275 um away. Repair put 223 buffers on
those 32 wires, and the change added 456 cells and 34.5 mm of new nets.

**Seated by the scan chain.** The flags are read only by the capture, so
their chain now runs ahead of the core's request synchronizer in the
crossing unit, and new registers start beside the start register that
follows them on their chain. The clock gate sits among its registers and
takes its clock from the nearest start register on an ungated ``clk``
leaf, and each new scan cell the nearest scan enable. Only the enable, the
flags' one data input and their reset now cross the die.

.. list-table::
   :header-rows: 1

   * - Stage result on 1.2's database
     - Flags by their clock gate
     - Flags by their chain
   * - cells added (change, tree, repair)
     - 456 (230, 3, 223)
     - 314 (230, 5, 79); 309 with the gate moved up the tree
   * - cells removed, start cells moved
     - 41, 0
     - 41, 0
   * - wire of the new nets
     - 34.5 mm
     - 15.5 mm
   * - routed wire, the start's 727.3 mm
     - 765.3 mm
     - 745.0 mm
   * - setup SS, hold (layout's own timing)
     - +34.8 ps, +16.1 ps
     - +27.5 ps, +16.1 ps

The worst setup path of the second run runs from ``u_seq.run_start`` to
the flags' synchronous clear, the one control wire that now crosses from
the sequencer; the first run's was the register port's read path to
``ahb_hrdata[27]``.

**The clock gate's level in the tree.** The first release run of
35649d7 signed off the ECO's top (SIGNOFF PASS, 30 checks), but flat
timing at SS failed on skew:

.. code-block:: text

   clk latency from 453.3 ps at u_tile_0/u_boundary.d_square_q[25]$_DFF_P_/CLK to 567.1 ps at u_power.run_scaled[20]$_SDFF_PP0_/CLK
   FAIL clk skew 113.8 ps over the limit of 100 ps

The clock gate hung on a leaf of the tree, and the gate and its own tree
of two levels put the flags 57 ps after the start's latest register.
Sign-off of the level does not see it, since it counts the skew at the
top's port registers only. The stage now walks up the tree from that
leaf and hangs the gate on the net whose arrival, with what the gate and
its tree add, lands nearest the start registers' median clock arrival.
The flags' latest arrival in flat timing at SS fell to 522.8 ps, and the
skew across the hierarchy to 69.1 ps (1.2: 56.7 ps).

**The read data's margin.** The second release run, of d372599, exited
0 and passed the release bars on all three configurations, but the
hand-off load check showed that the read data had lost their margin.
``ahb_hrdata[26]`` kept +6.8 ps of its handed budget at SS (sign-off,
counting from the register nearest the mean, read +62.0 ps), where the
start had +511.2 ps and no port less than +72.3 ps. The path ran from
the data phase's address register through the start's decode buffers,
the new word's decode (two ``OR2x4``) and an ``OA332x1`` that drove a
20 fF wire to the start's port buffers in 147 ps: 1,260 ps against the
1,267 ps that the budget of 900 ps leaves. The new gates stand in free
sites away from the ports and were sized for the stage's margin of
25 ps, which the path met in the layout tool's timing. The stage now
asks the repair for 100 ps more on the read data ports alone and puts
their budget back after it (90c2729). The repair resized 18 of the new
cells and moved 7 of its new buffers, added none, and touched no start
cell; the stage's worst setup returned to the start's +31.1 ps, with
+130.3 ps on the read data in the layout tool's timing.

Release figures
---------------

The release run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of 90c2729 (runs record "Releases", section Release 1.3, which
gives its output). Against the release run of 1.2 (7e555f0), whose
routed top is the ECO's start, and the second release run of 1.3
(d372599), before the read data's margin:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, ``pre_top``
     - d372599, ``pre_top_eco``
     - 90c2729, ``pre_top_eco``
   * - cells added, removed, moved, resized (sign-off ``frozen``)
     - -
     - 309, 41, 0, 0
     - 309, 41, 0, 0 (goals: at most 600 added, none moved)
   * - nets rerouted (sign-off ``frozen``)
     - -
     - 755
     - 780 (goal: at most 1,550)
   * - synthesized, placed cells
     - 33,268, 42,060
     - 33,325, 42,328
     - 33,325, 42,328
   * - layout tool's timing at SS, setup and hold
     - +31.1 ps, +16.1 ps
     - +26.9 ps, +16.1 ps
     - +31.1 ps, +16.1 ps (-807.0 ps and +14.0 ps before repair)
   * - sign-off setup at SS, hold at SS and FF
     - +41.3 ps, +21.9 ps, +14.3 ps
     - +41.3 ps, +21.9 ps, +14.3 ps
     - +41.3 ps, +23.7 ps, +14.3 ps
   * - sign-off output setup at SS
     - +162.2 ps (``ld_ready``)
     - +62.0 ps (``ahb_hrdata[26]``)
     - +160.5 ps (``ahb_hrdata[11]``)
   * - flat timing at SS: setup, hold, skew
     - +41.1 ps, +6.7 ps, 56.7 ps
     - +41.1 ps, +8.1 ps, 69.1 ps
     - +41.1 ps, +6.9 ps, 69.0 ps
   * - flat timing at FF: setup, hold, skew
     - +244.8 ps, +6.4 ps, 43.2 ps
     - +244.0 ps, +6.5 ps, 44.1 ps
     - +243.4 ps, +6.0 ps, 44.1 ps
   * - hand-off load check, netlist at SS: setup, hold
     - +31.1 ps, +22.6 ps
     - +6.8 ps, +22.8 ps
     - +31.1 ps, +22.9 ps
   * - read data, smallest setup margin of the handed budgets at SS
     - +324.8 ps
     - +6.8 ps
     - +114.5 ps
   * - clock slew at TT, port skew at SS
     - 22.6 ps, 19.8 ps
     - 30.8 ps, 19.6 ps
     - 30.6 ps, 19.5 ps
   * - power at TT, drop on VDD and VSS
     - 89.20 mW, 1.29%, 1.66%
     - 89.21 mW, 1.29%, 1.66%
     - 89.21 mW, 1.29%, 1.66%
   * - routed wire, vias
     - 726.7 mm, 500,599
     - 744.3 mm, 508,790
     - 744.3 mm, 508,937
   * - hold buffers, SLVT share
     - 1,263, 10.3%
     - 1,265, 10.2%
     - 1,265, 10.2%
   * - longest scan chain, flops
     - 214, 45,173
     - 246, 45,237
     - 246, 45,237
   * - bench runs, as sign-off notes them
     - 64 s
     - 53 s
     - 74 s

The figures that moved, and why:

* **Read data.** Their smallest setup margin in the handed budgets fell
  from +324.8 ps to +114.5 ps: the new word's decode and bit gates lie on
  their paths. The smallest margin of any port stays at ``ld_valid``
  (+71.9 ps, 1.2: +72.3 ps).
* **Clock slew and flat skew.** The 32 flags on ``clk`` hang on the new
  clock gate and its tree of 5 buffers, and the 32 capture registers join
  the cycle counters' gated ``hclk`` net. They are the latest sinks of
  their clocks: the worst slew at TT (30.6 ps, limit 60 ps) is at
  ``u_cdc.scaled[13]``, and the flags close the flat skew at SS at
  522.9 ps. The stage's tree builder warned that the new tree's slew at
  its registers reaches 44.0 ps on the wires, over its own aim of 40 ps
  (``CTS-0972``); sign-off's clock slew limit is met.
* **Flat hold.** +6.9 ps at SS and +6.0 ps at FF, against +6.7 and
  +6.4 ps, both at input ports (``ld_data[32]``, ``scan_in[227]``), whose
  budgets flat timing counts from the mean arrival over every register,
  the 64 new ones included (Integration chapter, section Open items).
  Sign-off reads the hold of ``ld_data[32]`` at +23.7 ps.
* **Wire and cells.** The new nets and the repair of the new paths add
  17.6 mm of wire (2.4%). Of the 309 cells added, 230 are the change,
  5 the new tree's buffers, 72 repair buffers on 70 nets and 2 hold
  buffers (the stage's log); with the 41 removed, 268 more cells are
  placed.
* **Bench time.** The bench has one run more (the ``scaled`` case).
  Sign-off noted 53 s and 74 s in the two runs of 1.3, against 64 s for
  1.2. The bench was not profiled; the time follows the machine's load,
  and none of the three is within the 40 s aim.
* **Longest chain.** 246 flops against the limit of 250, because the
  flags join chain 201 beside the capture.

The picture ``runs/pre_top_eco_routed.png`` is the routed ECO top of the
release run, made by ``make pictures``.
