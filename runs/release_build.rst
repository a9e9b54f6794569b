Release builds compared
=======================

Four builds of revision A from the same committed flow exist on this machine's disk:

* the release 1.2 build: ``make gds`` of ``966a610`` in the working checkout, then ``make eco-b`` of ``18eb4e0`` on it;
* the second build: ``make signoff`` in a fresh clone of ``b39deab`` with an empty build folder;
* the third build: ``make signoff`` in a fresh clone of ``db6a990`` with an empty build folder;
* the release 1.3 build: ``make signoff`` in a fresh clone of ``93b94c0`` with an empty build folder (README, Status).

Revision A of the second and third builds ends at +0.146 ns; the release 1.2 build's ends at +0.120 ns. The logs, stage signatures, netlists and DEF files of the first three were read side by side.

What was the same
-----------------

* Every stage signature (``build/flow/*.sig``: the hash of each stage's input files' content, the pinned thread count of 12 and the stage before) is the same in all three builds, from ``synth`` to ``final``. The flow's inputs and settings did not differ.
* The tools are the same: the synthesis logs name the same Yosys (0.69+post), and apart from times, memory and the checkout's path in file names, the Yosys logs of the release 1.2 build and of a new synthesis are the same line for line, cell counts included.
* The checkout's path is not the cause. It enters the netlist only through the source attributes (``src = "/work/main/rtl/..."``), and with the path taken out (``scripts/synth_digest.sh``) synthesis in checkouts of 10 and 25 characters (``/tmp/xmain``, ``/var/cache/sbd-fifth/main``) gave the same netlist as the second and third builds.

What differed
-------------

The synthesized netlist. With the path taken out, the second and third builds' ``1_2_yosys.v`` are identical (digest ``bb739a27...``), and the release 1.2 build's (``3d68f9cf...``) differs from them in 9 lines: seven ``sg13g2_buf_1`` that Yosys's ``insbuf`` puts after the tie cell (``_61704_`` to ``_61710_``, driving ``scan_out[0]`` to ``scan_out[5]`` and one bit of a slot's bit-timing compare) carry their names in another order. The netlists are the same circuit, but the seven instance names are paired with their connections in another order, so the placer reads the same seven buffers with their connections in another order, and global placement, which is not exact under a change of order, starts another layout from there. From then on nothing is comparable: the DEF files of the route, ``eco1``, ``eco`` and ``final`` stages (the only stages that write one) differ between the release 1.2 build and the other two, and are identical between the second and the third.

Synthesis does not repeat. Fourteen syntheses of the same RTL list, RTL and synthesis settings were run on this machine (commits ``d47598d`` to ``36b42e0``, which do not differ in them): two and then six at once in fresh clones, two runs side by side that made three (the checks of the digest rule, one of them in two attempts), and three single runs (the release 1.3 build, CI, and the digest rule's bad-input case). Twelve gave ``bb739a27...`` and two gave the release 1.2 build's ``3d68f9cf...``: one clone of the six started together, and the first attempt of a run beside one other, whose second attempt gave ``bb739a27...``. Which internal order of Yosys or ABC decides the names was not traced.

The layout stages do repeat: with the same netlist, the second and third builds, made at different times from different commits with equal stage signatures, have identical DEF files at every routed stage, so placement, the tree, the route and the timing rounds gave the same result at 12 threads. An earlier record put the difference down to detailed routing not repeating run to run; that was wrong, since the two builds compared then had different netlists. The release 1.3 build, made with the netlist held (below), has DEF files identical to the third build's at every routed stage of both revisions (route, ``eco1``, ``eco``, ``final``, and revision B's ``patched``, ``round1`` and ``final``).

The other concurrent runs and the environment could not be compared for the release 1.2 build: its shell environment and the load at its time were not recorded.

Fix
---

Revision A's netlist is frozen, so synthesis is now held to it (``93b94c0``). With the committed RTL list, ``make synth`` runs synthesis, takes the digest of its netlist with the path taken out (``scripts/synth_digest.sh``), and runs it again, up to ``SYNTH_ATTEMPTS`` (4) times in all, until the digest is the one in ``flow/synth_netlist.sha256``, the netlist of the second and third builds; otherwise it fails. Each attempt's digest is written to ``build/flow/logs/synth_attempts.log``. The digest file is one of synthesis's signed inputs. ``SYNTH_DIGEST=`` (empty) takes any netlist, for other RTL.

* On a bad input it fails: ``make synth SYNTH_DIGEST=0000 SYNTH_ATTEMPTS=2`` in a fresh clone ran two attempts (digests ``3d68f9cf...`` and ``bb739a27...``) and ended ``synth: FAIL, no netlist of 2 attempts has revision A's frozen digest 0000``, exit 2.
* With the committed digest it passed on attempt 1 in a fresh clone, in the release 1.3 build and in CI at ``36b42e0``.

The release 1.2 databases stay what they were; release 1.3 is built by ``make signoff`` from an empty build folder with the held netlist, and its figures are those of that build (README).
