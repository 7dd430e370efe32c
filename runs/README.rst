Runs
====

One row per run that decided something. Timing is at ss_100C_1v60 in mode
``func`` with the stage's parasitic estimate. A record of each run is beside this
table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
   * - r01 first synthesis
     - 4846797
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 870,968
   * - r02 synthesis recipe E
     - 4846797
     - synthesis
     - +1.29 (no wires)
     - n/a
     - n/a
     - n/a
     - n/a
     - 770,542
