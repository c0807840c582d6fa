Run 28: the channel enable ECO on the routed top
================================================

Question
--------

Can the channel enable go into release 1.2's routed top as a script on its
final database, with no released cell moved, within the plan's 126 added
cells and 85 rerouted nets, and what does the ECO's sign-off configuration
say of the result?

How it ran
----------

A clone of commit ``a8f44cd`` into an empty folder on a new machine
rebuilt both levels with ``make -j2 signoff`` from 16:24 to 19:25 (UTC),
stopped once the top's GDS and routed timing were written, before the top's
sign-off run. The top reproduced run 27: setup +15.0 ps at SS, hold +3.6 ps
at FF, 143 cells at the hold stage, the routing ECO's 98 endpoints and 196
nets, clock transition 41.9 ps, ``core_clk`` insertion 571.8 ps and skew
47.1 ps. The clone was then moved to the ECO's commits, and the ECO steps
ran by hand there, not through ``make``, because the documentation commit
``8f37af3`` changed comments in the register file and the top's
constraints, whose content stamps would have rebuilt the top: the patched
copy (``make eco-copy``), its synthesis with ``flow/zander_hist/eco1.mk``,
the ECO stage (``flow/zander_hist/enable_eco.tcl`` at commit ``925a3e4``,
8 threads, 19:35 to 20:29), routed timing at SS and FF
(``flow/zander_hist/final_timing.tcl`` with ``TIMING_ODB``), the GDS merge,
``signoff run signoff/zander_hist-eco1.toml`` (-j 8) and the scan shift
check on the ECO's database.

Before that, the stage was tried up to global routing on a placed top of
the same sources, and the sign-off equivalence check (``--only equiv`` on
a scratch copy of the configuration) found three faults of the netlist
edit, all fixed before the run: the scan hop had taken the new flops'
functional output, the take gate's inverter had been moved onto its own
output (a loop), and the read selects of the new word needed ``data_block``
low, because a channel block read has priority in the register read and
the check compares unreachable address states too.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
     - Target
   * - Cells added
     - 126 (24 flops, 2 clock gates, 77 gates, 23 repeaters)
     - 126
   * - Released nets routed again
     - 83
     - 85
   * - Released cells moved
     - 0 (legalization moved none; max displacement of a new cell 9.9 um)
     - 0
   * - Detailed route markers
     - 0
     - 0
   * - Setup at SS, routed and extracted
     - -1.6 ps (released path ``u_core_ctrl.rate_load`` to channel 7's
       rate copy gate enable)
     - 0
   * - Hold at FF, routed and extracted
     - -21.5 ps (stage 7's reset copy into its active enable), -12.6 ps
       (``HWDATA[3]`` into staging bit 3), -9.8 and -2.2 ps (scan hops into
       the staging and applied groups)
     - 0
   * - Data transition at SS
     - up to 128.3 ps (first repeaters of the applied feeds, the
       ``rate_load`` inverters at stages 3 to 5)
     - 100
   * - Clock transition (sign-off ``clocks``)
     - 80.8 ps at stage 7's active enable, 13 of 3,408 clock pins over
     - 50
   * - Scan shift of the ECO's top
     - PASS, 10 chains, 4,224 clocks; chain 8 1,991 flops, chain 9 1,417
     - 1,991 and 1,417

Sign-off checks of ``zander_hist-eco1`` on this database, as reported:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    9 of 9 items passed
   PASS  coverage     3 of 3 items passed
   PASS  frozen       5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  placement    4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 22 pins over; worst eco_enable_applied_feed_2_buffer_1/A 0.1283 ns (at most 0.1)
   FAIL  slack        23 of 30 items passed
           fail setup/func/SS: -0.001581 ns (at least 0), u_core_ctrl.rate_load$_SDFF_PN0_/QN to gen_channel[7].u_rate_copy.u_clock_gate.u_icg/ENA
           fail hold/func/FF: -0.02146 ns (at least 0), u_reset_sync.collector_rst_n[7]$_DFF_P_/QN to u_collector.gen_stage[7].enable_active$_SDFFE_PN1P_/D; 4 of 7133 endpoints miss
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 80.811 ps (at most 50), u_collector.gen_stage[7].enable_active$_SDFFE_PN1P_/CLK; 13 of 3408 pins over
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   FAIL  goals        5 of 6 items passed
           fail nets_rerouted: 231 (at most 85)
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL zander_hist-eco1 (not signed off): 25 passed; failed: slack, clocks, electrical, goals, record

The lock check had nothing to compare in the clone's folder (N/A), and the
kit has no antenna rules (N/A). The sign-off counts 231 released nets with
changed wires, where the stage changed the pins of 83; the others were not
broken down in this run, and wires that the detailed router moved beside
the new routes are the likely share. ``runs/signoff.csv`` has no row for the ECO,
so the record check could not compare (ERROR).

Causes and fixes
----------------

The setup miss is on a released path: the ECO tapped ``rate_load`` at the
flop's own net with a repeater 60 um away, and the added wire slowed the
edge to channel 7's rate copy by 17 ps. The clock transition and the worst
hold miss have one cause: each active enable took the clock leaf of its
chain host, the nearest collector flop, whose leaf reached it over up to
90 um, so the flop's clock arrived late and slow. The other hold misses are
data taps ahead of the hold delays that repair had put on those inputs, and
the hops into flops behind the two new clock gates. The transitions come
from long wires that the router took on M2 and M3.

Commits ``3ff0279`` and ``02d3f20`` change the stage: a BUFx2 beside the
tapped ``rate_load`` load, taps on ``HWDATA`` and the reset copies behind
more buffers, two and one BUFx2 on the hops into the two gated groups, a
repeater beside each applied flop, and each active enable on its nearest
``core_clk`` leaf. On global routes of the same final database that
version adds 138 cells and routes 85 released nets again, with the worst
transition at 104.8 ps (124.0 ps before). The 12 cells over the plan's
estimate are hold delays and taps that the estimate did not count. That
version (commit ``3ff0279``) was also routed, in a folder of its own: 138
cells, 83 released nets, no routing marker, and the sign-off equivalence
check passed on it (a scratch copy of the configuration pointing at that
folder). Its routed timing could not be read, because the scan hop delays'
net names carried the flop names with brackets and a dollar sign, and the
SPEF written from it did not read back (STA-1670); the names are plain
since commit ``c8d48fb``, and that trial's sign-off was stopped. The
clock leaf change of commit ``02d3f20`` came after it and has been tried on
global routes only.

Not run or not checked
----------------------

The ECO's ``make`` targets were not run end to end. No ``--release`` run,
no flat timing, drop-share or SLVT check ran on the ECO's top, and the top's
views were not written for it.
