Zander-HIST integration notes
=============================

Zander-HIST goes on the logic die as one hard block, ``zander_hist``, of
183.708 x 665.820 um. Inside it eight copies of the hardened channel
``hist_channel`` (143.694 x 68.310 um each) are stacked from north
(channel 0) to south (channel 7), with a north band for the AHB-Lite
register file and the clock and reset entry, a west column for the
timestamp ingress and an east column for the result collector. The die sees
only the top's outline and pins. The channel's views are handed over as
well, for flat timing and for anyone who has to look inside.

The block runs on two asynchronous clocks, ``core_clk`` at 1.06 GHz
(0.943 ns) and ``HCLK`` at 400 MHz (2.5 ns), and on one supply pair, VDD
and VSS. Port behaviour, registers and reset rules are given in the
interface specification ("Zander-HIST interface"), and the reasons behind
the floorplan, clocking and budgets in the plan ("Zander-HIST plan").

Outline
-------

The outline is fixed by the RTL freeze and does not move in a rebuild.

.. list-table::
   :header-rows: 1

   * - Cell
     - Size (um)
     - Area (um2)
     - Placed
   * - ``zander_hist``
     - 183.708 x 665.820
     - 122,316
     - once, by the die
   * - ``hist_channel``
     - 143.694 x 68.310
     - 9,816
     - eight times inside ``zander_hist``, all R0

The top's core is inset 1.08 um from its outline on every side. The
channels sit at x = 17.280 um, and channel c at y = 565.920 - 79.920c um,
so the plain channels between them are 11.61 um tall. These positions come
from the top's floorplan script and were read back from the routed top of
run 13.

Pins
----

All pins sit on the outline. Horizontal pins on the west and east edges are
on M4, vertical pins on the north and south edges on M5. The positions
below were read from the abstract that ``make views`` wrote from the routed
top of run 13. They follow from the floorplan script and the pin placer, so
the LEF of the release is the one to place against.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span along the edge (um)
   * - North
     - ``core_clk``, ``core_rst_n``, ``HCLK``, ``HRESETn``, ``HSEL``,
       ``HWRITE``, ``HREADY``, ``HADDR[11:0]``, ``HTRANS[1:0]``,
       ``HSIZE[2:0]``, ``HWDATA[31:0]``, ``HRDATA[31:0]``, ``HREADYOUT``,
       ``HRESP``
     - M5
     - x = 88.7 to 182.9
   * - West
     - ``ts_valid``, ``ts_shot``, ``ts_dwell``, ``ts_seq``, ``ts_data``
       (one 16-bit lane per channel); ``scan_in[7:0]``
     - M4
     - y = 71.3 to 569.4, lane c level with channel c; ``scan_in[j]`` at
       y = 570.1 to 631.0, level with channel 0's own ``scan_in[j]`` pin
       (run 17's floorplan log)
   * - East
     - ``res_valid``, ``res_data[63:0]``
     - M4
     - y = 329.2 to 335.3, the middle of the edge
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[9:8]``, ``scan_out[9:0]``
     - M5
     - x = 31.9 to 91.9

The lanes enter level with their channels, so the 128 ingress wires never
run along the block. The table gives each lane's pins and its channel.

.. list-table::
   :header-rows: 1

   * - Lane c
     - Channel c spans y (um)
     - Lane pins at y (um)
   * - 0
     - 565.92 to 634.23
     - 568.0 to 569.4
   * - 1
     - 486.00 to 554.31
     - 488.0 to 489.5
   * - 2
     - 406.08 to 474.39
     - 408.2 to 409.6
   * - 3
     - 326.16 to 394.47
     - 332.2 to 333.7
   * - 4
     - 246.24 to 314.55
     - 311.1 to 312.5
   * - 5
     - 166.32 to 234.63
     - 231.1 to 232.6
   * - 6
     - 86.40 to 154.71
     - 151.3 to 152.7
   * - 7
     - 6.48 to 74.79
     - 71.3 to 72.7

Lane c carries ``ts_valid[c]``, ``ts_shot[c]``, ``ts_dwell[c]``,
``ts_seq[3c+2:3c]`` and ``ts_data[10c+9:10c]``.

Clocks
------

``core_clk`` enters at the middle of the north edge (x = 91.872 um, M5).
From a root buffer under the pin an M7 spine runs down to the middle of the
block, and a balanced tree along the stack reaches each channel's clock pin
and the top's own registers beside it. ``HCLK`` enters on the north edge at x = 92.496 um (M5) and has a short
tree of its own in the north band.

The die delivers each clock to its pin and nothing more. The block's own
tree takes the insertion in the table below, from the pin to the mean
arrival at the block's registers, so the die should launch into and capture
from the block with its own registers balanced to the pin arrival plus that
insertion. The clock driver at the pin must keep the transition within
50 ps, the grade's limit on every clock path.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the top's port registers (ps)
     - Largest distance of a port register from that mean (ps)
   * - ``core_clk``
     - SS
     - 501.7
     - 14.4
   * - ``core_clk``
     - TT
     - 395.4
     - 13.4
   * - ``core_clk``
     - FF
     - 332.6
     - 12.7
   * - ``HCLK``
     - SS
     - 203.3
     - 31.9
   * - ``HCLK``
     - TT
     - 149.7
     - 23.1
   * - ``HCLK``
     - FF
     - 119.3
     - 18.3

These are the sign-off run's figures for run 27 (release 1.2, ``clocks``
check, ``func`` mode; 194 ``core_clk`` and 1,393 ``HCLK`` port registers,
none over the 47.15 ps and 125 ps that the grade allows). Over every
register of both levels, flat timing of run 27 gives a ``core_clk``
latency of 500.7 to 594.2 ps at SS in one analysis (skew 93.5 ps, with
each late derate applied to the early arrivals too; 436.6 to 594.2 ps
from the early to the late derate) and 330.2 to 390.2 ps at FF. In run 27
the channel clock pins take the clock 331.6 to 349.0 ps after
``core_clk`` and the top's own registers 524.7 to 571.8 ps (top clock
check, SS); inside a channel the tree takes 199.7 to 257.5 ps more
(channel clock check, runs 22 and 27; the channel is unchanged). The die sees only
the port registers' arrival, which the table gives.

