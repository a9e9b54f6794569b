Integration notes
=================

``sbd`` is delivered as a hard block with an L-shaped outline. At 4 slots the estimate is 2360 x 1180 um with a 944 x 590 um notch at the northeast corner, which is left for the trigger interpolator and timebase. The measured outline is in the run records. The block routes on Metal1 to Metal5, carries its supply pins on TopMetal1 and leaves TopMetal2 to the chip grid. How the block works is given in the `Specification`_, and what it does at its ports in `Interface and behaviour`_.

Two revisions are delivered. Revision B differs from revision A only in the CAN bit timing and its jump-width register (see `Revision B`_) and keeps revision A's outline, pins, macros, grid and clock tree, so you can put either in the same place in the chip.

Pins
----

The pins sit on three stretches of the outline, next to the units that use them. The flow places them on the routing tracks nearest the positions below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - Place
   * - West
     - Metal3
     - ``sample_data[0]`` to ``sample_data[79]``, ``clk``, ``rst_n``, ``sample_data[80]`` to ``sample_data[159]``, from south to north
     - evenly spaced from y 40 to 400 on a die 1,160 um tall, scaled with the height
   * - South edge of the notch
     - Metal2
     - ``trig_valid``, ``trig_pos[0]`` to ``trig_pos[2]``, from west to east
     - from 10 um east of the inner corner, 4.2 um apart
   * - West edge of the notch
     - Metal3
     - ``trig_slot[0]`` to ``trig_slot[SLOTS-1]``, from south to north
     - from 10 um north of the inner corner, 4.2 um apart
   * - South
     - Metal2
     - ``rec_data[0]`` to ``rec_data[31]``, ``rec_valid``, ``rec_ready``, ``ring_clk``, ``ring_rst_n``, ``ring_din``, ``ring_upd``, ``ring_dout``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[SLOTS+1]``, ``scan_out[0]`` to ``scan_out[SLOTS+1]``, from west to east
     - from x 60, 4.8 um apart

At 4 slots the 162 west pins are about 2.3 um apart, and the 53 south pins end near x 310, under the southwest corner.

The exact placement is in ``doc/pin_order.csv``, which gives the edge, the order along it, the direction, the layer and the centre of every signal pin. ``scripts/pin_order.tcl`` writes it from the final database, ``make views`` writes it again beside each revision's views, and sign-off fails when the committed file differs from the one built from revision A's database. The order counts from west to east on horizontal edges and from south to north on vertical ones.

Supply
------

The block grid has vertical TopMetal1 straps, 2.2 um wide, that carry ``VDD`` and ``VSS``. Each net repeats every 75.6 um, and the two nets alternate 37.8 um apart. The chip grid is expected to run horizontal TopMetal2 stripes over the block at the platform's 75.6 um pitch, VDD at 37.8 um plus a multiple of the pitch from the block's origin and VSS at a multiple, and to drop vias where they cross the straps of the same net. Those crossings are the feed points of the block's static IR analysis, which holds the block's own drop within 3% of the supply on each rail. If the chip's stripes over the block are sparser, the block's result does not hold.

The drops of the two levels add. A cell in the block sees the block's drop plus the chip grid's drop down to the feed points, so the 3% of the supply that the requirements allow on each rail (36 mV at 1.2 V) is shared out as below. The block's share covers its own grid from the feed points to the cells, with room for a denser switching pattern than the sustained workload. The chip's share covers the pads or bumps, the TopMetal2 stripes and the vias down to the block's straps.

.. list-table::
   :header-rows: 1

   * - Level
     - Share per rail
     - Measured
   * - ``sbd``, feed points to cells
     - 1.0% (12 mV)
     - revision A: 0.23% on ``VDD`` (2.79 mV) and 0.28% on ``VSS`` (3.32 mV) at 42.70 mW; revision B: 0.23% on ``VDD`` (2.81 mV) and 0.28% on ``VSS`` (3.30 mV) at 42.66 mW; release runs of release 1.3. Release 2.5 (150 MHz): revision A 0.205% on ``VDD`` (2.46 mV) and 0.165% on ``VSS`` (1.98 mV) at 36.21 mW; revision B 0.205% (2.46 mV) and 0.166% (1.99 mV) at 36.14 mW, full runs
   * - Chip grid, pads to feed points
     - 2.0% (24 mV)
     - not part of this block

