Zander-HIST plan
================

Zander-HIST is the histogram engine on the logic die of an eight-channel,
long-range automotive SPAD lidar receiver. Every core cycle each channel
takes one coarse timestamp from its time-to-digital converter, shifts it by
``H`` range-rate hypotheses and adds one count to each of ``H`` 1,024-bin
histograms (TCSPC, as described in "A review of SPAD array chip design for
direct time-of-flight LiDAR", sections on histogram-based ranging and on
inter-LiDAR interference). At each dwell end the channel reads its
histograms back, finds the best three-bin window of every hypothesis, keeps
the best hypothesis and sends one 64-bit record to the point-cloud
processor. The three bins give sub-bin range by interpolation downstream.
The per-shot random emission offset, which keeps other lidars' pulses from
piling up in our histograms, is regenerated on chip so that our own echoes
line up again.

The block is closed on ASAP7 at an automotive grade: a 1.06 GHz core clock
with an extra 5% aging derate, 100 ps data and 50 ps clock transitions, and
clock trunks on upper layers. Everything seen at the ports and registers is
specified in the interface specification ("Zander-HIST interface"). This
document explains how the design meets it.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Contents
   * - Channel
     - ``hist_channel``
     - Eight copies of one hardened layout
     - Ingress, offset generator, ``H`` bank pipelines with two SRAM banks
       each, ``H`` readout units, selector
   * - Top
     - ``zander_hist``
     - Once
     - AHB-Lite register file, core-side control and rate copies, ingress
       repeaters, result collector, reset synchroniser

``H`` is the parameter ``HYPOTHESES`` of ``hist_channel``. It is 4, and the
channel is instantiated with no parameter override. The 64 SRAM macros are
``fakeregfile_128x64`` register files (128 words of 64 bits, one read port,
one masked write port), behind the wrapper ``hist_sram_128x64``. Each holds
one 1,024-bin histogram of 8-bit counts, eight bins to a word.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 0.943 ns (1.06 GHz)
     - Channels, ingress, collector, core side of the register file
   * - ``HCLK``
     - 2.5 ns (400 MHz)
     - AHB-Lite register file, staging registers and applied set

The two clocks are asynchronous. Only three things cross between them, each
described in the interface specification: the four-phase request and
acknowledge of the handshake, and the synchronised core reset, reload
request and ready levels, all through two-stage synchronisers; and held
data (applied set, command, read data), which is stable for the whole time
that the other side samples it.

The ``func`` mode runs both clocks at speed with ``scan_en`` and
``test_mode`` low. The ``shift`` mode runs both at 100 MHz with both high.
Full scan uses the kit's ``SDFH`` flops, swapped in after synthesis, so the
RTL uses synchronous resets only. Clock gates are ``ICG`` cells behind
``hist_clock_gate`` with ``scan_en`` on the test enable. Each channel has
eight chains. The top threads chain j through chain j of every channel and
adds one chain for its own ``core_clk`` registers and one for its ``HCLK``
registers, so no chain mixes clock domains.

Sizes and widths
----------------

The widths follow from the ranges in the interface specification.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Bits
   * - Timestamp and bin
     - 0 to 1023
     - 10
   * - ``rate_h``
     - -128 to +127.996 bins per shot, in 1/256 bin
     - 16, signed
   * - Shot index k
     - 0 to 4095
     - 12
   * - Running sum ``rate_h x k``
     - below 2^27 in 1/256 bin
     - 28, signed
   * - Offset
     - -2^19 to 2^19 + 63 bins
     - 20, signed
   * - Bin count
     - 0 to 255, saturating
     - 8
   * - Window sum
     - 0 to 765
     - 10
   * - Bank total and background
     - 0 to 1024 x 255 = 261,120
     - 18
   * - Counters
     - wrapping
     - 32

