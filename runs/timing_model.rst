Timing model against flat timing
================================

A first look at the slow timing model of the final database (flow ``4870374``) found ``clk`` to ``trig_valid`` at 2.79 ns for a 10 fF load, against 3.18 ns in flat timing without derates, where the launching flop's clock arrives at 2.000 ns. ``make views`` and ``make views-check`` were then run on ``build/flow/final.odb`` of flow ``4870374`` into a folder of their own. ``scripts/compare_views.tcl`` times every arc of the functional ports in flat timing and on the model alone in OpenSTA, once with propagated clocks and once with ideal clocks at the mean register arrival.

Cause
-----

``write_timing_model`` counts the block's own clock tree into every arc, and also writes a ``min_clock_tree_path`` and a ``max_clock_tree_path`` on each clock pin. For ``clk`` at slow these were 1.035 ns, the earliest clock sink (the ``A_CLK`` pin of slot 1's pattern memory, which the tree clocks ahead of the registers), and 2.329 ns rising and 2.410 ns falling, the latest register (``u_record_drain.queue_data_3[18]``). With propagated clocks STA ignores both, and the model agreed with flat timing within 0.3 ps. With an ideal clock STA takes the maximum off every clock-to-output arc and the minimum off every check:

::

   0.000    0.000 ^ u_sbd/clk (sbd)
   0.852    0.852 v u_sbd/trig_valid (sbd)

   7.272    7.272 ^ u_sbd/clk (sbd)
  -1.035    6.237   macro clock tree delay
   1.231    7.468   library setup time

``clk`` to ``trig_valid`` is then 0.852 ns after the ideal latency, 2.852 ns with the 2.000 ns of the flat launch path. The 2.79 ns of the first look is of this kind, but its exact figure was not reproduced.

Fix
---

``flow/scripts/views.tcl`` now sets both tree paths of each clock pin to the clock's mean register arrival, which is the arrival that the port budgets count from. An ideal latency then places the model's registers at that mean, and every arc keeps its flat value in both modes when the latency is the mean.

A first version took the means before writing the model. That timing update left output arrivals with the 10 fF outside load in them, and ``write_timing_model`` added the load again from its tables, so every clock-to-output arc grew by 46 to 50 ps at slow, 30 ps at typical and 19 to 20 ps at fast. The model is now written before anything times the design on the extraction.

Results
-------

Largest difference from flat timing over the 736 compared arcs at slow, in ps:

.. list-table::
   :header-rows: 1

   * - Model
     - Propagated clocks
     - Ideal clocks at the mean arrival
     - ``clk`` to ``trig_valid``, ideal (ns)
   * - as ``write_timing_model`` wrote it
     - 0.3
     - 1121 (input setup), 398 (``ring_dout``), 173 (``clk`` outputs)
     - 3.008
   * - means taken before writing
     - 50 (``clk`` outputs)
     - not measured
     - not measured
   * - final
     - 0.3
     - 0.3
     - 3.181

At the typical and fast corners the final models also agree within 0.3 ps in both modes. The comparison fails beyond 20 ps. It failed, as it must, on ``tests/cases/compare_views_short_arc.tcl``, the slow model with ``clk`` to ``trig_valid`` 0.39 ns short (2.791 ns against 3.181 ns, ``make views-check-case``).

On the rebuilt database of flow ``15af7b1`` (new clock tree), ``make views views-check`` gave PASS at every corner, 736 arcs each, largest difference 0.4 ps at slow and 0.3 ps at typical and fast. ``clk`` to ``trig_valid`` reads 2.673, 1.693 and 1.149 ns, and the clock pins carry mean register arrivals of 2.105, 1.339 and 0.920 ns for ``clk``.

On revision B's final database (``make eco-b`` on ``15af7b1``), ``make views-check-b`` gave PASS at every corner, 736 arcs each, largest difference 0.4 ps at slow and 0.3 ps at typical and fast. On the database of ``make eco-b`` at ``525f489``, ``make views-b`` wrote every view from that database and its sign-off run in ``build/signoff/full_b``, and ``make views-check-b`` gave PASS at every corner, 736 arcs each, largest difference 0.4 ps at slow, 0.2 ps at typical and 0.3 ps at fast.

On revision B of release 1.2 (``make eco-b`` of ``18eb4e0`` on revision A of ``966a610``), ``make views-b SIGNOFF_OUT_B=build/signoff/release_b`` wrote every view from that database and its release run, and ``make views-check-b`` gave PASS at every corner, 736 arcs each, largest difference 0.3 ps at every corner. The ``clk`` pin carries 2.040, 1.303 and 0.898 ns and ``ring_clk`` 1.791, 1.159 and 0.814 ns at slow, typical and fast.

Not checked
-----------

The comparison reads the same extraction on both sides. That extraction leaves 595 drivers without parasitics, each on a net with no load (unloaded inverter outputs in the bit timing and unused SRAM read ports), so none of them is on a compared arc. The models assume a sharp edge at the clock pins, while the constraints drive them with an ``sg13g2_buf_4`` (0.39 ns at slow into ``clk``). The full ``make views-b``, which collects revision B's sign-off reports, needs the sign-off run of revision B in ``build/signoff/full_b``.

On the databases of release 1.1 (flow ``966a610`` from an empty build folder, and ``make eco-b`` on it), ``make views views-check`` gave PASS at every corner, 736 arcs each, largest difference 0.4 ps at slow and 0.3 ps at typical and fast, with ``clk`` to ``trig_valid`` at 2.759, 1.744 and 1.184 ns and ``clk`` mean register arrivals of 2.038, 1.302 and 0.897 ns. ``make views-b views-check-b`` gave PASS at every corner, 736 arcs each, largest difference 0.3 ps. Each corner's model was written in an openroad session of its own. The pin order built from each final database equals ``doc/pin_order.csv`` (sign-off ``rebuilt`` on both revisions).