The block's measured drop is the sign-off command's static analysis with the sustained workload's activity, fed at every crossing of its straps with the chip's stripes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Relation
   * - ``clk``
     - 137.5 MHz in release 1.3, 150 MHz in releases 2.0 and 2.1
     - 25 MHz
     - the sample rate divided by 8
   * - ``ring_clk``
     - 50 MHz
     - 25 MHz
     - asynchronous to ``clk``

The block has its own clock tree for each clock, which starts at the clock pin. Port budgets count from the mean arrival of the clock at the block's registers, not from the pin. The neighbours that exchange data with the block on ``clk`` (the front end, the trigger interpolator and the acquisition memory) must balance their own clock to that arrival, so the chip must feed each clock pin earlier than the neighbours' registers by the block's insertion delay.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the clock arrival at the block's registers, clock gates and SRAMs left out, from ``scripts/clock_report.tcl`` on revision A's final database of release 1.3 (``build/flow/final.odb`` of ``make signoff`` at ``93b94c0``) with its slow and fast extractions (``CHECK_SPEF=build/flow/final_CORNER.spef``). That run drives each clock pin with an ``sg13g2_buf_4``, as the constraints do, and it times the slow and fast corners only. Its means equal the clock arrivals of the sign-off run. The SRAM clock pins are clocked about 0.8 ns ahead of the registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest register (ns)
     - Latest register (ns)
     - Mean (ns)
   * - ``clk``
     - slow
     - 2.220
     - 2.503
     - 2.331
   * - ``clk``
     - fast
     - 0.934
     - 1.080
     - 0.991
   * - ``ring_clk``
     - slow
     - 2.085
     - 2.277
     - 2.161
   * - ``ring_clk``
     - fast
     - 0.880
     - 0.950
     - 0.908

The ``sg13g2_buf_4`` that drives each clock pin in that run is a large part of these figures, since it drives the pin's trunk wire as well as the pin. The Liberty models count from the pin with a sharp edge instead, and give the mean register arrival on the extracted layout as the clock pin's clock tree path. ``make views`` on the same database measured these:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk``
     - 2.037
     - 1.301
     - 0.896
   * - ``ring_clk``
     - 1.793
     - 1.160
     - 0.814

Revision B keeps revision A's clock tree. On its final database of release 1.3 (``make eco-b`` within the same ``make signoff``) the clock report gives ``clk`` 2.219 to 2.504 ns with a mean of 2.330 ns at slow and 0.933 to 1.078 ns with a mean of 0.991 ns at fast, and ``ring_clk`` 2.087 to 2.278 ns (mean 2.162 ns) and 0.880 to 0.950 ns (mean 0.907 ns). Its views carry 2.033, 1.299 and 0.895 ns for ``clk`` and 1.792, 1.159 and 0.814 ns for ``ring_clk`` at slow, typical and fast, within 4 ps of revision A's, and its 736 compared arcs agree with flat timing within 0.4 ps.