The Liberty views of the block are written with propagated clocks, so
their arcs already hold this insertion. A die-level timing run on them
needs no clock latency of its own for the block.

Port budgets
------------

Every port delay in the block's constraints (``constraints/zander_hist.sdc``
for ``func``, ``constraints/zander_hist_shift.sdc`` for ``shift``) counts
from the mean clock arrival at the block's registers, not from the clock
pin. The sign-off computes that mean at each corner and names a register
clock pin that sits at it as ``-reference_pin`` in its effective SDCs. An
input budget of 425 ps on ``ts_data`` therefore means that the die's
launching register, its clock-to-output and its wire may use up to 425 ps
after the block's registers see the edge, and must not change the data
before them. With the die's launching register balanced to the block's mean
arrival, the whole 425 ps is the die's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Max (ps)
     - Min (ps)
   * - ``ts_*``
     - ``core_clk``
     - in
     - 425
     - 0
   * - ``res_*``
     - ``core_clk``
     - out
     - 375
     - 0
   * - ``HRESETn``, ``HSEL``, ``HWRITE``, ``HREADY``, ``HADDR``,
       ``HTRANS``, ``HSIZE``, ``HWDATA``
     - ``HCLK``
     - in
     - 1100
     - 0
   * - ``HRDATA``, ``HREADYOUT``, ``HRESP``
     - ``HCLK``
     - out
     - 1100
     - 0
   * - ``scan_in[8:0]``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - in
     - 283
     - 0
   * - ``scan_out[8:0]``
     - ``core_clk``
     - out
     - 283
     - 0
   * - ``scan_in[9]``, ``scan_en``
     - ``HCLK``
     - in
     - 750
     - 0
   * - ``scan_out[9]``
     - ``HCLK``
     - out
     - 750
     - 0

``scan_en`` reaches registers and clock gates of both domains, so it is
timed against both clocks. ``core_rst_n`` is asynchronous. It is bounded
to 943 ps by a maximum delay and has no hold check. In the ``shift`` mode
both clocks run at 10 ns, and every port of a domain has 3000 ps max and
0 ps min against its clock.

The budgets assume a BUFx4_ASAP7_75t_L driving every input and 10 fF on
every output, with at most 100 ps of transition on data and 50 ps on
clocks.

Resets
------

Both resets are active low. ``core_rst_n`` is asynchronous and resets the
core side (channels, ingress, collector, core side of the register file).
``HRESETn`` is synchronous to ``HCLK`` and resets the register file's
staging registers and, unless an apply is in flight, the applied set.

