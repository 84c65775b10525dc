Hand-off model at long input nets
=================================

The hand-off load check of release 1.0 failed on one port. In the
engine's Liberty model, the input hold of ``ld_data[36]`` read 8.2 ps
better than the netlist with its SPEF at SS, and 5.2 ps better at FF,
against 5 ps allowed. The setup of the same port read 10.1 ps worse
(load check, 2 of 51 checks failed, a9a3e39). So the model put about 9 ps
more data delay on that input than the netlist did, at both the early and
the late edge. This record traces the port, names what the model leaves
out and gives the layout change that removed it.

Rebuilding the layout of a9a3e39 and running the load check again gave
the same figures to 0.1 ps. The traces below were made on that rebuild
with OpenSTA, using the handed netlist, SPEF and models and the SDC's
derates and driving cell (``BUFx4_ASAP7_75t_R``).

The path in the netlist
-----------------------

``ld_data[36]`` had no port buffer. The port drove ``rebuffer6946``
(``BUFx2_ASAP7_75t_R``), about 90 um from the pin, over a net of 16.7 fF
(SPEF total). From there the path runs through one hold buffer
(``hold19281``) to the D pin of ``u_load.wr_data[36]``. That register
takes its clock from leaf ``clkbuf_leaf_7__11581_``, behind the weight
loader's clock gate ``u_load.u_data_gate``.

.. list-table::
   :header-rows: 1

   * - From an ideal port edge, early
     - SS
     - FF
   * - wire, port to ``rebuffer6946/A``
     - 17.7 ps, slew at the pin 59.0 ps
     - 17.8 ps, slew 59.5 ps
   * - ``rebuffer6946``, ``hold19281``
     - 68.7 + 14.4 (wire) + 49.0 ps
     - 34.3 + 14.1 + 24.1 ps
   * - at D
     - 149.8 ps
     - 90.3 ps
   * - clock at the register's CLK pin
     - 496.1 ps
     - 310.2 ps

With the SDC's driving cell, the netlist gives 38.8 ps (SS, early)
from the driver's input to ``rebuffer6946/A``, driver and wire together,
with a slew of 95.5 ps there. The driver sees the 16.7 fF through the
wire's resistance.

What the model holds
--------------------

The model gives the pin a capacitance of 17.2 fF: the whole net, as one
lumped load. Its hold and setup arcs to ``clk`` were made by driving the
pin with a ramp and timing the net and the cells behind it. Each arc
therefore already holds the wire's delay from the pin to
``rebuffer6946``. The same SDC driver, timed against the model, sees
the 17.2 fF with no resistance in front of it: 27.5 ps with a slew of
54.9 ps at SS (early). The arc then adds the wire delay again.

The model therefore leaves out the resistive shielding of the port net.
It presents the wire as a lumped load to the chip's driver and still
counts the wire's delay inside the arc, so it adds the net's capacitance
twice over, once as load and once as delay. The error grows with the net
and is negligible where the first cell sits at the pin. It is the same
at both edges, which is why hold reads better and setup worse by about
the same amount.

The load check at a9a3e39 shows this on every port. Each port's hold in
the model less the netlist's, against the port's first cell (SS, top's
own inputs):

.. list-table::
   :header-rows: 1

   * - First cell on the port net
     - Ports
     - Port net, mean
     - Hold, model less netlist, worst
     - mean
   * - port buffer at the pin
     - 181
     - 0.3 fF
     - -0.1 ps
     - -0.9 ps
   * - a rebuffer of global placement
     - 30
     - 12.8 fF
     - +8.2 ps (``ld_data[36]``)
     - +3.2 ps
   * - a hold buffer
     - 20
     - 11.5 fF
     - +4.9 ps
     - +2.3 ps

Cause in the layout
-------------------

The timing-driven global placement keeps the rebuffers it makes: 6,020 at
the top, some on input nets. Hold repair put buffers on other input nets
between the pin and the port buffer. ``buffer_ports``, which runs after
global placement, skips an input whose net already drives a buffer. Of
the top's inputs, 51 were left without a port buffer, and the tile had
19 such ports. Their first cells lay up to about 90 um from the pins,
on nets of 9.8 to 21.9 fF.

Fix
---

Commit 216f3a7 (``flow/place.tcl``): after ``buffer_ports``, each input
whose net does not end in a port buffer gets one (``insert_buffer`` with
``BUFx3_ASAP7_75t_SL``, at the pin). Every port net is then kept from
repair along with the port buffers. Later rebuffers and hold buffers go
behind the port buffer, and every port net is a stub. The rebuilt layout
has the 51 added buffers at the top and 2 in the tile. The tile's other
ports had the hold buffers that, with the port nets kept, now go
behind their port buffers.

The model writer is unchanged. No margin is added to the model: with
the stubs, the model agrees with the netlist at every port (below).

Before and after
----------------

The same load check was run on both layouts: the check of bf481da, with
its handed constraints and both modes, timed by the layout tool. The
rows give the model's slack less the netlist's, worst pessimistic to
worst optimistic, on the top's own inputs.

.. list-table::
   :header-rows: 1

   * - Layout
     - Input hold, SS
     - Input hold, FF
     - Input setup, SS
     - Verdict
   * - a9a3e39's placement (views and check of bf481da)
     - -0.4 to +8.2 ps (``ld_data[36]``)
     - -0.3 to +5.2 ps (``ld_data[36]``)
     - -10.0 (``ld_data[36]``) to +0.3 ps
     - FAIL, 4 of 91 (hold at SS and FF, both modes)
   * - 216f3a7, port buffers at the pins
     - -0.5 to 0.0 ps
     - -0.4 to 0.0 ps
     - 0.0 to +0.4 ps
     - PASS, 91 checks

In the same check timed by OpenSTA, the layout of 216f3a7 gave
-14.3 to 0.0 ps of input hold at SS in ``func``, where a9a3e39's layout
gave +8.2 ps. The pessimistic end differs between the two timers. On the
AHB-Lite ports OpenSTA reads the model up to 14 to 17 ps worse than the
netlist, and the layout tool reads them within 0.5 ps. Neither timer
reads any port better than the netlist by more than 0.7 ps on the new
layout.

OpenSTA could not time ``shift``. It passes no clock edge through a
clock gate whose test enable is held at 1, and it left 16,271 endpoints
of the netlist untimed. The load check therefore times with the layout
tool (Tools, section Steps).

Figures of the signed-off layout are in the runs record "Releases", section
Release 1.0.1.