The 150 MHz grade (release 2.5) has a tree of its own. ``scripts/clock_report.tcl`` on revision A's final database of the release 2.5 build with its slow and fast extractions gives ``clk`` 1.962 to 2.190 ns with a mean of 2.035 ns at slow and 0.843 to 0.944 ns with a mean of 0.881 ns at fast, and ``ring_clk`` 1.238 to 1.484 ns (mean 1.340 ns) and 0.560 to 0.642 ns (mean 0.599 ns). The sign-off run of that database gives mean ``clk`` arrivals of 2.035, 1.297 and 0.881 ns at slow, typical and fast. On revision B the report gives ``clk`` 1.958 to 2.194 ns (mean 2.036 ns) and 0.844 to 0.950 ns (mean 0.882 ns), and ``ring_clk`` 1.230 to 1.486 ns (mean 1.340 ns) and 0.557 to 0.648 ns (mean 0.599 ns). The ``clk`` skew at slow is 228 ps in revision A and 236 ps in revision B, within the project's 300 ps bound. The views of release 2.5 put 1.896, 1.210 and 0.828 ns for ``clk`` and 1.283, 0.829 and 0.578 ns for ``ring_clk`` at slow, typical and fast in revision A's timing models, and 1.897, 1.211, 0.829 and 1.284, 0.829, 0.578 ns in revision B's. Each corner's model is written in a session of its own, and each agrees with flat timing within 0.4 ps on all 736 compared arcs.

Budgets
~~~~~~~

Each input goes straight to a flop and each output comes straight from a flop. The figures below are the part of the period that the neighbour uses outside the block, counted from the mean clock arrival. Every input is timed as driven by an ``sg13g2_buf_4`` and every output as loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - Sample input
     - ``sample_data``
     - ``clk``
     - 2.9
     -
   * - Trigger
     - ``trig_valid``, ``trig_pos``, ``trig_slot``
     - ``clk``
     -
     - 2.6
   * - Record stream
     - ``rec_ready`` in, ``rec_data``, ``rec_valid`` out
     - ``clk``
     - 3.6
     - 3.6
   * - Ring
     - ``ring_din``, ``ring_upd`` in, ``ring_dout`` out
     - ``ring_clk``
     - 9.0
     - 9.0
   * - Scan
     - ``scan_in``, ``scan_out``
     - own domain of each chain
     - 2.0
     - 2.0

The minimum delay is 0 on every port. The scan figures are the block's own choice for ``shift``. ``scan_en`` and ``test_mode`` are static and have no budget. You change them only while the clocks are stopped, and they are held low in functional use. Chain ``SLOTS`` + 1 is clocked by ``ring_clk`` and the others by ``clk``.

Resets
------

Each domain has its own active-low reset. You can assert ``rst_n`` and ``ring_rst_n`` at any time, without regard to the clocks, and the block's outputs of that domain go low at once. The release is synchronized inside the block on the second rising edge of the domain's clock, so the clock must run for the release to take effect. In ``test_mode`` the synchronizers are bypassed and the reset ports drive the flops directly.

The table gives what each release needs before the block takes a transfer. A reset of one domain alone leaves the other domain's contents in place. What each reset clears, and the ring status after it, are specified in `Interface and behaviour`_ (Resets).

.. list-table::
   :header-rows: 1

   * - Release
     - Clocks that must run
     - Before the first transfer
   * - ``ring_rst_n``
     - ``ring_clk``
     - The first shift or update may come at the fourth rising edge of ``ring_clk`` after the release
   * - ``rst_n``
     - ``clk``, and ``ring_clk`` for the ring to see main ready
     - 2 ``clk`` edges to leave reset, then 256 ``clk`` cycles while the pattern memories are swept. The ring refuses updates (NOT_READY) until its status frame shows main ready

A configuration or pattern write needs both clocks running, because its request and acknowledge cross between the domains through two-flop synchronizers.

Record stream
-------------

Records leave on a 32-bit valid/ready stream. A record is transferred at every rising edge of ``clk`` at which ``rec_valid`` and ``rec_ready`` are both high, and ``rec_data`` holds while ``rec_valid`` is high and ``rec_ready`` is low. ``rec_ready`` feeds only the flops of a skid buffer, so you can drive it from logic within its 3.6 ns budget, and you may hold it low for any length of time. The slot buffers then fill, and records that find a full buffer are dropped and counted in a LOST record. Records of one slot leave in the order in which they were decoded. ``rec_valid`` is low while ``rst_n`` is asserted. The record format and the drain's timing are in `Interface and behaviour`_ (Records).

Fill
----

