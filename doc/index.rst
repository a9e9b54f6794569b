sbd documents
=============

``sbd`` is the serial-bus decode and trigger block of an oscilloscope acquisition ASIC, in IHP SG13G2 at 137.5 MHz.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - `Specification`_
     - The design, its clocking, pipeline, memories, floorplan, power grid, clock trees, budgets and late change
   * - `Interface and behaviour`_
     - Ports, ring registers and behaviour to the cycle, the contract that the testbench checks
   * - `Integration notes`_
     - Pins, supply feed points, clock and reset requirements, port budgets and hand-off views
   * - `Design review`_
     - Findings of the reviews, their fixes and the tests or runs that cover them

.. _Specification: specification.html
.. _Interface and behaviour: interface.html
.. _Integration notes: integration.html
.. _Design review: design_review.html
