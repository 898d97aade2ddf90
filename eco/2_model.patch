ECO 1, follower freeze: reference model, model tests and follower cases.

--- a/tests/model/slice_model.py
+++ b/tests/model/slice_model.py
@@ -406,6 +406,10 @@
         if load and self.capture_index[row] >= count:
             coverage["load_index_ignored"] += 1
             load = False
+        if load and self.load_frozen(row):
+            coverage["load_dropped_frozen"] += 1
+            self.log("load_dropped", row=row, index=self.capture_index[row])
+            load = False
 
         # candidates in priority order
         candidates = []
@@ -443,6 +447,10 @@
     def read_saw_word(self, row):
         return self.return_seen[row]
 
+    def load_frozen(self, row):
+        """Freeze of the row's rail sampled at the load edge, which is the setting held before it."""
+        return self.rails[row].freeze
+
     def count_update(self, integrator, gradient, step, leak, value):
         coverage = self.coverage
         unsaturated = integrator - lms_leak(integrator, leak) - lms_step(gradient, step)
--- a/tests/model/generate_cases.py
+++ b/tests/model/generate_cases.py
@@ -10,11 +10,12 @@
 
 import numpy as np
 
-from arithmetic import Sizes, identity_index
+from arithmetic import Sizes, coefficient_of, identity_index, integrator_of
 from ring_side import READBACK, RING_BITS, SEED
 from slice_model import CoreInputs, RingInputs
 from stimulus import (
     FIRST_FRAME_EDGE,
+    FIRST_RING_EDGE,
     POWER_UP_CORE_EDGES,
     SYMBOL_LEVELS,
     SampleStream,
@@ -23,6 +24,7 @@
     channel_samples,
     frame,
     next_core_edge,
+    replace_lane,
     ring_cycles,
     settings,
     uniform_samples,
@@ -104,27 +106,222 @@
     return index, int(np.clip(rng.normal(0, 24), -512, 511))
 
 
+def leader_writes(rng, sizes, first, stop, quiet):
+    """
+    The broadcast of an adapting leader, by edge and lane: each edge writes
+    one slot index, the same in every row, and each coefficient walks away
+    from the identity. A lane is silent at some edges and inside its quiet
+    windows, and now and then carries an index of K or above.
+    """
+    count = sizes.count
+    values = [[256 if index == identity_index(sizes, lane) else 0 for index in range(count)] for lane in range(4)]
+    writes = {}
+    for edge in range(first, stop):
+        index = (edge + 7) % count
+        for lane in range(4):
+            if any(lane == silent and start <= edge < end for silent, start, end in quiet) or rng.random() < 0.05:
+                continue
+            if rng.random() < 0.02:
+                writes[edge, lane] = (int(rng.integers(count, 32)), int(rng.integers(-512, 512)))
+                continue
+            low, high = (160, 352) if index == identity_index(sizes, lane) else (-32, 32)
+            values[lane][index] = int(np.clip(values[lane][index] + rng.integers(-4, 5), low, high))
+            writes[edge, lane] = (index, values[lane][index])
+    return writes
+
+
+def marker(rng, held, clear=40):
+    """A coefficient well clear of the one held, so that taking or dropping it shows at dout."""
+    while True:
+        coef = int(rng.choice([-1, 1]) * rng.integers(72, 128))
+        if abs(coef - held) >= clear:
+            return coef
+
+
+class FollowerRun:
+    """Edges of interest from one model run of a follower case."""
+
+    def __init__(self, stimulus, keep=()):
+        self.since = {}
+        self.loads = {}
+        self.held = {}
+
+        def watch(edge, core):
+            self.since[edge] = core.since_reset
+            self.loads[edge] = core.coverage["write_load"]
+            if edge in keep:
+                self.held[edge] = [list(row) for row in core.integrators]
+
+        self.trace = stimulus.run(watch=watch)
+        self.settings = [(event[1], event[3]) for event in self.trace.find("settings_loaded")]
+
+    def functional(self, edge):
+        return self.since.get(edge, 0) > 0
+
+    def slot(self, edge, count):
+        """Index of the slot at a functional edge."""
+        return (self.since[edge] - 1 - 6) % count
+
+    def taken(self, first, stop):
+        return self.loads[stop - 1] - self.loads[first - 1]
+
+    def events(self, kind):
+        return [(event[1], event[3]) for event in self.trace.find(kind)]
+
+
 def case_follower(sizes, seed):
-    cycles = 3900
+    cycles = 15300
+    count = sizes.count
     stimulus = SliceStimulus(sizes, cycles, seed)
     rng = stimulus.rng
     stimulus.follower(0)
-    pattern = (rng.random(cycles) < 0.9).astype(int)
-    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, SampleStream(sizes, uniform_samples(rng, 4 * cycles + 16)),
+    pattern = (rng.random(cycles) < 0.95).astype(int)
+    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, SampleStream(sizes, channel_samples(rng, 4 * cycles + 16)),
                      pattern[POWER_UP_CORE_EDGES:])
