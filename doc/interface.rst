Zander-HIST interface
=====================

Zander-HIST is the histogram engine of an eight-channel SPAD lidar receiver.
Each channel takes one coarse timestamp per ``core_clk`` cycle, adds it to
``H`` range-rate hypotheses at once, and at the end of each dwell sends one
64-bit record with the best three-bin window of the best hypothesis.
This document gives everything that can be seen at the ports and registers
of the top (``zander_hist``) and of the hardened channel (``hist_channel``).
``H`` is the parameter ``HYPOTHESES`` of ``hist_channel`` and is 4 in this
design.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``core_clk``
     - Core clock, 1.06 GHz (period 0.943 ns). Everything on ``ts_*``,
       ``res_*`` and inside the channels runs on it.
   * - ``HCLK``
     - AHB-Lite clock, 400 MHz, asynchronous to ``core_clk``. It may be
       stopped, except through a core reset while a handshake is in
       progress (STATUS bit 0), because the ``HCLK`` side ends a handshake
       only once it has seen the core's reset.
   * - ``core_rst_n``
     - Core reset, active low, asynchronous. It is synchronised inside the
       block by two ``core_clk`` stages. It must be held low for at least
       8 ``core_clk`` cycles.
   * - ``HRESETn``
     - AHB reset, active low, synchronous to ``HCLK``. The ``HCLK`` logic
       uses it directly, so the first transfer after it is taken.

At power-up both resets must be asserted together for at least 8 ``HCLK``
cycles and 16 ``core_clk`` cycles. After that each reset may be used alone.

**core_rst_n alone.** The core logic enters reset at most 4 ``core_clk``
cycles after ``core_rst_n`` falls. It stays in reset for at least 16 cycles,
however short the pulse, and leaves it at most 4 cycles after ``core_rst_n``
rises or 16 cycles after it entered, whichever is later. The 16-cycle
stretch lets a request that was on its way into the core during the reset
die out before the core listens again. In reset every beat on ``ts_*`` is dropped without being counted,
``res_valid`` is low, and every counter is cleared. After reset each channel
clears both banks of every hypothesis (128 cycles) and then waits for the
reload of its settings from the applied set (see `Apply handshake`_). The
block is *ready* when every channel holds its settings. It is ready at most
400 ``core_clk`` cycles after ``core_rst_n`` rises, provided ``HCLK`` runs
and ``HRESETn`` is high. If ``HCLK`` was stopped during a core reset, the
400 cycles count from when it runs again. Until it is ready, beats are dropped without being
counted. The first dwell end that arrives once the block is ready starts the
first dwell. It latches the settings and produces no record. A shot and a hit
on the same beat as that dwell end belong to the new dwell, exactly as on any
other dwell-end beat. The first record therefore covers a whole dwell.

