Zander-HIST release notes
=========================

A release of Zander-HIST is the two hardened levels, ``hist_channel`` and
``zander_hist``, built by ``make`` from one commit, judged by the sign-off
command ``signoff`` and handed over as the views that ``make views`` writes.
Release 1.0 needs SIGNOFF PASS at both levels from one ``make signoff`` on a
clean checkout, a ``signoff run ... --release`` of each level with nothing
open, and the project's own checks passing (flat timing, clock checks,
drop shares, floorplan, scan shift, SLVT share and the four-state reset
check).

Procedure
---------

From a clean checkout, with ``build`` pointing at an empty folder:

.. code-block:: sh

   make signoff
   signoff run signoff/hist_channel.toml --release --out build/release/hist_channel
   signoff run signoff/zander_hist.toml --release --out build/release/zander_hist
   make views

``make signoff`` builds the channel, signs it off, builds the top on the
channel's views and GDS, signs the top off and runs the project's own
checks. It goes on after a failed step and fails at the end if any step
did. ``make views`` stops when a database is not the one that its sign-off
run judged, so the views always belong to the runs named in their
manifest (``build/views/MANIFEST.tsv``).

State after run 21
------------------

Release 1.0 has not been made. The channel is ready for it, the top is
not. Run 21 built both levels from a clean checkout at ``47f8a23``
(``runs/21_top_hold_eco.rst``).

.. list-table::
   :header-rows: 1

   * - Level or check
     - Run
     - Result
   * - ``hist_channel`` sign-off
     - 21 (clean checkout)
     - SIGNOFF PASS, 28 checks, the figures of runs 15 and 20
   * - ``hist_channel`` ``--release``
     - 21's databases
     - SIGNOFF PASS
   * - ``zander_hist`` sign-off
     - 21
     - SIGNOFF OPEN, 28 checks passed; ``electrical`` open under its
       pending row (four settings nets over 100 ps at channel 0's corner)
   * - Flat timing
     - 21
     - setup +0.7 ps at SS; hold -2.3 ps at FF on three scan inputs into
       channel 0 (missed); ``core_clk`` insertion 593.6 ps and skew
       96.7 ps (passed)
   * - Top clock check
     - 21
     - trunk share 89.5% against 90%, 59.1 ps of clock transition at one
       clock gate against 50 ps (missed)
   * - Drop shares
     - 21
     - VDD 0.764% top and 0.644% channel, 1.050% summed; VSS 0.532%,
       0.373% and 0.769% (passed)
   * - Top floorplan, SLVT share, scan shift of the whole design
     - 21
     - passed (SLVT 7.2% top, 13.3% whole design; 10 chains, 4,224
       clocks)
   * - ``zander_hist`` ``--release``, ``make views``
     -
     - not run on run 21, since the top is not signed off

The top's open items are listed in ``signoff/pending`` and in the README.
The hand-off files of runs 15 and 18 (``runs/18_views_manifest.tsv``) are
older than the views written through SPEF (commit ``f3ce7cf``), and were
for trial integration only.
