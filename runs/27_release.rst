Run 27: release 1.2, the channel's views with the grade
=======================================================

Question
--------

A clean build of release 1.1 (commit ``6f7817b``, empty build folder)
reproduced it exactly, and its flat timing put the channel's Liberty views
on the optimistic side of flat timing of the same paths: 44.7 ps at SS
setup into a channel (``u_core_ctrl.stat_sel[0]`` to channel 7's
``u_select.stat_data[29]``), 8.3 ps out of one, and 9.5 and 4.4 ps at FF
hold. Why, and what do the views, the top and flat timing look like when
the views carry the grade? The same release also takes more DRC seeds,
sorts the router checker's own markers, and times the scan enable for the
tester (review cases S21 to S24).

Cause
-----

Probe on run 26's routed channel (the clean clone of ``6f7817b`` with its
channel, continued at ``793401b``): OpenROAD's ``write_timing_model`` sets
the constraints' derates aside (its source swaps them out while it works)
and takes every port at zero transition. Its setup arcs therefore held the
bare margin inside the channel, without the late derate on the data path
or the early one on the channel's clock, and the top sets no check derate,
so nothing put the grade back. The setup arcs of ``stat_sel[0]`` at SS:

.. list-table::
   :header-rows: 1

   * - Arc
     - Bare (writer)
     - With the grade, clock 5 ps and data 5 ps
     - With the grade, clock 50 ps and data 80 ps
   * - ``stat_sel[0]`` setup, rise
     - 154.2 ps
     - 194.3 ps
     - 203.4 ps

That is the 40 to 49 ps that flat timing missed at SS. The clock-to-output
arcs were written at zero clock transition, which is 12 ps short at SS for
a 50 ps clock edge.

Fix
---

Commits ``793401b`` and ``108a7fb``. After the writer, the channel's view
session measures every port's slack bare and with the grade over a grid of
clock transitions (5, 25, 50 ps) and data transitions (5, 30, 80 ps)
(``flow/common/view_arcs.tcl``), and ``scripts/view_liberty.py`` rewrites
the view: the check arcs become tables over both transitions, and the
clock-to-output tables are shifted to the graded late arrival at SS and TT
and the early one at FF, divided by the cell derate that the top applies.
The rewrite first checks that the writer's margin plus the bare slack is
the same constant on every pin (913.00 ps for setup, the period less the
uncertainty, and -8.00 ps for hold), and stops otherwise. Flat timing now
compares views and flat on register paths through each channel pin group
of every copy, and fails where the views are optimistic at SS setup or FF
hold. The routing ECO's hold target at a channel's pins is back to the
top's 5 ps (it was 16 ps to cover the old views).

Run 26 (guard 1 ps) showed every input group still 1.0 to 1.5 ps
optimistic at SS setup and records 0.8 ps, and channel 0's scan inputs
10.9 ps off. The second came from the port budgets, not the views: paths
from the top's ``scan_in`` ports count from the register nearest the mean
clock arrival, and flat timing picks a channel register there
(``gen_channel[6]...bin_word[2]``) where the views run picks
``u_collector.gen_stage[1].upstream_data[25]``. The groups now count
register paths only, and the guard went to 3 ps in ``108a7fb``.

How it ran
----------

