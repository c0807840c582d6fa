Zander-HIST release notes
=========================

A release of Zander-HIST is the two hardened levels, ``hist_channel`` and
``zander_hist``, built by ``make`` from one commit, judged by the sign-off
command ``signoff`` and handed over as the views that ``make views`` writes.
A release needs SIGNOFF PASS at both levels from one ``make signoff`` on a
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
   for seed in 2 3 4 5 6 7 8 9; do
     signoff run signoff/hist_channel.toml --only drc --seed $seed --out build/drc_seeds/hist_channel_$seed
     signoff run signoff/zander_hist.toml --only drc --seed $seed --out build/drc_seeds/zander_hist_$seed
   done
   make drc-coverage
   make views

The seed runs draw further DRC windows beside the sign-off run's own, and
can run side by side, each with its own folder. If a seed finds a marker,
the marker is fixed at its cause and seeds are drawn until two in a row
find none. ``make drc-coverage`` reports the union of the windows drawn.

``make signoff`` builds the channel, signs it off, builds the top on the
channel's views and GDS, signs the top off and runs the project's own
checks. It goes on after a failed step and fails at the end if any step
did. ``make views`` stops when a database is not the one that its sign-off
run judged, so the views always belong to the runs named in their
manifest (``build/views/MANIFEST.tsv``).

Release 1.2
-----------

Release 1.2 is run 27 (``runs/27_release.rst``): a clone of commit
``108a7fb`` with an empty build folder, built by one ``make signoff``,
and the current release. **Both levels are signed off.** The documents
and records were brought up to date with run 27's figures in the commits
that follow it; the design, constraints and flow are those of
``108a7fb``. Found after the release: its clock paths break the grade's
50 ps limit (channel up to 53.08 ps, top up to 86.34 ps at SS), which the
sign-off command's ``electrical`` check does not apply (review case S27,
README section Known weaknesses). Run 31 rebuilt both levels with the fix;
no release has been made from it. What changed since release 1.1:

- The channel's Liberty views carry the grade. OpenROAD's model writer
  drops the derates and takes the ports at zero transition, so the views
  were 44.7 ps optimistic at SS setup into a channel. They are now
  rewritten from graded port slacks (check arcs as tables over the clock
  and data transitions, clock-to-output arcs at the graded late or early
  arrival), and the top was rebuilt on them from synthesis. How the die
  applies the grade to them is in the integration notes.
- Flat timing compares views and flat per channel pin group in every copy
  and fails where the views are optimistic at SS setup or FF hold.
- The routing ECO's hold target at channel pins is the top's 5 ps again.
- The channel's DRC ran on eight further seeds; ``make drc-coverage``
  counts what they drew.
- The scan enable check times ``scan_en`` and ``test_mode`` for the
  tester, and ``scripts/router_markers.py`` sorts the router checker's
  own markers.

.. list-table::
   :header-rows: 1

   * - Level or check
     - Result in run 27
   * - ``hist_channel`` sign-off
     - SIGNOFF PASS, 28 checks passed (setup +74.5 ps, hold +10.4 ps,
       35.35 mW; the database is byte for byte that of run 26)
   * - ``hist_channel`` ``--release``
     - SIGNOFF PASS, 28 checks passed
   * - ``zander_hist`` sign-off
     - SIGNOFF PASS, 29 checks passed (setup +15.0 ps at SS, hold +3.6 ps
       at FF, 287.34 mW, no routing marker, no DRC on 255 windows)
   * - ``zander_hist`` ``--release``
     - SIGNOFF PASS, 29 checks passed (DRC 0 on its 255 windows)
   * - Flat timing across both levels
     - PASS at SS and FF: setup +15.0 ps, hold +5.1 ps (into a channel +90.5 and +15.1 ps); ``core_clk`` insertion 594.2 ps, skew 93.5 ps; every channel pin group of every copy pessimistic in the views at SS setup and FF hold
   * - Top clock check
     - PASS: trunk share 91.2% on M6-M7, clock transition 41.9 ps
   * - Drop shares, top floorplan, SLVT shares, scan shift, reset X,
       four-pocket proof
     - PASS
   * - DRC seeds
     - channel: seeds 2 to 9 PASS, union 75.3% of the area and 92.7% of
       the signal wire; top: seeds 2 and 3 PASS, union 43.5% of the area and
       93.9% of the signal wire (six more seeds open)
   * - Scan enable check
     - ``scan_en`` 2,335.8 ps and ``test_mode`` 679.5 ps of settling
   * - ``make views``
     - 32 files from run 27's databases (both levels judged SIGNOFF PASS), manifest at commit ``108a7fb``; excerpt in ``runs/27_views_manifest.tsv``