**HRESETn alone.** The staging registers take their reset values. The core
keeps running with the settings it has until the next apply. The applied
set takes its reset values on every ``HCLK`` edge on which ``HRESETn`` is
low and no apply handshake is in flight. A handshake in flight when
``HRESETn`` falls completes, and the core gets the values of that apply. If
``HRESETn`` is still low when it ends, the applied set then takes its reset
values, while the core keeps the applied values until the next apply or
reload. During reset ``HREADYOUT`` is high and
``HRESP`` is OKAY. A transfer that ``HRESETn`` cuts off before it completes
has no effect.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     - north
     - Core clock and reset
   * - ``HCLK``, ``HRESETn``
     - in
     - 1 each
     - north
     - AHB clock and reset
   * - ``HSEL``, ``HWRITE``, ``HREADY``
     - in
     - 1 each
     - north
     - AHB-Lite slave select, write, and ready of the bus
   * - ``HADDR``
     - in
     - 12
     - north
     - Byte address
   * - ``HTRANS``
     - in
     - 2
     - north
     - Transfer type
   * - ``HSIZE``
     - in
     - 3
     - north
     - Transfer size (ignored)
   * - ``HWDATA``
     - in
     - 32
     - north
     - Write data
   * - ``HRDATA``
     - out
     - 32
     - north
     - Read data
   * - ``HREADYOUT``, ``HRESP``
     - out
     - 1 each
     - north
     - Transfer done, error response
   * - ``ts_valid``, ``ts_shot``, ``ts_dwell``
     - in
     - 8 each
     - west
     - Ingress lanes, bit c for channel c
   * - ``ts_seq``
     - in
     - 24
     - west
     - Bits 3c+2:3c for channel c
   * - ``ts_data``
     - in
     - 80
     - west
     - Bits 10c+9:10c for channel c
   * - ``res_valid``
     - out
     - 1
     - east
     - A record is on ``res_data``
   * - ``res_data``
     - out
     - 64
     - east
     - Record
   * - ``scan_in[7:0]``
     - in
     - 8
     - west
     - Level with channel 0's own scan inputs. See `Test ports`_
   * - ``scan_en``, ``test_mode``, ``scan_in[9:8]``, ``scan_out``
     - 
     - 
     - south
     - See `Test ports`_

Lane c's pins lie on the west edge level with channel c.

Timestamp ingress
-----------------

There is one 16-bit lane per channel, sampled on every rising edge of
``core_clk``. There is no backpressure.

.. list-table::
   :header-rows: 1

   * - Top port
     - Channel port
     - Width
     - Description
   * - ``ts_valid[c]``
     - ``ts_valid``
     - 1
     - A hit is on this beat; ``ts_data`` holds its timestamp
   * - ``ts_data[10c+9:10c]``
     - ``ts_data[9:0]``
     - 10
     - Coarse timestamp of the hit, bins 0 to 1023
   * - ``ts_shot[c]``
     - ``ts_shot``
     - 1
     - Shot start marker
   * - ``ts_seq[3c+2:3c]``
     - ``ts_seq[2:0]``
     - 3
     - Low three bits of the emitter's shot index within the dwell, read
       with ``ts_shot``
   * - ``ts_dwell[c]``
     - ``ts_dwell``
     - 1
     - Dwell end marker

A beat can carry a dwell end, a shot start and a hit at once. They act in
this order: the dwell end first, then the shot start, then the hit. A hit on
a dwell-end beat belongs to the new dwell, and a hit on a shot beat belongs
to the new shot.

**Dwells.** A dwell end is *accepted* if it is the first after the block
became ready, or if it comes at least 160 cycles after the previous accepted
dwell end (beats n and m with m - n >= 160). A dwell end less than 160 cycles
after the previous accepted one is an *overrun*. It is ignored, the dwell
goes on, the channel's overrun counter increments, and the record of the
dwell sets its overrun flag. Every accepted dwell end except the first after
reset closes the current dwell and produces one record. The longest dwell
is not limited in cycles. It may hold at most 4096 shots, with indices 0 to
4095 (see below).

**Shots.** The shot index counts from 0 at the first shot of a dwell. The
expected ``ts_seq`` of shot k is k mod 8. A shot whose ``ts_seq`` differs
from the expected value still counts as shot k, and sets the dwell's
sequence error flag and increments the sequence error counter. A shot start
beyond shot index 4095 of one dwell is ignored (the offsets stay those of
shot 4095) and counts as a sequence error.

**Hits.** A hit is *accepted* when it falls inside a dwell after that
dwell's first shot. Each accepted hit increments the channel's accepted-hit
counter. A hit inside a dwell but before the dwell's first shot is an
*orphan*. It is dropped, the orphan counter increments and the record of the
dwell sets its orphan flag. Shots and hits before the first dwell after reset are
dropped without being counted.

Offsets and histograms
----------------------

For shot k of a dwell and hypothesis h (0 to H-1)::

    offset_h = dither_k + floor(rate_h * k / 256)
    bin_h    = ts_data - offset_h

