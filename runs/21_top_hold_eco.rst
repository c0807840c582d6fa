Run 21: both levels from a clean checkout, hold repaired on routed parasitics
============================================================================

Question
--------

Run 20's top sign-off failed on hold at FF (-2.8 ps on ``HCLK`` paths of
the register file, review case S17). Run 21 asks whether the routing
ECO's hold repair on the extracted routed database (commit ``a3cab7b``)
closes it, and whether the new flat skew reading (``47f8a23``) meets the
100 ps limit, with both levels built from a clean checkout.

How it ran
----------

A clone of the repository at ``47f8a23`` with an empty build folder, on a
new machine (no database of earlier runs). ``make signoff`` was started,
stopped after the channel's detailed route, and started again as ``make
-j2 signoff``; the channel's stages that had finished were up to date by
their content stamps. Under ``-j2`` the top floorplan, scan shift and SLVT
checks started before the top existed and failed on missing databases;
they were run again after the top was built (``make -k
check-top-floorplan check-scan-shift-top check-slvt-top``), and the drop
share check was run again after the top's sign-off had finished, with the
same result as inside ``make signoff``. Commit ``3eebebb`` (after this run)
makes ``make signoff`` run these checks in a second make. The channel's
``--release`` run was made on the same databases. Wall time: the channel
from RTL to sign-off in about 40 minutes, the top from its views to the
end of its sign-off in about 95 minutes (this machine is faster than run
20's, whose top detailed route alone took 78 minutes).

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``hist_channel`` sign-off
     - SIGNOFF PASS, 28 checks passed; setup +74.5 ps, 35.35 mW (the
       figures of runs 15 and 20)
   * - ``hist_channel`` ``--release``
     - SIGNOFF PASS
   * - channel own checks
     - reset X, scan shift (8 chains, 612 clocks), SLVT 15.8% of the
       placed channel, four-pocket proof and floorplan rules: PASS
   * - top up to the hold stage
     - identical to run 20: global route setup +7.7 ps; hold -10.3 ps
       before and +1.5 ps after 149 cells
   * - top detailed route
     - 0 markers (as run 20)
   * - routing ECO (``10_route_eco.status``)
     - 139 hold endpoints under 5.0 ps got 139 BUFx2
       (``10_route_eco_cells.txt``, worst before -2.77 ps at
       ``gen_settings[6].applied_value[77]/D``); 278 nets routed again, no
       marker, in 14 minutes; 7 pins over 95 ps listed, not repaired
   * - finish
     - 7 drivers swapped to SLVT for transitions; no hold swap
   * - top routed timing (own)
     - setup +0.7 ps at SS, hold +4.8 ps at FF, no TNS; 4 pins over
       100 ps at SS (``wire1640/A`` 146.2, ``wire3483/A`` 127.1,
       ``wire3507/A`` 112.5, ``wire3471/A`` 107.7 ps), 2 at FF
   * - ``zander_hist`` sign-off
     - **SIGNOFF OPEN**, 28 passed; open: ``electrical`` under its pending
       row (4 pins at SS, 2 at TT and FF, the same nets); ``slack`` PASS
       with setup +0.7 ps (func, SS) and hold +4.8 ps (FF); DRC, LVS,
       clocks, ir, routing, power and levels PASS; 287.3 mW
   * - top clock check (``11_clock_tree.txt``)
     - FAIL: trunk share 89.5% on M6-M7, clock transition 59.1 ps at
       ``gen_settings[7].u_applied_gate.u_icg/CLK`` (both as run 20);
       ``core_clk`` 1,983 sinks to 570.8 ps, skew 54.1 ps; ``HCLK`` to
       244.1 ps, skew 54.2 ps
   * - flat timing (``flat_timing``)
     - FAIL on hold: setup +0.7 ps at SS; hold -2.3 ps at FF on
       ``scan_in[5]``, ``scan_in[6]`` and ``scan_in[4]`` into channel 0's
       first scan flops (views +4.8 ps on the same paths, flat 5.9 to
       7.1 ps worse; run 20 had the same -2.3 ps); ``core_clk`` in one
       analysis 496.9 to 593.6 ps, skew 96.7 ps (PASS), insertion
       593.6 ps (PASS); early-to-late spread 160.3 ps (information); at
       FF 330.8 to 389.5 ps, skew 58.7 ps
   * - top floorplan, scan shift, SLVT (run again)
     - PASS; scan shift 10 chains, 36,352 flops, 4,224 clocks; SLVT 7.2%
       of the top's 20,557 cells, 13.3% of 230,357 over the design
   * - drop shares
     - PASS: VDD top 0.764%, channel 0.644%, sum 1.050%; VSS 0.532%,
       0.373%, 0.769%

The routed top is in ``21_top_routed.png``.

What run 21 decided
-------------------

- Hold repair on the routed, extracted database closes the top's own hold
  at FF (+4.8 ps against -2.8 ps in run 20) without a routing marker and
  with setup still met (+0.7 ps).
- The top is SIGNOFF OPEN: its only failed check is ``electrical``, on
  the four settings nets at channel 0's north-west corner (review case
  S16), under its pending row.
- Flat timing still misses hold at FF by 2.3 ps on three scan inputs into
  channel 0, which the top's timing on the channel's views puts at
  +4.8 ps: the repair targets 5 ps on views that are 6 to 7 ps optimistic
  for these pins (review case S19).

After run 21: channel input pins in the hold ECO (scratch folder)
------------------------------------------------------------------

With the routing ECO's target at a channel's input pins raised to 16 ps
(review case S19), the routing ECO, finish, routed timing and flat timing
were run again on run 21's detailed-route database in a scratch folder,
with the scripts of the working tree that became the next commit:

- routing ECO: 147 endpoints, the eight ``scan_in`` pins of channel 0 among
  them (10 BUFx2: two each on ``scan_in[5]`` at 5.83 ps and ``scan_in[6]``
  at 7.40 ps, one on each of the rest), 296 nets routed again, no marker,
  12 minutes;
- routed timing: setup +0.7 ps at SS, hold +4.8 ps at FF, the same 4
  transitions over 100 ps;
- flat timing: PASS at SS and FF; hold +4.8 ps, into a channel +7.9 ps
  (run 21: -2.3 ps); skew 96.7 ps, insertion 593.6 ps.

The sign-off command ran on that database in the scratch folder, whose
build tree held the channel's databases but not the channel's own
sign-off run: SIGNOFF FAIL, 26 passed. ``slack`` (setup +0.7 ps, hold
+4.8 ps), ``routing`` and ``drc`` passed and ``electrical`` stayed open
on the same pins. ``levels`` failed because no run of the channel's own
had judged its GDS in that tree, and ``record`` failed on the power
figure (4.52 mW, the top's cells without the channels, against the
recorded 287.31 mW). Both follow from the scratch tree, and are not
figures of the design; a full run is needed to sign off this change.

Also after run 21, the flat timing self-test passed on run 21's data,
with its new case: a 50 ps skew limit failed as expected ("core_clk skew
96.7 ps at SS over 50").

Not run: the top's ``--release`` run (the top is not signed off) and
``make views``; the sign-off run was not made with ``--record``, so
``runs/signoff.csv`` still holds run 20's figures.
