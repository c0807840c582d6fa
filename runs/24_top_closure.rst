Run 24: flat clock skew and the corner's transitions
====================================================

Question
--------

Run 23 left the top SIGNOFF OPEN on ``electrical`` (two pins at SS, 105.2
and 100.4 ps, on settings nets at channel 0's north-west corner) and flat
timing failing on clock skew alone (102.4 ps against 100). Does aiming the
top's register groups at the latest channel pin, and repeating global
route's electrical repair on fresh routes, close both from ``make
signoff``?

What was read before the changes
--------------------------------

On run 23's routed database (probe scripts in a scratch folder, not
committed):

- Flat timing's earliest register was ``gen_channel[5].u_rate_copy.
  rate_value[48]`` (491.8 ps), its latest ``gen_channel[2].u_channel/
  u_offset_gen/rate[14]`` (594.2 ps).
- The top's own registers, latest clock arrival at SS: 514.0 to 572.7 ps.
  The earliest 40 were all in channel 5's rate copy, collector stage and
  ingress repeater; the groups beside channels 1, 3, 5 and 7 were the
  earliest. The channel pins were 331.6 to 332.7 ps (odd channels) and
  348.1 to 349.0 ps (even channels).
- The clock tree stage aimed each group at its own channel's pin plus the
  channel's insertion. On its global routes the odd pins were at 270.7
  ps and the even ones 241.7 to 245.2 ps; one BUFx4 ahead of each even
  pin put them at 281.2 to 283.0 ps, 11 ps past the odd ones, and after
  detailed routing 16.5 ps past. The groups beside the odd channels
  followed their pins, and flat skew took that spread on top of the
  channel's own.
