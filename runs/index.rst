====
Runs
====

Every run that decided something, newest last. Setup figures are at SS in the
``func`` mode with the specification's uncertainty and 5% derates. The trials
time ideal clocks with placement parasitics after an in-memory
``repair_design``. The first pass times propagated clocks with global-route
parasitics, and hold at FF. The routed pass gives the sign-off's own
figures on the extracted layout.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells (synthesis)
     - Cell area µm²
     - Utilization
     - WNS ps
     - TNS ns
     - Hold
     - Overflow
     - DRC
   * - :doc:`trial-1`
     - ``dac3fdb``
     - Placement
     - 128,933
     - 16,953
     - 53.1%
     - -1,124
     - -400.4
     - not run
     - 0 (estimate)
     - not run
   * - :doc:`trial-2`
     - ``240f611``
     - Placement
     - 133,523
     - 17,276
     - 53.1%
     - -1,037 (flow), -856 (fresh session)
     - -436.3 (flow), -143.8 (fresh session)
     - not run
     - 0 (estimate)
     - not run
   * - :doc:`first-pass`
     - ``3647113``
     - Detailed routing, unfinished
     - 134,282
     - 18,782 (global route)
     - 57.5% (global route)
     - -310.5 (global route)
     - -17.0 (global route)
     - +5.0 ps at FF (global route)
     - 0
     - 16,164 after the router's fifth iteration (unfinished)
   * - :doc:`routed`
     - ``3647113``
     - GDS and a whole sign-off run
     - 134,282
     - 19,019 (final, no fill)
     - 58.0% (final)
     - +17.2 (sign-off, every mode and corner)
     - 0.0
     - +1.2 ps at FF (sign-off)
     - 0
     - 0 router markers; deck clean on its sampled windows
   * - :doc:`closure` (run A)
     - ``28d96f1``
     - GDS, views and a whole sign-off run from one clean ``make signoff``
     - 131,103
     - 18,908 (final, no fill)
     - 57.8% (final)
     - +25.3 (sign-off, every mode and corner)
     - 0.0
     - +3.2 ps at FF (sign-off)
     - 0
     - 0 router markers; deck clean on its sampled windows

   * - :doc:`closure` (run E)
     - ``28d96f1``
     - GDS and views from one ``make`` from a clean clone, resumed after an ECO change; sign-off run and own scripts side by side
     - 131,103
     - 18,952 (final, no fill)
     - 57.9% (final)
     - +24.6 (sign-off, every mode and corner)
     - 0.0
     - +5.0 ps at FF (sign-off)
     - 0
     - 0 router markers; deck clean on its sampled windows

   * - :doc:`closure` (run F)
     - ``28d96f1``
     - GDS, views, a whole sign-off run and every project check from one clean ``make signoff``; run E's layout byte for byte; ``rtl`` open
     - 131,103
     - 18,952 (final, no fill)
     - 57.9% (final)
     - +24.6 (sign-off, every mode and corner)
     - 0.0
     - +5.0 ps at FF (sign-off)
     - 0
     - 0 router markers; deck clean on its sampled windows

   * - :doc:`closure` (run G, release 1.0)
     - ``a7e3e64``
     - GDS, views, a whole sign-off run (``SIGNOFF PASS``), ``--release`` and every project check from one clean ``make signoff``; run F's layout byte for byte
     - 131,103
     - 18,952 (final, no fill)
     - 57.9% (final)
     - +24.6 (sign-off, every mode and corner)
     - 0.0
     - +5.0 ps at FF (sign-off)
     - 0
     - 0 router markers; deck clean on its sampled windows

   * - :doc:`eco-1` (release 1.1, development)
     - 1.0 and the patches of ``769e536``
     - ECO stage on run G's final database (three routing runs), fill, GDS, views, 1.1's sign-off run (``SIGNOFF PASS``) and most project checks
     - 131,133 (patched copy)
     - 19,144 (final, no fill)
     - 58.3% (final)
     - +24.5 (sign-off, every mode and corner)
     - 0.0
     - +11.2 ps at FF (sign-off)
     - 0
     - 0 router markers; deck clean on its sampled windows

   * - :doc:`eco-2` (release 1.1, development)
     - 1.0 and the patches of ``6f3e89c``
     - ``make signoff-1.1`` on run G's build: ECO stage (three routing runs), ECO run 1's layout byte for byte, views, every 1.1 project check, 1.1's sign-off run (``SIGNOFF PASS``)
     - 131,133 (patched copy)
     - 19,144 (final, no fill)
     - 58.3% (final)
     - +24.5 (sign-off, every mode and corner)
     - 0.0
     - +11.2 ps at FF (sign-off)
     - 0
     - 0 router markers; deck clean on its sampled windows

   * - :doc:`release-1.1` (release 1.1)
     - ``f57f157`` (1.0, and 1.1 by its patches)
     - One clean ``make signoff`` of both releases: 1.0 rebuilt (run G's layout byte for byte, ``SIGNOFF PASS``), 1.1's ECO (ECO runs 1 and 2's layout byte for byte), views, every project check, 1.1's sign-off run (``SIGNOFF PASS``) and ``--release`` on 1.1
     - 131,133 (patched copy)
     - 19,144 (final, no fill)
     - 58.3% (final)
     - +24.5 (sign-off, every mode and corner)
     - 0.0
     - +11.2 ps at FF (sign-off)
     - 0
     - 0 router markers; deck clean on its sampled windows

   * - :doc:`grade-read` (release 1.2, read)
     - 1.1 as released
     - Release run 1.1's final layout timed under 1.2's SDCs at 800 ps, each mode and corner alone
     - 131,133 (patched copy)
     - 19,144 (1.1's)
     - 58.3% (1.1's)
     - -64.4 at 800 ps (690 endpoints failing)
     - -19.03
     - +11.2 ps at FF (unchanged)
     - 0
     - not run
   * - :doc:`grade-eco` (release 1.2, attempt 2)
     - 1.1 as released
     - Grade ECO stage on 1.1's final database (one routing run) and the final stage
     - 131,133 (patched copy)
     - 19,147 (final, no fill)
     - 58.3% (final)
     - -28.4 at 800 ps (22 failing, extracted)
     - -0.26
     - +13.6 ps at FF (extracted)
     - 0
     - 0 router markers
   * - :doc:`grade-eco` (release 1.2, attempt 4, development)
     - 1.1 as released
     - Grade ECO stage (one routing run), final stage, GDS, views, every 1.2 project check, 1.2's sign-off run
     - 131,133 (patched copy)
     - 19,148 (final, no fill)
     - 58.3% (final)
     - +4.5 at 800 ps (sign-off, every mode and corner)
     - 0.0
     - +13.5 ps at FF (sign-off)
     - 0
     - 0 router markers; deck clean on its sampled windows
   * - :doc:`release-1.2` (release 1.2)
     - ``9d2b562`` (1.0, 1.1 by its patches, 1.2 by its ECO)
     - One clean ``make signoff`` in four rounds: 1.0 and 1.1 rebuilt (release run 1.1's final databases and netlists byte for byte), their own checks, 1.2's ECO (attempt 4's layout byte for byte), views, every 1.2 project check, 1.2's sign-off run (``SIGNOFF PASS``) and ``--release`` on 1.2
     - 131,133 (patched copy)
     - 19,148 (final, no fill)
     - 58.3% (final)
     - +4.5 at 800 ps (sign-off, every mode and corner)
     - 0.0
     - +13.5 ps at FF (sign-off)
     - 0
     - 0 router markers; deck clean on its sampled windows
   * - :doc:`base-1` (release 2.0, development run 1)
     - 1.1's patched copy
     - Synthesis at 800 ps to the final layout with 81 spare groups, 2.0's sign-off run (``SIGNOFF FAIL``: hold goal, no record row) and checks; pins off 1.2's, not a release candidate
     - 131,133 (patched copy)
     - 19,412 (final, no fill)
     - 58.9% (final)
     - +4.1 at 800 ps (sign-off, every mode and corner)
     - 0.0
     - +8.9 ps at FF (sign-off)
     - 0
     - 0 router markers; deck clean on its sampled windows
   * - :doc:`base-2` (release 2.0, development run 2)
     - ``277c1ce``, patched copy
     - Synthesis at 800 ps to the final layout with 82 spare groups, ECO passes 3 and 4 after a first sign-off run, 2.0's sign-off run (``SIGNOFF PASS``) and checks
     - 130,791 (patched copy)
     - 19,372 (final, no fill)
     - 58.8% (final)
     - +7.2 at 800 ps (sign-off, every mode and corner)
     - 0.0
     - +11.4 ps at SS (sign-off)
     - 0
     - 0 router markers; deck clean on its sampled windows
   * - :doc:`trial-metal-1` (release 2.0, metal-only trial)
     - ``277c1ce``, patched copy (2.0 rebuilt from a clean clone of ``24d908d``)
     - 2.0 rebuilt to its views (the same views byte for byte), then the metal-only trial: one spare buffer taken into use, routed, read, clocked and judged by its own sign-off run (``SIGNOFF FAIL``: ``frozen`` layer M1, two new VIA12)
     - 130,791 (patched copy)
     - 19,372 (2.0's final, no fill)
     - 58.8% (2.0's final)
     - +6.5 at 800 ps (trial's sign-off)
     - 0.0
     - +11.4 ps (trial's sign-off)
     - 0
     - 0 router violations after the trial's routing
   * - :doc:`signoff-2.0-1` (release 2.0, ``make signoff``)
     - ``277c1ce``, patched copy (2.0's build from trial 1)
     - ``make signoff`` at ``1cecf37`` in four rounds: 2.0's checks, the trial laid out again (the same DEF), 2.0's sign-off run (``SIGNOFF PASS``), the trial's sign-off run (``PARTIAL``, ``frozen`` M1 open in pending)
     - 130,791 (patched copy)
     - 19,371 (2.0's final, no fill)
     - 58.8% (2.0's final)
     - +7.2 at 800 ps (2.0's sign-off), +6.5 (trial's)
     - 0.0
     - +11.4 ps (both sign-off runs)
     - 0
     - 0 router violations after the trial's routing

The mutant draw (``signoff run --only mutants``) on the RTL of ``dac3fdb``
with the register-file fix passed both bars in 301 s on 15 cores.