+    main = [identity_index(sizes, rail) for rail in range(4)]
+    seed_value = 8000
 
-    # park the follower through the ring, then wake it
-    stimulus.send_frame(frame_edge(0), frame(idle=1))
-    stimulus.send_frame(frame_edge(1), frame(idle=0))
-
-    fall, rise = stimulus.clear_core_reset(1700, 6)
-    busy = [(POWER_UP_CORE_EDGES + 2, POWER_UP_CORE_EDGES + sizes.count + 12),
-            (fall - 4, rise + sizes.count + 12)]
+    # Frames: XI and YI unfreeze with a readback of XI at the first slot after
+    # the change. XI freezes and XQ unfreezes, again with a readback of XI.
+    # The same index is read back while parked with XQ alone unfrozen. Idle
+    # exit unfreezes YQ and seeds XI's main tap while it is frozen. Every rail
+    # then unfreezes, with a seed of XQ's main tap against a load.
+    plan = [
+        ([MODERATE, FROZEN, MODERATE, FROZEN], 0, READBACK, 0, 0),
+        ([FROZEN, MODERATE, MODERATE, FROZEN], 0, READBACK, 0, 0),
+        ([FROZEN, MODERATE, FROZEN, FROZEN], 1, READBACK, 0, 0),
+        ([FROZEN, MODERATE, FROZEN, MODERATE], 0, SEED, 0, main[0]),
+        ([MODERATE] * 4, 0, SEED, 1, main[1]),
+    ]
+
+    def send(number, rails, idle, op, rail, index):
+        return stimulus.send_frame(frame_edge(number), frame(rails, idle=idle, op=op, rail=rail, index=index,
+                                                             value=seed_value if op == SEED else 0))
+
+    for number, content in enumerate(plan):
+        send(number, *content)
+
+    # A frame strobed just before a core reset: the request waits through the
+    # reset, so the core takes these settings as it leaves reset and loads
+    # during the refresh. Whether the reset clears the request synchronizer
+    # is open, which puts that settings load at F or F + 2, so no load is
+    # offered for F + 1 and F + 2.
+    waiting = send(5, [MODERATE, FROZEN, MODERATE, MODERATE], 0, 0, 0, 0)
+    waiting_reset = stimulus.clear_core_reset(next_core_edge(waiting) + 4, 60)
+    assert waiting_reset[0] + 2 < next_core_edge(waiting + 1)
+    open_loads = [(lane, waiting_reset[1] + 4, waiting_reset[1] + 6) for lane in range(4)]
+
+    # A ring reset alone once that frame's capture is out, then a core reset
+    # before any strobe, which brings the ring's safe settings to the core.
+    ring_alone = frame_edge(6) + 1
+    stimulus.ring_reset(ring_alone, ring_alone + 3)
+    late_reset = stimulus.clear_core_reset(next_core_edge(ring_alone + 12), 60)
+
+    # Both resets together, then a strobe after 2 shifts, which clears every
+    # rail's freeze.
+    both = ring_alone + 30
+    stimulus.ring_reset(both, both + 3)
+    both_reset = stimulus.clear_core_reset(next_core_edge(both) - 1, 70)
+    unfrozen = strobe_after(stimulus, both + 6, 2)
+
+    # A ring reset alone with a strobe at its first functional edge, which
+    # freezes every rail, and a strobe after 12 more shifts that clears them.
+    ring_again = both + 30
+    stimulus.ring_reset(ring_again, ring_again + 3)
+    refrozen = stimulus.raise_frame(ring_again + 7)
+    cleared = strobe_after(stimulus, refrozen, 12)
+
+    # a core reset alone, with every rail unfrozen in the ring
+    last_reset = stimulus.clear_core_reset(next_core_edge(cleared + 10), 60)
+    assert ring_cycles(cycles) > cleared + 30
+
+    # the leader's broadcast, with YI silent for a while after every rail unfreezes
+    first = FollowerRun(stimulus)
+    unfreeze_all = first.settings[4][0]
+    quiet = [(2, unfreeze_all, unfreeze_all + 150)] + open_loads
+    writes = leader_writes(rng, sizes, POWER_UP_CORE_EDGES, cycles, quiet)
+    for (edge, lane), (index, coef) in writes.items():
+        stimulus.broadcast(edge, lane, index, coef)
     for edge in range(POWER_UP_CORE_EDGES, cycles):