The block carries no fill, and its timing is signed off without it. Its GDS holds the cells, the routes and the grid only. You add Activ, GatPoly and metal fill over the block at chip finishing, as over the rest of the chip, within the rules below; the measurements behind them are in the run records (``runs/density.rst``).

Rules for the chip's fill over the block:

* Use the kit's fill patterns (squares of 1 + d + 1 um on a step of 1 + 2d + 1 um, then 1 um squares, on Metal1 to Metal5; 5 x 10 um on TopMetal1; the kit's Activ and GatPoly patterns), at least 0.42 um from drawn metal and pins on Metal1 to Metal5 and 3 um on TopMetal1, and keep each SRAM's outline clear by 1 um (3 um on TopMetal1).
* Put 0.7 um between fill shapes (d above) on Metal2 and 1.0 um on Metal1 and Metal3 to Metal5. Metal2 carries most of the cell area's routing, so a sparser Metal2 fill leaves windows inside the outline under the kit's 25%. A denser fill costs the block more than it has measured, so time the block again with your fill before you use one.
* Leave the notch to the neighbour and TopMetal2 to the chip grid.

What the fill costs on release 2.5. Timing with this fill tied to ground (an upper bound, because chip fill floats and couples less), by the sign-off command's timing group on each revision's filled database (``scripts/fill_trial.sh``), worst setup at slow and worst hold over the three corners, with stage 6 by slot:

.. list-table::
   :header-rows: 1

   * - Revision
     - Without fill
     - With the fill above
   * - A
     - setup +0.515 ns, hold +0.045 ns; stage 6 0.858, 0.715, 1.065, 1.001 ns
     - setup +0.358 ns, hold +0.054 ns; stage 6 0.771, 0.673, 1.017, 0.894 ns
   * - B
     - setup +0.103 ns, hold +0.038 ns; stage 6 0.242, 0.103, 0.233, 0.198 ns
     - setup +0.026 ns, hold +0.049 ns; stage 6 0.169, 0.026, 0.164, 0.127 ns

Revision A's stage 6 keeps its 0.6 ns reserve with the fill, and revision B meets setup in every slot.

Density of revision A of release 2.5 (revision B within 0.2 points), over the block's bounding box as the kit's deck measures it (the notch is 20% of the box and holds nothing), and in the four 800 um windows of the deck that lie wholly inside the outline (``scripts/layer_density.py``):

.. list-table::
   :header-rows: 1

   * - Layer
     - No fill
     - With the fill above
     - Lowest window inside the outline, with the fill
     - Kit's bounds
   * - Activ
     - 25.56%
     - 28.59%
     - 35.29%
     - 35 to 55%, windows at least 25%
   * - GatPoly
     - 16.75%
     - 17.02%
     - 20.21%
     - at least 15%
   * - Metal1
     - 20.74%
     - 26.83%
     - 32.49%
     - 35 to 60%, windows at least 25%
   * - Metal2
     - 12.63%
     - 26.07%
     - 27.75%
     - 35 to 60%, windows at least 25%
   * - Metal3
     - 15.53%
     - 25.76%
     - 27.12%
     - 35 to 60%, windows at least 25%
   * - Metal4
     - 11.88%
     - 32.41%
     - 35.66%
     - 35 to 60%, windows at least 25%
   * - Metal5
     - 13.26%
     - 28.06%
     - 31.04%
     - 35 to 60%, windows at least 25%
   * - TopMetal1
     - 4.34%
     - 21.82%
     - 25.76%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 0%
     - 25 to 70%

