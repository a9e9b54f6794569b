Runs
====

Each row is one run of the flow on the RTL named. Setup figures are at the slow corner with 5% OCV and the specification's uncertainty, hold at the fast corner. Before the clock tree the clocks are ideal, so hold is not judged there. Cells are counted without ABC's buffers. Stage-6 slack is the worst of the four slots.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Stage-6 slack (ns)
     - Record
   * - first placement
     - ``1c33492``
     - detailed placement
     - 0.125
     - 0
     - not judged
     - not run
     - not run
     - 513,736 after scan
     - 28,273
     - 0.181
     - `slots.rst`, this table
   * - ABC speed script
     - ``1c33492``
     - detailed placement
     - -1.533
     - -131.2
     - not judged
     - not run
     - not run
     - 419,388 before scan
     - 25,250
     - -1.533
     - `abc_script.rst`
   * - first clock tree
     - ``1c33492``
     - clock tree and repair
     - 0.014
     - 0
     - 0.030
     - not run
     - not run
     -
     - 28,273
     - 0.014
     - this table
   * - first global route
     - ``1c33492``
     - global route, not converged
     -
     -
     -
     - about 580 congested tiles after 50 extra iterations
     - not run
     -
     - 28,273
     -
     - this table
   * - restructured loop
     - ``6230a7b``
     - detailed placement
     -
     -
     - not judged
     - not run
     - not run
     -
     - 27,459
     - 0.03 (slots 0 to 3: 0.48, 0.03, 0.46, 0.77)
     - `stage6.rst`
   * - revision B trial
     - ``178ac5c`` patch
     - detailed placement
     -
     -
     - not judged
     - not run
     - not run
     -
     - 28,170
     - 0.08 (0.51, 0.08, 0.45, 0.58)
     - `stage6.rst`
