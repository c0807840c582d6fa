Runs
====

One row for each run that decided something. Times are at SS for setup
and FF for hold, with the grade's derates and uncertainty. Area is the
standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `01 <01_channel_size.rst>`_
     - ``f6aadd1``
     - channel, H = 3 to 6
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,202 to 4,122
   * - `02 <02_channel_place.rst>`_
     - ``f6aadd1``
     - channel
     - detailed placement
     - +95.9
     - 0
     - -13.5 (ideal clocks)
     - 
     - 
     - 
   * - `03 <03_top_place.rst>`_
     - ``f1aa5e1``
     - top
     - detailed placement
     - +15.0
     - 0
     - +3.8 (ideal clocks)
     - 
     - 
     - 
   * - `04 <04_function.rst>`_
     - ``60eb070``
     - both
     - lock, design, bench, mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - `05 <05_channel_route_overflow.rst>`_
     - ``a39f647``
     - channel, 246 x 40 um
     - global route (stopped)
     - +5.3 (after tree)
     - 0
     - +14.3 (after tree)
     - 22,994
     - 
     - 
   * - `06 <06_channel_taller_strip.rst>`_
     - ``f1c4ac8``
     - channel, 143.7 x 68.3 um
     - global route
     - +27.2
     - 0
     - +15.0
     - 0
     - 
     - 
   * - `07 <07_top_clock_tree.rst>`_
     - ``bfde4ea``
     - top on the 40 um channel
     - global route (stopped in repair)
     - +1.2 (after tree)
     - 
     - +9.9 (after tree)
     - 0
     - 
     - 
   * - `08 <08_channel_routed.rst>`_
     - ``a39f647``, ``f1c4ac8``
     - channel, 143.7 x 68.3 um
     - detailed route, fill, GDS
     - +35.4
     - 0
     - +10.8
     - 0
     - 0
     - 
   * - `09 <09_channel_signoff.rst>`_
     - ``d9290a0``
     - channel, 2.7 um M5 straps
     - full sign-off run
     - +113.4 (sign-off)
     - 0
     - +11.9 (sign-off)
     - 0
     - 0
     - 3,620
   * - `10 <10_top_tall_die.rst>`_
     - ``62119bc`` to ``58cc49e``
     - top, 183.7 x 665.8 um
     - detailed placement, clock tree
     - -12.7 (ideal clocks)
     - -12.7
     - +6.4 (ideal clocks)
     -
     -
     - 3,015
   * - `11 <11_top_routed.rst>`_
     - ``2b0e6d8``
     - top, 183.7 x 665.8 um
     - detailed route, fill, GDS
     - -151.8
     - -151.8
     - -357.7
     - 0
     - 0 router markers
     -
   * - `12 <12_channel_slew_eco.rst>`_
     - ``116304d``
     - channel, ECO on run 09
     - re-route, not taken
     - +93.3
     - 0
     - +12.9
     -
     - 11,470 shape markers (sign-off routing check)
     -
   * - `13 <13_top_binary_tree.rst>`_
     - ``24839b6``
     - top, 183.7 x 665.8 um
     - detailed route, fill, GDS
     - -83.9
     - -669.8
     - -150.8
     - 0
     - 0 router markers
     -
   * - `14 <14_channel_port_fence.rst>`_
     - ``ca1c52e``
     - channel, port buffers in the fence
     - detailed route, fill, GDS
     - +84.4
     - 0
     - +10.8
     - 0
     - 0 router markers
     -
   * - `15 <15_channel_outline.rst>`_
     - ``53b25d9``
     - channel, locked outline
     - sign-off, SIGNOFF PASS
     - +74.5
     - 0
     - +10.4
     - 0
     - 0 router markers; sign-off DRC passed
     - 3,629.8
   * - `16 <16_top_tree_first.rst>`_
     - ``b9463e6``
     - top, five-buffer tree, tree nets routed first
     - detailed route, 4 markers
     - +7.0 (global routes)
     - 0
     - +1.9 (global routes)
     - 0 (4 edge cells listed)
     - 4 router markers at channel 0's west edge
     -
   * - `17 <17_top_edge_keepouts.rst>`_
     - ``07a41dd``
     - top, scan inputs beside channel 0's scan pins, edge keep-outs
     - detailed route, 1 marker; finish and sign-off by hand in its own
       folder
     - +20.9
     - 0
     - -5.0
     - 0
     - 1 marker against an edge keep-out
     -
   * - `18 <17_top_edge_keepouts.rst>`_
     - ``e9238af``
     - top, grid halo 0.54 um, repair 25 ps under the slew limit, finish
       ECO swaps
     - sign-off, SIGNOFF FAIL (routing; electrical open)
     - +14.4
     - 0
     - +0.3
     - 0
     - 1 marker, an M2 spacing to channel 0's abstract; sign-off DRC passed
     - 3,052.6
   * - `19 <20_top_route_balance.rst>`_
     - ``f3ce7cf``
     - top, channel views through SPEF, north band spur
     - clock tree stage, stopped (its script was edited while it ran)
     -
     -
     -
     -
     -
     -
   * - `20 <20_top_route_balance.rst>`_
     - ``1c517d5``
     - both from a clean checkout; top balanced again on global routes,
       routing ECO stage
     - sign-off, SIGNOFF FAIL (hold at FF; electrical open)
     - +0.5
     - 0
     - -2.8
     - 0
     - 0 markers after detailed route (5 at channel 0's corner from pass
       15 to 36)
     - 3,166.9
   * - `21 <21_top_hold_eco.rst>`_
     - ``47f8a23``
     - both from a clean checkout; hold repaired by the routing ECO on
       routed parasitics
     - sign-off, channel SIGNOFF PASS, top SIGNOFF OPEN (electrical open)
     - +0.7
     - 0
     - +4.8 (flat -2.3)
     - 0
     - 0 markers
     - 3,177.0
   * - `22 <22_release.rst>`_
     - ``29d8cec``
     - both from a clean checkout; release run (``--record``,
       ``--release``, ``make views``)
     - sign-off, channel SIGNOFF PASS, top SIGNOFF OPEN (electrical open)
     - +0.7
     - 0
     - +4.8 (flat +4.8)
     - 0
     - 0 markers
     - 3,177.7
   * - `23 <23_top_closure.rst>`_
     - ``af1bc5f`` to ``a200cbe``
     - top from global placement in run 22's clean clone: density 0.45,
       HCLK leaf buffers moved, strap keep-outs for the tree route,
       routing ECO sizing drivers (fell back without sizing)
     - sign-off, top SIGNOFF OPEN (electrical: 2 pins at SS); own clock
       check PASS; flat skew 102.4 ps (missed)
     - +1.8
     - 0
     - +4.7
     - 0
     - 0 markers after detailed route and routing ECO
     -
   * - `24 <24_top_closure.rst>`_
     - ``268908a``, ``e5abc16``
     - top from its clock tree stage in the clean clone: groups aimed at
       the latest channel pin, repair rounds on fresh global routes
     - sign-off, top SIGNOFF FAIL (routing: 9 spacings at tree spur ends);
       electrical PASS; flat skew 93.5 ps (PASS)
     - +0.6
     - 0
     - +3.9 (flat +4.6)
     - 0
     - 0 markers after the routing ECO; 9 in the sign-off routing check
     - 3,182.8
   * - `25 <25_release.rst>`_
     - ``6330fa7``
     - top from the new spacing ECO stage in the clean clone: signal nets
       beside the tree's wide wires routed again
     - sign-off, both levels SIGNOFF PASS (top 29 checks); flat timing,
       clock, drop-share, SLVT, floorplan and scan-shift checks PASS;
       ``make signoff`` exit 0
     - +0.6
     - 0
     - +4.1 (flat +4.6)
     - 0
     - 0 markers after the spacing ECO; routing check PASS
     - 3,182.8
   * - 26
     - ``6f7817b``, then ``793401b``
     - both levels in a clean clone (empty folder at ``6f7817b``, top
       rebuilt at ``793401b`` on the views with the grade; no record of
       its own, figures in run 27's record)
     - top routed and final; flat timing with 1 ps guard: views 0.8 to
       1.5 ps optimistic at SS setup (FAIL), sign-off not completed
     - +13.6
     - 0
     - +4.3
     - 0
     - 0 markers after detailed route and routing ECO
     -
   * - `27 <27_release.rst>`_
     - ``108a7fb``
     - both levels into an empty folder, views with the grade and 3 ps
       guard
     - sign-off, both levels SIGNOFF PASS (top 29 checks) in ``make
       signoff`` and ``--release``; flat timing, clock, drop-share, SLVT,
       floorplan and scan-shift checks PASS; ``make signoff`` exit 0
     - +15.0
     - 0
     - +3.6 (flat +5.1)
     - 0
     - 0 markers after the routing ECO; routing check PASS
     - 3,184.5
   * - `28 <28_eco.rst>`_
     - ``925a3e4`` (ECO stage) on run 27's database rebuilt from ``a8f44cd``
     - top with the channel enable ECO
     - ECO stage to fill and GDS; ECO sign-off SIGNOFF FAIL, 25 checks
       passed (frozen, equivalence, gate-level simulation, RTL, LVS, DRC,
       routing, drop); slack, electrical, clocks, goals (nets rerouted) and
       record failed; scan shift PASS
     - -1.6
     - -1.6
     - -21.5
     - 0
     - 0 markers after the ECO's detailed route
     -
   * - `29 <29_top_views.rst>`_
     - ``52a23ce`` on run 27's top database rebuilt in run 28
     - top's Liberty views
     - views with the grade at SS, TT and FF; roundtrip check PASS at each
       corner (8,172 slacks at -3.00 ps), FAIL on the bare view
     -
     -
     -
     -
     -
     -
   * - `30 <30_top_drc_seeds.rst>`_
     - ``3ff0279`` configuration on run 27's top database rebuilt in run 28
     - top
     - DRC seeds 2, 3 and 5 to 9 PASS (union with the sign-off draw and
       seed 4: 98.6% of the signal wire); full sign-off with ``--record``: 27
       checks passed, ``levels`` failed on the clone's stale channel run
     - +15.0
     - 0
     - +3.6
     - 0
     - 0 on the windows drawn
     - 3,184.5
   * - `31 <31_clock_path_slew.rst>`_
     - ``e72bb3d``, both levels rebuilt into an empty folder
     - channel and top
     - clock path transitions under 50 ps at both levels (clock path check
       PASS, worst 48.70 ps); both sign-off runs PASS; flat timing FAIL
       (``core_clk`` insertion 604.3 ps, skew 102.2 ps)
     - +8.9
     - 0
     - +4.9
     - 0
     - 0 on the windows drawn
     - 3,206.5
   * - `32 <32_pin_balance.rst>`_
     - ``e5c48d2`` on run 31's build folder
     - top
     - late channel pins' delay buffers on SLVT twins; flat timing PASS
       (insertion 595.0 ps, skew 92.9 ps); top sign-off PASS; clock path
       check PASS
     - +8.9
     - 0
     - +4.9
     - 0
     - 0 on the windows drawn
     - 3,206.5