Every window wholly inside the outline meets the kit's minimum with this fill, on both revisions. The kit's density rules on the filled GDS (the sign-off command's DRC with ``density = true``) still fail the global minimums over the bounding box and the windows that reach into the notch (x over 1416 um and y over 590 um). These stay checks of the chip, with the neighbour in the notch and the chip grid on TopMetal2. Activ cannot reach 35% from the block's side, since every row is full of cells and Activ fill goes only into the core margin and beside the SRAMs.

Revision B
----------

Revision B clamps the CAN resynchronization to a jump width that the ring programs. At the ring it changes one register of each slot segment. The frame layout, the status frame, the ring's length (240 bits at 4 slots) and its port timing stay as they are.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Revision A
     - Revision B
   * - 5 (slot segment)
     - ``SJW``, bits 7:0, reset 0
     - a write is accepted (DONE) and ignored
     - CAN resynchronization jump width in steps of 16 samples

In revision B a CAN resynchronization shifts the sampling phase by the measured error, clamped to 16 x ``SJW`` samples in either direction. With ``SJW`` at its reset value of 0, no resynchronization is made and only the hard synchronization on the start-of-frame edge sets the phase, so you must write ``SJW`` before you enable a CAN slot. A shift is never clamped while 16 x ``SJW`` is at least the bit length N, so ``SJW`` = 255 behaves as revision A for N up to 4080 samples (bit rates above about 270 kbit/s at 1.1 GSa/s). Like the other slot registers, ``SJW`` is written only while its slot is disabled, and a write to an enabled slot is refused with REFUSED_ENABLED in both revisions. The bit timing itself is specified in `Interface and behaviour`_.

The ECO puts the new flops on existing clock leaves and on the slot's existing scan chain, so the scan ports stay the same and only the lengths of those chains grow.

Hand-off views
--------------

``make views`` writes revision A's views to ``build/flow/views``, and ``make views-b`` writes revision B's to ``build/flow_b/views``, each from its revision's final database and sign-off run. The views of one revision are:

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - Routed database
     - ``sbd.odb``, ``sbd.def``
     - the final database
   * - GDS
     - ``sbd.gds``
     - the routed layout, with the SRAM macros merged
   * - LEF
     - ``sbd.lef``
     - the abstract with outline, pins and routing obstructions
   * - Liberty
     - ``sbd_slow.lib``, ``sbd_typ.lib``, ``sbd_fast.lib``
     - timing models of ``func``, one per corner
   * - Netlist
     - ``sbd.v``
     - the final Verilog netlist, with scan
   * - SPEF
     - ``sbd_slow.spef``, ``sbd_typ.spef``, ``sbd_fast.spef``
     - parasitics extracted from the final layout at each corner's RC
   * - SDC
     - ``sbd_func.sdc``, ``sbd_shift.sdc``
     - each mode's constraints, resolved on the final database, so that they read no other file
   * - Pin order
     - ``pin_order.csv``
     - edge, order, layer and position of every signal pin
   * - Reports
     - ``reports/``
     - the timing reports of each mode and corner, the static IR reports and the figures of the revision's sign-off run
   * - Model check
     - ``compare/``
     - each corner's timing model against flat timing

Timing models
~~~~~~~~~~~~~

Each model holds a clock-to-output arc for every output and the setup and hold of every input that a register captures, counted from the clock pin and including the block's own tree. The arcs leave out OCV derates, clock uncertainty and input drivers, which the top applies. Output delays are tabled against the load on the pin. With propagated clocks at the top, the chip's tree up to the pin adds to the arcs. With ideal clocks, STA places the block's registers at the clock's ideal latency and takes the clock tree path off every arc, so the figures hold when that latency stands for the registers' mean arrival, which is how the port budgets count.

``make views-check`` (and ``make views-check-b``) times each corner's model in OpenSTA, once with propagated clocks and once with ideal clocks at the mean register arrival, against flat timing of the same database and extraction. It compares ``clk`` to ``trig_*``, ``rec_data`` and ``rec_valid``, ``ring_clk`` to ``ring_dout``, and the setup and hold of ``sample_data``, ``rec_ready``, ``ring_din`` and ``ring_upd``, each bit and edge on its own. It fails when any arc differs by more than 20 ps. On revision A of release 1.3 all 736 compared arcs agree within 0.4 ps at every corner in both modes, for example ``clk`` to ``trig_valid`` at 10 fF, 2.758 ns at slow, 1.743 ns at typical and 1.183 ns at fast.

.. _Specification: specification.html
.. _Interface and behaviour: interface.html
