Top views with the grade
========================

Release 1.2 handed over the top's Liberty views as OpenROAD's model writer
gave them, without the grade, because the rewrite that puts the grade into
the channel's views knew one clock only. In this run we wrote the top's
views at SS, TT and FF with the rewrite extended to both of the top's
clocks (commit ``52a23ce``), on run 27's top database as run 28 rebuilt it
at ``a8f44cd``, with that build's channel views. Each corner ran
``flow/common/views.tcl`` in a session of its own (about 75 s, one thread).

Cause and fix
-------------

The first try stopped in the rewrite, as it should when the writer's
margins and the port slacks disagree:

.. code-block:: text

   view liberty: FAIL: HCLK setup margins and slacks disagree by 2003.399 ps (scan_en rise)

The top's port delays hang on reference pins, and the sign-off's SDC helper
refuses to replace such a delay and turns a new one on a port of two clocks
into an added delay. ``scan_en``, which has arcs to both clocks, so kept
its budgets from the SDC beside the zero delay that the slacks assume. The
view's constraints now leave out the top's port delays, and each clock is
timed alone on the ports whose arcs name it, with the other clock set
false. The second try stopped on ``core_rst_n`` (433 ps), whose one-period
bound the writer ignores, so the bound is left out of the view's
constraints as well. Leaving out the reset's hold false path too gave the
view a hold arc on the reset that the writer had not written before, so
that line stays. The writer's raw SS view with these constraints equals
the one from the full constraints byte for byte.

Results
-------

.. code-block:: text

   692 check tables and 436 output tables rewritten
   HCLK: setup constant 2470.00 ps (period less setup uncertainty), hold constant -8.00 ps (less hold uncertainty)
   core_clk: setup constant 913.00 ps (period less setup uncertainty), hold constant -8.00 ps (less hold uncertainty)

``scripts/view_roundtrip.py`` timed each view in a one-cell wrapper with
the grade and compared its port slacks with the top's own graded slacks,
over the grid of clock and data transitions:

.. list-table::
   :header-rows: 1

   * - View
     - Slacks held (view less top)
     - Other side of the clock-to-output arcs
     - Verdict
   * - ``zander_hist_ss.lib``
     - 8,172, each -3.00 ps
     - +7.68 to +21.61 ps (hold)
     - PASS
   * - ``zander_hist_tt.lib``
     - 8,172, each -3.00 ps
     - +6.58 to +15.60 ps (hold)
     - PASS
   * - ``zander_hist_ff.lib``
     - 8,172, each -3.00 ps
     - +7.03 to +14.31 ps (setup)
     - PASS
   * - bare SS view (as released in 1.2)
     - 8,163 of 8,172 off by more than 0.05 ps
     - 
     - FAIL, as expected

The same check on the channel's SS and FF views held 5,994 slacks each
at -3.00 ps, and read the other side at +13.37 to +18.16 ps (SS) and +9.23
to +12.43 ps (FF), in line with flat timing's table in the integration
notes. The channel's views written by the new scripts equal that build's
views byte for byte at all three corners, so the top's build does not
rerun.

Not run
-------

``make views`` as a whole did not run: the build has no complete sign-off
run of the top, which the target needs for its manifest. The commands that
the target now runs were run one by one as above. Release 1.2's view files
are still the bare ones.
