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

State at commit ``e008253``
---------------------------

Release 1.0 has not been made. The channel is ready for it, the top is
not.

.. list-table::
   :header-rows: 1

   * - Level or check
     - Run
     - Result
   * - ``hist_channel`` sign-off
     - 15
     - SIGNOFF PASS, 28 checks
   * - ``hist_channel`` ``--release``
     - 15's databases, this commit's configuration
     - SIGNOFF PASS, 29 checks
   * - ``zander_hist`` sign-off
     - 18
     - SIGNOFF OPEN: 28 checks passed; open are one M2 spacing to
       channel 0's abstract (routing) and 8 transitions over 100 ps
   * - Flat timing
     - 18
     - setup +12.7 ps at SS, hold +0.1 ps at FF; ``core_clk`` skew 204.0 ps
       against 100 ps (missed)
   * - Top clock check
     - 18
     - trunk share 89.1% against 90%, 90.0 ps of clock transition at one
       clock gate against 50 ps (missed)
   * - Drop shares
     - 15 and 18
     - VDD 0.702% top and 0.644% channel, 1.050% summed; VSS 0.548%,
       0.373% and 0.769% (passed)
   * - Scan shift, floorplan, SLVT share
     - 18
     - passed
   * - Clean-checkout ``make signoff``
     - 
     - not run on this state; one started on commit ``b00287f`` was stopped
       when the top's grid changed

The top's open items are listed in ``signoff/pending`` and in the README.
``make views`` wrote the hand-off files from the databases of runs 15 and
18 (an excerpt of the manifest is in ``runs/18_views_manifest.tsv``). Its
manifest names the top's sign-off run as SIGNOFF FAIL, so the package is for
trial integration, not a release.
