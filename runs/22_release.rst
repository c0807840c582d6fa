Run 22: release run, both levels from a clean checkout
======================================================

Question
--------

Does ``make signoff`` on a clean checkout, with the routing ECO's hold
target at a channel's input pins (commit ``ea25a4b``), close flat timing
at FF, and what do the release bars (``--release``), the recorded figures
(``--record``) and the hand-off views (``make views``) give on the same
databases? Run 22 is the run that release 1.0 is made from.

How it ran
----------

A clone of the repository at ``29d8cec`` with an empty build folder, on a
new machine (no database of earlier runs), ``make -j2 signoff`` in one
go: 4 h 33 min wall time (18:59 to 23:32 UTC), of which the top's detailed
route took 85 minutes (35 passes, 5 markers at channel 0's north-west
corner from about pass 10 to 34, then none) and the top's sign-off run 47
minutes (its DRC 46). Two scratch top runs shared the machine for part of
that time (below). After ``make signoff``: ``signoff run ... --record``
of each level, the channel's in the same clone and the top's in a second
clone of the same commit on the same build folder (so that the first
clone stayed unmodified for ``make views``), then ``signoff run ...
--release`` of each level with its own ``--out``, and ``make views``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``hist_channel`` sign-off (``make signoff``)
     - SIGNOFF PASS, 28 checks passed; setup +74.5 ps, hold +10.4 ps,
       35.35 mW, static drop 0.644%, 26,225 placed cells (the figures of
       runs 15, 20 and 21)
   * - ``hist_channel`` ``--record`` and ``--release``
     - SIGNOFF PASS both (27 and 28 passed; ``runs/signoff.csv``
       unchanged for the channel)
   * - channel own checks
     - reset X, four-pocket proof, SLVT 15.8% of the placed channel,
       scan shift (8 chains, 612 clocks), floorplan rules, clock tree
       check (insertion 257.5 ps, skew 57.8 ps): PASS
   * - top up to the hold stage
     - as runs 20 and 21: global route setup +7.7 ps, no overflow;
       8 pins over 100 ps of transition after global route's repair,
       ``wire1640/A`` at 137.6 ps among them
   * - top detailed route
     - 0 markers after 35 passes
   * - routing ECO (``10_route_eco.status``)
     - 147 hold endpoints under their target got 149 BUFx2
       (``10_route_eco_cells.txt``): 139 register endpoints under 5 ps
       (worst -2.77 ps at ``gen_settings[6].applied_value[77]/D``) and
       channel 0's eight ``scan_in`` pins under 16 ps (5.83 to 11.46 ps,
       10 buffers); 296 nets routed again, no marker; 7 pins over 95 ps
       listed, not repaired
   * - top routed timing (own)
     - setup +0.7 ps at SS, hold +4.8 ps at FF, no TNS; 4 pins over
       100 ps at SS (``wire1640/A`` 146.2, ``wire3483/A`` 127.2,
       ``wire3507/A`` 112.5, ``wire3471/A`` 107.7 ps), 2 at FF
   * - ``zander_hist`` sign-off (``make signoff``)
     - **SIGNOFF OPEN**, 28 passed; open: ``electrical`` under its pending
       row (4 pins at SS, 2 at TT and FF, in both modes); ``slack`` PASS
       with setup +0.7 ps (SS) and hold +4.8 ps (FF), both modes; DRC
       (0), LVS, clocks (16 of 16), ir (1.13%), routing (0 violations),
       levels and record PASS; 287.32 mW; 20,567 placed cells, 3,177.7
       um2 of cells
   * - ``zander_hist`` ``--record`` and ``--release``
     - ``--record``: SIGNOFF OPEN, 27 passed, ``electrical`` open; the
       top's rows of ``runs/signoff.csv`` now hold run 22's figures
       (setup +0.722 ps, hold +4.76 ps, 287.322 mW, 3,177.73 um2).
       ``--release``: SIGNOFF FAIL, 28 passed, ``electrical`` failed
   * - ``make views``
     - 32 files in ``build/views``, manifest at commit ``29d8cec`` naming
       the channel's run SIGNOFF PASS and the top's SIGNOFF OPEN
       (excerpt ``22_views_manifest.tsv``)
   * - top clock check (``11_clock_tree.txt``)
     - FAIL, the only step of ``make signoff`` that failed: trunk share
       89.5% on M6-M7, clock transition 59.1 ps at
       ``gen_settings[7].u_applied_gate.u_icg/CLK`` (as runs 20 and 21);
       ``core_clk`` 1,983 sinks to 570.8 ps, skew 54.1 ps; ``HCLK`` to
       244.1 ps, skew 54.2 ps
   * - flat timing (``flat_timing``)
     - **PASS** at SS and FF: setup +0.7 ps, hold +4.8 ps (run 21: -2.3
       ps); into a channel at FF +7.9 ps on ``scan_in[4]`` (flat minus
       views +1.1 ps); ``core_clk`` in one analysis 496.9 to 593.6 ps,
       skew 96.7 ps, insertion 593.6 ps (PASS); early-to-late spread
       160.3 ps (information); at FF 330.8 to 389.5 ps, skew 58.7 ps
   * - drop shares
     - PASS: VDD top 0.764%, channel 0.644%, sum 1.050%; VSS 0.532%,
       0.373%, 0.769% (top 287.21 mW with 4.51 mW in its own cells)
   * - top floorplan, scan shift, SLVT
     - PASS; top utilization 7.8%, plain channels 11.61 um; scan shift 10
       chains, 36,352 flops, 4,224 clocks; SLVT 7.2% of the top's 20,567
       cells, 13.3% of 230,367 over the design

