Run 23: the top's corner, clock gate transition and trunk share
================================================================

Question
--------

Run 22 left the top SIGNOFF OPEN on ``electrical`` (four settings nets at
channel 0's north-west corner over 100 ps at SS) and its own clock check
failing on the trunk share (89.5%) and one clock gate's transition (59.1
ps). Do a lower placement density in the north band, HCLK leaf buffers
beside their clock gates, keep-outs beside the power straps for the tree
route, and a routing ECO that sizes up the drivers of the pins still over
100 ps close them, from ``make signoff``?

What was read before the changes
--------------------------------

On run 22's databases (scripts in a scratch folder, not committed):

- Cell area in 10 x 4 um windows over the north band's west end: 27 to
  74% after global placement, 85 to 94% just above channel 0's corner
  after the hold stage (clock tree, repair and hold buffers), under 10%
  east of x = 60 um. The register file was packed into the corner where
  the 581 settings lines turn into the west column.
- The over-limit nets (``applied[579]`` and three more): 29 um between
  driver and load, 114 um routed (M2 8, M3 27, M4 32, M5 40, M6 7 um).
- The 14 HCLK leaf buffers stood at x = 41 to 58 um beside their level-1
  buffer, while the four clock gates that each drives stood up to 37 um
  further west; ``clknet_leaf_13_HCLK`` ran 72 um to the gate at 59.1 ps.
- Trunk wire off M6-M7: 553 of 5,257 um, 76.6 um of it on
  ``clknet_core_spur_4`` alone (71.3 um on M4): its guide row (320.34 to
  320.91 um) overlapped the VSS strap of M6 at 320.43 to 320.72 um, and
  detailed routing found no room there for the wide wire.

Scratch trials at global route
------------------------------

Three copies of run 22's scan database (``4_scan.odb``), placed and
routed globally with the scripts of ``9981d24`` and the HCLK leaf and
strap changes below, differing in the placement density only:

.. list-table::
   :header-rows: 1

   * - Global placement
     - Largest window after the clock tree
     - Pins over 100 ps after global route's repair (signal nets)
     - Setup at global route
     - Hold after the hold stage
   * - 0.60 (run 22)
     - 85%
     - 6 (5 ``applied`` nets, worst 137.6 ps)
     - +7.7 ps
     - +1.5 ps
   * - 0.45
     - 67%
     - 2 (one ``applied`` net, 116.5 ps)
     - +21.4 ps
     - -6.5 ps (TNS -46.5 ps)
   * - 0.40, a site of padding at each legalization
     - 63%
     - 4 (116.6 ps worst)
     - +4.5 ps
     - +1.1 ps
   * - 0.35, the same padding
     - not read
     - 2 (108.9 ps worst)
     - -13.2 ps
     - -0.3 ps

0.45 went into the flow (commit ``af1bc5f``).

How it ran
----------

In the clean clone of run 22 (build folder of run 22, channel unchanged),
``make -j2 signoff`` three times; each time the content stamps rebuilt
only what had changed:

1. at ``af1bc5f``: the top from global placement. Global route and hold
   as in the trial above (identical figures). Detailed route: 0 markers
   after about ten passes, 43 minutes (run 22: 35 passes, 85 minutes).
   Its routing ECO listed 59 hold endpoints under 5 ps at FF and five
   pins over 100 ps at SS (``wire4069/A`` 116.1, ``rate_seed[12]/D``
   112.4, ``_08479_/Y`` 108.4, ``wire1074/A`` 104.7, ``_08546_/Y`` 104.4
   ps), all on ``applied`` nets driven by ``INVx2`` or ``INVx4`` at 21.8
   to 29.3 um, 635.6 to 637.5 um. This ECO does not repair transitions,
   so the run was stopped there.
2. at ``dcf7c70`` (the ECO sizes the driver of each pin over 100 ps up to
   ``INVx13``): three drivers sized, 128 nets routed again, and the ECO's
   detailed route ended on one marker, an M4 wire end of ``applied[640]``
   0.061 um outside channel 0's west edge, between two of the channel's
   pin tracks, against its abstract. The ECO was therefore not used, and
   the run was stopped.
