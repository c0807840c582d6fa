Runs 19 and 20: channel views through SPEF, clock balance on global routes
==========================================================================

Question
--------

Run 18's flat timing missed the clock skew limit by 104 ps (204.0 ps at SS)
and its top sign-off was left with one routing marker and 8 transitions
(review cases S14 and S15). Run 20 asks whether the fixes at their causes
close them, and builds the design from a clean checkout.

What changed
------------

- ``f3ce7cf``: the channel's timing views for the top, and the hand-off
  views, are written from the extraction read back from a SPEF file. Read
  straight from ``extract_parasitics`` in the same session, the channel's
  slow view had its register clock 129.8 to 177.3 ps after its pin; from
  SPEF, 157.5 to 214.8 ps, and clock-to-output up to 93 ps later (channel
  of run 15, same database). The top's aim point for its register groups
  rose from 168.9 to 204.8 ps. The north band got a spur buffer of its own;
  detailed routing keeps M2 and M3 out of 0.3 um strips outside each
  channel edge, and a spacing marker against a channel's abstract stops
  the stage again; global route's electrical repair aims at 60 ps.
- ``0f86709``: the clock tree stage balances the channel pins and the
  register groups a second time on global routes of the clock network
  alone, with the trunk's wide rule in the estimate.
- ``c335c78``, ``1c517d5``: a routing ECO stage between detailed routing and
  finish buffers the nets whose routed transitions pass 95 ps, routes the
  changed nets again, and leaves the routed database unchanged if the ECO
  ends with markers.

Run 19 (build folder, ``f3ce7cf``)
----------------------------------

Stopped in the clock tree stage: the stage's script was edited while it
ran, and OpenROAD reads a script as it goes, so the session ended on a
line of the new text. Its placement-estimate balance had already shown two
faults, both fixed in ``0f86709``:

- the north band's spur, standing in the band's first rows, stretched
  channel 0's quarter net across channel 0: 117.5 ps at the spur's input;
- with chains rounded to the nearest buffer and aimed at the target,
  groups ended up to 46 ps past it (``gate_18`` at 534.6 ps for 488.4 ps).