The routed top is in ``22_top_routed.png``.

What run 22 decided
-------------------

- The channel input pin target of the routing ECO closes flat hold at FF
  in a full clean-checkout run (+4.8 ps; review case S19 closed).
- The top stays SIGNOFF OPEN on ``electrical`` alone, the same four
  settings nets at channel 0's north-west corner (review case S16), and
  its own clock check still misses trunk share and one clock gate's
  transition (S18). ``make signoff`` therefore exits nonzero.
- Release 1.0 is made from this run, with the top not signed off and
  every miss on the pending list and in the README (``doc/release.rst``).

Scratch trials beside run 22 (not landed)
-----------------------------------------

Both on run 22's channel, synthesis and databases in a scratch folder, with
the scripts of ``29d8cec`` and one change each.

- West column 21 um, east column 19 um (every channel 3.89 um east; review
  case S16, fifth attempt): global route without overflow, setup +6.5 ps;
  10 pins over 100 ps after global route's repair (run 22: 8), the worst
  139.1 ps at the D pins of channel 0's rate copy; detailed route still on
  6 markers after 29 passes, M4 to M7 spacings of ``applied`` nets at
  channel 0's north-west corner, now 3.89 um further east. Stopped.
- Corner keep-outs of the routing ECO (M4 and M5 beside each channel's
  corners) in the main detailed route as well, on run 22's hold-stage
  database: 185 markers after 10 passes (run 22: 49) and 35 after 21
  (run 22: 5). Stopped.
- Driver sizing, in a timing session on run 22's global routes only: the
  ``INVx4`` drivers of the five nets over 100 ps, sized to ``INVx13``
  (SLVT), took three of them under 100 ps (70.6 to 89.5 ps) but left
  ``applied[579]`` at 110.1 ps (137.6 before).

- A placement region above the west column (x 1.08 to 16.20 um, the
  north band's height) for the settings registers ``applied_value``,
  their clock gates and the cells that drive the ``applied`` nets, so that
  the lines would enter the column from above instead of round channel
  0's corner: the floorplan's neighbour vote swept 2,070 cells into it,
  401.6 um2 of cells in 445.0 um2 (90.3%), and the run was stopped in
  placement as unroutable by construction.

Not run: the flat timing self-test (last run after run 21).
