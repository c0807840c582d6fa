Design review
=============

The plan of Zander-HIST was read against the requirements before design
work, and each finding below came with a failing case, worked step by
step. A second reading of the plan added cases S1 to S5, and the models and
runs since added S6 to S27. The table keeps the case, its
severity, what we changed, the test or run that covers it, and whether that
cover has run and passed. Run numbers refer to the records in ``runs/``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 18 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R1
     - With the emission offset carried in ``ts_data`` on shot beats, a
       marker beat displaced a hit, so a lane took 143 hits in a 160-cycle
       dwell of 16 shots and could not reach one timestamp per cycle.
     - high
     - ``ts_data`` is always the hit. Markers share beats with hits (dwell
       end, then shot, then hit). The emission offset is regenerated on chip
       by a per-channel LFSR, checked by ``ts_seq``.
     - bench run ``workload`` (hit on every beat, markers included,
       figure ``timestamps_per_cycle``)
     - Passed in run 04.
   * - R2
     - A hit to word 12 one beat after a dwell end read bank A and wrote
       bank B, or updated bank A after the readout had passed word 12.
     - high
     - Every op carries a bank bit set at pipeline entry, and the marker
       flips it there. Forwarding compares the bank bit too.
     - bench run ``dwell_edge``; Murphi model of the bank pipeline
     - Passed in run 04 and in the Murphi model.
   * - R3
     - A second APPLY while one was pending toggled the request back, and a
       staging write then landed while the core was copying.
     - high
     - Every AHB write, APPLY included, is held while a handshake is in
       progress.
     - bench run ``apply``; Murphi model of the apply handshake
     - Passed in run 04 and in the Murphi model.
   * - R4
     - Records carry only the winner, so a losing pipeline that dropped
       updates passed the scoreboard and the throughput figure.
     - medium
     - Accepted-hit and per-hypothesis update counters, read as status.
       The workload rotates the true rate so that every hypothesis wins.
     - bench run ``workload`` (UPDATES_h checked); mutants in losing
       pipelines
     - Passed in run 04; the mutant run caught 27 of 30.
   * - R5
     - With a synchronised ``HRESETn`` the register file stayed in reset for
       two edges with ``HREADYOUT`` high, so a write in that window was
       dropped.
     - high
     - ``HRESETn`` is the direct synchronous reset of the ``HCLK`` domain.
     - bench run ``ahb_reset``
     - Passed in run 04.
   * - R6
     - Toggles that reset to zero made a false apply after an odd number of
       applies and lost the reload after an even number.
     - high
     - Superseded by S1: a four-phase handshake whose levels reset to zero,
       with the reset rules of the interface specification.
     - bench runs ``core_reset`` and ``ahb_reset``; Murphi model of the
       apply handshake
     - Passed in run 04 and in the Murphi model.
   * - R7
     - APPLY, then a staging write, then ``core_rst_n`` held low: the write
       waited for an acknowledge that could only come after the reset.
     - high
     - While the synchronised core reset is asserted, the handshake is
       dropped, held transfers complete at once and core-side accesses end
       with ERROR.
     - bench run ``apply``; Murphi model of the apply handshake
     - Passed in run 04 and in the Murphi model.
   * - R8
     - A core reset in mid-dwell made the next shot index 0, so every offset
       of the first record was low by ``rate x k`` with no flag.
     - medium
     - After reset the channel drops beats until the first dwell end, which
       starts the first dwell (changed again by S3).
     - bench run ``core_reset``
     - Passed in run 04.
   * - R9
     - With one broadcast register per pocket, pocket 5 wrote at cycle 8 at
       ``H`` = 6.
     - medium
     - The broadcast has two register stages whatever ``H`` is.
     - latency assertion in ``hist_bank_pipe``; one synthesis at ``H`` = 6
       in the runs record
     - Assertion active in every run of run 04; H = 6 checked once (run 01).
   * - R10
     - The tool adds the specification's 3 mW to the kit's Liberty power
       (about 5.8 mW), so each SRAM counted about 8.8 mW.
     - high
     - The grade set-up script writes a run-time macro Liberty without
       internal and leakage power, used at both levels.
     - ``power/instances.tsv`` of a sign-off run
     - Channel sign-off in run 28's rebuild of release 1.2: each register
       file has no internal or leakage power in ``power/instances.tsv``,
       and the macro power is 24.01 mW for the eight, 3.00 mW each: closed.
   * - R11
     - Top registers clocked at about 250 ps fed channel registers clocked at
       about 450 ps, failing skew and hold on the 128 lane bits.
     - high
     - Top registers that talk to channels are balanced to the channels'
       register arrival, from the channel's timing model.
     - flat timing and skew scripts over both levels
     - Balanced in clock tree run 07 (469 to 549 ps against 486 to 538 ps).
       Flat timing of run 27: setup +15.0 ps, hold +5.1 ps, skew 93.5 ps:
       closed.
   * - R12
     - The plan's 0.95 early derate on the typical-only macro failed the
       constraint check.
     - high
     - 1.15 late and 0.90 early on the macro.
     - sdc check of the early sign-off run
     - Passed in the early sign-off of both levels (runs 02 and 03).
   * - R13
     - The locked cell counts were said to relax the size bar.
     - none
     - Not adopted. The size is tracked by the placed-instance count and
       ``HYPOTHESES``, and the outline follows the real cell area.
     - placed-instance counts in the runs record
     - Counts recorded in runs 01 to 03.
   * - S1
     - Request at 1, then ``HRESETn`` one ``HCLK`` edge later: with toggles
       resetting to the other side's value the core saw two edges and
       copied reset values. At power-up each toggle loaded the other.
     - high
     - Four-phase ``req`` and ``ack`` that reset to 0. ``HRESETn`` lowers
       ``req`` only once the core has acknowledged or is itself in reset,
       and the applied set changes only while both levels are low.
     - bench run ``ahb_reset``; Murphi model of the apply handshake
     - Passed in run 04 and in the Murphi model.
   * - S2
     - The top's limits give the eight channels no power, so the top's
       drop check misses 192 mW of SRAM power and the channels' logic.
     - high
     - No change to the limits. The sign-off tool counts each hardened
       channel with the power of the channel's own sign-off run (its SRAMs
       at 3 mW each included), because the channel's timing view carries no
       power tables.
     - top sign-off run, note "each hist_channel counts with ..." of the
       ``power`` check and the ``ir`` check
     - Top sign-off of run 27: 287.34 mW with the eight channels, ``ir``
       passed at 1.13% with them: closed.
   * - S3
     - The emitter's normal first beat after a reset (dwell end, shot with
       ``ts_seq`` 0, hit) was dropped with the rule "up to and including the
       first dwell end", so every shot of the first dwell was one step
       behind.
     - medium
     - Beats are dropped only before the first dwell end. That dwell end
       starts the first dwell with no record, and its shot and hit count.
     - bench run ``core_reset``
     - Passed in run 04.
   * - S4
     - Collector stages balanced to about 450 ps leave about 43 ps at the
       ``res_*`` ports after the 375 ps output delay and derates.
     - high
     - Partly adopted. The sign-off tool keeps registers on port paths
       within 5% of the period of their mean clock arrival, so the output
       register can be at most about 47 ps early. It is aimed 15 ps ahead
       of the mean.
     - top clock tree run 07 and the routed top's timing
     - Run 27's routed top: setup +15.0 ps at SS in sign-off, both modes:
       closed.
   * - S5
     - A core reset alone reloaded the staging registers, activating a seed
       that was written but never applied.
     - high
     - The reload takes the applied set, which only an APPLY write loads
       (reset values after ``HRESETn`` with no APPLY since).
     - bench run ``core_reset``
     - Passed in run 04.
   * - S6
     - Found by the handshake model: a core reset of 8 cycles lets a request
       caught in the core's synchroniser act after the reset, while a held
       APPLY completes at once on the ``HCLK`` side, so the core copies an
       applied set that is changing.
     - high
     - The core's internal reset is stretched to at least 16 cycles, and the
       ``HCLK`` side follows the stretched reset, not the pin.
     - Murphi model of the apply handshake (fails at 11 reset edges, passes
       at 12); bench run ``core_reset`` repeats an 8-cycle pulse at 1, 3, 5
       and 8 ``HCLK`` cycles after an APPLY, with a second APPLY held behind
       it, and checks the records after the reset against the second set
     - Model passed. Bench case passed at both levels (commit ``4aa4d3c``);
       it failed on a copy of the RTL that does not load an APPLY taken
       during core reset.
   * - S7
     - Found by the channel's first global route: the plan's 39 um strip
       leaves about 890 west-east tracks past a 33.6 um bank, and 1,392 nets
       cross the first bank column, so routing overflows by 22,994.
     - high
     - Taller bands above and below the banks (``BAND_ROWS``), and more
       width for the west end, whose outputs all pass the first bank. The
       strip becomes shorter at the same 53% starting utilization, and the
       top's die follows.
     - runs 05 and 06
     - Global route with no overflow (run 06); routed with no router
       markers, setup +35.4 ps and hold +10.8 ps on extracted wires (run 08).
   * - S8
     - Found by the channel's first sign-off run: the macro halos take the
       core M5 straps out of the pockets between the banks, so a pocket kept
       one strap of each rail and the static drop reached 1.58% against the
       channel's 1.0% share.
     - high
     - Core M5 straps 2.7 um apart, so that a pocket keeps three or four of
       each rail.
     - sign-off ``ir`` check of the channel
     - Passed at 0.48% (run 09); 0.644% on VDD in run 27's channel.
   * - S9
     - Found by the top's placement on the taller die: one core reset
       register drove the whole 600 um east column, and each collision
       counter gathered a compare from every stage below it in one cycle,
       up to 480 um apart (-172 and -275 ps at placement).
     - high
     - A registered reset copy beside each collector stage, and a one-hot
       drop register in each stage that the counters gather from. The flag
       is set one edge later, long before the channel's next record.
     - placed timing of the top; bench run ``collision``
     - Placed worst path -12.7 ps at ideal clocks, met after the tree (run
       10); bench passed at both levels.
   * - S10
     - Found by the channel's sign-off: ``buffer_ports`` gives the record
       outputs buffers that join no group, so global placement keeps them
       out of the selector's exclusive fence. A record bit ran west to its
       buffer and back to its pin, and three pins reached 107.1 ps against
       the 100 ps limit.
     - medium
     - Global placement adds the buffer of every output pin at the east
       end to the fence.
     - sign-off ``electrical`` check of the channel
     - Every transition item passed on a rebuild from global placement
       (run 14).
   * - S11
     - Found by the top's routed timing: the tree's nets between buffers
       80 um apart route round through the west column at three to five
       times the straight length. Channel 0's branch is the slowest, so its
       timestamp inputs lose 151 ps of hold at FF and the north band's clock
       arrives late.
     - high
     - Cause: the global router blocks M7 over a macro whose obstruction
       reaches M6, which the channel's abstract does, so every net across a
       channel went round it. Global routing now gives each channel a
       run-time abstract without the M6 obstruction and an M6 routing
       obstruction over its whole outline in its place (a gap of 0.6 um at
       the west and east edges let detailed routing stall on shorts at
       the edge pins, run 16). The M7 power pairs went back to 10.8 um. The
       tree is rebuilt with five buffers from the pin to a channel, and the
       global route and hold stages fail on a tree net whose guides run
       over 1.3 times its straight distance plus 15 um.
     - guide check of the global route and hold stages, with its self-test
       on the tree routed without the run-time abstract; routed timing and
       clock check of the top
     - Guide check passed in the tree route, global route and hold stages of runs 16 to 18. Run 27's routed clock check: trunk share 91.2% on M6-M7 against 90%, worst clock transition 41.9 ps against 50 ps: closed.
   * - S12
     - Found by the channel's sign-off after the bank pipe's guard: routing
       left two selector pins at 100.6 and 100.8 ps against the 100 ps
       transition limit in both modes.
     - medium
     - The finish stage extracts the routed wires and swaps every driver of
       a pin over 95 ps to its SLVT twin, which has the same layout, so no
       wire moves.
     - sign-off ``electrical`` check of the channel
     - Passed: electrical 13 of 13 items in the channel's sign-off of run 15 (one driver swapped).
   * - S13
     - Found by the top's mutant run: ending one pocket's start-up clear
       early (``banks_cleared`` in channel 2, pocket 1) survives the top's
       bench, although the SRAM models start from all-ones or random
       contents.
     - low
     - None to the design. The flag is the AND of the pockets' flags, and
       the pockets clear in lockstep, so the mutant is equivalent. A
       SymbiYosys proof over the channel's four pockets passes, and the same
       proof fails at step 129 on a pocket that never clears.
     - ``make check-formal`` and ``check-formal-selftest``
     - Proof over four pockets passed and self-test failed as expected.
       SymbiYosys is not installable from the distribution's packages, so
       CI does not run it.
   * - S14
     - Found by the top's detailed route and sign-off of run 18: an M2
       wire end of ``applied[413]`` stands 0.013 um outside channel 0's
       west edge, where the channel's abstract obstructs M1 to M6 over its
       whole outline. The router's passes 8 to 64 did not move it, and the
       sign-off ``routing`` check fails on it, while the kit's DRC on the
       merged GDS passes.
     - medium
     - The net ran up channel 0's edge on M3, 0.018 um from it, from
       620.7 to 634.7 um, and its M2 to M3 via's enclosure reached to
       0.013 um. Detailed routing now keeps M2 and M3 out of a strip 0.3 um
       wide outside each of a channel's four edges (64 routing blockages,
       gone before the database is written). The strips lie in the
       channels' 1.08 um placement halo, and the edge pins are on M4. A
       spacing marker against a channel's abstract now stops the stage
       like any other marker.
     - sign-off ``routing`` and ``drc`` checks of the top
     - Run 20's detailed route ended with no marker; its last 5 (passes 15
       to 36) were M4 and M5 spacings at channel 0's north-west corner,
       now that M2 and M3 keep off the edges (case S16). Sign-off of run
       20: the routing check's six items passed; it failed only on run 18's pending row, which had nothing left under it and is removed.
   * - S15
     - Found by the top's flat timing of run 18: the channels' registers
       arrive about 225 ps after their clock pins in the hierarchy, while
       the clock tree stage aims the top's register groups 169 ps after
       each pin from the channel's view, and the routed tree put the
       groups at 435 to 515 ps against channel registers up to 577 ps.
     - high
     - Two causes. (1) The channel's timing views were written from
       parasitics that extract_parasitics handed straight to the timer in
       the same session, which put the channel's register clock 28 to 37
       ps early and its clock-to-output up to 93 ps early against the same
       extraction read back from SPEF; the views now go through a SPEF
       file, and the aim point rose from 169 to 205 ps. (2) The clock tree
       stage balanced on the placement estimate, which misjudged the long
       tree nets: on run 18's global routes the even channels' pins came
       29 ps before the odd ones. The stage now balances the channel pins
       and the groups again on global routes of the clock network alone,
       with the trunk's wide rule in the estimate (run 18: registers after
       detailed routing followed those arrivals within 10.5 ps, standard
       deviation). Hold at FF is repaired after global routing as
       before.
     - flat timing at SS and FF
     - Closed in run 24 (below). Run 20's flat timing at SS: 433.2 to 593.5 ps,
       skew 160.3 ps as the script reads it (earliest register on the
       early derate, latest on the late; missed); 96.7 ps with the late
       derate on both and 88.3 ps without derates (probe on the same
       inputs). The top's own registers came out at 516.6 to 570.8 ps
       against channel registers up to 593.5 ps. The script now counts the
       skew as the spread in one analysis, each late derate applied to the
       early arrivals too (the early-to-late spread is derate pessimism
       that the slack checks carry per path; doc/plan.rst, section Clock
       and power budgets): on run 20's data 96.7 ps, within 100 ps. Run 23
       (placement density 0.45, HCLK leaf moves): 102.4 ps, 491.8 to
       594.2 ps, over the limit again. Read on run 23's database: the
       earliest registers were the top's groups beside the odd channels,
       which the clock tree stage aimed at their own channel's pin, 16.5
       ps ahead of the even channels' pins after routing. Since commit
       ``268908a`` every group is aimed at the latest channel pin. Run 24:
       500.7 to 594.2 ps, skew 93.5 ps (``runs/24_top_closure.rst``).
   * - S16
     - Found by run 20's detailed route and routing ECO: the settings nets
       (``applied``) from the register file in the north band turn into the
       west column round channel 0's north-west corner, past the channel's
       west edge pins, which run to 1.04 um below the corner. Detailed
       routing sat at 5 markers there for 22 passes before clearing them;
       the routing ECO's detailed route ended on 5 markers there and was not
       used; and four of these nets stay over 100 ps at SS (146.2 ps worst),
       since the ECO could not add their repeaters.
     - high
     - Not fixed. Since commit ``569731e`` the routing ECO keeps M4 and M5
       off the channels' corners and routes any marker's nets again. A
       fourth attempt, on run 20's routed database in a scratch folder,
       put a repeater at the middle of each over-limit net's route before
       the ECO's detailed route: 16 markers after 43 passes and two hours,
       stopped; the ECO now lists these pins and does not repair them.
       The over-limit nets are driven by inverters in the north band at
       about (22 to 28, 636) um, just above channel 0's corner
       (channel 0 spans 565.92 to 634.23 um), towards repeaters in the
       west column at about (15, 597 to 617) um: 29 um apart, routed over
       100 um (``applied[579]``: 3.6 kOhm, 23.4 fF, up to y = 660 um and out
       to the die's west edge). Over the column's head the vertical wires
       of 671 nets (540 of them ``applied``) cross on M3 (331), M5 (235)
       and M7 (125), so the column is not full as a whole; the congestion is
       local to the corner, where the channel's west edge pins
       (``rate_value``, ``scan_en``, ``scan_in[7]``, ``scan_out[7]``,
       ``rst_n``, 626 to 633 um) leave little room. The cause is the corner's congestion: the register
       file's settings bits for all eight channels leave the north band by
       the west column's head. Either the settings registers of channel 0
       move beside it, or the west column widens at its head, or channel
       0's settings pins move off its corner. A fifth attempt widened the
       west column from 17 to 21 um (the east column from 23 to 19 um, every
       channel 3.89 um east), on run 22's channel and synthesis in a
       scratch folder: global route had no overflow, but its transition
       list did not shrink (10 pins over 100 ps against run 22's 8; the
       worst now 139.1 ps at the D pins of channel 0's rate copy, which
       moved into the wider column head), and detailed routing still sat
       on 6 markers after 29 passes, M4 to M6 spacings of ``applied`` nets
       at channel 0's north-west corner 3.89 um further east; it was
       stopped and not landed. The drivers of the over-limit nets are
       ``INVx4`` after the settings registers' QN outputs at 22 to 28 um,
       636 um, that is on the north band's first rows just above channel
       0, east of the column: the 581 lines leave the band round the
       channel's corner whatever the column's width. On run 22's global
       routes, sizing those drivers up to ``INVx13`` (SLVT) brought three
       of the five nets over 100 ps under it (70.6 to 89.5 ps) but left
       ``applied[579]`` at 110.1 ps, whose wire alone sets most of its
       transition (probe in a scratch session, not landed). A placement
       region above the west column for the ``applied_value`` registers,
       their clock gates and the lines' drivers took 2,070 cells by the
       floorplan's neighbour vote (90% of its area) and was stopped in
       placement. What is left: a smaller such region that takes only the
       registers and their inverters, or settings registers beside their
       channel. Sixth attempt (run 23, ``runs/23_top_closure.rst``): the
       cell area in 10 x 4 um windows just above channel 0's corner was
       85 to 94% after run 22's hold stage, the register file packed into
       the corner while the north band east of 60 um stood under 10%.
       Global placement at a density of 0.45 instead of 0.60 keeps those
       windows under 67% after the clock tree; global route's repair then
       left one ``applied`` net over 100 ps instead of five, setup +21.4 ps
       instead of +7.7, and detailed routing ended clean after about ten
       passes instead of 35. Routed and extracted, five pins on three
       ``applied`` nets stayed over 100 ps (104.4 to 116.1 ps), their
       drivers ``INVx2`` and ``INVx4`` still at the corner. Seventh
       attempt (run 23): the routing ECO sizes each such driver up to
       ``INVx13``; its first route ended on one marker (an M4 wire end of
       ``applied[640]`` against channel 0's abstract, 0.061 um outside its
       west edge between two pin tracks), and the ECO now routes the nets
       of its markers once more with a keep-out over each marker, and runs
       again without sizing if markers remain.
     - sign-off ``electrical`` and ``routing`` checks of the top
     - Closed in run 24 (runs 20, 21 and 22: four pins, 146.2 ps worst
       at SS; run 23: two pins at SS only, 105.2 ps at ``wire4069/A`` and
       100.4 ps at channel 0's ``rate_seed[12]`` D pin). Eighth attempt,
       which held: ``repair_design`` had reported these nets repaired on
       its own wire estimate, while the global routes of the same nets put
       them over 100 ps (``wire4069/A`` 116.5 ps in run 23's global route
       stage). Since commit ``268908a`` global route runs the repair again
       on each fresh route while a signal pin is over 80 ps: run 24 went
       from 8 such pins to 2 to none, the routing ECO found no pin over 95
       ps, and the routed top has no pin over 100 ps at SS or FF in its
       own timing (``runs/24_top_closure.rst``).
   * - S17
     - Found by run 20's routed timing: hold at FF misses by up to 2.8 ps
       (TNS -16.1 ps) on ``HCLK`` paths inside the register file, from the
       settings' ``seed`` registers to ``applied_value``. The hold stage
       repairs with a 5 ps margin on global routes (+1.5 ps there), and
       the routed wires took up to 4.3 ps more. The finish stage's hold
       swap only speeds up delay buffers on the capture clock, which these
       paths do not have.
     - high
     - The launch and capture registers share ``HCLK`` only up to the
       register file's root: the ``applied_value`` registers are clocked
       through their clock gate (``u_applied_gate``, about 30 ps) and a
       buffer of their own, so their clock arrives about 42 ps after the
       ``seed`` registers' and the short data path has to cover it. The
       routing ECO now repairs hold on the extracted routed database
       (commit ``a3cab7b``): an FF-only session lists every endpoint under
       5 ps, and the SS session inserts one BUFx2 per 8 ps missing at the
       register, unless setup would fall under 30 ps there. On run 20's
       routed database (scratch folder) it buffered 139 endpoints, routed
       278 nets again and ended without a marker.
     - sign-off ``slack`` check, routed timing at FF
     - Closed for the top's own timing in run 21: +4.8 ps at FF in the
       top's routed timing and in sign-off (both modes), setup +0.7 ps,
       no routing marker. Flat timing has passed since run 22 (S19).
   * - S18
     - Found by run 20's top clock check: the trunk share on M6-M7 is 89.5%
       (4,703 of 5,257 um), under the 90% target. Of the 554 um off those
       layers, 282 um are on the clock gates' nets, 97 um on the trunk
       (71 um of them on the spur to channel 4), 82 um on the delay chains,
       73 um on the register groups and 18 um on ``HCLK``.
     - medium
     - Not fixed. The spur to channel 4 stands at the middle of its plain
       channel, and there its global route's row (320.34 to 320.91 um)
       lay on a VSS strap of M6 (320.43 to 320.72 um), so detailed routing
       took 71 um of it down to M4. A change that sets each spur buffer in
       the middle of the free space between two M6 strap pairs was tried
       on run 20's placement in a scratch folder: the spur's row moved to
       317.49 to 318.63 um, clear of the straps, and the tree route check
       passed, but setup on global routes fell from +7.7 to -3.6 ps and
       detailed routing ended on one marker at channel 0's abstract; its
       routed trunk share was not measured. It did not go into run 21,
       whose setup margin at SS was +0.5 ps in run 20. The same change on
       run 21's placement (scratch folder): global route setup -3.6 ps,
       hold +1.7 ps after the hold stage, and detailed routing again ended
       on one marker (``applied[473]``), which the flow handed to the
       routing ECO with the corner keep-outs; that ECO's route went from
       821 markers after its first pass to 26 and ended on 7 (spacings to
       channel 0's abstract), so the stage failed, as it should, and the
       trunk share was not reached. Run 23 keeps the spur where it is and
       keeps the router off the straps instead: while the tree nets are
       routed alone, each M6 and M7 strap is kept out 0.3 um further on
       its own layer (the wide wire's width and spacing with some margin),
       so no tree net's guide runs along a strap (congestion is allowed at
       the 12 pins that stand under such a keep-out). On run 23's detailed
       route the trunk share was 91.0% (481.7 of 5,374.9 um off M6-M7, read
       with the clock check's own walk in a scratch session). The same
       check's clock gate transition (59.1 ps at
       ``gen_settings[7].u_applied_gate.u_icg/CLK``) came from the tree
       builder's HCLK leaf buffers, all 14 left at 41 to 58 um beside their
       level-1 buffer while their clock gates stood up to 37 um further
       west; the clock tree stage now moves each leaf buffer more than 5
       um from its loads' centre to that centre (14 moved in run 23).
     - top clock check (``11_clock_tree.txt``)
     - Closed in run 23: the top's clock check passed, trunk share 91.0%
       and clock transition 47.1 ps (runs 20, 21 and 22: 89.5% and 59.1
       ps).
   * - S19
     - Found by run 21's flat timing: hold at FF misses by 2.3 ps on
       ``scan_in[5]``, ``scan_in[6]`` and ``scan_in[4]`` into channel 0's
       first scan flops, paths that the top's timing on the channel's
       views puts at +4.8 ps (flat minus views -5.9 ps; run 20 had the same
       -2.3 ps).
     - medium
     - From run 22 to release 1.1 the routing ECO held a channel's input
       pins to 16 ps on the views instead of 5 ps (the views put channel
       0's scan inputs 7.5 to 9.7 ps above flat timing). The cause, views
       without the grade, was found in S21, and since release 1.2 the
       target is back to 5 ps on the views with the grade.
     - flat timing at FF
     - Closed in run 22 (clean checkout at ``29d8cec``): the ECO delayed
       the eight scan inputs of channel 0 with 10 BUFx2 (and 139 register
       endpoints as before), routed 296 nets again with no marker, and
       flat timing passed at SS and FF (hold +4.8 ps, into a channel
       +7.9 ps; setup +0.7 ps), as it had in a scratch folder on run 21's
       database.
   * - S20
     - Found by the sign-off ``routing`` check of run 24: nine metal
       spacings between the top's wide tree wires and signal wires beside
       them, six on M6 and three on M7, all at the ends of
       ``clknet_core_spur_0``, ``_2`` and ``_3`` in the west column (x =
       15.1 to 17.6 um, y = 394.6, 459 and 565 to 568 um), and two at
       ``clknet_core_spur_3``'s east end (x = 160.4 to 160.5 um). The detailed route and the
       routing ECO reported no marker; the KLayout DRC of the same run
       passed. Each listed box is 0.032 um across: a signal wire two M6
       or M7 tracks from the 0.16 um tree wire's centre, where the LEF
       spacing table asks 0.072 um beside a wire wider than 0.033 um.
     - high
     - Fixed by the spacing ECO stage (``flow/zander_hist/spacing_eco.tcl``,
       commit ``6330fa7``). Probe on run 24's databases: the router's own
       checker (``drt::check_drc``) on the final database found no marker
       in a box round ``clknet_core_spur_3``'s west end; the same check
       with each wide segment of the rule nets also drawn as a rectangle
       of its size found both spacings there, and over the whole top on
       the routing ECO database it found all nine, and no other marker
       beside a rule net. The router therefore reads the rule's wide
       paths with a spacing that lets a wire two tracks off stand at
       those ends; why only there was not probed. The stage draws the
       rectangles, checks the whole top, routes the signal nets of the
       markers again with the rectangles in place, checks again, puts the
       rule nets' own wires back (it stops if the router changed one) and
       stops on any marker left. On run 24's routing ECO database (scratch
       copy of run 24) it routed the nine nets again with no marker left
       (34, 8, then 0 violations over three passes, about 40 minutes at 8
       threads), and the sign-off ``routing`` check alone then passed on
       that copy's final database (6 of 6).
     - sign-off ``routing`` check of the top; the stage's own check,
       which found all nine on run 24's database
     - Closed (run 25: the stage routed the nine nets again with no
       marker left, and the top's sign-off ``routing`` check passed, 6 of
       6; run 24: 9 spacings).
   * - S21
     - Found by flat timing of a clean build of release 1.1: the channel's
       views were optimistic against flat timing of the same paths, at SS
       setup by 44.7 ps into a channel (``u_core_ctrl.stat_sel[0]`` to
       channel 7's ``u_select.stat_data[29]``) and 8.3 ps out of one, and
       at FF hold by 9.5 ps into a channel and 4.4 ps out of one.
     - high
     - Probe on run 26's routed channel: ``write_timing_model`` sets the
       constraints' derates aside and takes every port at zero
       transition, so its setup arcs held no late derate on the data path
       inside the channel and no early derate on its clock (the setup arcs
       of ``stat_sel`` went from 154 ps bare to 194 to 203 ps with the
       grade at SS), and its clock-to-output arcs saw no clock transition.
       The top sets no check derate, so nothing put the grade back. The
       views are now rewritten after the writer from port slacks taken
       bare and with the grade over a grid of clock and data transitions
       (``flow/common/view_arcs.tcl``, ``scripts/view_liberty.py``): the
       check arcs become tables over both transitions, and the
       clock-to-output arcs hold the graded late (SS, TT) or early (FF)
       arrival divided by the cell derate that the top applies, with a
       3 ps guard on the pessimistic side. The rewrite stops when the
       writer's margins and the bare slacks disagree (it did on a margin
       shifted by 5 ps). Flat timing now compares views and flat on
       register paths through each pin group of every copy and fails where
       the views are optimistic at SS setup or FF hold; it failed as it
       should on the bare views. The routing ECO's hold target at channel
       pins is back to the top's 5 ps. The die's use of the views is in the
       integration notes.
     - flat timing's pin group table at SS and FF
     - See the run record of release 1.2. Run 26 (guard 1 ps): every
       input group stood 1.0 to 1.5 ps optimistic at SS setup and records
       0.8 ps, so the guard went to 3 ps.
   * - S22
     - Found by reading the sign-off ``drc`` reports of release 1.1: the
       check runs the deck on a draw of the die's 10 um windows that
       favours windows holding more signal wire, 255 of the top's 1,273
       and 36 of the channel's 105, so most of the die was never checked.
     - medium
     - ``--only drc`` runs with further seeds on the release databases,
       and ``make drc-coverage`` (``scripts/drc_coverage.py``) counts the
       union of the drawn area and the share of signal wire that it
       holds, and sorts the windows never drawn.
     - channel: sign-off run, release run and seeds 2 to 9; top: the
       run records of release 1.2 and of run 30
     - Channel closed in run 27: every seed passed, and the union holds
       75.3% of the area and 92.7% of the signal wire; the windows never
       drawn are 24 over the register files and 2 holding 0.3% of the
       wire. Top closed in run 30: seeds 2 to 9 passed on release 1.2's
       top rebuilt in run 28, and with the sign-off draw the union holds
       68.3% of the area and 98.6% of the signal wire; the windows never
       drawn are 390 mostly over channels and 27 holding 0.7% of the
       wire.
   * - S23
     - Found by the router's own checker on run 24's routing ECO database:
       58 markers (49 on one signal net, 7 corner spacings and 2
       end-of-line keep-outs between two signal nets) that neither the
       routing passes nor the sign-off ``routing`` and ``drc`` checks
       reported, and that nobody had sorted.
     - low
     - ``scripts/router_markers.py`` runs the checker over the whole top,
       plainly and with the wide wires as rectangles, sorts the markers by
       type, layer and LEF rule, measures each class's example against the
       database's shapes and runs the checker again on each marker's own
       box. It stops on a marker line it cannot read.
     - router marker sort on the release database
     - Closed in run 27: 101 markers, all artefacts of the checker's tile
       edges (none found again on its own box; the one-net classes are one
       polygon in the database, the two-net ones keep the LEF's spacing).
       Run 26: 56, the same verdict. No layout change.
   * - S24
     - Found by reading the sign-off modes: ``scan_en`` and ``test_mode``
       are held by case analysis in both, and the flow's constraints drop
       their setup, so nothing timed the tester's settling before a
       capture edge.
     - medium
     - ``make scan-enable-timing`` (``scripts/scan_enable_timing.tcl``)
       times both ports flat across both levels at SS, with each clock at
       100 MHz, to every scan flop's and clock gate's SE pin and every
       other pin they reach, and fails if one SE pin is unreached; its
       self-test cuts channel 3 off ``scan_en`` and sees 4,128 SE pins
       unreached. The settling times are in the integration notes.
     - scan enable check
     - Run 27: ``scan_en`` 2,335.8 ps (all 36,473 SE pins reached),
       ``test_mode`` 679.5 ps (17 reset registers).
   * - S25
     - Found by the channel's mutants check: in pocket 2's update
       counter, ``low_full`` inverted or stuck at 0 survived, because no
       bench run counted past 65,535, so no run checked a counter's upper
       half. Three more survivors (the settings gate's test enable, the
       snapshot gates' enables) showed that no run read STAT_k without a
       SNAPSHOT before it, or across a core reset.
     - medium
     - No design change. Run ``random`` (seed 1) ends with one dwell on
       all eight lanes, one shot and a hit on every beat, so ACCEPTED and
       every UPDATES_h pass 65,536, with an idle beat after each carry.
       Run ``core_reset`` reads every STAT_k with no SNAPSHOT before it,
       after two dwells and after the second core reset, and run
       ``apply`` ends with an APPLY in mid-dwell.
     - mutants check of the channel and of the ECO's copy
     - Each new check failed on a scratch copy with one mutant and
       passed on the design. Channel mutants check: the five survivors
       are caught; four equivalent ones remain (the pocket flag's
       compare of S13, a register reset that the stretched core reset
       makes invisible, and two readout registers reloaded with the same
       value before they are read).
   * - S26
     - Found by reading the hand-off list: the top's own Liberty views were
       written bare, so a die timing against them would be optimistic by
       the grade of the paths inside the top, as the channel's were before
       S21. The rewrite knew one clock, and the top has two.
     - medium
     - The rewrite takes each related pin of the raw view as a clock and
       times its ports alone, with the other clock set false, and keeps a
       setup and a hold constant per clock. The top's view constraints
       leave out its port delays, whose reference pins the sign-off SDC
       helper can't replace on ``scan_en``, and the bound on
       ``core_rst_n``, which the writer ignores. ``make views`` times each
       view in a one-cell wrapper and holds its slacks to the level's own.
     - roundtrip check in ``make views``, with its failure on the bare view
     - Run 29, on run 27's top rebuilt in run 28: 8,172 slacks a corner at
       exactly -3.00 ps, the bare SS view failed, and the channel's views
       came out byte for byte as before. Release 1.2's files are still
       bare: open until a ``make views`` after commit ``52a23ce``.
   * - S27
     - Found on release 1.2 from a clean checkout: pins on clock paths
       over the grade's 50 ps (``set_max_transition -clock_path``), which
       the sign-off command's ``electrical`` check does not apply. Channel:
       each bank's BUFx16f drove both clock pins, 53.1 ps at SS (8 pins).
       Top: the extraction gives the 0.16 um tree wire the resistance of a
       minimum-width one, so its two-pitch M7 stages put up to 79 ps on the
       trunk, spine and half buffers' inputs at every corner, and one
       BUFx12f driving both columns' spurs up to 86.3 ps on the far delay
       buffers at SS (22 pins at SS, 13 at TT, 11 at FF). The project's
       clock check read only the sinks and the clock gates.
     - high
     - Channel: one BUFx16f beside each bank clock pin. Top: repeaters
       halve the root, trunk and spine stages; each channel has a west and
       an east spur with a BUFx16f each, and a spur whose farthest load
       stands over 130 um away gets a repeater in its column. New check
       ``make clock-path-slew``: every pin of each level's clock network
       traced through the sign-off netlist, on the sign-off SPEF, in both
       modes at SS, TT and FF, held to the SDC's clock path limit.
     - ``make clock-path-slew`` in ``make signoff``; its selftest (the
       channel held to 20 ps)
     - Run 31: the check failed on the release 1.2 tree rebuilt on the new
       channel (23 pins over at SS, 85.2 ps; probe netlist and SPEF) and
       on its 20 ps selftest; on run 31's sign-off runs it passed at both
       levels in both modes and every corner (channel worst 43.9 ps, top
       48.70 ps at SS), and both sign-off runs passed. Closed for the
       clock path limit in run 31's build, which is not a release; release
       1.2 keeps the misses (README, Known weaknesses). Run 31's flat
       timing missed insertion (604.3 ps) and skew (102.2 ps); run 32 put
       the late channel pins' delay buffers on SLVT twins and passed
       (595.0 ps, 92.9 ps): closed, not released.

Review of the clock tree
------------------------

Before the top was rebuilt on the new tree, its clocking and floorplan
sections were read once more against the requirements alone, with SS and FF
in mind, looking for cases that break the budgets. The cases and what
covers them:

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 18 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - T1
     - The top's register groups were aimed at the midpoint of the channel
       view's clock arrivals, which carry no derate, while sign-off applies
       the grade's late derate to the channel's tree as well: the groups
       would sit early against the channels' real mean.
     - medium
     - The aim point is 1.10 times the view's midpoint. The views are
       written through a SPEF file, which moved the aim point from 169 to
       205 ps, and every group is aimed at the latest channel pin (S15).
     - clock tree stage report; flat timing at SS
     - Run 27's flat timing at SS: insertion up to 594.2 ps, skew 93.5 ps
       against 100 ps: closed.
   * - T2
     - The tree stage's insertion figures are estimates on placement
       parasitics without derates, so a budget that closes on them can
       miss in flat timing.
     - medium
     - The budget keeps 45 ps for routing and extraction. The clock tree
       stage balances the channel pins and the groups again on global
       routes of the clock network alone (S15), and flat timing at SS with
       the derates judges the result.
     - flat timing at SS of the routed top
     - Run 27's flat timing at SS: insertion up to 594.2 ps, skew 93.5 ps
       (met): closed.
   * - T3
     - A guide check at 1.5 times the straight distance passes a detour
       that adds tens of picoseconds on a two-pitch stage, and nothing
       checks the tree after detailed routing.
     - medium
     - The tolerance is 1.3 times plus 15 um. After detailed routing the
       clock check's insertion, skew, slew and trunk share and flat timing
       judge the tree; no per-net routed length check runs.
       While the tree nets are routed alone, the M6 and M7 straps are kept
       out 0.3 um further on their own layer, so no tree guide runs along
       a strap (S18).
     - guide check and its self-test; clock check of the routed top; flat
       timing at SS
     - Guide check passed in runs 16 to 18; its self-test failed as
       expected on run 16's tree routed without the run-time abstract (10
       of 22 tree nets detour). Run 27's routed clock check: trunk share
       91.2%, skew over the top's own ``core_clk`` registers 47.1 ps; flat
       skew 93.5 ps: closed.
   * - T4
     - Hold of the 128 lane bits from the ingress repeaters into the
       channels was repaired only at the tree stage, on placement
       parasitics with both corners loaded.
     - high
     - A hold stage at FF alone on global-route parasitics, with the cells
       it adds listed.
     - hold stage report; routed timing at FF; sign-off timing at FF
     - Run 18: -16.8 ps at FF on the global route's guides before the stage, +0.5 ps after it, 146 cells; routed timing +0.3 ps at FF after the finish stage swapped four delay buffers; sign-off hold passed at every corner in both modes: closed.
   * - T5
     - The plan put the scan hop between channels at 12 um. It is about
       80 um from one channel's scan pins to the next one's, and in
       ``shift`` the two ends hang on different quarter buffers, so hold at
       FF depends on the channel pins' spread.
     - medium
     - The plan gives the real hop. The flow constraints leave
       ``scan_en`` free, so the hold stage repairs shift paths too.
     - sign-off timing in ``shift`` at FF; scan shift simulation
     - Sign-off hold in ``shift`` at FF passed in run 18, and the scan shift simulation through all ten chains of its routed top: closed.
   * - T6
     - The north band hangs on channel 0's spur, so a path from the
       southern channels to the north band has about 49 ps of tree that it
       does not share, and the derate applies to all of it.
     - low
     - None beyond the budget; sign-off setup judges it.
     - sign-off timing at SS
     - Sign-off setup at SS passed in run 18: closed.
   * - T7
     - The top's clock gates hang on the quarter buffers, so their clock
       arrives well before the registers that drive their enables, which
       takes that difference out of the enable's cycle.
     - medium
     - None beyond the budget; sign-off setup and the clock-gating checks
       judge it.
     - sign-off timing at SS
     - Sign-off setup and the clock-gating checks passed in run 18: closed.
   * - T8
     - A spur buffer drives the M6 spur along a plain channel to every
       register beside it, and its far end can pass the 50 ps clock
       transition limit.
     - medium
     - BUFx12f spur buffers, double spacing on the spur nets. The clock
       tree stage moves each ``HCLK`` leaf buffer that stands more than
       5 um from its loads' centre to that centre (S18).
     - clock check of the routed top (clock slew)
     - Run 27's clock check passed (41.9 ps), but it read only the sinks and
       clock gates: release 1.2's far delay buffers on the spurs had up to
       86.3 ps (S27). Run 31 splits the spurs and adds column repeaters:
       48.70 ps at SS on its sign-off parasitics, closed with S27.
   * - T9
     - A trunk share that counted nets by name would lose a trunk net that
       the tree builder renamed.
     - low
     - The clock check finds trunk nets by topology, not by name: every
       net reached from a clock port through buffers and inverters that
       drives only buffers and inverters.
     - clock check of the routed top (trunk share)
     - Run 27's clock check: trunk share 91.2% on M6-M7 against 90%:
       closed.
   * - T10
     - The trunk runs on M7 beside long signal wires; coupling can move a
       clock edge, and the tool chain has no crosstalk analysis.
     - medium
     - The trunk nets take the wide-metal spacing. No crosstalk analysis
       runs; this stays a weakness.
     - none
     - Open: not analysed.
   * - T11
     - The budget's top share counted five buffers, but the pins' estimate
       also holds the balance delays ahead of each channel pin, about
       70 ps more, so the arithmetic did not add up.
     - low
     - The budget table counts the balance delays in the top's share.
     - clock tree stage report
     - Budget table counts them (run 16's clock tree stage).

Review of the channel enable
----------------------------

Before the RTL of the channel enable ECO was written, its specification was
read once more with only the requirements, the enable's sections of the
interface specification and the plan, and the collector and register file
in hand, looking for cases that break the change. The answers went into the
interface specification ("Channel enable", "Apply handshake") and the plan
("Channel enable ECO") before the RTL patch. The bench runs named below are
those of the patched bench (``eco/tb.patch``) on the patched RTL, all
passing in the ECO's sign-off bench (16 of 16, coverage PASS).

.. list-table::
   :header-rows: 1
   :widths: 5 34 30 21 10

   * - Id
     - Case
     - What changed
     - Cover
     - Status
   * - E1
     - The applied enable changes while it is copied, or a second APPLY
       and an ENABLE write land during the first handshake, so that
       channels take a torn copy.
     - The applied enables load with the applied set's own gate enable;
       new names (``enable_staging``, ``enable_applied``,
       ``enable_active``) keep them apart from the existing
       ``applied_enable`` net, with a crossing entry of their own.
     - bench run ``apply`` (held writes, the second APPLY wins); sign-off
       ``crossings`` of the ECO'd top
     - Bench passes; sign-off ``crossings`` of the ECO'd top passed in
       run 28 (9 of 9 items)
   * - E2
     - ``HRESETn`` alone in mid-traffic with channel 3 disabled: does
       channel 3 come back?
     - Specified: the core keeps its active enable, and ENABLE reads 0xFF
       while channel 3 stays dropped until the next apply or reload.
     - bench run ``ahb_reset``
     - Passes
   * - E3
     - ``HRESETn`` released while an apply or a SNAPSHOT handshake is in
       flight: the documents and the RTL disagreed on what the applied set
       keeps.
     - The rule is now stated as the RTL has it: ``HRESETn`` resets the
       applied set unless an apply or reload is in flight; a SNAPSHOT or
       STAT handshake does not protect it.
     - bench run ``ahb_reset`` (three timings)
     - Passes
   * - E4
     - Core reset alone with a channel disabled: a stage reset released
       after the reload's copy edge, or a record before it, would show the
       reset value.
     - Specified: every stage leaves reset with ``logic_rst_n``, before
       any copy edge, so the reset value is never seen at the ports.
     - bench run ``core_reset``
     - Passes; the reset value itself is not observable
   * - E5
     - Core reset during an APPLY handshake, and an APPLY during a core
       reset.
     - None needed: the core copies on ``rate_load`` alone.
     - bench run ``core_reset`` (four distances, not a full sweep)
     - Passes
   * - E6
     - Read, write and APPLY in the first ``HCLK`` cycle after
       ``HRESETn``.
     - None
     - bench run ``ahb_reset``; a write held behind a pending reload is
       not checked
     - Passes, partly covered
   * - E7
     - An APPLY that meets the reload after a core reset: one copy or
       two?
     - Specified: one copy if its write completes by the reload's
       ``req`` edge, else a second copy.
     - bench run ``core_reset`` (APPLY in each of the first eight
       cycles); the second copy's bit 0 is not checked
     - Passes, partly covered
   * - E8
     - A copy edge on the edge on which a record enters its stage, with
       and without an upstream record.
     - None: the old enable decides, as specified.
     - bench case ``enable_edge`` (records on E and E+1, both directions)
     - Passes; a one-edge-late and a one-edge-early copy each fail it
   * - E9
     - A disabled lower channel at a slot it would have won.
     - None
     - bench cases ``enable``, ``enable_edge``
     - Passes; the take gate removed at the data select fails them
   * - E10
     - A disabled higher channel at a slot it would have lost, and a
       record already in the chain when its channel is disabled.
     - None
     - bench cases ``enable``, ``enable_edge``
     - Passes
   * - E11
     - The collision flag across a disabled record.
     - None: every record reaching its stage clears the flag.
     - bench case ``enable_edge``
     - Passes; a flag cleared only by taken records fails it
   * - E12
     - Every channel disabled, RECORDS, and an apply that changes only
       ENABLE.
     - Specified: ``res_valid`` can be high until E+9 and is low after.
     - bench run ``collision`` (``enable_edge``)
     - Passes
   * - E13
     - The ID bit, read-back, bits 31:8, near-miss addresses and byte
       writes.
     - The ID's bit 4 term joined the plan's cell count; HSIZE and
       ``HADDR[1:0]`` are ignored, so 0x010 to 0x013 alias.
     - bench runs ``apply`` and every run's ID check
     - Passes
   * - E14
     - Flops without reset (``req``, ``command``) leave the applied
       enables unknown if ``HRESETn`` ends before the core's reset arrives.
     - Specified: the power-up reset rule holds, also after a scan shift.
     - four-state reset check on the patched copy (PASS); a shorter
       ``HRESETn`` is outside the specification and not simulated
     - Partly covered
   * - E15
     - Scan shift through the new flops and gates (chain lengths,
       inversion, gates' test enable).
     - Both new clock gates take ``scan_en``; chains 8 and 9 grow by 8
       and 16.
     - scan shift check of the ECO'd top
     - Run 28: PASS through all ten chains (4,224 clocks), chain 8 with
       1,991 flops and chain 9 with 1,417; the version after run 28 is not
       yet checked
   * - E16
     - No bound on when the copy edge falls.
     - Specified: the 4th or 5th ``core_clk`` edge after the APPLY's data
       phase; the 9th to 15th after a core reset for the reload.
     - bench calibration, which counts ``core_clk`` edges up to the
       ``HCLK`` edge that ends the data phase, an edge on that instant
       counted as before it
     - Partly covered: eight phases in the bench and 80 in a scratch sweep
       all gave the 4th edge (the earlier reading 0.05 ns after the
       ``HCLK`` edge miscounted 4 of the 80); the 5th-edge branch and the
       reload window were not reached
