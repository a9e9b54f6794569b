ABC script for the kit
======================

The flow's synthesis maps with ABC's area script (``ABC_AREA = 1``). At detailed placement the stage-6 loop then had only 0.18 to 0.33 ns of slack, because the area script turns the loop's prefix adders into ripple chains of ``nand2`` and ``nand3`` cells. The speed script was tried to see whether it keeps the adders fast.

Both runs used the RTL at commit ``c8d1ee8``, the same floorplan, scan replacement, placement and repair, and differ only in ``ABC_AREA``. The area script run is the main flow's run in ``build/flow``; the speed script run used a copy of the checkout at 4 threads.

.. list-table::
   :header-rows: 1

   * - ``ABC_AREA``
     - Cells (no buffers)
     - Cell area (um2)
     - WNS at global placement (ns)
     - WNS after repair (ns)
     - Stage-6 slack, slots 0 to 3 (ns)
   * - 1 (area)
     - 28,273
     - 419,359
     - 0.044
     - 0.125
     - 0.33, 0.28, 0.19, 0.18
   * - 0 (speed)
     - 25,250
     - 419,388
     - -1.823
     - -1.533
     - -1.10, -1.17, -1.53, -1.29

The speed script gives fewer but slower cells, and its placed design misses the clock by 1.5 ns before any clock tree, with TNS of -131 ns. The area script stays. Stage 6 is therefore closed in the RTL, by computing the loop's adds from registered values in parallel and selecting last, and not by changing the mapping (see the stage-6 record).
