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
@@ -325,18 +370,22 @@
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
     entries = read_hex(prefix + ".stim.hex")
     beats = [(entry >> 20, entry >> 16 & 0xF, Beat.from_word(entry & 0xFFFF)) for entry in entries[1:1 + entries[0]]]
     return hypotheses, settings, beats
 
 
 def self_test():
-    """Hand-worked cases: a dwell on channel 2, a collision of channels 3 and 4, a core reset on channel 1."""
+    """Hand-worked cases: a dwell on channel 2, a collision of channels 3 and 4, a core reset on channel 1,
+    and the channel enable in the collision and the reset."""
     lanes = {
         (5, 2): Beat(valid=True, data=100),
         (10, 2): Beat(valid=True, data=100, shot=True, seq=0, dwell=True),
@@ -380,6 +429,46 @@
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
@@ -401,6 +490,22 @@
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
@@ -422,6 +527,8 @@
         print("record %7d %016x" % (record.due, record.word()))
     for record in result.dropped:
         print("dropped %6d %016x" % (record.due, record.word()))
+    for record in result.disabled:
+        print("disabled %5d %016x" % (record.due, record.word()))
     for channel, values in enumerate(result.counters):
         print("counters %d %s" % (channel, " ".join("%d" % value for value in values)))
     return 0
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -81,11 +81,12 @@
     prefix = os.path.join(folder, name)
 
     with open(prefix + ".set.hex", "w") as handle:
-        handle.write(GENERATOR + ": H, then per channel RATE_0..RATE_H-1, SEED, DITHER\n")
+        handle.write(GENERATOR + ": H, then per channel RATE_0..RATE_H-1, SEED, DITHER, then ENABLE\n")
         handle.write("%x\n" % HYPOTHESES)
         for channel in range(CHANNELS):
             values = list(settings[channel].rates) + [settings[channel].seed, settings[channel].dither]
             handle.write(" ".join("%04x" % value for value in values) + "\n")
+        handle.write("%04x\n" % sum(settings[channel].enabled << channel for channel in range(CHANNELS)))
 
     with open(prefix + ".stim.hex", "w") as handle:
         handle.write(GENERATOR + ": count, then cycle[39:20] channel[19:16] lane word[15:0]\n")
@@ -104,8 +105,8 @@
         for values in result.counters:
             handle.write(" ".join("%08x" % value for value in values) + "\n")
 
-    print("%-12s %5d beats %3d records %2d dropped, last beat %d" % (name, len(beats), len(result.records),
-                                                                    len(result.dropped), beats[-1][0]))
+    print("%-12s %5d beats %3d records %2d dropped %2d disabled, last beat %d" % (
+        name, len(beats), len(result.records), len(result.dropped), len(result.disabled), beats[-1][0]))
     return result
 
 
@@ -479,6 +480,33 @@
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
 CASES = {
     "forwarding": case_forwarding,
     "dwell_edge": case_dwell_edge,
@@ -487,6 +515,7 @@
     "seq_orphan": case_seq_orphan,
     "collision": case_collision,
     "window_search": case_window_search,
+    "enable": case_enable,
 }
 
 