A clone of ``108a7fb`` with ``build`` on an empty folder, ``make -j2
signoff`` from 02:48 to 05:32 (UTC), 15 cores. Both levels were built from
scratch. Beside it, in the same clone: the channel's ``--release`` run,
``--only drc`` with seeds 2 to 9 on the channel, the top's ``--release``
run, the scan enable check and the router marker sort.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 27
     - Release 1.1 (run 25)
   * - ``hist_channel`` sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28
   * - ``zander_hist`` sign-off
     - SIGNOFF PASS, 29 checks: setup +15.0 ps at SS, hold +3.6 ps at FF,
       287.34 mW, ir 1.13%, 0 DRC on 255 windows
     - SIGNOFF PASS, 29: +0.6 ps, +4.1 ps
   * - ``hist_channel`` ``--release``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28
   * - ``zander_hist`` ``--release``
     - SIGNOFF PASS, 29 checks passed (DRC 0 on its 255 windows)
     - SIGNOFF PASS, 29
   * - ``make views``
     - 32 files, both levels judged SIGNOFF PASS in the manifest
       (``runs/27_views_manifest.tsv``)
     - 32 files
   * - Top clock check
     - trunk share 91.2% on M6-M7, clock transition 41.9 ps, top
       ``core_clk`` insertion 571.8 ps and skew 47.1 ps
     - 90.9%, 40.6 ps
   * - Flat timing
     - PASS at SS and FF: setup +15.0 ps, hold +5.1 ps (into a channel +90.5 and +15.1 ps); ``core_clk`` insertion 594.2 ps, skew 93.5 ps
     - setup +0.6 ps, hold +4.6 ps, insertion 594.2 ps, skew 93.5 ps
   * - Drop shares, floorplan, SLVT (design 13.3%), scan shift (10
       chains, 4,224 clocks), reset X, four-pocket proof
     - PASS
     - PASS
   * - Hold stage and routing ECO
     - 143 cells at the hold stage (-14.5 ps before, -6.9 ps left on global
       routes), 98 endpoints under 5 ps after routing, 196 nets routed
       again, no marker; the spacing ECO found no marker beside a rule net
     - routing ECO at 16 ps on channel pins; spacing ECO routed 9 nets

The top's setup margin at SS rose from +0.6 to +15.0 ps. The top was
built afresh on the new views, from synthesis on, and its placement and
repair differ from run 25's; the worst path is again inside the top. No
probe separated the views' share of that change from the new placement's.

Channel pin groups, views against flat
--------------------------------------

The flat timing check of run 27 (register paths through each pin group of
the eight copies; positive means the views are optimistic):

.. code-block:: text

   Channel pin groups, views minus flat over the eight copies (ps; positive = views optimistic)
     corner check  group               flat    views     views - flat
     SS     setup  ingress            609.9    608.9    -1.0 to   -0.9
     SS     setup  settings           517.4    516.7    -0.8 to   -0.6
     SS     setup  reset              251.4    250.7    -0.8 to   -0.5
     SS     setup  statistics_in       90.5     89.5    -1.2 to   -0.5
     SS     setup  scan_in            438.1    434.9    -5.0 to   -3.0  (1 views and 1 flat copies without a register path)
     SS     setup  statistics_out     261.5    257.7    -3.9 to   -3.5
     SS     setup  records            338.7    336.6    -3.6 to   -1.1
     SS     setup  ready              220.8    217.0    -4.0 to   -3.7
     SS     setup  scan_out           438.1    434.9    -5.0 to   -3.0  (1 views and 1 flat copies without a register path)
     SS     hold   ingress             94.0     91.1    -3.0 to   -2.9  (not binding)
     SS     hold   settings            99.8     97.6    -3.0 to   -2.2  (not binding)
     SS     hold   reset              122.2    118.6    -4.1 to   -3.3  (not binding)
     SS     hold   statistics_in      136.4    132.9    -4.0 to   -3.0  (not binding)
     SS     hold   scan_in            131.0    143.5    10.1 to   13.1  (not binding; 1 views and 1 flat copies without a register path)
     SS     hold   statistics_out     102.7    118.6    14.4 to   15.9  (not binding)
     SS     hold   records             85.4    101.6    14.4 to   17.7  (not binding)
     SS     hold   ready              179.5    197.7    18.0 to   18.2  (not binding)
     SS     hold   scan_out           131.0    143.5    10.1 to   13.1  (not binding; 1 views and 1 flat copies without a register path)
     FF     setup  ingress            757.6    756.1    -1.7 to   -1.5  (not binding)
     FF     setup  settings           704.5    703.0    -1.7 to   -1.4  (not binding)
     FF     setup  reset              535.0    533.0    -2.0 to   -1.5  (not binding)
     FF     setup  statistics_in      434.5    432.5    -2.1 to   -1.9  (not binding)
     FF     setup  scan_in            644.6    655.3    10.2 to   11.7  (not binding; 1 views and 1 flat copies without a register path)
     FF     setup  statistics_out     532.5    542.4     9.0 to    9.9  (not binding)
     FF     setup  records            585.7    596.6     9.7 to   11.6  (not binding)
     FF     setup  ready              523.4    533.7    10.2 to   10.6  (not binding)
     FF     setup  scan_out           644.6    655.3    10.2 to   11.7  (not binding; 1 views and 1 flat copies without a register path)
     FF     hold   ingress             38.5     35.2    -3.5 to   -3.3
     FF     hold   settings            40.4     37.1    -3.5 to   -3.3
     FF     hold   reset               53.8     50.0    -3.8 to   -3.5
     FF     hold   statistics_in       56.3     52.5    -3.8 to   -3.1
     FF     hold   scan_in             54.0     46.8    -8.3 to   -6.7  (1 views and 1 flat copies without a register path)
     FF     hold   statistics_out      45.9     43.6    -3.6 to   -2.3
     FF     hold   records             35.9     33.2    -4.7 to   -2.0
     FF     hold   ready               87.4     85.3    -2.5 to   -2.1
     FF     hold   scan_out            54.0     46.8    -8.3 to   -6.7  (1 views and 1 flat copies without a register path)

