--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,7 +11,7 @@
 import random
 import sys
 
-from hist_model import (BINS, CHANNELS, LAST_SHOT, Beat, Engine, Settings,
+from hist_model import (BINS, CHANNELS, LAST_SHOT, MIN_DWELL, Beat, Engine, Settings,
                         dither_mask, lfsr_next, rate_offset)
 
 HYPOTHESES = 4
@@ -75,17 +75,31 @@
     return [(base + h * (310 + rng.randrange(60)) + channel * 7) & 0xFFFF for h in range(HYPOTHESES)]
 
 
-def write_case(folder, name, settings, lanes):
+def enable_word(settings):
+    return sum(settings[channel].enabled << channel for channel in range(CHANNELS))
+
+
+def write_case(folder, name, settings, lanes, applies=()):
+    """applies: (cycle, ENABLE) of APPLY writes that change ENABLE alone, taken before the beats of that cycle."""
     beats = sorted((cycle, lane.channel, beat) for lane in lanes for cycle, beat in lane.beats.items())
-    result = Engine(HYPOTHESES).run(beats, settings)
+    changes = [(cycle, channel, Settings(list(settings[channel].rates), settings[channel].seed,
+                                         settings[channel].dither, bool(enable >> channel & 1)))
+               for cycle, enable in applies for channel in range(CHANNELS)]
+    result = Engine(HYPOTHESES).run(beats, settings, changes)
     prefix = os.path.join(folder, name)
 
     with open(prefix + ".set.hex", "w") as handle:
-        handle.write(GENERATOR + ": H, then per channel RATE_0..RATE_H-1, SEED, DITHER\n")
+        handle.write(GENERATOR + ": H, then per channel RATE_0..RATE_H-1, SEED, DITHER, then ENABLE"
+                     " and the ENABLE-only applies (count, then cycle and ENABLE of each)\n")
         handle.write("%x\n" % HYPOTHESES)
         for channel in range(CHANNELS):
             values = list(settings[channel].rates) + [settings[channel].seed, settings[channel].dither]
             handle.write(" ".join("%04x" % value for value in values) + "\n")
+        handle.write("%04x\n" % enable_word(settings))
+        if applies:
+            handle.write("%04x\n" % len(applies))
+            for cycle, enable in applies:
+                handle.write("%04x %04x\n" % (cycle, enable))
 
     with open(prefix + ".stim.hex", "w") as handle:
         handle.write(GENERATOR + ": count, then cycle[39:20] channel[19:16] lane word[15:0]\n")
@@ -104,8 +118,8 @@
         for values in result.counters:
             handle.write(" ".join("%08x" % value for value in values) + "\n")
 
-    print("%-12s %5d beats %3d records %2d dropped, last beat %d" % (name, len(beats), len(result.records),
-                                                                    len(result.dropped), beats[-1][0]))
+    print("%-12s %5d beats %3d records %2d dropped %2d disabled, last beat %d" % (
+        name, len(beats), len(result.records), len(result.dropped), len(result.disabled), beats[-1][0]))
     return result
 
 
@@ -479,6 +493,92 @@
     return settings, lanes
 
 
+def case_enable(rng):
+    # Channels 1, 4 and 6 are disabled. Their records leave the output slots to the others and
+    # neither collide nor count as collisions, while enabled channels collide as before.
+    settings = make_settings(rng, dither=1)
+    for channel in (1, 4, 6):
+        settings[channel].enabled = False
+    lanes = [Lane(channel, settings[channel], rng) for channel in range(CHANNELS)]
+
+    # All eight meet on one output cycle at 400 - c, then pairs with equal n + c
+    ends = {}
+    for channel in range(CHANNELS):
+        ends[channel] = [0, 200, 400 - channel, 600, 800, 1000, 1200, 1400]
+    ends[7][3] = 594                            # takes disabled channel 1's slot: 594 + 153 = 600 + 147
+    ends[5][4] = 799                            # takes disabled channel 4's slot: 799 + 151 = 800 + 150
+    ends[5][5] = 997                            # meets channel 2, both enabled: 997 + 151 = 1000 + 148
+    ends[4][6] = 1199                           # disabled, would lose to channel 3: 1199 + 150 = 1200 + 149
+    ends[6][6] = 1195                           # disabled, meets disabled channel 1: 1195 + 152 = 1200 + 147
+    for lane in lanes:
+        times = ends[lane.channel]
+        for index, cycle in enumerate(times):
+            lane.dwell(cycle)
+            if index + 1 < len(times):
+                target = (index + lane.channel) % HYPOTHESES
+                fill_dwell(lane, cycle, times[index + 1] - cycle, target, 100 + 60 * lane.channel)
+    return settings, lanes
+
+
+def sparse_dwell(lane, start, length, target, position):
+    """Shots every 16 beats, and a peak with some noise in the first 200 beats only."""
+    for beat in range(1, length):
+        cycle = start + beat
+        if beat % 16 == 0:
+            lane.shot(cycle)
+        if beat < 200 and beat % 4 == 0:
+            lane.hit_bin(cycle, target, position + beat % 3)
+        elif beat < 200 and beat % 13 == 0:
+            lane.noise(cycle)
+
+
+def case_enable_edge(rng):
+    # Four ENABLE-only applies, each with records at the collector stages on its copy edge E
+    # and on E + 1. The bench launches every APPLY so that its copy lands on the planned edge.
+    # It can only repeat a launch at the same phase of the two clocks, so the applies are
+    # 2500 core cycles apart (1.06 GHz against 400 MHz).
+    settings = make_settings(rng, dither=1)
+    for channel in (0, 1, 2):
+        settings[channel].enabled = False
+    applies = [(1200, 0xD7), (3700, 0xC7), (6200, 0x00), (8700, 0xFF)]
+    copies = [cycle + 1 for cycle, _ in applies]
+
+    # Dwell ends before each copy edge, by channel. A record of a dwell end at n is sampled at
+    # its own stage on n + 144 and passes stage j on n + 144 + c - j.
+    planned = {channel: [] for channel in range(CHANNELS)}
+
+    def at(copy, *pairs):
+        for channel, before in pairs:
+            planned[channel].append(copy - before)
+
+    # 3 taken on E and 6 dropped behind it, 5 dropped on E + 1 and 7 passing it, 2 dropped on
+    # E and 4 passing it, 0 taken on E + 1, and a dwell start on E - 1 on the new rates
+    at(copies[0], (3, 144), (6, 147), (5, 143), (7, 145), (2, 144), (4, 146), (0, 143), (1, 1))
+
+    # 4 taken on E, then dropped at stage 1 on E + 3, and a dwell start on E - 2 on the old rates
+    at(copies[1], (4, 144), (1, 141), (0, 2))
+
+    # Every channel off: 7 and 0 taken on E, 6 and 1 dropped on E + 1
+    at(copies[2], (7, 144), (0, 144), (6, 143), (1, 143))
+
+    # Every channel on: 0 and 3 dropped on E, 1, 2 and 4 taken on E + 1, 4 with its collision
+    # flag cleared by the records it dropped while off
+    at(copies[3], (0, 144), (3, 144), (1, 143), (2, 143), (4, 143))
+
+    # The other dwell ends lie on one grid for all channels, at least 160 cycles from any planned one
+    everything = [cycle for times in planned.values() for cycle in times]
+    grid = [cycle for cycle in range(0, 9500, 230) if all(abs(cycle - other) >= MIN_DWELL for other in everything)]
+    lanes = [Lane(channel, settings[channel], rng) for channel in range(CHANNELS)]
+    for lane in lanes:
+        times = sorted(grid + planned[lane.channel])
+        for index, cycle in enumerate(times):
+            lane.dwell(cycle)
+            if index + 1 < len(times):
+                target = (index + lane.channel) % HYPOTHESES
+                sparse_dwell(lane, cycle, times[index + 1] - cycle, target, 100 + 60 * lane.channel)
+    return settings, lanes, applies
+
+
 CASES = {
     "forwarding": case_forwarding,
     "dwell_edge": case_dwell_edge,
@@ -487,6 +587,8 @@
     "seq_orphan": case_seq_orphan,
     "collision": case_collision,
     "window_search": case_window_search,
+    "enable": case_enable,
+    "enable_edge": case_enable_edge,
 }
 
 
@@ -497,8 +599,7 @@
     arguments = parser.parse_args()
     for name in arguments.names or CASES:
         rng = random.Random(name)
-        settings, lanes = CASES[name](rng)
-        write_case(arguments.out, name, settings, lanes)
+        write_case(arguments.out, name, *CASES[name](rng))
     return 0
 
 
--- a/model/hist_model.py
+++ b/model/hist_model.py
@@ -4,7 +4,8 @@
 We feed it the beats of every lane, the settings that each channel holds and
 the core resets, and it gives every record on res_* with its output cycle and
 every counter. Cycles are rising edges of core_clk at the ts_* ports. The
-collector is resolved after the channels have run, in order of output cycle.
+collector is resolved after the channels have run, in order of output cycle,
+with each channel's enable as it stood when its collector stage sampled the record.
 """
 
 import argparse
@@ -14,6 +15,9 @@
 CHANNELS = 8
 BINS = 1024
 RECORD_LATENCY = 146
+COLLECTOR_ENTRY = 144
+ENABLE_DELAY = 2
+ALL_ENABLED = 0xFF
 MIN_DWELL = 160
 LAST_SHOT = 4095
 MAX_DITHER = 6
@@ -55,6 +59,7 @@
     rates: list
     seed: int = RESET_SEED
     dither: int = 0
+    enabled: bool = True
 
     @classmethod
     def reset_values(cls, hypotheses):
@@ -127,6 +132,7 @@
         self.index = index
         self.hypotheses = hypotheses
         self.active = Settings.reset_values(hypotheses)
+        self.enables = []
         self.reset()
 
     def reset(self):
@@ -136,9 +142,20 @@
         self.dwell_start = 0
 
     def take_settings(self, settings):
-        self.active = Settings(list(settings.rates), settings.seed, settings.dither)
+        self.active = Settings(list(settings.rates), settings.seed, settings.dither, settings.enabled)
         self.settings_changed = True
 
+    def enable_from(self, edge, enabled):
+        self.enables.append((edge, enabled))
+
+    def enabled_at(self, edge):
+        """The active enable that the collector stage uses for a record it samples on edge."""
+        enabled = True
+        for start, value in sorted(self.enables, key=lambda item: item[0]):
+            if start <= edge:
+                enabled = value
+        return enabled
+
     def count(self, index):
         self.counters[index] = (self.counters[index] + 1) & COUNTER_MASK
 
@@ -242,6 +259,7 @@
     records: list
     counters: list
     dropped: list
+    disabled: list = field(default_factory=list)
 
 
 class Engine:
@@ -251,31 +269,45 @@
 
     def run(self, beats, settings=None, changes=(), resets=()):
         """beats: (cycle, channel, Beat) in cycle order. settings: channel -> Settings held at the
-        start. changes: (cycle, channel, Settings) taken before that cycle's beats."""
+        start. changes: (cycle, channel, Settings) taken before that cycle's beats.
+
+        A change taken before the beats of cycle X is copied on edge X + 1, so its enable acts on
+        the records that the collector stage samples from edge X + 2 on. A core reset enables
+        every stage from its fall, and its reload takes effect at its ready edge, which no record
+        can reach the collector before."""
         for channel in self.channels:
             channel.reset()
             if settings and channel.index in settings:
                 channel.take_settings(settings[channel.index])
+            channel.enables = [(float("-inf"), channel.active.enabled)]
         events = sorted([(cycle, 0, channel, new) for cycle, channel, new in changes]
                         + [(reset.fall, 1, None, reset) for reset in resets], key=lambda event: event[:2])
         ready_from = 0
         produced = []
         for cycle, channel_index, beat in beats:
             while events and events[0][0] <= cycle:
-                _, kind, target, payload = events.pop(0)
+                taken, kind, target, payload = events.pop(0)
                 if kind == 0:
                     self.channels[target].take_settings(payload)
+                    self.channels[target].enable_from(taken + ENABLE_DELAY, payload.enabled)
                     continue
                 for channel in self.channels:
                     channel.reset()
+                    channel.enable_from(payload.fall, True)
                     if channel.index in payload.reload:
                         channel.take_settings(payload.reload[channel.index])
+                    channel.enable_from(payload.ready, channel.active.enabled)
                 ready_from = payload.ready
             if cycle < ready_from:
                 continue
             record = self.channels[channel_index].step(cycle, beat)
             if record is not None:
                 produced.append(record)
+
+        # An enable changed after the last beat still acts on the records in flight
+        for taken, kind, target, payload in events:
+            if kind == 0:
+                self.channels[target].enable_from(taken + ENABLE_DELAY, payload.enabled)
         return self.collect(produced, resets)
 
     def collect(self, produced, resets):
@@ -289,13 +321,26 @@
         collisions = [0] * CHANNELS
         sent = []
         dropped = []
+        disabled = []
         next_fall = 0
         for due in sorted(by_due):
             while next_fall < len(falls) and falls[next_fall] <= due:
                 pending = [False] * CHANNELS
                 collisions = [0] * CHANNELS
                 next_fall += 1
-            group = sorted(by_due[due], key=lambda record: record.channel)
+
+            # A disabled record only clears its channel's collision flag
+            group = []
+            for record in sorted(by_due[due], key=lambda record: record.channel):
+                entry = record.due - RECORD_LATENCY - record.channel + COLLECTOR_ENTRY
+                if self.channels[record.channel].enabled_at(entry):
+                    group.append(record)
+                else:
+                    pending[record.channel] = False
+                    disabled.append(record)
+            if not group:
+                continue
+
             winner = group[0]
             winner.collision = pending[winner.channel]
             pending[winner.channel] = False
@@ -309,7 +354,7 @@
             values = list(channel.counters)
             values[COLLISIONS] = collisions[channel.index]
             counters.append(values)
-        return Result(sent, counters, dropped)
+        return Result(sent, counters, dropped, disabled)
 
 
 # Case files
@@ -325,18 +370,32 @@
 def read_case(prefix):
     setting_words = read_hex(prefix + ".set.hex")
     hypotheses = setting_words[0]
+    enable_index = 1 + CHANNELS * (hypotheses + 2)
+    enable = setting_words[enable_index] if len(setting_words) > enable_index else ALL_ENABLED
     settings = {}
     for channel in range(CHANNELS):
         base = 1 + channel * (hypotheses + 2)
         rates = setting_words[base:base + hypotheses]
-        settings[channel] = Settings(rates, setting_words[base + hypotheses], setting_words[base + hypotheses + 1])
+        settings[channel] = Settings(rates, setting_words[base + hypotheses], setting_words[base + hypotheses + 1],
+                                     bool(enable >> channel & 1))
+
+    # ENABLE-only applies: count, then cycle and ENABLE of each
+    changes = []
+    applies = setting_words[enable_index + 1:]
+    for index in range(applies[0] if applies else 0):
+        cycle, word = applies[1 + 2 * index:3 + 2 * index]
+        for channel in range(CHANNELS):
+            held = settings[channel]
+            changes.append((cycle, channel, Settings(list(held.rates), held.seed, held.dither, bool(word >> channel & 1))))
+
     entries = read_hex(prefix + ".stim.hex")
     beats = [(entry >> 20, entry >> 16 & 0xF, Beat.from_word(entry & 0xFFFF)) for entry in entries[1:1 + entries[0]]]
-    return hypotheses, settings, beats
+    return hypotheses, settings, beats, changes
 
 
 def self_test():
-    """Hand-worked cases: a dwell on channel 2, a collision of channels 3 and 4, a core reset on channel 1."""
+    """Hand-worked cases: a dwell on channel 2, a collision of channels 3 and 4, a core reset on channel 1,
+    and the channel enable in the collision and the reset."""
     lanes = {
         (5, 2): Beat(valid=True, data=100),
         (10, 2): Beat(valid=True, data=100, shot=True, seq=0, dwell=True),
@@ -380,6 +439,46 @@
     if result.counters[4][COLLISIONS] != 1 or result.counters[3][RECORDS] != 1 or result.counters[4][RECORDS] != 2:
         failures.append("collision counters %s %s" % (result.counters[3], result.counters[4]))
 
+    # Channel 3 disabled: channel 4 takes the slot at 319, nothing collides, channel 3 still counts its record
+    off = Settings([0] * 4, RESET_SEED, 0, False)
+    result = Engine(4).run(beats, {**settings, 3: off})
+    got_records = [(record.due, record.word()) for record in result.records]
+    free_slot = [(319, 0x8000000000000001), (348, 0x4463000402000099), (548, 0x4000000000000004),
+                 (550, 0x8000000000000000)]
+    if got_records != free_slot or [record.channel for record in result.disabled] != [3]:
+        failures.append("enable records " + ", ".join("%d:%016x" % item for item in got_records))
+    if result.counters[4][COLLISIONS] != 0 or result.counters[3][RECORDS] != 1 or result.counters[3][COLLISIONS] != 0:
+        failures.append("enable counters %s %s" % (result.counters[3], result.counters[4]))
+
+    # Channel 3's record enters its stage at edge 314, where channel 4's arrives from upstream.
+    # A change taken at 312 is copied on edge 313 and drops it. One taken at 313 is copied on the
+    # entry edge itself, so the old enable holds and the collision happens as before.
+    for cycle, expected, collided in ((312, free_slot, 0), (313, expected_records, 1)):
+        result = Engine(4).run(beats, settings, changes=[(cycle, 3, off)])
+        got_records = [(record.due, record.word()) for record in result.records]
+        if got_records != expected or result.counters[4][COLLISIONS] != collided:
+            failures.append("enable change at %d: %s, collisions %d" % (
+                cycle, ", ".join("%d:%016x" % item for item in got_records), result.counters[4][COLLISIONS]))
+
+    # A record already in the chain is not recalled. Channel 4's entered at 313, so a change taken
+    # at 312 still lets it be dropped at stage 3 and counted.
+    for cycle, collided in ((311, 0), (312, 1)):
+        result = Engine(4).run(beats, settings, changes=[(cycle, 4, off)])
+        got_records = [(record.due, record.word()) for record in result.records]
+        expected = [(319, 0x6000000000000001), (348, 0x4463000402000099), (548, 0x4000000000000004)]
+        if got_records != expected or result.counters[4][COLLISIONS] != collided or result.counters[4][RECORDS] != 2:
+            failures.append("enable change at %d on channel 4: %s, counters %s" % (
+                cycle, ", ".join("%d:%016x" % item for item in got_records), result.counters[4]))
+
+    # The disabled record at 400 clears the flag of that collision, so the record at 600, sent
+    # once channel 4 is enabled again, has no collision flag
+    on = Settings([0] * 4, RESET_SEED, 0, True)
+    later = sorted(beats + [(600, 4, Beat(dwell=True))], key=lambda item: item[:2])
+    result = Engine(4).run(later, settings, changes=[(312, 4, off), (560, 4, on)])
+    got_records = [(record.due, record.word()) for record in result.records]
+    if got_records[-1:] != [(750, 0x8000000000000001)] or result.counters[4][COLLISIONS] != 1:
+        failures.append("flag after disable: " + ", ".join("%d:%016x" % item for item in got_records))
+
     # A core reset kills the record in flight, the reload and a later apply set rates_changed
     beats = [
         (0, 1, Beat(valid=True, data=10, shot=True, seq=0, dwell=True)),
@@ -401,6 +500,22 @@
     if result.counters[1][:5] != [3, 0, 0, 0, 3] or result.counters[1][UPDATES] != 3:
         failures.append("reset counters %s" % result.counters[1])
 
+    # Channel 1 is disabled before the reset. Its stage is enabled from the fall until the reload,
+    # which copies the applied set with channel 1 still disabled, so every record is dropped but counted.
+    engine = Engine(4)
+    result = engine.run(beats, {1: off}, resets=[CoreReset(300, 600, {1: off})])
+    if result.records or len(result.disabled) != 3 or result.counters[1][RECORDS] != 3:
+        failures.append("reload disabled: %d sent, %d disabled" % (len(result.records), len(result.disabled)))
+    if [engine.channels[1].enabled_at(edge) for edge in (299, 300, 599, 600)] != [False, True, True, False]:
+        failures.append("enable around the core reset")
+
+    # The apply at 1000 enables it again. The record of the dwell that ended at 900 enters its
+    # stage at 1044, after the copy, so it is sent although its dwell ran on the old settings.
+    result = Engine(4).run(beats, {1: off}, changes=[change], resets=[CoreReset(300, 600, {1: off})])
+    got_records = [(record.due, record.word()) for record in result.records]
+    if got_records != [(1047, 0x2031000101000001), (1247, 0x2000000000000000), (1447, 0x2003000001000001)]:
+        failures.append("enabled again " + ", ".join("%d:%016x" % item for item in got_records))
+
     for failure in failures:
         print("SELFTEST FAIL " + failure)
     print("SELFTEST " + ("FAIL" if failures else "PASS"))
@@ -416,12 +531,14 @@
         return self_test()
     if not arguments.case:
         parser.error("give a case prefix or --selftest")
-    hypotheses, settings, beats = read_case(arguments.case)
-    result = Engine(hypotheses).run(beats, settings)
+    hypotheses, settings, beats, changes = read_case(arguments.case)
+    result = Engine(hypotheses).run(beats, settings, changes)
     for record in result.records:
         print("record %7d %016x" % (record.due, record.word()))
     for record in result.dropped:
         print("dropped %6d %016x" % (record.due, record.word()))
+    for record in result.disabled:
+        print("disabled %5d %016x" % (record.due, record.word()))
     for channel, values in enumerate(result.counters):
         print("counters %d %s" % (channel, " ".join("%d" % value for value in values)))
     return 0