Known weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's DRC ran on the windows of its sign-off and ``--release`` runs
  and two further seeds. Seeds 4 to 9 ran after the release, all clean
  (runs 28 and 30).
- The rewritten channel views hold one table for both checks of an arc:
  the SS view's clock-to-output arcs are optimistic for hold at SS and the
  FF view's for setup at FF (figures in the integration notes). Neither
  check binds there.
- The top's own Liberty views of this release are bare, without the grade
  (the rewrite that gives them the grade came after it, run 29).
- The release made no ``--record`` run. ``runs/signoff.csv`` took release
  1.2's top figures later, from run 30 on the rebuilt top.
- The further weaknesses of the README's list stand.

Release 1.1
-----------

Release 1.1 is run 25 (``runs/25_release.rst``), at commit ``6330fa7``. **Both levels are signed off.** It was built by
``make signoff`` in the clone of runs 22 to 24, whose build folder held
those runs' stage databases: the content stamps rebuilt the top from its
spacing ECO stage on (new in ``6330fa7``) and reused every earlier stage
of both levels, whose inputs had not changed. The build folder was
therefore not empty; the last build of both levels into an empty folder is
release 1.0's. The documents and records were brought up to date with run
25's figures in the commit that carries this section; the design,
constraints and flow are those of ``6330fa7``.

.. list-table::
   :header-rows: 1

   * - Level or check
     - Result in run 25
   * - ``hist_channel`` sign-off
     - SIGNOFF PASS, 28 checks passed (setup +74.5 ps, hold +10.4 ps,
       35.35 mW)
   * - ``hist_channel`` ``--release``
     - SIGNOFF PASS, 28 checks passed
   * - ``zander_hist`` sign-off
     - SIGNOFF PASS, 29 checks passed (setup +0.6 ps at SS, hold +4.1 ps
       at FF, 287.34 mW, no routing marker, no DRC)
   * - ``zander_hist`` ``--release``
     - SIGNOFF PASS, 29 checks passed
   * - ``--record``
     - top recorded (second clone at ``6330fa7`` on the same build
       folder): SIGNOFF PASS, 28 checks passed, ``record`` not applicable
       while recording; its 14 figures went into ``runs/signoff.csv`` in
       place of run 22's (setup +0.608 ps, hold +4.116 ps, 287.344 mW,
       3,182.8 um2, 520,844 um of wire). The channel's rows stay run 22's;
       its database has not changed.
   * - Flat timing across both levels
     - PASS at SS and FF: setup +0.6 ps, hold +4.6 ps; ``core_clk``
       insertion 594.2 ps, skew 93.5 ps
   * - Top clock check
     - PASS: trunk share 90.9% on M6-M7, clock transition 40.6 ps
   * - Drop shares, top floorplan, SLVT shares, scan shift, reset X,
       four-pocket proof
     - PASS
   * - ``make views``
     - 32 files from run 25's databases (both levels judged SIGNOFF
       PASS), manifest at commit ``6330fa7``; excerpt in
       ``runs/25_views_manifest.tsv``

The views are those listed under release 1.0 below, written by the same
``make views``; the manifest now names both sign-off runs as SIGNOFF PASS.

Known weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's setup margin at SS is +0.6 ps (``u_core_ctrl``'s statistics
  select) and its hold margin at FF +4.1 ps.
- The router's checker misses spacings beside the tree's wide rule wires
  unless they are drawn as rectangles too; the spacing ECO stage relies on
  that form of the check (review case S20).
- The register files have a typical-only model; their timing and power are
  estimates.
- Nothing reads the top's own LEF and Liberty views, and no run judges
  either level's Liberty view against its layout.
