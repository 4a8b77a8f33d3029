Release run of version 1.1
==========================

``release-run-4`` took a clean clone of commit 05de65c, which holds the
views of ``release-run-3``, with ``build/`` linked to an empty folder, and
ran one command::

   make release THREADS=4

``make release`` runs ``make signoff``, then ``make handoff``, then
``signoff run --release`` on each level with its own ``--out``, and fails if
any step fails. Each level's stages ran at the thread count that the
Makefile fixes for it (6 for the tile, 8 for the top); ``THREADS`` set only
the checks and views. While the top's stages ran, the clone was brought by
``git pull`` to commit 37fb35c, which adds the sign-off record of
``release-run-3`` (``runs/signoff.csv``) and mends ``scripts/port_wires.tcl``
(a report script that ``make release`` does not run), and then to 49be12a,
which empties the pending list. No commit between 05de65c and 49be12a
changes an input of a flow stage or of a check that ``make release`` runs,
so no stage was redone, and both pulls were in place before the sign-off
step began.
The run shared the machine with the end of ``release-run-3``'s project
checks and with ``.ci/run``, so its times are longer than the machine needs.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Time
     - Against ``release-run-3``
   * - bce_tile
     - 22 minutes, synthesis to views
     - ``final.def``, ``final.v``, the LEF and the three Liberty views byte
       for byte equal to ``tile-finish-11``'s; the SPEF files differ in
       their date line alone
   * - bce_top
     - 59 minutes, synthesis to views
     - ``final.def`` and ``final.v`` byte for byte equal to
       ``top-finish-6``'s; the LEF and the three Liberty views equal too, and the sorted hand-off views of both levels equal the committed ones

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict or result
     - Time
   * - ``signoff run``, ``bce_tile``
     - SIGNOFF PASS, 30 checks passed, ``rebuilt`` and ``record`` included
     - 8 minutes
   * - ``signoff run``, ``bce_top``
     - SIGNOFF PASS, 32 checks passed, ``rebuilt``, ``levels`` and
       ``record`` included
     - 43 minutes
   * - Project checks, beside the two sign-off runs
     - every check passed; ``make signoff`` printed ``signoff: both levels
       and every project check passed``
     - 56 minutes
   * - ``make handoff``
     - exit 0
     - under a minute
   * - ``signoff run --release``, ``bce_tile`` and ``bce_top``, side by side
     - SIGNOFF PASS on each, 30 and 32 checks passed (the kit's extra DRC rules not run, as for every release of over 10,000 cells); ``make release`` printed ``release: SIGNOFF PASS at both levels, in make signoff and under --release, and every project check passed``
     - 16 minutes

Every figure of both sign-off runs equals that of ``release-run-3``'s runs
``tile-signoff-8`` and ``top-signoff-6`` but the simulator's time; the
README, the release notes and ``runs/release_run_3.rst`` give them. The
project checks gave the same figures as in ``release-run-3``: flat timing
+0.097 ns of setup at slow and +0.026 ns of hold at fast, idle power 11.00%
of full load, summed IR drop 0.733% (VDD) and 0.689% (VSS), 9 cycles of
latency on every tile, and 0.00 ps on every Liberty arc compared.

The whole run took 2 hours 37 minutes. ``.ci/run`` on a clean clone of commit 0e3dc1e, with an empty home folder,
ran beside this run and printed ``ci: all checks passed``.