-        probability = 0.8 if any(first <= edge < stop for first, stop in busy) else 0.15
         for lane in range(4):
-            if rng.random() < probability:
-                stimulus.broadcast(edge, lane, *follower_load(rng, sizes, lane))
+            if (edge, lane) not in writes:
+                inputs = stimulus.core[edge]
+                inputs.bc_in_index = replace_lane(inputs.bc_in_index, lane, int(rng.integers(0, 32)))
+                inputs.bc_in_coef = replace_lane(inputs.bc_in_coef, lane, int(rng.integers(-512, 512)))
+
+    # In that refresh every unfrozen lane offers the index of the next slot,
+    # which the refresh is about to write.
+    functional = waiting_reset[1] + 4
+    for edge in range(functional + 6, functional + count + 5):
+        for lane in (0, 2, 3):
+            stimulus.broadcast(edge - 1, lane, (edge + 1 - functional - 6) % count, int(rng.integers(-128, 128)))
+
+    # readbacks at the first slot after their settings load
+    edges = [edge for edge, settings in first.settings]
+    for number in (0, 1):
+        content = list(plan[number])
+        content[4] = first.slot(edges[number] + 1, count)
+        send(number, *content)
+    send(2, *plan[2][:4], first.slot(edges[1] + 1, count))
+
+    # Loads against each seed's slot, on the seeded index
+    second = FollowerRun(stimulus)
+    seeds = [edge for edge, detail in second.events("seed_performed")]
+    for slot_edge, rail in zip(seeds, (0, 1)):
+        for edge in range(slot_edge, slot_edge + 8):
+            if stimulus.core[edge].bc_in_index[rail] == main[rail]:
+                stimulus.broadcast(edge, rail, (main[rail] + 1) % count, 0)
+        stimulus.broadcast(slot_edge - 1, rail, main[rail], 300)
+        if rail == 0:
+            stimulus.broadcast(slot_edge, rail, main[rail], 200)
+
+    # Markers on every lane at the two loads around each settings load edge:
+    # the load at s uses the settings held before s, the load at s + 1 those
+    # loaded at s. XI's markers go to the index of the readback.
+    boundaries = [edge for edge in edges if second.functional(edge - 1)]
+    third = FollowerRun(stimulus, keep={edge - 2 for edge in boundaries})
+    for edge in boundaries:
+        for lane in range(4):
+            for offered in (edge - 1, edge):
+                index = stimulus.core[offered].bc_in_index[lane]
+                if index >= count:
+                    index = (offered + 7) % count
+                if lane == 0 and edge in edges[:2]:
+                    index = second.slot(edge + 1, count)
+                held = coefficient_of(third.held[edge - 2][lane][index])
+                stimulus.broadcast(offered, lane, index, marker(rng, held))
+
+    # the markers, the readbacks and the seeds where they were put
+    final = FollowerRun(stimulus, keep={edge - 2 for edge in boundaries})
+    assert [edge for edge, settings in final.settings] == edges
+    for edge in boundaries:
+        for lane in range(4):
+            for offered in (edge - 1, edge):
+                index = stimulus.core[offered].bc_in_index[lane]
+                coef = stimulus.core[offered].bc_in_coef[lane]
+                assert stimulus.core[offered].bc_in_valid[lane]
+                assert abs(coef - coefficient_of(final.held[edge - 2][lane][index])) >= 16
+    readbacks = final.events("readback_performed")
+    assert [edge for edge, detail in readbacks[:2]] == [edges[0] + 1, edges[1] + 1]
+    assert readbacks[1][1]["value"] == readbacks[2][1]["value"]
+    assert readbacks[1][1]["value"] == integrator_of(stimulus.core[edges[1] - 1].bc_in_coef[0])
+    assert [edge for edge, detail in final.events("seed_performed")] == seeds
+    assert all(edge > load + 2 for edge, load in zip(seeds, edges[3:5]))
+    assert final.trace.coverage["seed_over_load"] == 1 and final.trace.coverage["refresh_over_load"] >= 3 * (count - 1)
+
+    # Loads stop from each core reset until a settings load with freeze 0,
+    # and go on after a ring reset alone.
+    def next_load(edge):
+        return next(load for load in edges if load >= edge)
+
+    ring_alone_edge = next_core_edge(ring_alone)
+    assert final.taken(POWER_UP_CORE_EDGES, edges[0] + 1) == 0
+    assert final.taken(ring_alone_edge, late_reset[0]) > 0
+    assert final.taken(late_reset[0] + 2, next_load(next_core_edge(unfrozen)) + 1) == 0
+    assert final.taken(both_reset[0] + 2, next_load(next_core_edge(unfrozen)) + 1) == 0
+    assert final.taken(next_load(next_core_edge(refrozen)) + 1, next_load(next_core_edge(cleared)) + 1) == 0
+    assert final.taken(last_reset[0] + 2, next_load(last_reset[1] + 4) + 1) == 0
+    assert final.taken(next_load(last_reset[1] + 4) + 1, cycles) > 0
     return stimulus, False
 
 
