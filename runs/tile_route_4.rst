Tile routed with the present flow
=================================

Runs ``tile-finish-4`` (stopped) and ``tile-finish-5`` (``make tile-finish``,
then ``make tile-views``), with the frozen RTL and the flow of commit 28a832b
(route stage of 814d7e4, unchanged since).

Detailed routing that did not end
---------------------------------

``tile-finish-4`` reached one short on Metal2 at about iteration 20 of the
router and kept it. From iteration 27 on every few iterations were
"stubborn tiles" passes, and from iteration 43 each of them took about
16 minutes on eight threads::

   [INFO DRT-0195] Start 43rd stubborn tiles iteration.
       elapsed time = 00:16:16, memory = 2846.02 (MB).
   [INFO DRT-0199]   Number of violations = 1.

With 64 iterations allowed the run would have taken about two hours more,
and it was stopped at iteration 46. An incremental route of one net whose
wires were taken up, on a routed tile database, took 3 minutes and ended
clean.

Fix (commit 814d7e4): detailed routing ends at iteration 26, antenna rounds
at 16, and the finishing stage takes up the wires of every net named in a
remaining violation and routes them again, up to three rounds.

Result of tile-finish-5
-----------------------

- Detailed routing ended at iteration 26 with 1 violation; the antenna
  rounds repaired 7 nets and ended with 2 violations and no antenna
  violation in ``check_antennas``.
- The finishing stage's three rounds went from 2 to 1, 2 and 3 violations,
  all shorts on Metal2 between ``_14415_`` and
  ``g_template[0].u_correlator.taps[307]`` within 2 um of (632.5, 628.4) um,
  beside the pin edge. The nets were routed again each time, and the same
  spot failed again: taking up the two nets alone does not free it. A move
  of the cells there, or of the wires around them, is left to do.
- Setup at the slow corner (capacitance at 1.12): -1.251 ns on the global
  routes at the end of the route stage, -1.077 ns (TNS -5.12 ns) extracted
  at the finishing stage, where ``tile-finish-2`` had read -0.22 ns scaled
  the same way. 19,563 cells, 294,709 um2.

Why setup is worse
------------------

The worst path starts at ``u_bank.active_templates[114]``, whose flop
(``sg13g2_sdfrbpq_1``) takes 1.316 ns and the buffer after it
(``place2871``, ``sg13g2_buf_2``) 0.783 ns. The flop's net has nine pins
within a box of 27 x 174 um at the tile's east edge (x 622 to 649 um), and
carries 0.212 pF of wire, about a millimetre: the router took it round the
crowded pin edge, where Metal3 is the tile's only horizontal layer and
where the short also lies. The repair on the global routes saw +0.020 ns,
by sizing alone, and added no buffer.

Open
----

The tile's template bank sits against the pin edge, whose routing it shares
with the pins; moving the bank off that edge, or buffering the bank's
outputs before routing, is the next step. Neither has been tried.
