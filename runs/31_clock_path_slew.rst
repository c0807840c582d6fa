Run 31: clock path transitions under the SDC's 50 ps
=====================================================

Question
--------

A clean checkout of commit ``6ffc7f6`` (release 1.2's layout) passes the
sign-off command, but pins on its clock paths are over the 50 ps that the
grade's transitions set on clock paths (``set_max_transition -clock_path 50``
in ``constraints/grade.sdc``, read by every mode): 8 pins in the channel at
SS (``clkbuf_bank_1/Y`` 53.08 ps, ``clkbuf_bank_4/Y`` 51.67 ps) and 22, 13
and 11 pins in the top at SS, TT and FF (``clkbuf_delay_68/A`` 86.34 ps,
``clkbuf_core_trunk/A`` 79.00 ps at FF), in both modes. The sign-off
``electrical`` check does not apply the clock path limit. Why are they
over, and what brings every clock path pin of both levels under it?

How it ran
----------

The machine had been replaced, so both levels were built again from
scratch in ``build`` (linked to an empty folder) with ``make``, 22:24 to
02:06 UTC, in these steps:

1. Channel with one BUFx16f beside each bank clock pin (commit
   ``3c7f0f9``), routed, signed off (``make channel-signoff``).
2. Top with release 1.2's clock tree on that channel (the baseline), to
   detailed routing.
3. First trial of the new top tree: repeaters and split spurs (no column
   repeater yet), to detailed routing. Its routing ECO stopped on DRT-1231.
4. Second trial: column repeaters, the clock path transition ECO in the
   finish stage (commit ``61645e2``), to the final database.
5. The same routed database with the shared tree buffers on SLVT in the
   finish stage (commit ``e72bb3d``), then ``make -j2 signoff``.

The probes on steps 2 and 3 extracted the detailed-route database with the
kit's rules and the via resistances of the platform's RC settings, as the
sign-off command's parasitics step does, and read the slew of every pin of
the top's own tree nets at SS (the top's ``clkbuf_*`` and ``clknet_*``).

Cause
-----

Channel: each bank's two clock pins (50 fF) hung on one BUFx16f.