Inside the block ``core_rst_n`` passes a two-stage ``core_clk``
synchroniser and a 16-cycle stretch, and leaves as registered copies beside
each channel and each collector stage. A channel's ``rst_n`` is one of these
copies and is synchronous to its ``core_clk``. The die therefore needs no
synchroniser for ``core_rst_n``, but must deliver ``HRESETn`` already
synchronous to ``HCLK``.

At power-up the die asserts both resets together and releases them as
follows.

.. list-table::
   :header-rows: 1

   * - Step
     - What the die does
     - What the block does
   * - 1
     - Runs both clocks and holds ``core_rst_n`` and ``HRESETn`` low for at
       least 16 ``core_clk`` and 8 ``HCLK`` cycles
     - Enters reset at most 4 ``core_clk`` cycles after ``core_rst_n``
       falls, clears its counters and drops every beat
   * - 2
     - Releases ``HRESETn``
     - The register file takes transfers from the next ``HCLK`` edge
   * - 3
     - Releases ``core_rst_n``, with ``HCLK`` running and ``HRESETn``
       high
     - Leaves reset at most 4 cycles after the release, or 16 cycles after
       entering it, whichever is later, then clears every bank (128 cycles)
       and reloads its settings from the applied set
   * - 4
     - Waits for ready (STATUS bit 2), at most 400 ``core_clk`` cycles after
       ``core_rst_n`` rises
     - Drops beats until ready, then starts the first dwell at the next
       dwell end

After power-up either reset may be used alone. ``core_rst_n`` must then be
low for at least 8 ``core_clk`` cycles. ``HCLK`` may be stopped, except
through a core reset while a handshake is in progress (STATUS bit 0),
because the register file ends a handshake only once it has seen the
core's reset. If ``HCLK`` was stopped during a core reset, the 400 cycles
to ready count from when it runs again. With ``test_mode`` high,
``core_rst_n`` bypasses the synchroniser and reaches the core registers
directly, which the tester uses in the ``shift`` mode.

Scan
----

The block has ten scan chains, entered at ``scan_in[j]`` and left at
``scan_out[j]``. The channel chains 0 to 7 enter on the west edge level
with channel 0's scan pins, where they start; chains 8 and 9 enter on
the south edge, and every chain leaves there. Chains 0 to 7 run through chain j of
channels 0 to 7 in turn, starting with channel 0 at the north. Chain 8 runs
through the top's own ``core_clk`` registers and chain 9 through its
``HCLK`` registers, so no chain mixes the two clocks. The lengths below
were counted by the project's scan shift check through all ten chains on
the routed tops of runs 13 and 18.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Passes through
     - Flops
   * - 0 to 6
     - ``core_clk``
     - chain j of every channel, 515 flops each
     - 4,120 each
   * - 7
     - ``core_clk``
     - chain 7 of every channel, 516 flops each
     - 4,128
   * - 8
     - ``core_clk``
     - the top's ``core_clk`` registers
     - 1,983
   * - 9
     - ``HCLK``
     - the top's ``HCLK`` registers
     - 1,401

The tester shifts with both clocks at 100 MHz and both ``scan_en`` and
``test_mode`` at 1, which is the ``shift`` mode of the constraints. The
longest chain takes 4,128 shift cycles a load, 41.3 us at 100 MHz.
``scan_en`` also enables every clock gate. The scan flops have an inverting
output, so a chain inverts between ``scan_in`` and ``scan_out`` according to
the number of flops it passes. In ``func`` both ``scan_en`` and
``test_mode`` must be held at 0.

Sign-off holds ``scan_en`` and ``test_mode`` by case analysis in both
modes, so it times neither as it switches. The project's scan enable check
(``make scan-enable-timing``) times both flat across the top and the eight
channel copies at SS, with the grade, from the port to every pin they
reach, with each clock at 100 MHz. The tester must have each port settled
at least this long before the capture edge at the clock port, and keep it
until the edge:

.. list-table::
   :header-rows: 1

   * - Port
     - Pins reached
     - Settling before the capture edge
     - Worst pin
   * - ``scan_en``
     - 36,352 scan flop SE pins and 121 clock gate SE pins, every one in
       the design
     - 2,335.8 ps
     - ``u_ahb_regs.HRDATA[23]$_SDFFCE_PP0P_/SE`` on ``HCLK``
   * - ``test_mode``
     - the 17 reset registers of ``u_reset_sync``
     - 679.5 ps
     - ``u_reset_sync.channel_rst_n[7]$_DFF_P_/D`` on ``core_clk``