The minimum dwell of 160 cycles covers the readout of the old bank (128
word reads, each word zeroed on the edge that reads it, which relies on the
macro returning the old word) before that bank becomes active again. The
bank is idle for 31 cycles between its last clear and the first op of its
next dwell. The Murphi model of the bank pipeline shows that the spacing
must exceed the word count by at least two, 130 cycles here.

Latency
-------

Each channel's pipeline is fixed, so every record leaves a constant number
of cycles after its dwell-end beat and the point-cloud processor can
schedule by count. The table gives the edge at which each step happens,
counted from edge n that samples the dwell-end beat at the top's ``ts_*``
ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - n
     - Ingress repeater in the top's west column
   * - n + 1
     - Channel input register
   * - n + 2
     - Dwell end, shot and hit resolved, settings latched, LFSR and running
       sums stepped, broadcast stage 1
   * - n + 3
     - Broadcast stage 2, offset of each hypothesis registered
   * - n + 4
     - Shifted bin, range check and bank bit in the pocket
   * - n + 5
     - SRAM samples the read address, write stage registered
   * - n + 6
     - Masked write of the incremented byte, first read of the old bank
   * - n + 6 to n + 133
     - Readout of the old bank, one word a cycle, each word zeroed on the
       edge that reads it
   * - n + 134 to n + 140
     - Word register, eight window sums, three-level maximum, running best,
       result registers
   * - n + 141 to n + 143
     - Hypothesis selection and record register
   * - n + 144
     - Collector stage of channel c samples the record
   * - n + 144 + c
     - Collector stage 0 holds it
   * - n + 145 + c
     - Output register (``res_*`` sampled at n + 146 + c)

A hit therefore reaches its bank write six edges after the channel's input
port samples it, one inside the limit of seven, and at every ``H`` because
the broadcast depth does not depend on ``H``. Channel 7's record leaves 153
cycles after the dwell-end beat, inside the limit of 168.

The bank pipeline
-----------------

Each hypothesis has one pipeline and two banks, A and B. One bank
accumulates the current dwell while the readout reads and clears the other.
Every op carries a bank bit assigned where it enters the pipeline, and the
dwell-end marker flips that bit at the entry, so an op never changes bank
on its way down.

An op reads its word on one edge and writes the incremented byte with a
byte mask on the next. The macro returns the old word to a read on the edge
that writes the same word, so the op right behind a write to the same bank,
word and lane takes the written byte instead of the read data. An op two
behind reads after the write has landed and needs nothing. An op to another
lane of the same word needs nothing either, because the byte mask leaves the
other lanes alone. The loop that must close in one cycle is the word
compare, the lane select and the saturating 8-bit add, from the macro's
read data (about 250 ps after derates) to its write pins (50 ps setup).

The marker travels down the pipeline in order with the hits. When it leaves
the write stage the last write of the old dwell has landed, and the readout
takes the old bank.

Floorplan
---------

The channel is a strip with its data flowing from west to east, 143.7 x
68.3 um at ``H`` = 4 and 53% starting utilization. The ingress and the
offset bookkeeping sit at the west end and the selector at the east end. Each hypothesis owns one pocket between its two banks: bank A
mirrored with its pins facing east, the hypothesis logic, then bank B with
its pins facing west. Both banks face the logic that reads and writes them,
so the loop from read data to write pins stays inside one pocket. Bands of 60 rows (16.2 um)
above and below the macros keep a continuous west-east path for the
broadcast, the counter snapshots and the readout results. The plan's first
strip of about 215 x 39 um left about 890 west-east tracks past a bank for
up to 1,392 nets, and its global route overflowed, so the bands were
raised until it fitted (runs 05 and 06). The selector is fenced at the east
end with 2.5 times its area share of the width, and the west end is left
free so that its logic spreads into the bands beside the first bank. ``core_clk`` enters at the middle of the
north edge and runs as an M6 trunk along the strip with M5 branches into the
pockets. The channel routes up to M6, and its supply pins are on M6.

