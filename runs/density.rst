Layer density
=============

The sign-off command's DRC passed on both revisions of release 1.2 with the note that density was not checked. ``make density`` and ``make density-b`` (``scripts/density.sh``) then ran the kit's own density rules (``run_drc.py --density_only``) on ``build/flow/sbd.gds`` and ``build/flow_b/sbd.gds`` of that build, about 4 minutes each at 2 threads. Both fail:

.. code-block:: text

    density: Activ      Density % = 25.82%  [Min = 35.00%,  Max = 55.00%]
    density: Metal1     Density % = 20.87%  [Min = 35.00%,  Max = 60.00%]
    density: Metal2     Density % = 12.86%  [Min = 35.00%,  Max = 60.00%]
    density: TopMetal1  Density % =  4.34%  [Min = 25.00%,  Max = 70.00%]
    density: FAIL, rules missed: {'M3Fil.h', 'M2.j', 'AFil.g', 'M5.j', 'TM2.c', 'TM1.c', 'M2Fil.h', 'M3.j', 'M1.j', 'M4.j', 'M5Fil.h', 'AFil.g2', 'M4Fil.h', 'M1Fil.h'}

The rules missed are minimum densities: the global minimum of Metal1 to Metal5, TopMetal1 and TopMetal2 (``M*.j``, ``TM*.c``), and the minimum per window of Activ and Metal1 to Metal5 (``AFil.g``, ``AFil.g2``, ``M*Fil.h``). No maximum is exceeded. The flow inserts no fill, and the deck measures over the bounding box, the empty notch included, so every layer reads below its minimum. The figures per layer and revision are in the integration notes (Fill).

Fill is left to chip finishing, and the block's timing is signed off without it. Neither the fill nor its effect on timing was tried here, so the density rules stay a listed miss of the block as delivered.