The report's line for ``scan_en`` reads "worst: arrival 2444.6 + setup
50.1 - clock arrival 158.9 = 2335.8 ps", and for ``test_mode`` "worst:
arrival 1106.1 + setup 21.0 - clock arrival 447.6 = 679.5 ps" (run 27).
The worst clock gate wants 2,130.8 ps. ``scan_en`` runs through a repeater
chain of about 55 buffers down the block, which sets most of it. Both fit
well inside the 10 ns cycle of the ``shift`` mode. No capture at the
functional clock was timed.

Power
-----

The block has one always-on domain with VDD and VSS. The top's grid runs
from the cells' M1 and M2 rails up to the block's supply pins on M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - 0.12
     - 5.4
     - straps
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 10.8
     - strap pairs, one pair over each channel's vertical centre line
   * - M8
     - 2.0
     - 6.0
     - strap pairs, 1 um apart
   * - M9
     - 2.0
     - 6.667
     - strap pairs, 1 um apart, six to a bump pitch, the block's supply
       pins

Inside a channel the M5 straps are 2.7 um apart and the M6 straps, which
are the channel's supply pins, 5.4 um apart. The top joins those pins to
its M7 pairs through a grid of vias over each channel.

The drop analysis assumes bump sites on a 40 um grid from (7.5, 30) um in
the block's coordinates, with VDD and VSS in a checkerboard. That gives
five columns of sixteen sites over the block, 40 for each rail. Under each
site column the VDD strap lies 1.5 um west and the VSS strap 1.5 um east of
the site, both under a 16 um pad. The sign-off feeds each site at three
points on its rail's M9 strap, 7 um apart. These sites are an assumption of
ours, and the die's bump map must match it. A different map needs the sign-off
configuration's sources regenerated (``scripts/bump_sites.py``) and the
drop analysed again.

The static drop limit is 2.5% per rail from the bumps to any cell. The plan
gives 1.0% of it to the inside of a channel and 1.5% to the top, and the
die keeps what the two levels leave.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at TT (mW)
     - VDD current (mA)
     - Static drop, VDD / VSS (%)
     - Share (%)
   * - ``hist_channel``, each
     - 35.35 (runs 22 to 27)
     - 50.5
     - 0.644 / 0.373 (runs 22 to 27)
     - 1.0
   * - ``zander_hist``, channels included
     - 287.3 (runs 22 to 27)
     - 410
     - 1.132 / 1.111 (runs 22 and 25), 1.13 on VDD in run 27
     - 1.5
   * - Left for the die
     - 
     - 
     - 0.72 / 1.02
     - 2.5 minus both levels

The drops are the sign-off runs' worst figures. The top's lie at channel
supply pins, so the sum of the two levels' worst figures is an upper bound.
The project's drop-share check, which feeds the channel at its own pins and
reads the top's drop at the channel pins, gives 1.050% on VDD and 0.769% on
VSS summed (runs 22 to 27).

Power is taken on the bench's workload run at TT, the register file
counted at 3 mW a macro.

Routing layers and keep-outs
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Clock
     - Power
   * - ``hist_channel``
     - M2 to M6
     - M5 and M6
     - M1, M2, M5, M6 (pins on M6)
   * - ``zander_hist``
     - M2 to M7
     - M6 and M7
     - M1, M2, M5 to M9 (pins on M9)

M8 and M9 carry only power. The abstract obstructs every layer from M1 to
M9 over the whole outline, so the die routes nothing across the block and
reaches its pins from outside on M4 and M5. Inside the block the channels
keep a halo of 1.08 um. The block asks for no keep-out beyond its outline,
and the die's own rules set the spacing to its neighbours.

Views
-----

``make views`` writes the hand-off into ``build/views`` from the routed
databases of both levels and the sign-off runs that judged them
(``build/signoff/hist_channel`` and ``build/signoff/zander_hist``). It
stops when a database is not the one that its run judged, or when the top's
GDS holds another channel than the one handed over. A provisional package
(``VIEWS_PROVISIONAL=1``) is written all the same and marks those files as
not judged. ``MANIFEST.tsv`` lists every file with its level, corner or
mode, source, sign-off run and verdict, the commit of the checkout
(``git describe``), whether its database was judged, what checks it, and
its SHA-256.

