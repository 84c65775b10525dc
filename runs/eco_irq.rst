The SCALED interrupt ECO
========================

Release 1.5 adds bit 2 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` and revision 2
(Interface chapter, sections Register map and Interrupts) by a change of
metal and vias alone on the routed top of release 1.4. The layout chapter
(section Metal-only ECO) describes the stage; this record gives the plan,
the runs that shaped it and the figures.

Plan
----

The RTL change (``eco/irq.patch``) adds three registers and a few gates.
The rebalancer keeps a flag that any port of the run was scaled, on the
clock gate and clear of its scaled-port registers. The crossing unit
forms the event, DONE of a START with the flag set, and the register port
takes it into ``IRQ_STATUS`` bit 2 beside bits 0 and 1, with its enable,
``irq`` and the read data. In gates this is 21 spare cells: 16 in the
register port's island on ``hclk`` (two SDFH, four INV, three NAND2... as
listed below) and five in the sequencer's island on ``clk``, and two tie
swaps for the revision. The rebalancer's own island lies 140 um from the
scaled-port registers and 245 um from the crossing unit, and the
sequencer's 12 um from the command kind's register and 54 um from the
rebalancer's clock gate, so the flag and the event take the sequencer's
island. Each gate's inputs are nets of release 1.4 that carry the needed
signals (the writes of ``IRQ_STATUS`` and ``IRQ_ENABLE``, the read decode,
``hresetn``, DONE, the command kind, the rebalancer's data and clear),
named in the stage with the driver each must have.

.. list-table::
   :header-rows: 1

   * - Island
     - SDFH
     - INV
     - NAND2
     - NOR2
     - AOI21
     - AOI22
     - AO22
     - clock gate enable
   * - register port (``hclk``)
     - 2 of 6
     - 4 of 10
     - 2 of 10
     - 3 of 8
     - 1 of 4
     - 2 of 3
     - 2 of 6
     - that of ``u_regs.u_irq_gate``
   * - sequencer (``clk``)
     - 1 of 6
     - 1 of 10
     - 1 of 10
     - 1 of 8
     - 0 of 4
     - 0 of 3
     - 1 of 6
     - that of ``u_power.u_scaled_gate``

No kind ran short, and no cell beyond the spares was needed. The change
moves the pins of 45 nets: 30 new nets between the spares, 10 nets of
release 1.4 that gain a load (among them the rebalancer's clear, 150 um
away, and the read data's buffer chain), the two islands' tie nets, the
two islands' old gate enables, three spare flops' chain links, and the
two revision nets with the ties' two open outputs. The goals of the
ECO's configuration follow: no cell added, removed, moved or resized, and
at most 43 nets routed again, the 45 less the two open tie outputs, which
have one pin and no wire.

Runs
----

**Held wiring as special wiring.** The first stage copied the wiring of
every net outside the change into special wiring of the same net, which
the router takes as fixed, and removed the copy after routing. The
changed nets routed clean in four iterations, and every held net kept its
wiring shape by shape, but the router's final count read 578,258 cut
shorts: each held via stood twice, once in each copy. Marking the held
nets special without a copy gives the same routes and holds the same
wires, and the router's own check over the whole top then reads no
violation. That is the stage as it stands.

**Nothing held.** With the held nets left regular (``make
check-eco-fault``), the router laid 177 nets outside the change again,
among them a leaf of the ``clk`` tree (``clknet_leaf_3_clk_root``), as
the design review found for release 1.3 (DR-15). The stage stops on it.

**Equivalence.** Against the patched RTL as synthesized, sign-off's
equivalence proved all 70 outputs and every register but three spare
flops that the change leaves unused (``spare_crossing_sdfh_5``,
``spare_target_sdfh_4``, ``spare_target_sdfh_5``), whose next states it
left undecided; release 1.4's layout against its own synthesized netlist
gave the same three. With those spares in the reference
(``scripts/eco_reference.py``, 399 unused spares kept, 21 used) all 9,871
registers were proved.

**Runs of the bench.** The patched bench first had the interrupt test as
a run of its own, 13 runs against the 12 that sign-off's design check
takes. ``+test=scaled`` now goes on with it after both resets.

Figures
-------

The stage's figures are the layout tool's, on its own extraction; the
sign-off figures are those of the release run (runs record "Releases",
section Release 1.5), against release 1.4's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0 (``frozen``: base layers, placement, clock tree, ports,
       pins, pin order and outline unchanged)
   * - nets routed again (sign-off ``nets_rerouted``)
     - 
     - 43
   * - held nets whose wiring changed (stage)
     - 
     - 0 of 48,543
   * - design rule violations, router's check of the whole top (stage)
     - 
     - 0
   * - routed wire
     - 770.4 mm
     - 771.0 mm
   * - setup SS, hold FF (stage)
     - +19.8 ps, +16.2 ps
     - +19.8 ps, +16.2 ps
   * - worst setup, hold through a changed cell (stage)
     - 
     - +240.1 ps, +19.7 ps
   * - setup SS, hold FF (sign-off ``slack``)
     - +27.4 ps, +15.1 ps
     - +27.4 ps, +15.1 ps
   * - clock skew at the top's registers (sign-off)
     - 36.8 ps
     - 39.0 ps
   * - flat timing SS: setup, hold, ``clk`` skew
     - +27.1 ps, +31.5 ps, 45.3 ps
     - +27.1 ps, +31.5 ps, 47.6 ps
   * - flat timing FF: setup, hold, ``clk`` skew
     - +218.9 ps, +15.1 ps, 39.6 ps
     - +219.2 ps, +15.1 ps, 40.3 ps
   * - timing with coupling, top: setup SS, hold FF
     - -61.9 ps, -65.6 ps
     - -61.9 ps, -64.3 ps
   * - timing with coupling, flat: setup SS, hold FF
     - -120.6 ps, -67.5 ps
     - -125.7 ps, -68.7 ps
   * - handed budgets, func: setup SS, hold FF
     - +19.8 ps, +8.1 ps
     - +19.8 ps, +8.1 ps
   * - power at TT, engine; static drop, worst rail
     - 89.6 mW; 1.64%
     - 89.6 mW; 1.64%
   * - scan chains
     - 240, longest 216, 45,375 flops
     - 240, longest 216, 45,375 flops
   * - sign-off DRC markers (the kit's stock classes)
     - 158,296
     - 158,368

The worst setup through the change runs from the rebalancer's reset
register to the flag (``power_rst_n`` to ``spare_sequencer_sdfh_1``,
through the 150 um branch of the rebalancer's clear). The clock wiring is
unchanged, but sign-off's extraction sees the new wires beside 2,807
other nets, clock trunks among them (``clknet_0__11669_`` 37.9 fF to
38.9 fF), so the latest ``clk`` register of the top
(``u_hub.g_layer[3].u_layer.q[24]``) arrives 2.3 ps later and the flat
skew grows from 45.3 ps to 47.6 ps. The top's skew at sign-off grows by
2.2 ps for the same reason and because the two islands' spare flops are
now clocked through a live gate. The flat setup miss under the coupling
bound grows by 5.1 ps on the same path from ``u_tile_1`` into the feeder,
whose wires run beside the new branch of the rebalancer's clear. The
router kept the spacing rule of the changed nets that carry one except at
87 places beside held wires (DRT-9933), which stay as they are. The
picture ``runs/pre_top_eco_irq.png`` shows the changed nets between the
two islands.

Not covered: sign-off's mutants drew 15 mutants in the four changed
modules (``pre_regs``, ``pre_cdc``, ``pre_power``, ``pre_top``) and none
in the new lines; 13 were caught, one proved equivalent, and survivor 24
(``pre_top``, an SRAM request's hit stuck at 1), which release 1.4 left
too, still survives. The new logic's failures are covered by the faults
of the interrupt test (Verification chapter, section SCALED interrupt).
