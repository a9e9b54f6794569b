Slot count from the first synthesis
===================================

The specification asks for about 31,000 standard cells and lets the slot count be 3 to 5, chosen after trial synthesis to come nearest that figure. The RTL at commit ``c8d1ee8`` was synthesized by the flow's own ORFS synthesis (``flow/config.mk``, ``ABC_AREA = 1``) at each slot count, with ``VERILOG_TOP_PARAMS="SLOTS n"``, and counted after ``remove_buffers`` as ``flow/scripts/floorplan.tcl`` counts it. Macros are not counted.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Cells with ABC's buffers
     - Cells without them
     - Flops
     - Distance from 31,000
   * - 3
     - 23,573
     - 21,379
     - 3,348
     - 9,621
   * - 4
     - 35,477
     - 28,234
     - 4,321
     - 2,766
   * - 5
     - 43,914
     - 34,945
     - 5,294
     - 3,945

``SLOTS`` stays at 4. A slot costs about 6,700 cells, so the count moves by 20% with each step and 4 is nearest. The flow's first placed run at 4 slots counted 28,273 cells at commit ``781b7d4``.

The count rests on one synthesis script. The same RTL mapped by plain ``abc -D 7272`` gave 23,226 cells at 4 slots and 28,767 at 5, which would have chosen 5. The flow's count is the one that the layout is built from, so it decides. No logic was added to reach a size.

The 3-slot and 5-slot floorplans are laid out in the specification's floorplan section.