.. list-table::
   :header-rows: 1

   * - View
     - Files for each level
     - Corners or modes
     - Checked by
   * - GDS
     - ``hist_channel.gds``, ``zander_hist.gds`` with the channels merged in
     - 
     - Each level's drc and lvs. The top's levels check takes the channel's
       run on the same GDS.
   * - LEF abstract
     - ``LEVEL.lef``
     - 
     - The channel's by the top's macro check, where the top read the same
       file. The top's by nothing.
   * - Liberty timing model
     - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - SS, TT, FF
     - The channel's by the top's timing, which reads them, and by flat
       timing, which compares them with the channel's netlist and SPEF at
       every pin group of the eight copies. The top's by a timing run of
       each view in a one-cell wrapper, against the top's own port slacks.
   * - Netlist with scan
     - ``LEVEL.v``, the flow's final netlist
     - 
     - Nothing in sign-off
   * - Netlist with supply pins
     - ``LEVEL.pg.v``, written by the sign-off from the database that its
       LVS held the GDS to
     - 
     - Nothing directly
   * - SPEF
     - ``hist_channel.spef``, ``zander_hist_ss.spef``,
       ``zander_hist_ff.spef``
     - SS and FF
     - Nothing, since the sign-off extracts its own
   * - SDC
     - ``sdc/LEVEL_MODE_CORNER.sdc``, as the sign-off read them
     - ``func`` and ``shift`` at SS, TT, FF
     - The sign-off's sdc, constrained, exceptions and slack checks
   * - Grade
     - ``grade/grade_setup.py``, ``grade.sdc``,
       ``fakeregfile_128x64.lib``
     - 
     - The Liberty is the file both sign-off runs read

The corners are the kit's SS (0.63 V, 100 C), TT and FF libraries. Each
Liberty view was written in a session with that corner alone loaded, from
the level's ``func`` constraints without the driving cell on the clock and
without case analysis, so the scan arcs are kept.

OpenROAD's model writer sets the constraints' derates aside and takes every
port at zero transition, so its channel view lost the grade on the paths
inside the channel (the setup arcs of ``stat_sel`` were 40 to 49 ps short
at SS). Each level's views are therefore rewritten after the writer from
the level's port slacks with the grade set
(``flow/common/view_arcs.tcl``, ``scripts/view_liberty.py``), each clock
on its own ports:

- Setup and hold arcs are tables over the transition at the clock pin (5,
  25 and 50 ps) and at the data pin (5, 30 and 80 ps), and hold the
  grade's derates of the paths inside the channel.
- Clock-to-output arcs keep the writer's load axis and gain the clock pin's
  transition. At SS and TT they hold the latest arrival with the grade, at
  FF the earliest, each divided by the cell derate that the die applies to
  them (1.10 late, 0.95 early).
- Every rewritten arc carries 3 ps more on its pessimistic side, for the
  tables' interpolation.

The die therefore applies the grade to the channel exactly as to any other
cell, which is what the top's own constraints do: ``grade.sdc`` as it
stands, whose cell-delay derates act on the channel's clock-to-output arcs,
and no ``-cell_check`` derate, because the setup and hold arcs already
hold the grade. A check derate on the channel would count the grade twice,
and taking the cell-delay derate off the channel would lose it on the
clock-to-output arcs. Time setup on the SS view and hold on the FF view.
One table serves both checks of an arc, so the SS view's clock-to-output
arcs are optimistic for hold at SS and the FF view's for setup at FF, by
the figures in the table below.

Flat timing of run 27 compares the two on every register path through
each pin group of the eight channel copies. The table gives, per group,
the range over the copies of the views' slack less flat timing's (a
negative figure means the views are pessimistic).

.. list-table::
   :header-rows: 1

   * - Pin group
     - Pins
     - SS setup (ps)
     - FF hold (ps)
     - SS hold (ps)
     - FF setup (ps)
   * - Ingress
     - ``ts_*``
     - -1.0 to -0.9
     - -3.5 to -3.3
     - -3.0 to -2.9
     - -1.7 to -1.5
   * - Settings
     - ``rate_*``
     - -0.8 to -0.6
     - -3.5 to -3.3
     - -3.0 to -2.2
     - -1.7 to -1.4
   * - Reset
     - ``rst_n``
     - -0.8 to -0.5
     - -3.8 to -3.5
     - -4.1 to -3.3
     - -2.0 to -1.5
   * - Statistics in
     - ``stat_snap``, ``stat_sel``
     - -1.2 to -0.5
     - -3.8 to -3.1
     - -4.0 to -3.0
     - -2.1 to -1.9
   * - Statistics out
     - ``stat_data``
     - -3.9 to -3.5
     - -3.6 to -2.3
     - +14.4 to +15.9
     - +9.0 to +9.9
   * - Records
     - ``rec_*``
     - -3.6 to -1.1
     - -4.7 to -2.0
     - +14.4 to +17.7
     - +9.7 to +11.6
   * - Ready
     - ``ready``
     - -4.0 to -3.7
     - -2.5 to -2.1
     - +18.0 to +18.2
     - +10.2 to +10.6
   * - Scan, copy to copy
     - ``scan_in``, ``scan_out``
     - -5.0 to -3.0
     - -8.3 to -6.7
     - +10.1 to +13.1
     - +10.2 to +11.7