- Paths launched by the registers beside odd channels had at least 28.4
  ps of setup slack at SS (ignoring the north band's reset register),
  so moving them later by the pins' spread costs no setup miss.
- Global route's report on run 23's hold stage, at SS: 8 signal pins over
  75 ps (``wire4069/A`` 116.5 ps, ``_08546_/Y`` 103.7 ps,
  ``rate_seed[12]/D`` 98.8 ps, ...), all on ``applied`` nets at the
  corner. These are the nets that ended over 100 ps at sign-off.
  ``repair_design`` had reported no violation left: it buffers on its own
  wire estimate, and the global routes of these nets are longer.

Scratch trials
--------------

On run 23's global route database, two ways of repairing the pins over 80
ps on fresh global routes (one session each, in a scratch folder):

.. list-table::
   :header-rows: 1

   * - Trial
     - Signal pins over 80 ps before
     - After
   * - driver sized up to ``INVx13`` or ``BUFx16f`` (SLVT)
     - 14
     - 17: the transition moved to the drivers' inputs (``_08637_/A``
       98.3 ps, the settings registers' QN pins up to 94.5 ps)
   * - one more round of ``repair_design -slew_margin 40``
     - 14
     - 4 (worst 104.4 ps)

Repair rounds went into the flow: global route now runs ``repair_design``
again on each fresh route while a signal pin is over 80 ps, at most three
rounds (commit ``268908a``). The clock tree change went in with it.

How it ran
----------

In the clean clone of runs 22 and 23 at ``268908a``, ``make signoff``;
the content stamps rebuilt the top from its clock tree stage, and the
channel was unchanged. A scratch copy of the same scripts ran the same
stages about 50 minutes ahead (identical figures at every stage compared:
clock tree, global route, hold, routing ECO, routed timing), so that the
flat timing was read before the clean run reached it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``hist_channel`` sign-off (``make signoff``)
     - SIGNOFF PASS, 28 checks passed (channel unchanged from run 22)
   * - clock tree stage, global routes of the clock network
     - register groups 466.9 to 496.9 ps, aimed at 487.8 ps (the latest
       channel pin, 283.0 ps, plus the channel's insertion); the output
       register at 466.9 ps against its 466.0 ps
   * - global route
     - after the usual repairs 8 signal pins over 80 ps (``wire3491/A``
       114.4 ps worst), after one more round 2 (``wire2507/A`` 122.3 ps),
       after a second none; setup +20.2 ps and hold -6.9 ps (TNS -33.0
       ps) after the hold stage on global routes
   * - detailed route
     - 1 marker (``applied[334]`` against channel 0's abstract), handed to
       the routing ECO, about 40 minutes
   * - routing ECO (``10_route_eco.status``)
     - 85 hold endpoints under 5 ps at FF, the marker's net routed again,
       no driver sized (no pin over 95 ps), 177 nets routed again, no
       marker; about 70 minutes
   * - finish stage
     - 7 drivers on the reset line swapped to SLVT for setup
   * - top routed timing (own, ``final_timing_*.rpt``)
     - setup +0.6 ps at SS (``u_core_ctrl.stat_snap`` to
       ``read_select[11]``), hold +3.9 ps at FF, no TNS; no pin over 100
       ps at SS or FF
   * - top clock check (``11_clock_tree.txt``)
     - PASS: trunk share 90.9% on M6-M7, clock transition 40.6 ps worst,
       ``core_clk`` 1,983 sinks 524.6 to 570.9 ps, skew 46.3 ps (run 23:
       514.0 to 572.7 ps, 58.7 ps), channel pins 331.6 to 349.0 ps;
       ``HCLK`` to 242.8 ps, skew 56.7 ps
   * - flat timing (scratch copy, SS)
     - PASS: ``core_clk`` over every register in one analysis 500.7 to
       594.2 ps, skew 93.5 ps (run 23: 491.8 to 594.2 ps, 102.4 ps);
       setup +0.6 ps
   * - top routed timing, own clock check (clean run)
     - as the scratch copy above, figure for figure
   * - ``hist_channel`` ``--release`` (this session, at ``268908a``)
     - SIGNOFF PASS, 28 checks passed
   * - ``zander_hist`` sign-off (``make signoff``, pending list of
       ``e5abc16``, which removed the electrical row before the step ran)
     - **SIGNOFF FAIL**, 28 passed; failed: ``routing`` (5 of 7 items):
       9 metal spacings, 6 on M6 and 3 on M7, between
       ``clknet_core_spur_0``, ``_2``, ``_3`` and signal nets on the next
       track at the spurs' ends in the side columns (review case S20).
       ``electrical`` PASS (13 of 13), ``slack`` PASS (30 of 30; setup
       +0.608 ps SS, hold +3.875 ps FF), DRC PASS (3 of 3, 57 minutes),
       LVS, clocks (16 of 16), ir (1.13%), levels, record (16 of 16)
       PASS; 287.34 mW; 20,560 placed cells; 3,182.8 um2; 520,847 um of
       wire
   * - flat timing (clean run)
     - PASS at SS and FF: setup +0.6 ps, hold +4.6 ps; into a channel
       +90.4 ps (SS) and +10.5 ps (FF); ``core_clk`` in one analysis at SS
       500.7 to 594.2 ps, skew 93.5 ps, insertion 594.2 ps; at FF 330.1
       to 390.2 ps, skew 60.1 ps
   * - drop shares
     - PASS: VDD top 0.675%, channel 0.644%, sum 1.050%; VSS top 0.673%,
       channel 0.373%, sum 0.769% (top 287.23 mW, 4.54 mW in its own
       cells)
   * - top floorplan, scan shift, SLVT
     - PASS; scan shift 10 chains, 4,224 clocks; SLVT top 7.3% (1,502 of
       20,560), design 13.3% (30,662 of 230,360)
   * - ``make signoff``
     - exit 2, on the top's sign-off alone

The routed top is in ``24_top_routed.png``.

What run 24 decided
-------------------

- Aiming every register group at the latest channel pin brings the flat
  clock skew from 102.4 to 93.5 ps (review case S15 closed).
- Repeating global route's electrical repair on fresh routes clears the
  settings nets at channel 0's corner: no pin over 100 ps at any corner,
  and the sign-off ``electrical`` check passes (S16 closed; the pending
  row is gone).
- A new miss: the sign-off ``routing`` check finds nine spacings at the
  tree spurs' ends (S20), so the top is SIGNOFF FAIL. It is not on the
  pending list, since no attempt has been made on it.

Not run
-------

- ``--record`` and the top's ``--release`` on run 24's databases, and
  ``make views``: the top is not signed off, and the session's time went
  to the run itself. ``runs/signoff.csv`` still holds run 22's figures;
  run 24's ``record`` check passed against them (16 of 16 items).