``rate_h`` is a 16-bit two's complement number of 1/256 bins per shot
(-128 to +127.996 bins per shot). The product is formed as a running sum
with no rounding, so ``floor`` acts on the exact product. ``dither_k`` is
the emission offset of shot k, reproduced by a 16-bit LFSR. At every dwell
start the LFSR is loaded with the channel's seed. Shot 0 uses the seed
itself and every later shot advances the LFSR once::

    next = {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]}
    dither_k = s & ((1 << w) - 1)

where ``w`` is the dither width (0 to 6; a programmed 7 acts as 6). A seed
of zero gives a dither of zero on every shot.

An accepted hit updates bin ``bin_h`` of hypothesis h if 0 <= bin_h <= 1023.
Otherwise that hypothesis drops it. Each update increments the bin by
exactly one, saturating at 255, whatever the hit pattern (hits to one bin or
one 8-bin word on consecutive beats included). Each in-range update
increments the hypothesis's update counter, including an update to a bin
already at 255. An update that finds its bin at 255 sets the saturation flag
of the dwell's record. Bins start every dwell at zero.

Settings (``rate_h``, seed, dither width) are latched at each accepted
dwell end from the channel's active settings, and hold for the whole dwell.

Records
-------

For each hypothesis the record process takes the dwell's 1024 bins b[0] to
b[1023] and finds the window start p (0 to 1021) with the largest
``b[p] + b[p+1] + b[p+2]``. The lowest p wins a tie. The total T is the sum
of all 1024 bins, and the background is T minus the window sum. The winning
hypothesis has the largest window sum, the lowest index winning a tie. A
dwell with no counts gives p = 0, hypothesis 0 and zero counts.

.. list-table::
   :header-rows: 1

   * - ``res_data`` bits
     - Field
   * - 63:61
     - Channel number c
   * - 60:58
     - Winning hypothesis
   * - 57:48
     - Window start p
   * - 47:40
     - Count of bin p
   * - 39:32
     - Count of bin p+1
   * - 31:24
     - Count of bin p+2
   * - 23:6
     - Background, T minus the window sum of the winning hypothesis
   * - 5
     - Saturation: an update of this dwell, in any hypothesis, found its bin
       at 255
   * - 4
     - Overrun: a dwell end was ignored during this dwell
   * - 3
     - Sequence error in this dwell
   * - 2
     - Orphan hits were dropped in this dwell
   * - 1
     - Collision: the previous record of this channel was dropped in a
       collision in the collector
   * - 0
     - Rates changed: an apply or reload reached this channel between the
       previous dwell start and this dwell's start. The first record after a
       core reset sets it.

``res_valid`` qualifies ``res_data`` for one cycle. There is no ready signal.

**Latency.** Let the dwell-end beat of channel c be sampled at the ``ts_*``
ports on rising edge n. The record of that dwell is on ``res_*`` in the
cycle sampled at edge n + 146 + c. All eight channels that see a dwell end
on the same edge therefore send their records on eight consecutive cycles,
channel 0 first.

**Collisions.** Records of different channels whose dwell ends were not
sampled on the same edge can fall on the same output cycle (when
n_a + a = n_b + b). The lower channel's record is sent. The other is
dropped, the collision counter of its channel increments, and the next
record of its channel sets the collision flag. Records of a disabled channel
take no part in collisions (see `Channel enable`_).

Hardened channel ports
----------------------