At the binding checks the views now stand 0.5 to 5.0 ps pessimistic at SS
setup and 2.0 to 8.3 ps at FF hold, against 44.7 and 9.5 ps optimistic
before; the scan groups, where chains pass from one copy to the next, are
the widest. The other two checks are optimistic by up to 18.2 ps (SS hold,
``ready``) and 11.7 ps (FF setup, scan), because each corner's view holds
one side of each clock-to-output arc; both have over 85 ps of slack there.
Channel 0's scan inputs and channel 7's scan outputs have no register path
through them (their worst paths start or end at the top's scan ports), in
both runs alike.

DRC seeds
---------

The channel's sign-off run, its ``--release`` run and ``--only drc`` with
seeds 2 to 9 on run 27's channel database (``--out
build/drc_seeds/hist_channel_N``, each -j 2 or -j 3) all passed, 36
windows each. ``make drc-coverage``:

.. code-block:: text

   union: 75.3% of the die's area (about 79 of its 105 windows), holding 92.7% of the signal wire
   windows never drawn (less than half of their area in any run):
     half or more under a block or macro         24 windows,   9.8% of the signal wire
     signal wire                                  2 windows,   0.3% of the signal wire

The windows never drawn lie over the 64 register files' 16 columns, whose
insides are black boxes to the deck, and two more with 0.3% of the wire.
Seeds 8 and 9 found no marker, so the rule of two clean seeds in a row
holds. On the top, a seed reads 255 windows and takes about 22 minutes of
the whole machine (35 minutes at 12 threads beside the other runs in the
sign-off). Its sign-off and ``--release`` runs drew the same 255 windows,
and seeds 2 and 3 ran after them, each into its own folder (``--out build/drc_seeds/zander_hist_N``,
-j 14, PASS; it saw 17 rules that stock blocks break, one more than the
sign-off run's draw, which the check does not judge):

.. code-block:: text

   build/signoff/zander_hist                         255          23.7%
   build/release/zander_hist                         255          23.7%
   build/drc_seeds/zander_hist_2                     255          35.5%
   build/drc_seeds/zander_hist_3                     255          43.5%
   union: 43.5% of the die's area (about 553 of its 1273 windows), holding 93.9% of the signal wire
   windows never drawn (less than half of their area in any run):
     half or more under a block or macro        617 windows,   1.3% of the signal wire
     no signal wire                              85 windows,   0.0% of the signal wire
     signal wire                                 93 windows,   6.8% of the signal wire

(A window counts as never drawn when less than half of it was, with all
of its wire, so the shares overlap the union's.)

Router markers
--------------

``scripts/router_markers.py`` on run 27's final top (16 minutes, 4
threads) ran the router's own checker (``drt::check_drc``) over the whole
top, plainly and with the tree's wide wires drawn as rectangles as the
spacing ECO stage does, and judged each marker against the technology LEF
and the database's shapes. Both checks list the same 101 markers (run 26's
database: 56), none beside a rule net, and every one is an artefact of the
checker: none is found again when the checker runs on the marker's own
box. Sign-off's ``routing`` check, which leaves out the checker's false
markers at its tiles' edges, passed (6 of 6).