- The further weaknesses of the README's list stand.

Release 1.0
-----------

Release 1.0 is run 22 (``runs/22_release.rst``): a clone of commit
``29d8cec`` with an empty build folder, built and checked by the
procedure above. **The top is not signed off.** Release 1.0 goes on from
run 22's routed databases, with every miss on the pending list
(``signoff/pending``) and in the README. The project's documents and
records were brought up to date with run 22's figures in the commit that
carries this section; the design, constraints and flow are those of
``29d8cec``.

.. list-table::
   :header-rows: 1

   * - Level or check
     - Result in run 22
   * - ``hist_channel`` sign-off
     - SIGNOFF PASS, 28 checks passed (setup +74.5 ps, hold +10.4 ps,
       35.35 mW)
   * - ``hist_channel`` ``--release``
     - SIGNOFF PASS, 28 checks passed
   * - ``zander_hist`` sign-off
     - SIGNOFF OPEN, 28 checks passed; ``electrical`` open under its
       pending row (four settings nets over 100 ps at channel 0's corner,
       146.2 ps worst at SS); setup +0.7 ps, hold +4.8 ps, 287.32 mW
   * - ``zander_hist`` ``--release``
     - SIGNOFF FAIL, 28 checks passed; ``electrical`` failed, since under
       ``--release`` a pending row does not count
   * - ``--record``
     - both levels recorded into ``runs/signoff.csv`` (channel SIGNOFF
       PASS, unchanged figures; top SIGNOFF OPEN, 27 passed, with its setup
       +0.7 ps, hold +4.8 ps, 287.32 mW and 3,177.7 um2 in place of run
       20's)
   * - Flat timing across both levels
     - PASS at SS and FF: setup +0.7 ps, hold +4.8 ps; ``core_clk``
       insertion 593.6 ps, skew 96.7 ps
   * - Top clock check
     - FAIL: trunk share 89.5% against 90%, 59.1 ps of clock transition
       at one clock gate against 50 ps
   * - Drop shares, top floorplan, SLVT shares, scan shift, reset X,
       four-pocket proof
     - PASS
   * - ``make views``
     - 32 files from run 22's databases (channel judged SIGNOFF PASS, top
       SIGNOFF OPEN), manifest at commit ``29d8cec``

Views delivered
~~~~~~~~~~~~~~~

``make views`` writes them into ``build/views`` with ``MANIFEST.tsv``,
which names for each file its level, kind, corner or mode, the database it
came from, the sign-off run that judged that database with its verdict, the
commit, and what else checks the file. An excerpt of run 22's manifest is
``runs/22_views_manifest.tsv``.

- GDS of both levels, the top with the eight channels merged in;
- LEF abstracts of ``hist_channel`` and ``zander_hist``;
- Liberty timing models of both levels at SS, TT and FF, each written in a
  session of its own from an SDC without a driving cell;
- Verilog netlists of both levels: the final netlist with scan, and the
  netlist with supply pins (``.pg.v``) that the sign-off writes from the
  database its LVS held the GDS to (doc/integration.rst, section Views);
- SPEF of the channel (one extraction rule set) and of the top at SS and
  FF;
- SDC of both levels for ``func`` and ``shift`` at each corner, as the
  sign-off runs read them;
- the grade set-up script and the grade it writes.

The top's views carry its SIGNOFF OPEN verdict in the manifest. They are
the release's views, with the open transitions of review case S16 inside
the top; the die integrator takes them with that miss.

Known weaknesses
~~~~~~~~~~~~~~~~

- The top is not signed off: four settings nets at channel 0's north-west
  corner over 100 ps of transition (S16; five attempts, the cause found
  but not removed).
- The top's own clock check misses its trunk share (89.5%, S18) and the
  transition at one ``HCLK`` clock gate (59.1 ps), both at the same
  crowded corner of the north band or on its straps.
- The top's detailed route clears the five markers at channel 0's corner
  only late (about pass 34 of run 22), and the marker hand-off to the
  routing ECO, which would take over otherwise, has not converged in its
  one trial.
- The register files have a typical-only model; their timing and power are
  estimates.
- The further weaknesses of the README's list stand.
