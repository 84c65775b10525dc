Runs
====

One line for each run that decided something. Figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup
uncertainty, in ps, unless a column says otherwise. A dash means the run
did not reach that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``trial_synthesis``
     - units
     - 1b7aac6
     - synthesis
     - see record
     - -
     - -
     - -
     - -
     - see record
     - -

Records
-------

.. toctree::

   trial_synthesis