``hist_channel`` has the same ingress lane as the top (table above) and
these ports. Every input is sampled on ``core_clk`` and every output comes
from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - north
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - west
     - Synchronous reset, active low, from the top's reset synchroniser.
       It clears every snapshot register.
   * - ``ts_*``
     - in
     - 16
     - west
     - Ingress lane
   * - ``rate_value``
     - in
     - 16H
     - west
     - Active ``rate_h`` of hypothesis h in bits 16h+15:16h. A dwell-end
       beat sampled on edge m takes this port, ``rate_seed``,
       ``rate_dither`` and ``rate_epoch`` on edge m + 1.
   * - ``rate_seed``
     - in
     - 16
     - west
     - Active LFSR seed
   * - ``rate_dither``
     - in
     - 3
     - west
     - Active dither width
   * - ``rate_epoch``
     - in
     - 1
     - west
     - Toggles on every apply or reload that reaches the channel
   * - ``rate_valid``
     - in
     - 1
     - west
     - The active settings are valid (a reload has completed since reset)
   * - ``rec_valid``
     - out
     - 1
     - east
     - A record is on ``rec_data``
   * - ``rec_data``
     - out
     - 60
     - east
     - The record without channel number and collision flag, in the order
       of ``res_data[60:2]`` then ``res_data[0]``
   * - ``stat_snap``
     - in
     - 1
     - east
     - Copies every counter to its snapshot register on this cycle
   * - ``stat_sel``
     - in
     - 4
     - east
     - Selects a snapshot register
   * - ``stat_data``
     - out
     - 32
     - east
     - Snapshot register selected by ``stat_sel`` on the previous edge, as
       it stood before that edge
   * - ``ready``
     - out
     - 1
     - east
     - Banks are cleared and settings are held. Rises on the edge that
       first samples ``rate_valid`` high with the banks cleared. A dwell end
       sampled on that edge starts the first dwell.
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - west
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - Scan chain outputs

A dwell-end beat sampled at the channel's ``ts_*`` ports on edge m gives
``rec_valid`` in the cycle sampled at edge m + 143. In the top m is n + 1, so
the collector stage of channel c samples the record at edge n + 144 and the
chain and output register turn this into n + 146 + c.

Counters
--------

Every counter is 32 bits wide, wraps, and is cleared by the core reset.
They are read through snapshots (see ``SNAPSHOT``). The core reset also
clears every snapshot register except COLLISIONS, which keeps its last
snapshot until the next SNAPSHOT. The last column gives, for a beat sampled
at the channel's ports on edge m, the first edge on which a sampled
``stat_snap`` includes that beat's count.

.. list-table::
   :header-rows: 1

   * - Index k
     - Name
     - Counts
     - In a snapshot from
   * - 0
     - ACCEPTED
     - Accepted hits
     - m + 3
   * - 1
     - ORPHANS
     - Orphan hits
     - m + 3
   * - 2
     - SEQ_ERRORS
     - Shots with an unexpected ``ts_seq``, and shots beyond 4095
     - m + 3
   * - 3
     - OVERRUNS
     - Ignored dwell ends
     - m + 3
   * - 4
     - RECORDS
     - Records produced by the channel, whether the collector sends them or
       not. A record is counted when it leaves the channel.
     - m + 143
   * - 6
     - COLLISIONS
     - Records of this channel dropped in a collision in the collector (held
       in the top)
     - Counted in the top
   * - 8 + h
     - UPDATES_h
     - In-range updates of hypothesis h
     - m + 6

Other indices read zero.

AHB-Lite registers
------------------

