=============================================
make signoff of release 2.0, run 1 (1cecf37)
=============================================

``make signoff`` at ``1cecf37`` in a clean clone, on the build folder of
metal-only trial 1, which holds 2.0 as ``make r2-build`` built it in one
piece from a clean clone of ``24d908d``. The commits since then change no
input of 2.0's stages. The trial's folder was moved aside first, so the
trial was laid out, read and judged again. It is not a run from an empty
build folder. Tools: OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, signoff
1.6d. Make ran on eight cores with eight threads for every flow stage.

The run ended with exit status 0 (``rounds.txt``)::

   1: 2.0 build                    844 s    7.0 GiB peak in use  exit 0
   2: 2.0 checks, trial layout    3841 s   32.7 GiB peak in use  exit 0
   3: 2.0 sign-off, trial reads   3562 s   22.8 GiB peak in use  exit 0
   4: trial sign-off               815 s   16.0 GiB peak in use  exit 0
   Release 2.0: every round passed, with these items open in signoff/pending:
     kittery_ce_2_0_trial:frozen:layer/M1   2 nets changed on M1 in metal-only trial 1, ...

Round 1 found every stage from synthesis to the final database current and
made the views, the spare map and the picture again. The seven views equal
``views/2.0`` byte for byte.

Round 2 ran ``make r2-checks`` beside the trial's layout. The project's own
checks passed with every bad case. The trial took the same spare and net as
trial 1 (``13_trial.rpt``, 1,003 s of routing, no violation), and its DEF
equals trial 1's byte for byte.

Round 3 ran 2.0's sign-off run with ``--record`` (``signoff_verdicts.txt``)::

   SIGNOFF PASS kittery_ce_2_0: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is met at SS by 7.2 ps and hold by 11.4 ps. The 14 figures that it
wrote to ``runs/signoff.csv`` equal the committed ones. Beside it, the
trial's timing reads (``reads_summary.txt``) equal trial 1's, and the clock
script passed on the trial's layout with trial 1's figures.

Round 4 ran the trial's sign-off run::

   OPEN  frozen       5 of 6 items passed, 217 s
           fail layer/M1: 2 changes: spare57_u_outfifo_buf0_out (VIA12 new at 204.525 152.865), u_phase.u_cordic.net20300 (VIA12 new at 199.593 153.315) [open: ...]
   SIGNOFF PARTIAL kittery_ce_2_0_trial (not signed off): 10 passed; open: frozen; not run: ...

The M1 item is open and not met. Every spare output pin has no via in 2.0,
so the net that the spare now drives reaches it through a new VIA12 (at
213.453, 165.195 here), and the check counts vias on M1. No use of a spare
can pass it. The other new VIA12 are on five pins of the re-routed nets
where the router chose access points other than 2.0's. The trial's
``equiv``, ``rtl`` and timing items all passed (setup +6.5 ps, hold
+11.4 ps).

Not run: ``signoff run --release`` on 2.0, and ``make signoff`` from an
empty build folder.

.. image:: signoff-2.0-1/2_0_gds_spares.png

2.0's GDS with the spare groups marked, as round 1 drew it again.