.. list-table::
   :header-rows: 1

   * - Type
     - Markers
     - Layers
     - Measured example
   * - End-of-line keep-out, one net
     - 55
     - M2 to M6
     - ``net6302`` on M3 at (17.964, 642.119): one polygon, a wire and two
       via enclosures
   * - End-of-line spacing, one net
     - 10
     - M3 to M6
     - as above
   * - Metal spacing, one net
     - 12
     - M2 to M6
     - ``net6448`` on M3: the 0.002 um gap between two via enclosures lies
       on the net's own wire (641.970 to 642.021)
   * - Minimum width, one net
     - 4
     - M2 to M4
     - ``_03334_`` on M3: a router patch 0.015 um tall on a via enclosure,
       one polygon 0.018 um wide
   * - Corner spacing
     - 16
     - M2 to M6
     - M3 at (17.946, 635.549): no corner faces a corner, the nearest
       shapes are 0.018 um apart, as the rule allows
   * - End-of-line keep-out, two nets
     - 4
     - M3, M4, M6
     - M6 at (135.349, 564.576): no corner of the other net inside the
       keep-out, the nearest 0.032 um aside

So there is nothing to fix in the layout. The spacing ECO stage acts only
on markers that name a rule net, and none of these does; a marker of this
kind beside a rule net would make it route nets again for nothing, which
a check on the marker's own box would avoid.

Scan enable
-----------

``make scan-enable-timing`` on run 27's databases (1.7 minutes):

.. code-block:: text

   scan_en     36473    2335.8    7634.2  HCLK      u_ahb_regs.HRDATA[23]$_SDFFCE_PP0P_/SE (SDFHx1_ASAP7_75t_L)
   test_mode      17     679.5    9290.5  core_clk  u_reset_sync.channel_rst_n[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   worst: arrival 2444.6 + setup 50.1 - clock arrival 158.9 = 2335.8 ps

Every SE pin of the 36,352 scan flops and 121 clock gates is reached.
Its self-test (channel 3's ``scan_en`` tied low) failed as it should with
4,128 SE pins unreached (run 26's databases).

What was not done
-----------------

- The top had two further DRC seeds (2 and 3) of the eight asked for; review
  case S22 stays open for the top.
- No ``--record`` run: ``runs/signoff.csv`` keeps run 25's top figures.
- The views' residual against flat timing (about 2 ps before the guard at
  SS setup on the inputs) was not traced to its source; the boundary nets,
  whose parasitics the two runs split differently, are the likely one.
- The top's own Liberty views are written bare; only the channel's views
  carry the grade.
- Run 27's view manifest still calls the channel's Liberty views "no
  derates" and unjudged, the wording of ``scripts/views_manifest.py`` at
  ``108a7fb``; the script now says "grade inside" and names flat timing.
- Run 26's top sign-off was stopped before its DRC ended, to free the
  machine for this run.
- The router marker sort was killed once by the machine running out of
  memory (13 GB beside two sign-off runs) and then ran alone.