The register file is an AHB-Lite slave with 32-bit registers at word
addresses. ``HSIZE`` is ignored and every access reads or writes the whole
register. ``HADDR[11:0]`` decodes the map below. Unmapped addresses read
zero and ignore writes, with an OKAY response. IDLE and BUSY transfers
complete with OKAY and no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ID
     - RO
     - 0x5A48_0810 + H (0x5A48_0814 in this design). Bits 7:4 give the
       revision of the register map: 1 with ENABLE, from release 1.3, and 0
       in releases 1.0 to 1.2, which read 0x5A48_0804.
   * - 0x004
     - STATUS
     - RO
     - Bit 0 busy (a handshake to the core is in progress), bit 1 core
       reset (the synchronised core reset is asserted), bit 2 ready. The
       bits are synchronised separately, so ready counts only with bit 1
       clear.
   * - 0x008
     - APPLY
     - WO
     - Any write copies the staging registers of every channel to the
       applied set and sends the applied set to the core. Reads zero.
   * - 0x00C
     - SNAPSHOT
     - WO
     - Any write copies every counter of every channel to its snapshot
       register. Reads zero.
   * - 0x010
     - ENABLE
     - RW
     - Staging channel enable, bit c for channel c, in bits 7:0 (see
       `Channel enable`_). Release 1.3 on; earlier releases read zero here.
   * - 0x100 + 0x80 x c + 4h
     - RATE_h
     - RW
     - Staging ``rate_h`` of channel c in bits 15:0, for h < H. For
       H <= h < 6 the address reads zero and ignores writes.
   * - 0x118 + 0x80 x c
     - SEED
     - RW
     - Staging LFSR seed of channel c in bits 15:0
   * - 0x11C + 0x80 x c
     - DITHER
     - RW
     - Staging dither width of channel c in bits 2:0
   * - 0x140 + 0x80 x c + 4k
     - STAT_k
     - RO
     - Snapshot of counter k of channel c (k = 0 to 15)

Reset values: RATE_h 0, SEED 0xACE1, DITHER 0, ENABLE 0xFF. The applied set
has the same reset values. Unused register bits read zero.

**Held transfers.** While a handshake to the core is in progress, every
write (APPLY and SNAPSHOT included) is held with wait states until it ends.
Only STAT_k reads are held. Every other read, of APPLY, SNAPSHOT and
unmapped addresses too, takes exactly one wait state, because the read data
is registered to meet the output budget. A STAT_k read starts its own
handshake and is held until the value returns.

**During a core reset** (STATUS bit 1 set, which follows the core's
stretched internal reset) a handshake in progress is
dropped and every held transfer completes at once. A write to APPLY loads
the applied set and completes with OKAY, and the core takes that set at its
reload. SNAPSHOT writes and STAT_k reads complete with an ERROR response
and no effect. Staging writes and reads work as usual.

Apply handshake
---------------

The applied set is a register copy of every channel's staging registers on
the ``HCLK`` side. An APPLY write loads it. A HRESETn resets it unless an
apply is in flight. Nothing else changes it. The core side copies the
applied set into each channel's active settings with a four-phase handshake
of ``req`` (``HCLK`` side) and ``ack`` (core side), both reset to 0 and each
synchronised by two stages into the other domain:

1. The ``HCLK`` side raises ``req`` with the applied set stable.
2. The core side sees ``req`` high and ``ack`` low, copies the applied set
   into every channel's active settings on one cycle, toggles each
   channel's ``rate_epoch``, and raises ``ack``.
3. The ``HCLK`` side sees ``ack`` high and lowers ``req``.
4. The core side sees ``req`` low and lowers ``ack``. The handshake ends
   when the ``HCLK`` side sees ``ack`` low.

The applied set only changes while ``req`` and the synchronised ``ack`` are
both low, or while the synchronised core reset is asserted, or under
``HRESETn`` while a SNAPSHOT or STAT_k handshake runs, which never reads it. ``HRESETn`` lowers ``req`` only when the synchronised ``ack`` is
high or the synchronised core reset is asserted. The ``HCLK`` side
synchronises the core's stretched internal reset, not the pin, so a handshake that has
begun always ends with one copy, provided ``HCLK`` runs through the core
reset. After its reset the core side ignores
``req`` until it has seen it low. It then raises a reload request, which the
``HCLK`` side answers with a handshake of the applied set as it stands. If
no APPLY has been written since an ``HRESETn`` that met no apply or reload
in flight, that is the reset values. SNAPSHOT and STAT_k reads use the same handshake with a command
and address that are also stable while it runs.

Channel enable
--------------