The top stacks the eight channels from north (channel 0) to south (channel
7) in identical orientation, on the top's M4 and M5 track grid, with plain
channels of 11.61 um between them (the 10 um plan rounded up to the grid,
within the 12 um limit). On the taller strip the die is 183.7 x 665.8 um
(0.1223 mm2). The RTL freeze at commit ``116304d`` fixes this outline: the
top die is 183.708 x 665.820 um (122,316 um2) and each channel 143.694 x
68.310 um (9,816 um2). A
north band holds the register file, the synchronisers and the clock and
reset entry. A west column holds the ingress repeaters and rate copies,
each beside its channel, and lane c's pins lie on the west edge level with
channel c, so the 128-bit ingress bus never runs along the block. An east
column holds the collector stages, with the output register at the middle of
the east edge. Nothing at the top may rely on one register reaching the whole
column in a cycle: the core reset leaves the synchroniser as registered copies
beside each channel and each collector stage, and each collector stage
registers the channel whose record it dropped, one bit per channel, for that
channel's drop register in the middle of the column to gather. A single reset
register and a one-cycle collision gather missed the placed timing of the
taller die by 172 and 275 ps (run 09). The ready gather, the snapshot pulse
and the drop count snapshots sit in the middle of the column too, halfway
to every channel (run 11 missed setup by 152 ps on the 600 um path from
channel 7's ready to the north band).

``core_clk`` enters at the middle of the north edge. Buffers can only stand
in the north band, the columns and the plain channels, which are one channel
pitch (79.92 um) apart, so the tree is laid out on that pitch. A BUFx24
root under the pin drives the M7 trunk through a BUFx24 repeater in the
plain channel above channel 1 to the trunk buffer in the plain channel above
channel 2, which feeds, through a repeater above channel 3, two spine buffers
in the plain channel in the middle of the stack. Each spine buffer drives a
half buffer two pitches north or south through a repeater one pitch away,
and each half drives the quarter buffers one pitch either side. A quarter
location sits in the plain channel above its second channel and holds one
BUFx16f for each of its two channels, which drives that channel's clock pin
and two spur buffers beside the pin. Every channel pin is therefore eight
buffers from the top's pin, and the paths differ only in the last pitch.
Each channel has a west and an east spur, each driven by a BUFx16f of its
own, which feed the M6 spurs to the top's registers and clock gates in that
column beside the channel; a spur whose farthest load stands more than
130 um from its buffer gets a BUFx16f repeater in the column. Channel 0's
spur buffers stand in the plain channel below it rather than in the north
band, whose own logic left no straight M6 path west (1.37 times the straight
length in the first global route of run 16). The north band hangs on a spur
of its own from channel 0's quarter buffer and the output register on the
spurs in the middle. Every register
group shares the tree with its channels down to the quarter level, so the
branches that differ are short and made of cells, which keeps the balance at
every corner. Run 11 had hung the north band on the root behind 25 BUFx2,
whose delay shrank at FF far more than the spine's wires and cost 358 ps of
hold.

Every net of the top's own tree, from the root to the spurs, is 0.16 um wide
on M6 and M7, the next width in the kit's width tables, with the wide-metal
spacing of 0.072 um. The clock tree stage's estimates credit that width
(about 2.4 ohm/um), but the extraction that the routed timing, the sign-off
command and the clock path slew check read gives the wide wire the
resistance of a minimum-width one (2,217 ohm for the 185 um root stage of
release 1.2, about 12 ohm/um). Release 1.2's stages of two pitches
therefore put 65 to 81 ps of transition on the inputs of the trunk, spine
and half buffers, and one BUFx12f driving both columns' spurs 73 to 86 ps
on the far delay buffers, against the grade's 50 ps on clock paths (run
31). The repeaters, the split spurs and the column repeaters above are the
fix; the finish stage puts the 18 buffers from the root to the quarter
buffers, which every ``core_clk`` sink shares, on their SLVT twins, which
took 42 to 43 ps off every channel pin in run 31. The spurs run up to 300 um along the plain channels and into the
columns, and at the minimum M6 width (12 ohm/um) their far loads, clock
gates among them, saw 188 ps of transition on global routes (run 16).

