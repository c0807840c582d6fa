Top DRC seeds and the recorded figures of release 1.2
=====================================================

The top's sign-off DRC reads 255 of the die's 1,273 windows of 10 um, and
release 1.2 had added only seeds 2 and 3 to its own draw (review case
S22). In this run we drew the rest of the planned seeds on the top of
release 1.2, as run 28 rebuilt it from ``a8f44cd`` into an empty folder
(its final database reproduced run 27's figures exactly). The clone's
sign-off configuration and constraints were those of ``3ff0279``, which
equal release 1.2's. Each seed ran ``signoff run signoff/zander_hist.toml
--only drc --seed N --out build/drc_seeds/zander_hist_N``, two at a time at
-j 6 to -j 8, about 60 to 80 minutes each. Seed 4 had run in run 28, and
seeds 2 and 3 ran again here, since release 1.2's window lists were on the
replaced machine.

Beside the seeds, one full sign-off of that top ran with ``--record`` (-j
8, 1 h 15 min), so that ``runs/signoff.csv`` holds release 1.2's figures
instead of run 25's, and its DRC gave the default draw again.

DRC
---

Every seed passed, 3 of 3 items each, with 16 or 17 rules that stock
blocks break too, which the check does not judge. ``scripts/drc_coverage.py``
on the sign-off run's draw and seeds 2 to 9:

.. code-block:: text

   build/signoff/zander_hist                         255          23.7%
   build/drc_seeds/zander_hist_2                     255          35.5%
   build/drc_seeds/zander_hist_3                     255          43.5%
   build/drc_seeds/zander_hist_4                     255          49.3%
   build/drc_seeds/zander_hist_5                     255          54.7%
   build/drc_seeds/zander_hist_6                     255          59.0%
   build/drc_seeds/zander_hist_7                     255          62.3%
   build/drc_seeds/zander_hist_8                     255          65.7%
   build/drc_seeds/zander_hist_9                     255          68.3%

   union: 68.3% of the die's area (about 869 of its 1273 windows), holding 98.6% of the signal wire

   windows never drawn (less than half of their area in any run):
     half or more under a block or macro        390 windows,   0.2% of the signal wire
     no signal wire                              42 windows,   0.0% of the signal wire
     signal wire                                 27 windows,   0.7% of the signal wire

The first three rows equal release 1.2's table (23.7%, 35.5% and 43.5%),
so a seed draws the same windows on the same database. Seeds 8 and 9
found no marker, so the rule of two clean seeds in a row holds.

Recorded figures
----------------

The ``--record`` run wrote 14 figures. Those that moved against run 25's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Release 1.2 (this run)
   * - ``setup_slack_ns``
     - 0.000608
     - 0.015041
   * - ``hold_slack_ns``
     - 0.004116
     - 0.003606
   * - ``cell_area_um2``
     - 3182.8
     - 3184.52
   * - ``wire_length_um``
     - 520844
     - 520980
   * - ``power_mw``
     - 287.344
     - 287.342

Every check that judges the layout passed (slack 30 of 30, electrical,
clocks, routing, drc, lvs, ir, power), and the run ended SIGNOFF FAIL on
``levels`` alone:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail hist_channel: build/signoff/hist_channel/report.json says PASS, but changed since: rtl/hist_ahb_regs.v

The channel's sign-off in that folder ran at ``a8f44cd``, and the clone was
later moved to ``3ff0279``, whose ``rtl/hist_ahb_regs.v`` differs only in
comments (commit ``8f37af3``). A ``make signoff`` from one checkout runs
both levels on the same files, so this miss belongs to the clone, not to
the release. The figures are committed as the run wrote them.

Not run
-------

No full ``make signoff`` of release 1.2 ran in this session, and the DRC
seeds judge the windows they draw only.