A channel whose laser or detector has failed can be taken out of service
with ENABLE, which release 1.3 adds to the top as an ECO. Its records then stop at the collector. They are not sent, and
they leave their output cycles to the other channels. The channel itself
runs and counts as before, and the enable never reaches the hardened
channel. In normal operation every channel is enabled.

The enable is a channel setting like the rates. Bit c of ENABLE is the
staging enable of channel c, the applied set holds an applied enable for
every channel, and each apply or reload copies it into the channel's active
enable on the same edge as the rates. We call that edge the copy edge. The
active enable of channel c sits at the collector stage of channel c.

.. list-table::
   :header-rows: 1

   * - Copy
     - Clock
     - Reset value
     - Changes
   * - Staging, ENABLE bits 7:0
     - ``HCLK``
     - 0xFF on ``HRESETn``
     - On a write to ENABLE
   * - Applied
     - ``HCLK``
     - 0xFF on ``HRESETn``, unless an apply or reload is in flight
     - On an APPLY write
   * - Active, one bit at each collector stage
     - ``core_clk``
     - 1 from the core reset until the reload
     - On the copy edge of every apply and reload

**Where it acts.** The collector stage of channel c samples the record of a
dwell-end beat sampled at edge n on edge n + 144 (see `Hardened channel
ports`_). If the active enable of channel c is 1 it takes the record, and if
it is 0 it drops it. The enable is read as it stood before that edge, so a
record sampled on the copy edge itself is judged by the old enable and every
record sampled on a later edge by the new one. For a copy edge E, the new
enable acts on the records of dwell-end beats sampled at E - 143 or later.
A record that has entered the chain is never recalled. It goes on to
``res_*`` or meets a collision exactly as before, even if its channel is
disabled meanwhile, and a collision drop of it is counted and flagged as
usual.

The rates take effect at the next dwell start, but the enable acts at once.
New rates govern the dwells that start at edge E - 1 or later, so up to two
records of a channel that are judged by the new enable can still come from
dwells that ran on the old settings. The first record on the new settings
is the first one with bit 0 set, as for any apply. An apply that changes
only ENABLE is still an apply, so it sets bit 0 in the next dwell of every
channel. For example, with
E = 1000, channel 3's record of a dwell that ended at edge 856 is sampled on
edge 1000 and judged by the old enable, the record of a dwell that ended at
857 is sampled on edge 1001 and judged by the new one, and a dwell that
starts at 999 runs on the new rates.

**Copy edge.** Outside a core reset, the copy edge of an APPLY is the fourth
or fifth rising edge of ``core_clk`` after the ``HCLK`` edge that ends the
APPLY's data phase, 2.8 to 4.7 ns after it. The first stage of the core's
``req`` synchroniser catches ``req`` on the first or the second edge, the
second stage passes it on the next, ``rate_load`` is registered on the edge
after that, and the copy is made on the following edge. An APPLY held behind another handshake
ends its data phase when it is released. After a core reset, the reload's
``req`` rises on the third or fourth ``HCLK`` edge after the ``core_clk``
edge on which the core leaves reset, and its copy edge follows as for an
APPLY. At the nominal clocks that is the 9th to the 15th ``core_clk`` edge
after the core leaves reset (7.8 to 14.7 ns). If ``HRESETn`` is low then,
the reload's ``req`` rises on the first ``HCLK`` edge that samples
``HRESETn`` high.

An APPLY can meet the reload after a core reset. If its write completes
before the reload's ``req`` rises or on the same edge, one handshake copies
the set that it wrote. An APPLY accepted later is held until the reload has
ended and makes a second copy with its own copy edge. The first record of
every channel after the reset has bit 0 set either way, and a second copy
sets it again in the next dwell of every channel.