3. at ``b9d0ab1`` (the ECO routes the nets of its markers once more with a
   keep-out over each marker, and runs again without sizing if markers
   remain): the first route with the three sized drivers ended on the
   same marker as in 2; routed once more with the keep-out, ``applied[640]``
   ended on two (the same wire end, and one at 622.08 um on the next pin
   gap), so the stage ran again without sizing in a session of its own
   (``10_route_eco_unsized.log``): 59 hold endpoints under 5 ps at FF
   (worst -1.07 ps, channel 0's ingress repeater) got 63 BUFx2, 122 nets
   were routed again, no marker, and the stage was used. Then the finish
   stage (SLVT swap of the three listed drivers), the top's sign-off run
   and the checks of ``make signoff``. The commits after ``b9d0ab1`` up to
   the record change documents and the pending list only.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``hist_channel`` sign-off (``make signoff``, twice in this run)
     - SIGNOFF PASS, 28 checks passed (channel unchanged from run 22)
   * - top global route and hold stage
     - setup +21.4 ps; no overflow; after the repair one ``applied``
       net over 100 ps (``wire4069/A`` 116.5 ps, ``_08546_/Y`` 103.7 ps)
       and four clock nets whose guides the tree route replaces; hold
       after the hold stage -6.5 ps (TNS -46.5 ps) on global routes
   * - top detailed route
     - 0 markers after about ten passes, 43 minutes
   * - routing ECO (``10_route_eco.status``)
     - used, without sizing (above): 59 endpoints, 63 BUFx2, 122 nets,
       no marker
   * - top routed timing (own, ``final_timing_*.rpt``)
     - setup +1.8 ps at SS, hold +4.7 ps at FF, no TNS; two pins over 100
       ps at SS (``wire4069/A`` 105.2 ps, ``rate_seed[12]/D`` 100.4 ps),
       none at FF
   * - top clock check (``11_clock_tree.txt``)
     - **PASS**: trunk share 91.0% on M6-M7 (4,893 of 5,375 um), clock
       transition 47.1 ps worst (at a collector register), ``core_clk``
       1,983 sinks to 572.7 ps, skew 58.7 ps, channel pins 331.6 to 349.0
       ps; ``HCLK`` to 241.8 ps, skew 55.8 ps (run 22: FAIL, 89.5% and
       59.1 ps)
   * - ``zander_hist`` sign-off (``make signoff``)
     - **SIGNOFF OPEN**, 28 passed; open: ``electrical`` under its pending
       row, the two pins above, in both modes, at SS only (11 of 13 items
       passed); ``slack`` (30 of 30; setup +1.848 ps SS, hold +4.659 ps
       FF), DRC (72 minutes under load), LVS, routing, clocks (16 of 16),
       ir (1.13%), levels and record PASS; 287.32 mW; 20,557 placed cells,
       3,183.3 um2 of cells, 520,870 um of wire
   * - drop shares
     - PASS: VDD top 0.722%, channel 0.644%, sum 1.050%; VSS top 0.647%,
       channel 0.373%, sum 0.769% (top 287.21 mW, 4.52 mW in its own
       cells)
   * - scan shift of the whole design
     - PASS, 10 chains, 4,224 clocks
   * - top floorplan, SLVT
     - PASS; SLVT 7.2% of the top's 20,557 cells, 13.3% of 230,357 over
       the design
   * - flat timing (``flat_timing``)
     - **FAIL** on clock skew alone: ``core_clk`` over every register in
       one analysis at SS 491.8 to 594.2 ps, skew 102.4 ps against 100
       (run 22: 496.9 to 593.6 ps, 96.7 ps); insertion 594.2 ps (within
       600). Setup +1.8 ps and hold +4.7 ps flat, equal to the top's own
       timing; into a channel +93.7 ps (SS) and +11.4 ps (FF). At FF 324.7
       to 390.2 ps, skew 65.6 ps. It is the step of ``make signoff`` that
       failed (exit 2); which register arrives earliest was not read.

The routed top is in ``23_top_routed.png``.

What run 23 decided
-------------------

- Density 0.45 in the top's global placement takes the register file's
  windows above channel 0's corner from 85-94% to under 67%, and the
  detailed route from 35 passes with markers at that corner to about ten
  passes without (85 to 43 minutes).
- The top's own clock check passes for the first time (review case S18):
  the strap keep-outs of the tree route keep the spurs on M6 (91.0%), and
  the HCLK leaf buffers beside their gates bring the worst clock
  transition to 47.1 ps.
- The flat clock skew moved from 96.7 to 102.4 ps, 2.4 ps over its
  limit: a new miss of run 23, whose cause (the earliest register's
  arrival fell by 5.1 ps, the latest rose by 0.6 ps) was not probed.
- Two pins on two ``applied`` nets remain over 100 ps at SS (105.2 and
  100.4 ps; run 22 four, 146.2 ps), so the top stays SIGNOFF OPEN on
  ``electrical``. Sizing their drivers in the routing ECO ended on M4
  spacings to channel 0's abstract where ``applied[640]``'s rerouted wire
  ends 0.061 um outside the channel's west edge between two pin tracks;
  the ECO's fallback without sizing kept the hold repair. Left to try:
  sizing only the drivers whose pins remain over the limit after the SLVT
  swap (``_08546_``, ``_08479_``), whose nets had no marker.

Not run
-------

- ``signoff run ... --record`` and ``--release`` on run 23's databases,
  and ``make views``: a ``--record`` run of the top was started and
  stopped during its DRC so that the sign-off run of ``make signoff`` had
  the machine. ``runs/signoff.csv`` therefore still holds run 22's top
  figures; the sign-off ``record`` check of run 23 passed against them
  (15 of 15 items, within its 2%).
- A scratch routing ECO that sizes only the two drivers still over the
  limit after the SLVT swap (``_08546_``, ``_08479_``) was started on
  run 23's detailed route and stopped before its route ended, for time.