Setup binds at SS and hold at FF, and there the views are pessimistic by
0.5 to 8.3 ps. The two other columns are optimistic on the channel's
outputs, by the spread between the latest and the earliest arrival that
one table per arc cannot hold, and have at least 85 ps of slack in flat
timing. Channel 0's scan inputs and channel 7's scan outputs have no
register path, since their worst paths start or end at the top's scan
ports.

The top's views get the same rewrite, with ``core_clk`` and ``HCLK`` on
their own ports. ``scan_en`` has arcs to both clocks, and ``core_rst_n``
has a setup arc only, taken as a plain ``core_clk`` input, since the
writer ignores its one-period bound. No run reads the top's views, so
``make views`` times each in a one-cell wrapper with the grade and holds
its port slacks to the top's own. In run 29 every check arc, and the
clock-to-output arcs on the side that each view holds, read the top's
slack less the 3 ps guard (8,172 slacks a corner). The other side of the
clock-to-output arcs is optimistic by 7.7 to 21.6 ps for hold at SS and
by 7.0 to 14.3 ps for setup at FF, as on the channel. Release 1.2's own
view files were written before this rewrite and are bare. The rewritten
ones come with the next ``make views``.

We hand over the sign-off's effective SDCs rather than the committed
constraint files, because the committed files source the sign-off command's
own helper to find the mean arrival. The effective files are in ns and name
the register clock pin that stood at the mean at their corner.

On ASAP7 the sign-off's LVS holds the GDS to the routed database and
traces its metal to every pin, with no device extraction and no netlist
comparison. The ``.pg.v`` netlist is the written form of that database.

Some figures in the views are estimates, and the die should treat them so.

- The register file ``fakeregfile_128x64`` has a typical model only. The
  grade gives it 5% more derate each way than the other cells, and that
  margin stands in for its missing corners.
- The kit has one set of extraction rules, so the SS and FF parasitics are
  the same, and the corners differ in their cells only.
- Power and drop come from one workload of the bench at TT.
- The top is timed with the channel's Liberty views, so paths inside the
  channel are outside the top's own slack. The project's flat timing covers
  both levels together and fails where the views are optimistic at SS
  setup or FF hold on any pin group of any copy.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Top sign-off
     - None open. Run 27 (release 1.2, commit ``108a7fb``) is SIGNOFF
       PASS at both levels (top 29 checks passed, channel 28), in
       ``make signoff`` and in each level's ``--release`` run: setup +15.0
       ps at SS and hold +3.6 ps at FF in the top's sign-off, +15.0 ps and
       +5.1 ps in flat timing; no pin over 100 ps; no routing marker, no
       DRC on the windows drawn. The top's DRC has had all eight further
       seeds, clean (runs 27, 28 and 30).
   * - Top clock check
     - PASS (run 27): trunk share on M6-M7 91.2%, clock transition 41.9
       ps at the sinks and clock gates; the sign-off ``clocks`` check
       passed at every corner.
   * - Clock path transitions
     - Release 1.2 is over the grade's 50 ps on clock paths, which the
       sign-off ``electrical`` check does not apply: channel bank clock
       buffers up to 53.08 ps at SS, the top's far spur delay buffers up
       to 86.34 ps at SS and its trunk buffers' inputs up to 79.00 ps at
       FF (README, Known weaknesses). Run 31 rebuilt both levels with the
       fix (worst 48.70 ps at SS, ``make clock-path-slew``); that build
       is not a release, and its clock insertion and port timing differ
       from the table above.
   * - Views
     - ``make views`` on run 27's databases: see doc/release.rst, section
       Release 1.2. The channel's Liberty views are judged against flat
       timing (table above). Release 1.2's top Liberty views are bare.
       The rewrite with the grade (run 29) comes with the next ``make
       views``. Nothing reads the top's LEF.
   * - Bump sites
     - Assumed, not yet confirmed by the die's bump map.