@@ -240,6 +437,11 @@
                 stimulus.broadcast(first + index, lane, index, coefficient(lane, index))
         return first + count
 
+    # A follower loads only on rails whose freeze is 0. A strobe after 12
+    # shifts of the ring's reset value clears it on every rail, long before
+    # the first load at edge 600.
+    cleared = strobe_after(stimulus, FIRST_RING_EDGE - 1, 12)
+
     # identity: every level and threshold tie, error limits
     ties = [48, 47, 0, -1, -48, -49, 49, 1, -47, 127, -128, 72, -72, 24, -24, 96, -97]
     words(enabled, 600, ties)
@@ -266,6 +468,10 @@
         for lane in range(4):
             if rng.random() < 0.2:
                 stimulus.broadcast(edge, lane, int(rng.integers(0, 32)), int(rng.integers(-512, 512)))
+
+    loaded = stimulus.run().find("settings_loaded")
+    assert len(loaded) == 1 and loaded[0][1] < 600 and next_core_edge(cleared) < 600
+    assert not any(rail.freeze for rail in loaded[0][3]["rails"])
     return stimulus, False
 
 
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -15,6 +15,7 @@
     cube_positions,
     fir_position,
     identity_integrators,
+    integrator_of,
     lms_step,
     lms_update,
     saturate,