The global router blocks M7 over a macro whose own obstruction reaches M6,
which the channel's abstract does. In run 13 every net that crossed a
channel, the clock tree's included, went round it through the west column,
up to five times its straight length, and the channel pins' clocks came
500 ps late. For global routing alone, each channel therefore takes a
run-time copy of its abstract without the M6 obstruction, and an M6 routing
obstruction over the channel stands in for it. Detailed routing sees the
channel's own abstract.

The tree's nets are routed globally before the signals and alone, on M6 and
M7 only (the tree route stage). Routed together with the signals, they lost
the plain channels' and the north band's M6 tracks to them: the router left
the clock layer range where it found no room, so the spurs ran on M4 and M5,
and channel 0's spur ran round by the die's edge. The global route and hold
stages route every net for the parasitics that their repairs read, and then
put the tree route's guides back for these nets. Both stages fail if a tree
net's guides run more than 1.3 times its pins' straight distance plus 15 um,
the straight distance being a rectilinear spanning tree over the pins.

The top routes signals up to M7, and M8 and M9 carry only power.

Scan
----

Each channel has eight chains of 515 or 516 flops. The top threads chain j
(0 to 7) through chain j of every channel, from channel 0 down to channel
7, so each of these chains holds about 4,120 flops. A channel's scan pins
are spread along its west edge. ``scan_in[j]`` (0 to 7) enters on the
west edge level with channel 0's own ``scan_in[j]`` pin, one straight run
across the west column, while the other test ports
(``scan_in[8]``, ``scan_in[9]``, ``scan_en``, ``test_mode`` and every
``scan_out``) stay on the south edge. From the south edge the eight channel
scan inputs climbed about 560 um: in run 13 they had no repeater and
reached 1,358 ps of transition, and with a repeater in every plain channel
they still missed setup in ``func`` by 157 ps at the clock tree stage
(a trial clock tree of run 16), since the channels' view times their scan
inputs against ``core_clk`` in that mode too. Beside the north band
(run 16) they ran down past channel 0's rate pins, where the applied
settings of the seven channels below already pass, and detailed routing
stopped on shorts at that edge. Between
channels a chain hops from one channel's scan pins to the next one's, about
80 um down the west column, and ``scan_out[j]`` leaves channel 7 beside the
south edge. The two ends of a hop hang on different quarter buffers, so its
hold at FF in ``shift`` rests on the spread of the channel pins' clocks. Chain 8
holds the top's 1,983 ``core_clk`` flops and chain 9 its 1,401 ``HCLK``
flops, each stitched by location up the west column, across the north band
and down the east column (counts from run 13). No chain ends on a
synchroniser's first stage. The ``shift`` mode runs both clocks at 100 MHz
with ``scan_en`` and ``test_mode`` high.

Clock and power budgets
-----------------------

Clock insertion is at most 600 ps and skew at most 100 ps over every
register of both levels, in flat timing at SS with the grade's derates.
The budget below closes them. The top's figures are the clock tree stage's
estimate on placement parasitics in run 16 (``8_cts.log``), and the
channel's come from its routed timing view and its own clock check in run
15. The channel's arrivals count 1.10 times into the flat figures, the
grade's late cell derate, which its view leaves out.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ps)
     - Estimate or measured (ps)
   * - top pin to channel pin: the tree's buffers on M7 (in run 16 five
       on stages of two pitches; since run 31 eight on stages of up to
       one and a half pitches, the shared ones on SLVT), and the delay
       buffers that balance the pins
     - 340
     - 266.9 to 275.3 (run 16); 339.5 to 351.2 routed and extracted (run
       32, clock check), over the budget
   * - channel pin to register
     - 215
     - 128.3 to 186.9 (view), 156.3 to 204.1 with the register files
       (check)
   * - routing and extraction against the estimate
     - 45
     - flat timing of run 16
   * - flat insertion
     - 600
     - about 500 (275.3 + 1.10 x 204.1)
   * - spread of the channel pins
     - 20
     - 8.4
   * - spread inside a channel
     - 61
     - 47.8
   * - top register groups against their targets
     - 19
     - -24.1 to +29.7 (27 groups; missed on 9 of them)
   * - flat skew
     - 100
     - about 82