Clock tree stage prototypes (scratch folder, on run 19's placement)
-------------------------------------------------------------------

- A second full ``global_route`` in the same session stopped the session
  (``basic_string: construction from null``); the stage now routes once and
  then incrementally.
- ``detailed_placement`` inside an incremental route stopped the session
  (signal 11 in ``GlobalRouter::addDirtyNet``); the new delay buffers are
  legalized after the last route.
- Without the wide rule in the estimate, the global routes put the channel
  pins at 345.5 to 367.0 ps; with it, at 241.7 to 270.7 ps, the range that
  run 18's routed guides gave (241.1 to 270.7 ps).

Run 20 (clean checkout)
-----------------------

A clone of the repository at ``ab45ad6`` with an empty build folder. In it:

1. ``make channel-backend channel-signoff checks check-floorplan``: the
   channel from RTL to GDS, SIGNOFF PASS with 28 checks passed; the own
   checks passed (reset X, scan shift, SLVT, four-pocket proof) and so did
   the channel floorplan check.
2. ``git pull`` to ``0f86709`` (no channel input changed), then ``make
   signoff``: the channel's sign-off again (SIGNOFF PASS, 28 checks), the
   own checks, then the top's views, synthesis and stages up to global
   route.
3. ``git pull`` to ``c335c78`` (the routing ECO stage, which changes the
   make rules), the running ``make`` stopped in the global route stage and
   started again on the remaining steps of ``make signoff`` (``make -k
   zander_hist-views zander_hist-backend zander_hist-signoff
   check-top-floorplan check-scan-shift-top check-slvt-top flat-timing
   drop-shares``); the stages already built were up to date by their
   content stamps. ``1c517d5`` was pulled before the ECO stage ran.
4. ``signoff run signoff/hist_channel.toml --release`` on the channel.

Top, stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree, placement estimate
     - channel pins 279.1 to 284.5 ps; groups 442.7 to 497.1 ps, aimed
       20 ps short of targets at 473.3 to 489.2 ps
   * - clock tree, global routes
     - channel pins 270.7 to 283.0 ps (4 delay buffers); groups 466.2 to
       497.1 ps against targets of 466.0 to 487.8 ps (63 delay buffers);
       1,418 hold buffers on the placement estimate; setup +4.8 ps, hold
       +9.8 ps
   * - tree route
     - 23 top tree nets, guide check PASS
   * - global route
     - no overflow; setup +7.7 ps; 8 pins over 100 ps on the estimate
       without the trunk's wide rule: two delay buffers at the ends of
       channel 0's spur (137.2, 138.3 ps), five ``applied`` nets from the
       north band down channel 0's west column (102.8 to 137.7 ps), the
       trunk buffer's input (100.4 ps)
   * - hold, FF alone
     - -10.3 ps before, +1.5 ps after 149 cells; on these global routes
       the top's registers arrive at 460.9 to 508.5 ps and the channel pins
       at 270.3 to 283.4 ps (own probe of the stage's database)
   * - detailed route
     - 0 markers after 78 minutes at 8 threads (peak 8.0 GB). Markers by
       pass: 14,671 after the first, 225 after the fourth, 134 from the
       fifth to the tenth, 5 from the fifteenth to the thirty-sixth, all at
       channel 0's north-west corner (M4 and M5 spacings to the channel's
       abstract, where the settings nets from the north band turn into the
       west column past the edge pins, and one M3 spacing to VDD), then 0
   * - routing ECO
     - 7 pins over 95 ps on the extracted routed database, six of them on
       the ``applied`` nets from the north band down channel 0's west
       column (96.1 to 153.1 ps); no clock pin. ``repair_design``, which
       judges nets on its own estimate, added 2 repeaters, and 4 nets were
       routed again. Its detailed route (16 passes, about 40 minutes) ended
       on 5 markers at channel 0's north-west corner (shorts and spacings
       of the ``applied`` nets and the new repeaters' nets to each other and
       to the channel's abstract), so the ECO was not used and the detailed
       route's database went on unchanged (``10_route_eco.status``)
   * - finish
     - 7 drivers swapped to SLVT for transitions, none for setup; the hold
       swap found 6 delay buffers on the capture clocks of hold misses but
       no gain, and swapped none
   * - routed timing (own, extracted)
     - setup +0.5 ps at SS; hold -2.8 ps at FF (TNS -16.1 ps), on HCLK
       paths from the settings' ``seed`` registers to ``applied_value``;
       4 pins over 100 ps at SS: ``wire1640/A`` 146.2, ``wire3483/A``
       127.0, ``wire3507/A`` 112.5, ``wire3471/A`` 107.2 ps, all
       ``applied`` nets from the north band down channel 0's west column
   * - top clock check (``11_clock_tree.txt``)
     - ``core_clk``: channel pins 331.5 to 348.3 ps, the top's 1,983
       sinks 516.6 to 570.8 ps (skew 54.2 ps); ``HCLK`` 189.9 to 243.9
       ps; trunk share on M6-M7 89.5% (FAIL, 4,703 of 5,257 um); worst
       clock transition 59.1 ps at ``u_ahb_regs.gen_settings[7].
       u_applied_gate.u_icg/CLK`` (FAIL). The snapshot gate's 90.0 ps of
       run 18 is gone, and no delay buffer at the end of channel 0's spur
       is over 95 ps.
   * - flat timing (``flat_timing.txt``)
     - setup +0.5 ps at SS, hold -2.8 ps at FF (FAIL); into a channel
       +91.7 / -2.3 ps (scan inputs of channel 0 at FF), out of a channel
       +220.6 / +34.0 ps; ``core_clk`` at SS 433.2 to 593.5 ps, skew
       160.3 ps as the script reads it (FAIL), at FF 289.8 to 389.5 ps.
       The views now agree with flat timing within 0.1 ps at both corners
       (run 18: paths out of a channel 114 ps apart)
   * - flat skew probe (not a project check)
     - the same session's inputs with the early derates set to the late
       ones: 496.8 to 593.5 ps, 96.7 ps; with no derates, 456.0 to 544.4
       ps, 88.3 ps
   * - top floorplan, SLVT
     - PASS; SLVT 7.3% of the top's 20,418 cells, 13.3% of 230,218 over
       the whole design
   * - scan shift of the whole design
     - PASS, 10 chains of 36,352 flops, 4,224 clocks
   * - drop shares
     - PASS: top 0.761% VDD and 0.532% VSS, summed with the channel
       1.050% and 0.769% (287.20 mW, 120 bump points a rail)
   * - sign-off (``--record``)
     - SIGNOFF FAIL, 25 passed: hold at FF in the ``slack`` check misses, and the ``routing`` check failed only on run 18's pending row, which had nothing left under it; electrical open under its pending row (4 pins at SS, 2 at TT and FF); 25 checks passed, DRC among them (3 of 3 items, 60 minutes); top power 287.3 mW, setup +0.5 ps, hold -2.8 ps in ``runs/signoff.csv``

The sign-off ran in the clone, whose parent folder has no locked limits,
so its ``lock`` check had nothing to compare (N/A); ``signoff lock`` in the
repository compares them.

What run 20 decided
-------------------

- Views through SPEF and the balance on global routes brought the top's
  registers among the channels' (run 18: 435 to 515 ps against channel
  registers to 577 ps; run 20: 516.6 to 570.8 ps against 593.5 ps), and the
  views now agree with flat timing.
- The M2 and M3 edge keep-outs removed run 18's marker, but the settings
  nets' congestion at channel 0's north-west corner moved to M4 and M5:
  detailed routing needed 37 passes and the routing ECO could not finish
  there (review case S16).
- Hold at FF after routing lost up to 4.3 ps against the hold stage's
  global routes on the register file's ``HCLK`` paths (review case S17).

Not run: the top's ``--release`` run and ``make views`` (the top is not
signed off); the flow's hand-off of detailed route markers to the routing
ECO (commit ``569731e``), since run 20's detailed route ended clean.
