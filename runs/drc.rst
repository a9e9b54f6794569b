The kit's whole DRC deck
========================

The sign-off command runs the kit's KLayout deck in two parts: the main rules (590: ``front``, ``back`` and ``wells`` in its run folder) and the extra rules (272: ``extra0`` to ``extra5``). Every run without ``--release`` runs all 862. A ``--release`` run of a design of over 10,000 cells runs the main rules only and says so in a note, and it does so with ``[decks]`` ``extra_rules = true`` in the configuration too (release 1.3 build, below). So the release runs of 1.2 and 1.3 ran 590 rules, and the whole deck on the same databases comes from the full runs that ``make signoff`` makes (``scripts/signoff.sh``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Markers
     - Time
   * - third build (``make signoff`` of ``db6a990``), revision A, full run (``-j 8``)
     - 862
     - 0
     - 1,142 s
   * - the same, revision B
     - 862
     - 0
     - 1,091 s
   * - third build, revision A, ``signoff run signoff/sbd.toml --only drc -j 6`` with ``extra_rules = true``
     - 862
     - 0
     - 1,158 s
   * - the same, revision B (``sbd_eco.toml``), at the same time
     - 862
     - 0
     - 1,189 s
   * - release 1.3 build (``make signoff`` of ``93b94c0``), revision A, ``--release -j 4``
     - 590 (note: the extra rules were not run)
     - 0
     - 728 s
   * - the same, revision B, ``--release -j 4``
     - 590 (the same note)
     - 0
     - 585 s
   * - release 1.3 build, revision A, full run of ``scripts/signoff.sh`` (``-j 8``)
     - 862
     - 0
     - 1,201 s
   * - the same, revision B
     - 862
     - 0
     - 1,302 s

Every rule of the deck passes on both revisions: no marker in any of the nine reports (``drc/*.lyrdb``), so there is nothing to fix in the flow and no marker inside a kit cell or SRAM to list. The SRAMs are black boxes to the command (its note): their own layout is not checked inside, and the spacing and shorts to their metal are. The times are those of the command's DRC check, beside other runs on the machine.

The whole deck takes about 20 minutes a revision. Both configurations set ``extra_rules = true`` (``93b94c0``), which every run but a release already did by default, and ``make signoff`` (``scripts/signoff.sh``) runs the full run of each revision, so each release build holds all 862 rules on both revisions' databases; a ``--release`` run alone does not.

The same deck with the kit's density rules added ran on the trial fill of both revisions (runs/density.rst): all 862 rules pass there too, and only the density rules fail.