Routed and extracted, the tree of run 18 came out differently. The channel
pins arrive at 302.6 to 322.6 ps at SS, 35 to 50 ps over the estimate, and
the channels' registers follow about 225 ps later on average in flat timing,
where the aim above took 168.9 ps (1.10 times the view's midpoint). The top's
groups came out at 435.2 to 514.6 ps. Flat insertion (372.9 to 577.0 ps) met
its budget, but the flat skew was 204.0 ps. The aim point has to come from the
channel's routed insertion at the top's pin slew, and the groups need a
balance after routing.

Two causes were found and fixed for run 20 (review case S15). The
channel's views had been written from parasitics that the extractor handed
straight to the timer in the same session; read back from a SPEF file, the
same extraction moves the view's register clock from 129.8 to 177.3 ps to
157.5 to 214.8 ps, and its clock-to-output up to 93 ps later. The aim point
is now 204.8 ps (1.10 times the new midpoint). And the clock tree stage now
balances the channel pins and the groups a second time on global routes
of the clock network alone, with the trunk's wide rule in the estimate:
on run 18 the registers' arrivals after detailed routing followed those of
its global routes within 10.5 ps (standard deviation), while the placement
estimate had put the even channels' pins 29 ps away from where the global
routes put them. On the global routes of the hold stage of run 20's
placement, the channel pins arrive at 270.3 to 283.4 ps and the top's
registers at 460.9 to 508.5 ps, against channel registers at about 443 to
519 ps (pin plus 1.10 times the view's 157.5 to 214.8 ps).

Routed and extracted (run 20), the channel pins arrive at 331.5 to 348.3
ps and the top's registers at 516.6 to 570.8 ps (top clock check). Flat
timing puts every register of both levels at 433.2 to 593.5 ps at SS with
the earliest on the early derate (0.95 on cells) and the latest on the late
(1.10): a spread of 160.3 ps, of which the derates' difference alone takes
about 75 ps. That spread is not the skew between two registers: a path's
launch and capture clocks share the tree up to their branch point, and
the derates' difference is timing pessimism that the slack checks carry
for each path. The flat timing script therefore counts the skew as the
spread of register arrivals in one analysis, with each late derate of the
grade's constraints applied to the early arrivals too: 496.8 to 593.5 ps,
96.7 ps (run 20's data, same script). The insertion is the latest arrival
on the late derate, 593.5 ps against 600 ps. The early-to-late spread is
still printed, as information. Without derates the spread is 88.3 ps.

The top's own registers that talk to channels (ingress repeaters, rate
copies, collector stages) are balanced to the channels' mean register
arrival, taken from the channel's timing model, rather than to the
channel's clock pin. Each register group gets a chain of BUFx2 ahead of its
root until it reaches that arrival. The arrival is counted from the latest
channel pin, not from the group's own channel's pin: the pins are balanced
with whole BUFx4 delay buffers and stay up to one of them apart (run 23,
routed: even channels 348.1 to 349.0 ps, odd channels 331.6 to 332.7 ps).
Groups that followed an odd channel's pin held flat timing's earliest
registers (channel 5's rate copy, 491.8 ps) against channel 2's latest
(594.2 ps), 102.4 ps of skew. A group beside an odd channel is now clocked
up to that spread after its channel, which its paths from the channel take
out of their hold margin (the hold stage repairs it at FF) and its paths
into the channel out of their setup margin. The output register is aimed 15 ps
early, because its chains came out late by about that much and ``res_data``
missed setup by 67 ps against the port mean in run 13. The port budgets
count from the mean clock arrival at the port registers, which must all lie
within 47 ps of it.

The static drop limit of 2.5% per rail is shared as 1.0% inside a channel
and 1.5% at the top, since the drops of the two levels add. In the channel the
macro halos take M5 straps out of the pockets between the banks, so the core
M5 straps are 2.7 um apart; at 5.4 um a pocket kept one strap a rail and the
channel dropped 1.58% (run 09). Each SRAM is
counted at 3 mW (192 mW for 64), and the grade set-up script removes the
macro's own Liberty power so that it is not counted twice.

The top feeds about 287 mW, nearly all of it the channels', from bumps on
M9. We assume bump sites on a 40 um grid from (7.5, 30) um, VDD and VSS in a
checkerboard; the integration notes repeat this. The first top grid (M7
straps every 10.8 um, 1.6 um M8 and M9 straps every 20 and 40 um) dropped
6.9% and 8.1% (run 11): at 0.4 ohm per square a 1.6 um strap has 0.25 ohm
per micron, and each bump carries 5 to 10 mA. The grid now uses the widest
straps the kit allows on M8 and M9 (2 um, with the 1 um spacing of wide
metal), M8 pairs every 6 um and M9 pairs every 6.667 um, six to a bump
pitch, so that a VDD and a VSS strap pass 1.5 um either side of every site.
M7 pairs run every 10.8 um, and one of them sits over each channel's
vertical centre line, where the drop analysis joins the channel's M6 supply
pins to the grid. At 5.4 um (run 13) the pairs took half of M7's tracks over
the channels, which the signals and the clock trunk need.

Below M7 the top's M5 and M6 straps and their vias to the cell rails stop
0.54 um short of each channel. At the channels' placement halo of 1.08 um
they stopped exactly on the rail of the first row beside a channel, which
then had no via and drew its current along M1 and M2 from the columns. That
row above channel 0 held the top's worst drop in run 13 (1.85% on VDD at a
north band clock buffer).

Resets
------

``core_rst_n`` alone resets the core side: the channels clear their banks,
counters and dwell state, and then reload their settings from the applied
set through the handshake. ``HRESETn`` alone resets the register file's
staging registers and, unless an apply is in flight, the applied set. The
core keeps running with the settings it has. The interface specification
gives the exact rules, including what happens to transfers during a core
reset.

Channel enable ECO
------------------

The channel enable of the interface specification ("Zander-HIST interface",
section "Channel enable") goes into the released top as an ECO. The
channel, its views, the floorplan and the clock tree stay as they are. We
add 24 flops and their logic to the top's netlist, place them in free sites
and route them into the routed database.

On ``HCLK``, ENABLE is an 8-bit staging register (``u_ahb_regs.enable_staging``)
behind its own clock gate, which opens on a write to byte address 0x010
(word 0x004) or on ``HRESETn``. Its write and read decode the registered
data-phase address, as the other registers do. The eight applied enables
(``u_ahb_regs.enable_applied``) have one more clock gate, which takes the
applied set's gate enable (the existing net ``applied_enable``), so they are
loaded and reset with the rest of the applied set. The new registers are
named ``enable_*`` so that they cannot be mistaken for that net. They cross
into ``core_clk`` as held data under the same 943 ps limit, and the ECO's
sign-off configuration gives them a crossing entry of their own
(``u_ahb_regs.enable_applied*``), since the applied set's entry names
``applied_value`` only. A read of 0x010 adds one AND-OR term to each of
bits 7:0 of the read data. The ID changes from 0x5A48_0804 to 0x5A48_0814,
which adds a term for the ID word to bit 4 of the read data.

On ``core_clk``, each collector stage gets an active enable flop
(``u_collector.gen_stage[c].enable_active``), set by the stage's own reset
copy and loaded from its applied bit while ``rate_load`` is high, which is
the edge on which the rate copies load. The stage reset copies and
``logic_rst_n``, which holds ``rate_load`` low, are registered on the same
edge, so every stage is out of reset before the reload's copy edge. An AND of
``rec_valid[c]`` with that flop replaces ``rec_valid[c]`` in the stage's
collision term, its valid input and its data select. The collision flag
keeps ``rec_valid[c]`` as its clear, because a disabled record must still
clear it.

Each active enable flop and its gates are placed beside their collector
stage in the east column, in that stage's slice. The applied enables and
their gate go in the north band at its east end, above the column, and the
staging flops, the decode and the read terms beside the register file. The top is 7.8% utilized (run 22), so both areas
have free sites and no existing cell has to move.

The estimate counts the cells that an ECO adds to the routed netlist, gate
by gate from the structure above. Resynthesis could merge some of them into
existing gates, but the ECO does not resynthesize.

.. list-table::
   :header-rows: 1

   * - Group
     - Place
     - Flops
     - Other cells
     - Derivation
   * - Staging enable
     - North band
     - 8 (``HCLK``)
     - 15
     - One clock gate. Eight OR2 put the reset value 1 on the data inputs,
       as for the seed's set bits. Four cells decode word address 0x004
       from ten address bits, and an AND2 and an OR2 form the gate enable
       with ``write_commit`` and ``HRESETn``
   * - Applied enable
     - North band
     - 8 (``HCLK``)
     - 9
     - One clock gate, and one OR2 each for the reset value 1
   * - Read term
     - North band
     - 0
     - 10
     - One AND-OR for each of bits 7:0 on the data input of ``HRDATA``, one
       select of the read state and word 0x004, and an AND3 of the read
       state, the synthesized decode of address bits 11:3 and address bit 2
       low, which selects the ID word for bit 4. Bit 4's AND-OR becomes an
       AO211 for it
   * - Active enable
     - East column
     - 8 (``core_clk``)
     - 24
     - Per stage an AOI22 for the load, an inverter of ``rate_load`` and a
       NAND2 with the stage reset for the set
   * - Take gate
     - East column
     - 0
     - 8
     - One AND2 per stage
   * - Repeaters
     - North band and east column
     - 0
     - 36
     - One per channel pitch (80 um) of wire, the spacing that the scan
       inputs were given in the west column. The applied enable of channel c
       runs about 48 + 80c um to its stage (28 repeaters for the eight),
       and the ``rate_load`` branch about 690 um to stage 7 (8 repeaters)
   * - Total
     -
     - 24
     - 102
     - 126 cells

A synthesis of the patched RTL with Yosys, the top without its channels,
has 24 more flops and 2 more clock gates than the released RTL, as counted
above. Its logic does not check the gate count, because resynthesis remaps
the whole top. The generic gate count fell by 17, and an ASAP7 mapping grew
by 132 cells while its AND2 and AND3 counts moved by hundreds. The new logic
alone, mapped with the nets that it taps as inputs, comes to 69 gates. That
is the 64 above, with five inverters for the polarities of the address,
read state, reset and commit nets that the netlist already has, and an OR2
in place of the AO211. We keep the count of 64.

The ECO's targets follow from the estimate. The repeaters are the uncertain
part, because their number depends on the routes the ECO finds.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Derivation
   * - ``cells_added``
     - 126
     - 24 flops, 64 gates, 2 clock gates and 36 repeaters, as above
   * - ``cells_removed``
     - 0
     - No existing cell is removed or changed. The take gate is inserted in
       front of existing pins, and the decode and read terms sit beside the
       existing logic. The ID constant is folded into the read logic of its
       set bits, so its new bit 4 replaces no tie cell. The synthesized top
       has one tie cell, which drives ``scan_out[9:8]``.
   * - ``cells_moved``
     - 0
     - Free sites beside every new cell. Moving an existing cell would
       disturb the routed clock tree and its balance, which run 25 closed.
   * - ``nets_rerouted``
     - 85
     - Existing nets whose pins change: ``rec_valid[c]`` (8), the stage
       reset copies (8), the ``core_clk`` leaf nets at the stages (8),
       ``rate_load`` (1), the ``HCLK`` leaf net of the two new gates and the
       applied set's gate enable (2), the inverted ``HRESETn``,
       ``write_commit`` and the read state (3), ``HWDATA[7:0]`` (8), the
       address bits into the decode (10), the decode of address bits 11:3
       for the ID (1), the data inputs of ``HRDATA[7:0]`` (8), the scan hops
       of chains 8 and 9 that the new flops split (24) and the ``scan_en``
       leaf nets of the new flops and gates (4)

The ECO stage (``flow/zander_hist/enable_eco.tcl`` with
``flow/zander_hist/enable_netlist.tcl``) builds a different mix to the same
total. The top's scan flops have only an inverted output, so each take gate
is an inverter of ``rec_valid[c]`` and a NOR2 with the active enable's
inverted output, and each read term a NOR2 into an OR2 on the ``HRDATA``
data. Both read selects also need ``data_block`` low, because a channel
block read has priority in the register read and the equivalence check
compares every state of the address registers. Four staging bits (0, 5, 6
and 7) take the data of the seed's set bits, which load the same
``HWDATA[k]`` or 1. ``rate_load`` runs down the column on one inverter a
stage, whose input and output give the stage's load mux both levels.
Each stage's active enable and gates sit at the centroid of
``rec_valid[c]``'s loads, up to 90 um south of the stage's valid flop. By
group: 24 flops, 2 clock gates, 8 decode and select cells, 5 for the
staging gate's enable and data, 16 read terms, 8 applied data gates, 16
load-mux gates, 16 take gates with their inverters, 8 ``rate_load``
inverters and 23 repeaters (19 on the applied feeds, 2 on the gate
enable, 1 on the ``rate_load`` feed and 1 on ``HRESETn``), 126 cells in
all, as run 28 built them. The stage has since gained hold delay buffers
on the scan hops and the deep ``HWDATA`` and reset taps, a buffer on the
``rate_load`` tap and a repeater beside each applied flop, 138 cells on
global routes. The goals above are not yet derived again for that mix,
so ``cells_added`` would fail at 138. The new flops join chains 8 and 9 ahead of an
existing flop beside them (stage 1's shares stage 0's place), so 10 scan
hops change instead of 24.

The new flops are plain flops with synchronous resets, like the rest of
the top, and become ``SDFH`` flops in the scan swap. Both new clock gates
take ``scan_en`` on their test enable, as every other gate does, so the
flops behind them shift. They join the top's own chains, so only chains 8
and 9 grow. The
longest chain is still chain 7 with 4,128 flops, so the shift time of a
load does not change.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops before
     - Added
     - Flops after
   * - 8
     - ``core_clk``
     - 1,983
     - 8 active enables
     - 1,991
   * - 9
     - ``HCLK``
     - 1,401
     - 8 staging and 8 applied enables
     - 1,417

Three paths are new. ``rate_load`` must reach channel 7's stage in one
cycle, about 690 um from the north band. Its branch to the west column's
rate copies already closes in one cycle over a similar distance. It cannot
be given a register stage, because the enable would then change one edge
after the rates, which the interface specification does not allow. If it
misses, the branch is sized up or moved to upper layers instead. The take
gate adds one AND2 between ``rec_valid[c]`` and the stage's data select,
beside the channel's east pins. The applied enables cross under the 943 ps
limit over up to 610 um, as the applied settings already do down the west
column. Hold on the three paths must be repaired at FF, as in the hold
stage.