@@ -26,6 +27,7 @@
 from slice_model import Core, Slice, reset_schedule
 from stimulus import (
     FIRST_FRAME_EDGE,
+    FIRST_RING_EDGE,
     POWER_UP_CORE_EDGES,
     SYMBOL_LEVELS,
     SampleStream,
@@ -369,3 +371,162 @@
 
 def test_dr7_check_catches_wiping_leak():
     assert leak_faults(Sizes(5), exact_level_run(wiping_update)) != []
+
+
+# ----------------------------------------------------------------------------
+# Follower freeze
+# ----------------------------------------------------------------------------
+
+class ReleaseCore(Core):
+    """The rule of releases 1.0 and 1.1: a follower loads whatever its settings."""
+
+    def load_frozen(self, row):
+        return 0
+
+
+class LateFreezeCore(Core):
+    """Freeze taken from settings that load at the same edge as the broadcast load."""
+
+    def edge(self, number, inputs, in_reset, ring):
+        self.ring_side = ring
+        super().edge(number, inputs, in_reset, ring)
+
+    def load_frozen(self, row):
+        if self.set_req_sync[1] and not self.set_ack:
+            return self.ring_side.held_rails[row].freeze
+        return self.rails[row].freeze
+
+
+class EarlyFreezeCore(Core):
+    """Freeze sampled at the edge that captures bc_in, one edge before the load."""
+
+    captured_rails = None
+
+    def operate(self, inputs, ring):
+        sampled = self.rails
+        super().operate(inputs, ring)
+        self.captured_rails = sampled
+
+    def load_frozen(self, row):
+        return self.captured_rails[row].freeze
+
+
+FREEZE_CYCLES = 1300
+
+
+@lru_cache(maxsize=None)
+def freeze_run(core_type, follower=True):
+    """
+    A load on every lane at every edge. Two strobes, each after zeros shifted
+    into the ring's reset value, need no whole frame: 12 shifts clear every
+    rail's freeze, and 26 shifts after a 1 for idle set freeze on XI and XQ.
+    """
+    sizes = Sizes(5)
+    stimulus = SliceStimulus(sizes, FREEZE_CYCLES, 61)
+    rng = np.random.default_rng(62)
+    if follower:
+        stimulus.follower(0)
+    samples = rng.integers(-128, 128, size=(4, 4 * FREEZE_CYCLES + 16))
+    stimulus.traffic(POWER_UP_CORE_EDGES, FREEZE_CYCLES, SampleStream(sizes, samples))
+    for edge in range(POWER_UP_CORE_EDGES, FREEZE_CYCLES):
+        for lane in range(4):
+            stimulus.broadcast(edge, lane, (edge + 5 * lane) % sizes.count, int(rng.integers(-512, 512)))
+
+    ring_edge = FIRST_RING_EDGE
+    for shifts, first_bit in ((12, 0), (26, 1)):
+        for position in range(ring_edge, ring_edge + shifts):
+            stimulus.ring[position].ring_in = first_bit if position == ring_edge else 0
+        ring_edge = stimulus.raise_frame(ring_edge + shifts) + 1
+
+    history = {}
+
+    def watch(edge, core):
+        history[edge] = copy.deepcopy(core.integrators)
+
+    trace = stimulus.run(Slice(sizes, core_type=core_type), watch)
+    loaded = trace.find("settings_loaded")
+    assert [[rail.freeze for rail in event[3]["rails"]] for event in loaded] == [[0, 0, 0, 0], [1, 1, 0, 0]]
+    assert [event[3]["idle"] for event in loaded] == [0, 1]
+    return stimulus, trace, history, [event[1] for event in loaded]
+
+
+def frozen_rows(edge, loads):
+    """Rows whose freeze is sampled 1 at a load edge: the settings held before it."""
+    unfreeze, refreeze = loads
+    if edge <= unfreeze:
+        return {0, 1, 2, 3}
+    return set() if edge <= refreeze else {0, 1}
+
+
+def load_faults(run, edges):
+    """Every load at the given edges must be dropped on a frozen row and taken on the others."""
+    stimulus, trace, history, loads = run
+    faults = []
+    for edge in edges:
+        offered = stimulus.core[edge - 1]
+        for row in range(4):
+            index = offered.bc_in_index[row]
+            before = history[edge - 1][row]
+            after = history[edge][row]
+            if row in frozen_rows(edge, loads):
+                if after != before:
+                    faults.append(f"edge {edge} row {row}: load taken on a frozen rail")
+            elif after[index] != integrator_of(offered.bc_in_coef[row]):
+                faults.append(f"edge {edge} row {row}: load dropped")
+    return faults
+
+
+def test_follower_drops_loads_on_frozen_rails():
+    run = freeze_run(Core)
+    stimulus, trace, history, loads = run
+    functional = POWER_UP_CORE_EDGES + 4
+    assert load_faults(run, range(functional + 1, FREEZE_CYCLES)) == []
+    assert trace.coverage["load_dropped_frozen"] > 0 and trace.coverage["write_load"] > 0
+
+    # frozen rows keep the set they held at the freeze, not the last loads
+    end = history[FREEZE_CYCLES - 1]
+    for row in range(4):
+        offered = {}
+        for inputs in stimulus.core[loads[1]:FREEZE_CYCLES - 1]:
+            offered[inputs.bc_in_index[row]] = integrator_of(inputs.bc_in_coef[row])
+        last = [offered[index] for index in range(len(end[row]))]
+        if row < 2:
+            assert end[row] == history[loads[1]][row] != last
+        else:
+            assert end[row] == last
+
+
+@pytest.mark.parametrize("core_type", [Core, ReleaseCore, LateFreezeCore, EarlyFreezeCore])
+def test_freeze_change_applies_from_next_load_edge(core_type):
+    run = freeze_run(core_type)
+    loads = run[3]
+    edges = [loads[0], loads[0] + 1, loads[1], loads[1] + 1]
+    faults = load_faults(run, edges)
+    if core_type is Core:
+        assert faults == []
+    else:
+        assert faults != []
+
+
+def test_follower_repeat_whatever_the_settings():
+    stimulus, trace, history, loads = freeze_run(Core)
+    release = freeze_run(ReleaseCore)[1]
+    faults = []
+    for edge in range(POWER_UP_CORE_EDGES + 5, FREEZE_CYCLES):
+        offered = stimulus.core[edge - 1]
+        repeated = trace.core[edge]
+        expected = (offered.bc_in_valid, offered.bc_in_index, offered.bc_in_coef)
+        if (repeated.bc_out_valid, repeated.bc_out_index, repeated.bc_out_coef) != expected:
+            faults.append(edge)
+        if repeated[3:] != release.core[edge][3:]:
+            faults.append(edge)
+    assert faults == []
+
+
+def test_leader_unchanged_by_freeze_rule():
+    current = freeze_run(Core, follower=False)[1]
+    release = freeze_run(ReleaseCore, follower=False)[1]
+    assert current.coverage["write_update"] > 0
+    assert current.coverage["write_load"] == 0 and current.coverage["load_dropped_frozen"] == 0
+    assert current.core == release.core
+    assert current.ring == release.ring