**Disabled records.** A record that the enable drops at its stage is not
sent. A record arriving from upstream on the same edge passes the stage as
if channel c had no record, so neither record is dropped in a collision, no
collision counter increments and no collision flag is set. The RECORDS
counter of channel c still counts the record, and every other counter of
the channel behaves as before. Each record of channel c that reaches its
stage clears the channel's collision flag, whether the stage takes it or
drops it. A record that is sent therefore has the collision flag set only
if the channel's record just before it was dropped in a collision. Records
of enabled channels keep their latency (n + 146 + c), their fields and their
counters. When every channel is disabled at copy edge E, the records already
in the chain still leave. The last of them is channel 7's record sampled on
E, in the cycle sampled at E + 9, and ``res_valid`` is low from the cycle
sampled at E + 10 on.

When the copy edge is the edge on which stage c samples a record of channel
c and another record arrives from upstream, the old enable decides and the
new one acts from the next edge:

.. list-table::
   :header-rows: 1

   * - Active enable before the edge
     - Record of channel c
     - Record from upstream
     - Collision
   * - 1
     - Taken
     - Dropped
     - Counted against the upstream record's channel, which flags its next
       record
   * - 0
     - Dropped
     - Passes
     - None

**Resets.** The active enable of every channel is 1 from the core reset
until the reload. Every stage leaves reset on the same edge as the core
control, so it is out of reset before the reload's copy edge. The channels
produce no record before the block is ready, long after that edge, so this
value cannot be seen at the ports. The reload copies the applied set as it
stands, so a channel that was disabled before a core reset alone is
disabled again after it.

``HRESETn`` alone resets the staging enable. It resets the applied enable,
with the rest of the applied set, on every ``HCLK`` edge on which it is low
and no apply or reload is in flight (see `Clocks and resets`_). An apply or
reload is in flight from the edge on which its ``req`` rises until the
``HCLK`` side sees ``ack`` low again (STATUS bit 0 shows it). A SNAPSHOT
or STAT_k handshake does not protect the applied set. If ``HRESETn`` ends
while an apply or reload is in flight, the applied enable keeps the value of
that apply, and a later reload copies it again. In every case the core keeps
its active enable until the next apply or reload.

After ``HRESETn`` alone, ENABLE can therefore read 0xFF while channels are
still disabled, and no register shows the applied or active enable.
Software that needs a known enable writes ENABLE and then APPLY. Every
channel is enabled after a reload only when no APPLY has been written since
an ``HRESETn`` that met no apply or reload in flight.

``HRESETn`` does not reset ``req`` or the handshake command, so after
power-up or a scan shift an apply can seem to be in flight until the core
reset has lowered ``req`` and ``ack``. The applied enable takes its reset
value on the edges of ``HRESETn`` after that, which the power-up rule of
`Clocks and resets`_ allows for. Both resets must therefore be asserted
together by that rule after a scan shift too.

**Register access.** ENABLE is a staging register at 0x010. Bits 7:0 are
read and written, and bits 31:8 read zero and ignore writes. A read returns
the staging value, not the applied or active enable. Like the other staging
registers, ENABLE takes one wait state on a read, has its writes held while
a handshake is in progress, and is read and written as usual during a core
reset, where an APPLY loads the applied enable for the reload. SNAPSHOT
writes and STAT_k reads leave the enable alone. ``HSIZE`` and
``HADDR[1:0]`` are ignored, as for every register, so a write of any size to
0x010 to 0x013 loads bits 7:0 from ``HWDATA[7:0]`` and a read there returns
ENABLE. Software writes ENABLE as a whole word.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; also enables every clock gate
   * - ``test_mode``
     - in
     - 1
     - Bypasses the core reset synchroniser with ``core_rst_n``
   * - ``scan_in``
     - in
     - 10
     - Chains 0 to 7 run through chain j of channels 0 to 7 in turn, chain
       8 through the top's ``core_clk`` registers, chain 9 through its
       ``HCLK`` registers
   * - ``scan_out``
     - out
     - 10
     - Scan chain outputs

In the ``shift`` mode both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` at 1. The scan flops have an inverting output, so every chain
inverts between ``scan_in`` and ``scan_out`` according to the number of
flops that it passes.
