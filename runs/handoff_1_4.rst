Hand-off items of release 1.4
=============================

Three items of the hand-off were taken up on release 1.3's data before the
views of release 1.4 exist: the difference between the handed SPEF and
sign-off's extraction, where the derate of the models' clock-to-output
arcs is counted, and flat timing's port reference. Every run read the
release run's build of 90c2729 and wrote nothing into it. No layout,
view or sign-off run was made.

Handed SPEF against sign-off's extraction
-----------------------------------------

The mean ``clk`` arrival at SS was 11.5 ps apart in release 1.2 (477.1 ps
handed, 488.6 ps at sign-off). In release 1.3 it is 11.3 ps. Sign-off's
figure is the mean of its ``sink`` records (``timing/func/SS/sta.tsv``,
8,580 registers). To separate the timer from the parasitics, OpenROAD
read sign-off's database of the ECO top, the SS libraries, the tile's SS
model and ``constraints/pre_top_func.sdc``, and gave the mean arrival once
with each SPEF:

.. code-block:: text

   handed SPEF     MEAN clk SS 477.563   SPLIT clk SS 441.559 513.567 8580
   sign-off SPEF   MEAN clk SS 488.842   SPLIT clk SS 452.228 525.456 8580

The first line reproduces the views rule's arrival file (441.569, 513.576)
and the second sign-off's mean (488.842), so the whole difference lies in
the extraction. The handed SPEF is the layout tool's extraction, and
sign-off's is OpenROAD's with the kit's via resistances. Both read
``rcx_patterns.rules``. Sign-off's file gives the trunk net
``clknet_0_clk`` 13.9 fF where the handed one gives 12.6 fF, with the same
resistance (1,340 and 1,334 ohm). Over all 1,264 clock nets it gives less
(4.58 pF against 4.98 pF), and the other nets 6% less. Along the clock
path to the reference register the shared trunk stages come out up to 3.9 ps slower
each with sign-off's file.

It was not mended. A mend must build the views, the arrival files and
the handed SPEF from one extraction that matches sign-off's, which needs a
change of the layout's extraction or of the views rule and a new build of
the views. Which of the two extractors is nearer the silicon was not
judged.

Derate of the clock-to-output arcs
----------------------------------

The handed SDC sets the cell derate for the whole design, so it reaches
the model's instance in the load check. The check now measures each
output's clock-to-output arc on the model, as timed and with every derate
of the SDC set to 1, and times the netlist without derates too:

.. code-block:: text

   PASS  model_func_output_derate_SS: 620 clock-to-output arcs of u_model, late x1.0500 to x1.0500 (SDC 1.05), early x0.9500 to x0.9500 (SDC 0.95); without derates the model's arrivals less the netlist's -0.7 to +1.1 ps (within 5); at ahb_hrdata[27] 1147.0 ps as timed, 1092.4 ps without
   PASS  model_func_output_derate_FF: 620 clock-to-output arcs of u_model, late x1.0500 to x1.0500 (SDC 1.05), early x0.9500 to x0.9500 (SDC 0.95); without derates the model's arrivals less the netlist's -0.4 to +0.9 ps (within 5); at ahb_hrdata[21] 614.1 ps as timed, 584.9 ps without
   HANDOFF CHECK PASS: 95 checks

``shift`` gives the same lines. The arcs therefore carry no derate of
their own, and the constraints count it exactly once. The fault target
scales the FF model's clock-to-output tables by 0.95, as if the early
derate had been written into them:

.. code-block:: text

   FAIL  model_budgets_func_FF: setup 237.7 ps, hold -9.5 ps
   FAIL  model_func_output_derate_FF: 618 clock-to-output arcs of u_model, ... without derates the model's arrivals less the netlist's -28.8 to -11.8 ps (within 5); ...
   HANDOFF CHECK FAIL: 32 of 95 checks failed

Counted twice, hold at ``wo_data[1]`` at FF falls from +6.6 ps to
-9.5 ps. The check's other faults fail as before.

Flat timing's port reference
----------------------------

Flat timing read the constraints with every register of the flat netlist
visible, so ``at_mean_arrival`` took its reference over the tiles'
registers as well, which see the clock earlier. It now hides the tiles'
registers while the constraints are read, so that the reference comes
from the engine's own 8,580, as at sign-off where the tiles are models.
Its report names the reference and the worst slacks of the port paths.
Runs on the sign-off netlists and SPEF files of 90c2729:

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference mean
     - Input hold, before
     - Input hold
     - Sign-off
     - Output hold
     - Sign-off
   * - SS
     - 488.9 ps
     - +6.9 ps (``ld_data[32]``)
     - +22.0 ps (``ld_data[32]``)
     - +23.7 ps
     - +56.0 ps (``wo_data[5]``)
     - +105.8 ps
   * - FF
     - 299.0 ps
     - +6.0 ps (``scan_in[227]``)
     - +15.9 ps (``scan_in[227]``)
     - +16.6 ps
     - +28.2 ps (``wo_data[5]``)
     - +47.5 ps

.. code-block:: text

   FLAT TIMING PASS SS: setup +41.1 ps, hold +22.0 ps, broadcast +198.4/+200.2 ps, stall +258.7/+142.0 ps, skew 69.0 ps
   flat timing fails on a 300 ps clock, as it must

Setup, skew and the paths between the levels are unchanged. The input
hold now agrees with sign-off's within 1.7 ps. The output hold does not:
the layout tool's timer and sign-off's place the reference register's
arrival differently in an output's hold requirement, which was not traced
further.

Open
----

* The extraction difference stays until the views are built from an
  extraction that matches sign-off's.
* Flat timing's output hold against sign-off's.
* The load check on release 1.4's views, which are not built yet. Its
  checks were run on release 1.3's views only. ``check-flat-fault`` ran
  on the sign-off inputs, not on the placed ones that ``make check`` gives
  it.
