Run 32: channel pin balance on the routed top
=============================================

Question
--------

Run 31's top met the clock path limit but missed flat timing's clock
limits at SS: ``core_clk`` insertion 604.3 ps against 600 and skew 102.2 ps
against 100. Its even channels' clock pins came 17 to 21 ps after the odd
ones once extracted, each behind one BUFx4 delay buffer that the clock tree
stage had added on global routes. Do the SLVT twins of those buffers close
both limits?

How it ran
----------

Commit ``e5c48d2`` on run 31's build folder. The transition ECO session
of the finish stage lists the delay buffers ahead of each channel pin more
than 10 ps after the earliest, and the finish stage swaps them to their
SLVT twins (same layout). Because ``flow/zander_hist/slew_eco.tcl`` is also
an input of the routing ECO stage, make ran that stage again from the same
detailed-route database (same result: 65 hold endpoints, 130 nets routed
again, no marker), then the spacing ECO, finish, GDS, routed timing, clock
check and scan shift (03:06 to 03:24 UTC), and then, side by side, the top's
sign-off (``make zander_hist-signoff``), ``make flat-timing``, ``make
clock-path-slew``, ``make drop-shares`` and ``make check-slvt-top``. The
channel is run 31's (its sign-off run of 02:07 stands). A full ``make
signoff`` was not run on this state.

Results
-------

The session listed ``clkbuf_delay_68`` to ``_71``, ahead of channels 6, 4,
2 and 0 (17.1 to 20.7 ps after the earliest pin, without the shared tree's
SLVT twins).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 32
     - Run 31
   * - Top clock check
     - PASS: channel pins 339.5 to 351.2 ps, insertion 573.2 ps, skew
       42.0 ps, trunk share 90.6%, slew at sinks and gates 44.3 ps
     - PASS: pins 339.5 to 359.4 ps, the rest the same
   * - Flat timing
     - PASS: setup +8.9 ps, hold +4.9 ps (into a channel +81.8 and +22.2
       ps); ``core_clk`` 502.1 to 595.0 ps at SS in one analysis, skew
       92.9 ps; at FF 340.8 to 403.8 ps, skew 63.0 ps. From the early
       to the late derate (printed as information): 436.9 to 595.0 ps at
       SS, spread 158.1 ps; 297.6 to 403.8 ps at FF, spread 106.2 ps
     - FAIL: 604.3 ps, skew 102.2 ps
   * - ``zander_hist`` sign-off
     - SIGNOFF PASS, 30 checks: setup +8.9 ps, hold +4.9 ps, 288.21 mW,
       ir 1.13%, cell area 3,206.5 um2
     - SIGNOFF PASS, 30 checks, same figures
   * - Clock path check
     - PASS: top 48.70 / 45.53 / 44.44 ps at SS / TT / FF, channel
       43.90 / 36.45 / 34.08 ps
     - PASS, same figures
   * - Drop shares, SLVT share
     - PASS: top 0.724% VDD and 0.707% VSS, channel 0.437% and 0.481%, summed 0.844% and 0.877%; SLVT top 7.4% (1,532 of 20,803), design 13.3%
     - PASS, top 7.3%

The routed picture is run 31's (``31_top_routed.png``): the swaps move no
cell and no wire.

Weaknesses
----------

* The flat insertion has 5.0 ps of margin and the skew 7.1 ps, about what
  release 1.2 had (594.2 ps, 93.5 ps).
* The early-to-late spread, which the README lists as a miss, is 158.1 ps
  at SS against release 1.2's 157.6 ps (run 27): the latest register on
  the late derate moved from 594.2 to 595.0 ps and the earliest on the
  early derate from 436.6 to 436.9 ps, after the repeaters, split spurs
  and SLVT twins of runs 31 and 32. At FF it is 106.2 ps, also over 100
  ps. These lines were added to this record afterwards, from the run's
  flat timing report (``build/analysis/flat/flat_timing.txt``).
* The balance is still made on global routes that credit the rule wire's
  width; the SLVT twins correct it after routing in one step of a BUFx4's
  flavour, not to a measured target.
