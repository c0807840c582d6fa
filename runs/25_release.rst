Run 25: the tree spurs' spacings, and the top signed off
========================================================

Question
--------

Run 24 left the top SIGNOFF FAIL on one check, ``routing``: nine M6 and M7
metal spacings of 0.032 um between the ends of ``clknet_core_spur_0``,
``_2`` and ``_3`` (0.16 um wide, rule ``core_trunk``) and signal wires two
tracks from the spur's centre, where the LEF spacing table asks 0.072 um
(review case S20). Detailed routing and the routing ECO had reported no
marker. Why, and does a stage that routes those neighbours again bring the
top to SIGNOFF PASS from ``make signoff``?

What was read before the change
-------------------------------

On run 24's databases (probe scripts in a scratch folder, not committed):

- ``write_def`` of the final database carries the rule on each spur
  (``+ NONDEFAULTRULE core_trunk``) and the wide paths at 0.16 um.
- The router's own checker (``drt::check_drc``) on the final database, in
  a box round ``clknet_core_spur_3``'s west end (x 10 to 25 um, y 390 to
  400 um): no marker.
- The same check after each wide segment of every rule net was added to
  its wire as a rectangle of the same size: both spacings in that box
  (``net1766`` and ``net1757`` against ``clknet_core_spur_3``, the boxes
  that the sign-off check gave).
- With the rectangles, the whole top on run 24's routing ECO database:
  exactly the nine spacings that sign-off reported beside a rule net, and
  none other beside one. The same check listed 58 more markers, 49 on one
  signal net each and 9 between two signal nets (7 corner spacings, 2
  end-of-line keep-outs); sign-off's ``routing`` check of run 24 reported
  none of them. Why this standalone check lists them, and the routing
  passes did not, was not probed.

So the router reads the rule's wide paths with a spacing that lets a wire
two tracks off stand at those spur ends. Why only at those ends was not
probed.

The change
----------

A spacing ECO stage between the routing ECO and finish (commit
``6330fa7``; ``flow/zander_hist/spacing_eco.tcl`` and ``wide_wires.tcl``):
it adds the rectangles, checks the whole top, takes the wires off the
signal nets of each marker beside a rule net, routes them again with the
rectangles in place (at most 24 passes, with the detailed route stage's
edge keep-outs), checks again, puts each rule net's own wire back (it
stops if the router changed one) and stops on any marker left. On a
database without such a marker it passes the database on unchanged.

A scratch copy of run 24 ran the stage on run 24's routing ECO database
first: the nine nets routed again (34, 8, then 0 violations over three
passes), no marker left, and the sign-off ``routing`` check alone
(``--only routing``) passed on that copy's final database (6 of 6).

How it ran
----------

In the clean clone of runs 22 to 24 at ``6330fa7``, ``make signoff``. The
content stamps rebuilt the top from the new stage on (spacing ECO, finish,
GDS, routed timing, clock check) and reused every earlier stage of both
levels from run 24, whose inputs had not changed; the channel was not
rebuilt (last built in run 22's clone at the same channel sources). The
build folder was therefore not empty, and no top stage before the spacing
ECO ran in this run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``hist_channel`` sign-off (``make signoff``)
     - SIGNOFF PASS, 28 checks passed (channel unchanged)
   * - spacing ECO (``10_spacing_eco.status``)
     - 9 markers beside rule nets, 9 signal nets routed again, no marker
       left (34, 8, 0 violations over three passes); about 40 minutes
   * - finish stage
     - 7 drivers swapped to SLVT for setup (as run 24)
   * - top routed timing (own, ``final_timing_*.rpt``)
     - setup +0.6 ps at SS, hold +4.1 ps at FF (run 24: +0.6, +3.9)
   * - top clock check (``11_clock_tree.txt``)
     - PASS, as run 24: trunk share 90.9% on M6-M7, clock transition
       40.6 ps, ``core_clk`` 524.6 to 570.9 ps (skew 46.3 ps), channel
       pins 331.6 to 349.0 ps, ``HCLK`` to 242.8 ps (skew 56.7 ps)
   * - ``zander_hist`` sign-off (``make signoff``, ``-j 12``)
     - **SIGNOFF PASS**, 29 checks passed; ``routing`` 6 of 6 (28.5
       minutes), ``drc`` 3 of 3 (44 minutes), ``electrical`` 13 of 13,
       ``slack`` 30 of 30 (setup +0.608 ps at SS, hold +4.116 ps at FF),
       ``clocks`` 16 of 16, LVS, ``ir`` 1.13%, ``levels``, ``record`` 16
       of 16 against run 22's recorded figures; 287.34 mW; 20,560 placed
       cells; 3,182.8 um2 of cells; 520,844 um of wire; 0 router
       violations
   * - flat timing
     - PASS at SS and FF: setup +0.6 ps, hold +4.6 ps; into a channel
       +90.9 ps (SS) and +10.6 ps (FF); ``core_clk`` in one analysis at SS
       500.7 to 594.2 ps, skew 93.5 ps, insertion 594.2 ps; at FF 330.1
       to 390.2 ps, skew 60.1 ps
   * - drop shares
     - PASS: VDD top 0.675%, channel 0.644%, sum 1.050%; VSS top 0.673%,
       channel 0.373%, sum 0.769% (top 287.23 mW, 4.54 mW in its own cells)
   * - top floorplan, scan shift, SLVT, reset X check
     - PASS; scan shift 10 chains, 4,224 clocks; SLVT top 7.3% (1,502 of
       20,560), channel 13.9%, design 13.3% (30,662 of 230,360)
   * - ``make signoff``
     - exit 0
   * - ``zander_hist`` ``--release`` (``-j 10``)
     - SIGNOFF PASS, 29 checks passed
   * - ``hist_channel`` ``--release`` (``-j 12``)
     - SIGNOFF PASS, 28 checks passed
   * - ``make views``
     - 32 files in ``build/views/MANIFEST.tsv``, commit ``6330fa7``, both
       levels' runs SIGNOFF PASS (excerpt in ``25_views_manifest.tsv``)
   * - ``--record`` of the top (second clone at ``6330fa7`` on the same
       build folder)
     - SIGNOFF PASS, 28 checks passed (``record`` not applicable while
       recording); 14 figures written to ``runs/signoff.csv`` in place of
       run 22's

The routed top is in ``25_top_routed.png``.

What run 25 decided
-------------------

- The router's checker misses spacings beside the rule's wide paths at
  the spur ends and sees them once the wide segments are rectangles too;
  routing the neighbours again with the rectangles in place clears them.
  Review case S20 is closed.
- Both levels are SIGNOFF PASS from one ``make signoff``, with every
  project check passing.
