Register reset during a waiting STATS_CMD
=========================================

A ``STATS_CMD`` written while the sweep ran was not dropped when a register
reset cut its transfer. The register block's port stayed in its statistics
state until the operation was done, so the next transfer waited for the end
of the sweep, and the operation was made then, changing ``STATS_HI`` and
``STATS_LO`` under software that had been told the transfer was abandoned.
The top-level testbench, on the RTL of version 1.1::

   fail run/test=resets: BENCH FAIL STATS_CMD cut in the sweep 0: the ID read after the
   register reset was acknowledged 2479.0 ns after reg_req rose, over the bound of 200 ns

With the bound relaxed in a scratch copy, the same run also read
``STATS_HI`` = 0x25800000, which is key 0x096 shifted to bits 31:22, where 0
was expected.

Mend
----

``bce_stats`` tells the register block when it has taken the host
operation (``host_op_taken``: from the issue cycle to ``host_op_done``).
When the core side sees the request fall and the operation has not been
taken, the port returns to idle and ``host_op_valid`` falls, so the
operation is dropped, whether it waited for the sweep or behind a hit in
the release queue. An operation already taken completes, and the existing
abandon flag keeps its completion from acknowledging the next transfer.
A dropped operation could also leave the pipeline's flag that lets a host
operation go ahead of the queue after one hit. The flag is now cleared while
no host operation is requested, so that the next host operation again waits
for one hit.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Version 1.1 RTL
     - Mended RTL
   * - Bench run ``resets``: four seeded trials of a ``STATS_CMD`` cut by
       ``reg_rst_n`` 100 to 300 cycles into the sweep, an ``ID`` read from
       the first ``reg_clk`` edge after release within 200 ns, ``STATS_HI``
       and ``STATS_LO`` at 0 after the sweep, and a later command
       acknowledged once
     - fails (above)
     - passes, ``ID`` acknowledged 119 to 139 ns after ``reg_req``
   * - Register unit test: a command dropped in the sweep and behind the
       queue, a short queue wait that completes, a taken command that
       completes without acknowledging the next read
     - does not build (no ``host_op_taken``)
     - passes; fails with the drop forced off, with the drop taken also
       after the pipeline took the operation, and without the abandon flag
   * - Statistics unit test: ``host_op_taken`` exactly from issue to done,
       and a host operation after a dropped one waits for one queued hit
     - does not build
     - passes; fails without the flag's clear, and with ``host_op_taken``
       from the in-flight flag alone

The bench's second part cuts 25 commands while four carriers hit. Whether a
command then waits behind a queued hit cannot be seen or set at the ports,
so it accepts either outcome and checks only the following transfers. It
gave the same counts on both RTLs and does not tell them apart, so the
release-queue case rests on the two unit tests.

Layout
------

The tile's RTL is unchanged, and its rebuild in this build folder,
``tile-finish-12``, gave ``final.def``, the LEF and the three Liberty views
byte for byte equal to ``tile-finish-11``'s.

The top was laid out anew from synthesis (``top-finish-7``). Its sign-off
run ``top-signoff-7`` failed its electrical check on one pin and was
stopped::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_regs.tpl_wdata[4]$_DFF_PN0_/Q 607.1 fF (at most 600)

The net runs 1.7 mm from the register block to the four tiles. On the
extracted wires before the ECO stage it read 0.54 pF, just inside the
repair's 10% margin, so the repair left it, and the ECO's reroute and
antenna rounds took its wire from 0.52 to 0.59 pF. The top's ECO file now
extracts the routed database again after its antenna rounds, and where a
pin is over its slew or capacitance limit it runs the same repair,
legalizes the new cells alone, routes the changed nets and repairs their
antennas. On the routed database of ``top-finish-7`` this found 1 miss,
inserted 13 buffers in 9 nets and routed 22 nets with no router violation
left (``top-finish-8``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (``top-finish-6``, ``top-signoff-6``)
     - ``top-finish-8``, ``top-signoff-8``
   * - Setup, slow / typical / fast (ns)
     - +0.370 / +1.797 / +2.441
     - +0.457 / +1.763 / +2.412
   * - Hold, slow / typical / fast (ns)
     - +0.151 / +0.100 / +0.047
     - +0.051 / +0.078 / +0.052
   * - Worst pin capacitance against its limit
     - 266.7 fF against 300
     - none over; ``tpl_wdata[4]`` buffered
   * - Port skew, ``core_clk`` at slow, functional / shift (ns)
     - 0.149 / 0.217
     - 0.142 / 0.193
   * - Cells (sign-off's placed cells)
     - 37,560
     - 37,936
   * - Cell area (um2)
     - 909,987
     - 922,492
   * - Utilization, final (``make utilization-stages``)
     - 51.5%
     - 51.7%
   * - IR drop, worst rail / summed over the levels (VDD, VSS)
     - 0.081% / 0.733%, 0.689%
     - 0.083% / 0.863%, 0.744%
   * - Power on the workload, typical
     - 67.27 mW
     - 67.34 mW
   * - Idle power against full load
     - 11.00%
     - 10.70%
   * - Flat timing, setup at slow / hold
     - +0.097 / +0.026 ns (fast)
     - +0.177 / +0.010 ns (slow; +0.028 at fast)

Sign-off
--------

``make signoff`` on these layouts, with ``--record`` given to both levels'
runs (``make signoff SIGNOFF_JOBS="8 --record"``), gave SIGNOFF PASS on ``bce_tile`` (``tile-signoff-9``, 29 checks
passed, ``record`` not applicable in a recording run) and on ``bce_top``
(``top-signoff-8``, 31 checks passed, ``rebuilt`` and ``levels`` included),
and every project check passed: scan shift through chains of 584 to 586
flops and one of 87, the four-state reset simulation, 9 cycles of latency
on every tile, the Liberty check at 0.00 ps on every arc compared but the
top's hold arcs at typical (0.01 ps, against a tolerance of 5 ps), idle
power 10.70% of full load and the summed IR drop above. The run wrote
``runs/signoff.csv``. With the record committed (95d2b90), ``signoff run``
on each level in a folder of its own gave SIGNOFF PASS again:
``tile-signoff-10`` with 30 checks passed and ``top-signoff-9`` with 32,
``record`` included in both, every figure equal to the recording run's but
the simulator's time.

Not run: a release run (``make release``) on a clean clone. The layouts come
from this build folder, in which the tile was rebuilt from an empty folder
and the top's ECO and finishing stages were run a second time after the
change to its ECO file.

The thin margin is flat hold at the slow corner, +0.010 ns, from the write
data registers of the first statistics macro to its pins
(``u_stats.g_macro[0].ram_write_data[35]`` to ``u_stats.g_macro[0].u_ram.u_macro``).
The flat check times the flow's own extraction, and sign-off's run of the
top, on its own extraction, gives no hold slack under +0.051 ns. This path
lies inside the top, so the tile's netlist plays no part in the difference.
Which of the two extractions is closer was not examined.