Top: the extraction gives the tree's 0.16 um rule wires the resistance of a
minimum-width wire. The baseline's root stage, 185 um of M7 from the root
buffer to the trunk buffer, came out at 2,217 ohm in one segment and 21.7 fF
(about 12 ohm/um; the clock tree stage's estimate takes 2.4 ohm/um for the
rule's width). Its stages of two pitches (160 to 185 um) therefore put 65 to
81 ps on the trunk, spine and half buffers' inputs, almost the same at every
corner, as the wire dominates. The column spurs, one BUFx12f at the spine
driving both columns (174 to 226 um of wire to three to five loads), gave
their far delay buffers 73 to 85 ps at SS. The via resistances made no
difference: with and without them the probe read the same slews to 0.01 ps.

The project's check did not see it either: the clock tree check reads the
slew at the sinks and clock gates only (41.9 ps in release 1.2), not at the
inputs of the tree's own buffers.

Fix
---

* Channel (``flow/hist_channel/cts.tcl``): a BUFx16f beside each bank clock
  pin, 16 in place of 8.
* Top clock tree stage (``flow/zander_hist/cts.tcl``): BUFx24 repeaters on
  the root stage (above channel 1), the trunk stage (above channel 3) and
  each spine stage (above channels 3 and 5), so that no stage spans more
  than about one and a half pitches; a west and an east spur for each
  channel, each with a BUFx16f; a BUFx16f repeater in the column for a
  spur whose farthest load stands over 130 um away (channel 0's west spur
  and the east spurs of channels 1 and 2 in this run).
* Top finish stage: the transition ECO session also lists the driver of
  every clock path pin over 45 ps, which goes to its SLVT twin
  (``clkbuf_core_spur_4_east`` and ``clkbuf_3_5_0_clknet_group_east_2``
  here), and the 18 shared buffers from the root to the quarter buffers go
  to their SLVT twins, which takes the repeaters' delay back off the
  insertion.
* New check ``make clock-path-slew`` (``scripts/clock_path_slew.py``): every
  pin of each level's clock network, traced through the sign-off netlist
  from each clock's source through buffers, inverters and clock gates, on
  the sign-off SPEF of each corner, in both modes, against the limit read
  from ``constraints/grade.sdc``; a register clock pin off the trace fails
  the check.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Worst clock path pin at SS
     - Other figures
   * - 1, channel
     - 43.9 ps (``clkbuf_leaf_69_core_clk_regs/A``); bank buffers 29.3 to
       31.2 ps (clock path check on the channel's sign-off run, PASS at
       SS, TT and FF in both modes, 6,000 pins)
     - channel sign-off PASS (29 checks): setup +74.1 ps, hold +10.4 ps
   * - 2, baseline top
     - 85.2 ps (``clkbuf_delay_67/A``), 23 pins over; at FF
       ``clkbuf_core_trunk/A`` 79.0 ps, 10 pins over (clock path check on
       the probe's netlist and SPEF: FAIL)
     - 
   * - 3, repeaters and split spurs
     - 68.0 ps (``clkbuf_delay_65/A``, channel 0's west spur, farthest load
       156 um away), then 66.1 ps on the same spur; trunk, spine and half
       inputs off the list (under 41 ps)
     - routing ECO stopped on DRT-1231 (SE pin of a settings flop)
   * - 4, column repeaters
     - 50.4 ps (``clkbuf_delay_84/A``, channel 4's east spur, 112.5 um),
       48.75 ps after the finish stage's SLVT twin (check on the flow's
       own SPEF: PASS at SS)
     - own routed timing setup +6.7 ps, hold +4.4 ps; clock check FAIL:
       insertion 615.3 ps, channel pins 381.6 to 402.2 ps
   * - 5, shared tree on SLVT
     - 48.70 ps (``clkbuf_delay_84/A``); 45.53 ps at TT and 44.44 ps at FF;
       trunk, spine and repeater inputs 26.5 to 35.0 ps (clock path check
       on the top's sign-off run: PASS in both modes at SS, TT and FF,
       4,936 pins, 3,392 register clock pins reached)
     - own routed timing setup +8.9 ps, hold +4.9 ps; clock check PASS:
       insertion 573.2 ps, skew 42.0 ps, channel pins 339.5 to 359.4 ps,
       trunk share 90.6%, slew at sinks and gates 44.3 ps

Sign-off of step 5 (``make -j2 signoff``, 02:07 to 03:02 UTC):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 31
     - Release 1.2 (run 27)
   * - ``hist_channel`` sign-off
     - SIGNOFF PASS, 29 checks: setup +74.1 ps, hold +10.4 ps, 35.42 mW
     - SIGNOFF PASS, 28: +74.5 ps, +10.4 ps, 35.35 mW
   * - ``zander_hist`` sign-off
     - SIGNOFF PASS, 30 checks: setup +8.9 ps at SS, hold +4.9 ps at FF,
       288.21 mW, ir 1.13%, cell area 3,206.5 um2, no DRC on the windows
       drawn
     - SIGNOFF PASS, 29: +15.0 ps, +3.6 ps, 287.34 mW, 3,184.5 um2
   * - Clock path check (``make clock-path-slew``)
     - PASS: channel 43.90 / 36.45 / 34.08 ps, top 48.70 / 45.53 /
       44.44 ps at SS / TT / FF, both modes
     - not run (release 1.2 measured 53.08 and 86.34 ps at SS)
   * - Top clock check
     - PASS: trunk share 90.6%, slew at sinks and gates 44.3 ps,
       insertion 573.2 ps, skew 42.0 ps
     - PASS: 91.2%, 41.9 ps, 571.8 ps, 47.1 ps
   * - SLVT share
     - top 7.3% (1,528 of 20,803), channel 13.9% (3,645 of 26,244),
       design 13.3% (30,688 of 230,755)
     - 7.3%, 13.9%, 13.3%
   * - Top floorplan
     - PASS
     - PASS
   * - Scan shift of the whole design, four-state reset, four-pocket
       proof
     - PASS (10 chains, 4,224 clocks)
     - PASS
   * - Drop shares (TT)
     - PASS: top 0.723% VDD and 0.707% VSS, channel 0.437% and 0.481%,
       summed 0.844% and 0.877%
     - PASS: 0.675% / 0.668%, 0.644% / 0.373%, 1.050% / 0.769%
   * - Flat timing
     - **FAIL**: setup +8.9 ps, hold +4.9 ps (into a channel +81.8 and
       +19.8 ps), but ``core_clk`` insertion 604.3 ps over 600 and skew
       102.2 ps over 100 at SS (502.1 to 604.3 ps in one analysis)
     - PASS: +15.0 ps, +5.1 ps, 594.2 ps, 93.5 ps

``make signoff`` therefore exited with an error on flat timing alone. The
cause is the channel pin balance: the clock tree stage balances the pins
on global routes whose estimate credits the tree wire's width, and after
extraction the even channels' pins (each behind one BUFx4 delay buffer that
the stage added on global routes) came 17 to 20 ps after the odd ones
(339.5 to 359.4 ps at SS, top alone). The latest register of an even
channel sets the insertion and the skew. A probe on this database with the
even channels' four delay buffers on their SLVT twins (same layout) put
those pins at 347.8 to 351.2 ps; that ECO has not been built or signed off
in this run.

The routing ECO stage's new fallback for DRT-1231 (every signal net routed
again) has not run: step 5's routing ECO finished without the error.

.. image:: 31_top_routed.png
   :width: 200

The routed top of step 5.

Weaknesses
----------

* Channel 4's east spur keeps its far delay buffers at 48.75 ps on the
  flow's SPEF, 1.25 ps under the limit, after its driver's SLVT twin: the
  wire dominates there, and the column repeater's 130 um rule did not
  catch that spur at the clock tree stage, where the group roots stand at
  their sinks' centre.
* The repeaters add insertion that the SLVT twins take back (top 573.2 ps,
  against release 1.2's 571.8 ps); the tree's own margin to the 600 ps
  limit is about what it was.
* The clock tree stage's estimates still credit the rule wire's width, so
  the balance on global routes and the slews judged there are optimistic
  against the extraction.
