First global route
==================

The first clock-tree database (RTL ``1c33492``, flow at ``c65868c``) went to global route with the adjustments of the flow settings (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15). The router did not converge. After its 50 extra iterations the congestion report still listed about 2,300 congested tiles::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 50/50

    violation type: Horizontal congestion
        srcs: net:gen_slot\[1\].u_slot.filt_1\[6\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (165.6000, 439.2000) - (172.8000, 446.4000) on Layer -

The report was summed over tiles of 200 x 100 um. Almost all of the overflow is vertical, in the band from y 400 to 600 um between x 0 and 1,300 um, which is the middle-west SRAM row (slot 1's 2P and 1P, y 431 to 568 um).

.. list-table::
   :header-rows: 1

   * - Tiles (x, y in um)
     - Direction
     - Overflow
   * - 200 to 400, 400 to 500
     - vertical
     - 1,078
   * - 800 to 1000, 400 to 500
     - vertical
     - 869
   * - 800 to 1000, 500 to 600
     - vertical
     - 848
   * - 200 to 400, 500 to 600
     - vertical
     - 784
   * - 1000 to 1200, 400 to 600
     - vertical
     - 1,520

The cause is placement, not the grid. Global placement put part of slot 1's logic south of its own SRAM row, next to the line select and the drain in the southwest corner (for example slot 1's edge filter and lane registers at y 345 to 446 um). Slot 1's internal nets then cross the row, and over an SRAM row Metal2 to Metal4 are blocked and Metal5 runs horizontally, so no vertical track is left. The plan puts slots 0 and 1 in the west arm, between the north and middle-west rows, with only their lanes, records and hits leaving through the west channel and the inner-corner gap.

The fix is a fence that holds slots 0 and 1 in the west arm. A first try fenced the cells whose names carry the slot, and global placement diverged (GPL-0305) or left slot 1's stage 6 at -1.0 ns, because in the flat netlist only the flops keep their hierarchical names and the combinational cells (``_12345_``) stayed outside the fence. The fence therefore needs each combinational cell assigned to a slot by its connections, or names kept by hierarchical synthesis. That work is open, and no detailed route has been run yet.
