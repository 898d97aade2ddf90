diff --git a/tb/shamal_eq_tb.sv b/tb/shamal_eq_tb.sv
index 7a24cbb..34830e8 100644
--- a/tb/shamal_eq_tb.sv
+++ b/tb/shamal_eq_tb.sv
@@ -14,7 +14,7 @@ module shamal_eq_tb;
   localparam int RAIL_BITS = 8 * W;
   localparam int LATENCY = 10;
   localparam int REFRESH_EDGES = 4 + K + 6;
-  localparam int MAX_CORE = 16384;
+  localparam int MAX_CORE = 32768;
   localparam int MAX_RING = 1024;
   localparam int MAX_REPORTS = 20;
   localparam int CHAINS = 35;
diff --git a/tests/model/generate_cases.py b/tests/model/generate_cases.py
index a6a24bb..cc38123 100755
--- a/tests/model/generate_cases.py
+++ b/tests/model/generate_cases.py
@@ -10,8 +10,8 @@ import shutil
 
 import numpy as np
 
-from arithmetic import Sizes, coefficient_of, identity_index, integrator_of
-from ring_side import READBACK, RING_BITS, SEED
+from arithmetic import HOLD_STEP, Sizes, coefficient_of, identity_index, identity_integrators, integrator_of
+from ring_side import READBACK, RING_BITS, SEED, unpack_frame
 from slice_model import CoreInputs, RingInputs
 from stimulus import (
     FIRST_FRAME_EDGE,
@@ -29,7 +29,7 @@ from stimulus import (
     settings,
     uniform_samples,
 )
-from vectors import write_slice_case, write_tile_case
+from vectors import core_output_fields, pack, write_slice_case, write_tile_case
 
 FROZEN = settings(freeze=1, tap_step=8, kernel_step=8, leak=0)
 MODERATE = settings(freeze=0, tap_step=8, kernel_step=10, leak=0)
@@ -709,42 +709,471 @@ def case_request_reset(sizes, seed):
     return stimulus, False
 
 
-def joined(first, second):
-    """Two cases in one bench run, the second from both resets as at power-up.
+def joined(*parts):
+    """Cases in one bench run, each after the first from both resets as at power-up.
 
-    The first is padded with idle inputs to a whole number of 45 core cycles,
-    two ring cycles, so the second keeps the phase of core and ring edges
-    that it was built with. Both resets restore every state that the second
-    case depends on (interface sections 7.1 and 7.2).
+    Every part but the last is padded with idle inputs to a whole number of
+    45 core cycles, two ring cycles, so the next keeps the phase of core and
+    ring edges that it was built with. Both resets restore every state that
+    a part depends on (interface sections 7.1 and 7.2). The run must give
+    every output that a part gives on its own, so no check of a part is lost
+    in the join.
     """
     def case(sizes, seed):
-        head, _ = first[0](sizes, first[1])
-        tail, _ = second[0](sizes, second[1])
-        length = -(-len(head.core) // 45) * 45
-        last = head.core[-1]
-        head.core += [CoreInputs(strap_follower=last.strap_follower, din=last.din)
-                      for edge in range(length - len(head.core))]
-        head.ring += [RingInputs() for edge in range(ring_cycles(length) - len(head.ring))]
-        assert len(head.ring) == ring_cycles(length)
-        head.core += tail.core
-        head.ring += tail.ring
-        assert len(head.ring) == ring_cycles(len(head.core))
+        head, _ = parts[0][0](sizes, parts[0][1])
+        alone = [(0, 0, head.run())]
+        for function, part_seed in parts[1:]:
+            tail, _ = function(sizes, part_seed)
+            length = -(-len(head.core) // 45) * 45
+            last = head.core[-1]
+            head.core += [CoreInputs(strap_follower=last.strap_follower, din=last.din)
+                          for edge in range(length - len(head.core))]
+            head.ring += [RingInputs() for edge in range(ring_cycles(length) - len(head.ring))]
+            assert len(head.ring) == ring_cycles(length)
+            alone.append((len(head.core), len(head.ring), tail.run()))
+            head.core += tail.core
+            head.ring += tail.ring
+            assert len(head.ring) == ring_cycles(len(head.core))
+        whole = head.run()
+        assert join_faults(whole, alone) == []
+        # one join step early, the same comparison must fail
+        assert all(join_faults(whole, [(core - 45, ring - 2, part)]) for core, ring, part in alone[1:])
         return head, False
     return case
 
 
+def join_faults(whole, alone):
+    """Fields that a part compares on its own and the joined run does not, or with another value."""
+    faults = []
+    for core_start, ring_start, part in alone:
+        for edge, outputs in enumerate(part.core):
+            word, mask = pack(core_output_fields(outputs))
+            joined_word, joined_mask = pack(core_output_fields(whole.core[core_start + edge]))
+            if joined_mask & mask != mask or (joined_word ^ word) & mask:
+                faults.append(f"core edge {core_start + edge}")
+        for edge, value in enumerate(part.ring):
+            if value is not None and whole.ring[ring_start + edge] != value:
+                faults.append(f"ring edge {ring_start + edge}")
+    return faults
+
+
+# ----------------------------------------------------------------------------
+# Release 1.6 (ECO 2): a step of 15 holds its class
+# ----------------------------------------------------------------------------
+# In a leader, an update slot whose step in force at the slot's edge is 15
+# writes nothing: no integrator write, no coef_wr and no broadcast (interface
+# sections 3.4 and 6.2). The parts below are written from that rule, and each
+# asserts that its timing reaches what it is meant to reach.
+
+class LeaderRun:
+    """A model run with the integrators after every edge, the settings loads and the events."""
+
+    def __init__(self, stimulus):
+        self.sizes = stimulus.sizes
+        self.history = []
+
+        def watch(edge, core):
+            self.history.append([list(row) for row in core.integrators])
+
+        self.trace = stimulus.run(watch=watch)
+        self.loads = [(event[1], event[3]["rails"], event[3]["idle"]) for event in self.trace.find("settings_loaded")]
+
+    def events(self, kind):
+        return [(event[1], event[3]) for event in self.trace.find(kind)]
+
+    def written(self, lane, edge):
+        return bool(self.trace.core[edge].bc_out_valid[lane])
+
+    def broadcasts(self, lane, first, stop):
+        """(edge, index) of every broadcast on a lane at the edges first to stop - 1."""
+        return [(edge, self.trace.core[edge].bc_out_index[lane]) for edge in range(first, stop)
+                if self.trace.core[edge].bc_out_valid[lane]]
+
+    def captured(self, strobe):
+        """The frame that a strobe captured, as ring_out shifts it out over the next 77 edges."""
+        bits = self.trace.ring[strobe:strobe + RING_BITS]
+        assert len(bits) == RING_BITS and None not in bits
+        word = 0
+        for bit in bits:
+            word = (word << 1) | bit
+        return unpack_frame(word)
+
+    def held_faults(self, row, indices, first, stop, seeds=()):
+        """
+        Held indices of a row over the edges first to stop - 1: the
+        integrator keeps the value it had before first, or the seed's value
+        after a seed, and the lane broadcasts only the seed.
+        """
+        faults = []
+        values = {k: self.history[first - 1][row][k] for k in indices}
+        seeded = {(edge, index): value for edge, index, value in seeds}
+        for edge in range(first, stop):
+            for k in indices:
+                if (edge, k) in seeded:
+                    values[k] = seeded[edge, k]
+                if self.history[edge][row][k] != values[k]:
+                    faults.append(f"edge {edge} row {row} index {k}")
+            if self.written(row, edge):
+                index = self.trace.core[edge].bc_out_index[row]
+                if index in indices and (edge, index) not in seeded:
+                    faults.append(f"edge {edge} lane {row} broadcasts held index {index}")
+        return faults
+
+    def adapted(self, row, indices, first, stop):
+        """Some index of the class moved and was broadcast over the edges first to stop - 1."""
+        moved = any(self.history[stop - 1][row][k] != self.history[first - 1][row][k] for k in indices)
+        sent = any(index in indices for edge, index in self.broadcasts(row, first, stop))
+        return moved and sent
+
+
+def power_up_slot(sizes, edge):
+    """Index of the slot at an edge, counted from the reset at power-up."""
+    return (edge - POWER_UP_CORE_EDGES - 4 - 6) % sizes.count
+
+
+def class_step(sizes, rail, index):
+    return rail.tap_step if index < sizes.fir_count else rail.kernel_step
+
+
+def hold_class_stimulus(sizes, seed, cycles=5720):
+    """
+    The firmware flow. The first frame sets:
+      XI (0, 15, 7, 4)   taps held with leak 4, kernels train
+      XQ (0, 7, 15, 0)   taps train with the kernels held at their seeds;
+                         the frame seeds g[0] of XQ
+      YI (0, 15, 15, 6)  both classes held with leak 6
+      YQ (0, 8, 10, 0)   both classes train
+    The second releases the kernels of XQ and YI, keeps XI's taps held, holds
+    the trained taps of YQ, and reads back XI's main tap. A strobe in the
+    release phase after each frame captures the access's returned value, and
+    the next 78 ring edges shift it out on ring_out.
+    """
+    stimulus = SliceStimulus(sizes, cycles, seed)
+    rng = stimulus.rng
+    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, SampleStream(sizes, channel_samples(rng, 4 * cycles + 16)))
+    stimulus.random_broadcast(POWER_UP_CORE_EDGES, cycles, 0.02)
+    first_rails = (settings(0, 15, 7, 4), settings(0, 7, 15, 0), settings(0, 15, 15, 6), settings(0, 8, 10, 0))
+    second_rails = (settings(0, 15, 7, 4), settings(0, 7, 9, 0), settings(0, 15, 9, 6), settings(0, 15, 10, 0))
+    seeded = (1, sizes.fir_count, 2500)
+    readback = (0, identity_index(sizes, 0))
+    first = stimulus.send_frame(frame_edge(0), frame(first_rails, op=SEED, rail=seeded[0], index=seeded[1],
+                                                     value=seeded[2]))
+    refused = stimulus.raise_frame(first + 5)
+    second = stimulus.send_frame(refused + 1 + RING_BITS, frame(second_rails, op=READBACK, rail=readback[0],
+                                                                index=readback[1]))
+    last = stimulus.raise_frame(second + 5)
+    plan = dict(first_rails=first_rails, second_rails=second_rails, seeded=seeded, readback=readback,
+                strobes=(refused, last))
+    return stimulus, plan
+
+
+HOLD_CLASS_SEED = 21
+
+
+def case_hold_class(sizes, seed):
+    stimulus, plan = hold_class_stimulus(sizes, seed)
+    cycles = len(stimulus.core)
+    fir = sizes.fir_count
+    taps = range(fir)
+    kernels = range(fir, sizes.count)
+    every = range(sizes.count)
+    refused, last = plan["strobes"]
+    assert last + RING_BITS <= len(stimulus.ring)
+
+    run = LeaderRun(stimulus)
+    coverage = run.trace.coverage
+    assert [(rails, idle) for edge, rails, idle in run.loads] == [(plan["first_rails"], 0), (plan["second_rails"], 0)]
+    assert coverage["frame_settings_busy"] == 2
+    (first, _, _), (second, _, _) = run.loads
+
+    # The seed of a held kernel lands at a held slot and writes and
+    # broadcasts its value; the readback of XI's held main tap lands at a
+    # held slot and returns the identity, which a leak of 4 would move.
+    rail, index, value = plan["seeded"]
+    seeds = run.events("seed_performed")
+    readbacks = run.events("readback_performed")
+    assert len(seeds) == 1 and len(readbacks) == 1
+    seed_edge, seed = seeds[0]
+    assert seed["held"] and seed["value"] == value and first < seed_edge < second
+    assert run.written(rail, seed_edge) and run.trace.core[seed_edge].bc_out_coef[rail] == value >> 6
+    back_edge, back = readbacks[0]
+    assert back["held"] and back_edge > second and back["value"] == 16384
+    assert (back["rail"], back["index"]) == plan["readback"]
+    for strobe, expected in ((refused, (rail, index, value)), (last, (*plan["readback"], 16384))):
+        captured = run.captured(strobe)
+        assert (captured.rail, captured.index, captured.value) == expected
+
+    # First settings: the held classes stay and broadcast nothing but the
+    # seed, the others adapt. Held slots start once reads run, at first + 8.
+    faults = []
+    seed_list = [(seed_edge, index, value)]
+    faults += run.held_faults(0, taps, first + 1, second + 1)
+    faults += run.held_faults(1, kernels, first + 1, second + 1, seed_list)
+    faults += run.held_faults(2, every, first + 1, second + 1)
+    # second settings: the released kernels adapt, the held taps stay
+    faults += run.held_faults(0, taps, second + 1, cycles)
+    faults += run.held_faults(2, taps, second + 1, cycles)
+    faults += run.held_faults(3, taps, second + 1, cycles)
+    assert faults == [], faults[:5]
+    assert run.adapted(0, kernels, first + 1, second + 1) and run.adapted(1, taps, first + 1, second + 1)
+    assert run.adapted(3, every, first + 1, second + 1)
+    assert run.adapted(1, kernels, second + 1, cycles) and run.adapted(2, kernels, second + 1, cycles)
+    # YQ's taps are held away from the identity they started from
+    assert run.history[second][3][:fir] != identity_integrators(sizes, 3)[:fir]
+    assert coverage["update_held_leak_nonzero"] > 0 and coverage["readback_at_held_slot"] == 1
+    assert coverage["seed_at_held_slot"] == 1
+    return stimulus, False
+
+
+def case_hold_edges(sizes, seed):
+    """
+    Step changes 8 to 15 and 15 to 8 on both classes, from loads that land
+    while reads are in flight. The first frame sets the chain below; a
+    strobe refused in the release phase captures it, and a strobe 13 shifts
+    later loads it one rail up (load s1); the same again gives load s2.
+      XI  (0, 8, 15, 2) -> (0, 15, 8, 3) -> (0, 8, 15, 5)
+      XQ  (0, 15, 8, 3) -> (0, 8, 15, 5) -> (0, 15, 8, 0)
+      YI  (0, 8, 15, 5) -> (0, 15, 8, 0) -> the capture's status bits
+    s1 lands at the slot of a kernel index followed by another, s2 at a tap
+    slot followed by another. At each, XI and XQ change the step of that
+    class in opposite directions.
+    """
+    cycles = 2900
+    stimulus = SliceStimulus(sizes, cycles, seed)
+    rng = stimulus.rng
+    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, SampleStream(sizes, channel_samples(rng, 4 * cycles + 16)))
+    chain = (settings(0, 8, 15, 2), settings(0, 15, 8, 3), settings(0, 8, 15, 5), settings(0, 15, 8, 0))
+    first = stimulus.send_frame(frame_edge(0), frame(chain))
+    moved = strobe_after(stimulus, stimulus.raise_frame(first + 3), 13)
+    strobe_after(stimulus, stimulus.raise_frame(moved + 3), 13)
+
+    run = LeaderRun(stimulus)
+    assert run.trace.coverage["frame_settings_busy"] == 2
+    assert len(run.loads) == 3 and all(idle == 0 for edge, rails, idle in run.loads)
+    assert run.loads[0][1] == chain and run.loads[1][1][:3] == chain[1:] and run.loads[2][1][:2] == chain[2:]
+    assert not any(rail.freeze for edge, rails, idle in run.loads for rail in rails)
+
+    def in_force(edge):
+        """Settings in force at an edge: those of the last load before it."""
+        return [rails for load, rails, idle in run.loads if load < edge][-1]
+
+    # Every read here saw words, so a slot writes exactly when its step in
+    # force is not 15. The slot at s keeps the old step; s + 1 to s + 6,
+    # whose reads were launched at s - 5 to s, take the new one.
+    for load, kernel in ((run.loads[1][0], True), (run.loads[2][0], False)):
+        slots = [power_up_slot(sizes, edge) for edge in (load, load + 1)]
+        assert all((slot >= sizes.fir_count) == kernel for slot in slots), slots
+        old = [class_step(sizes, in_force(load)[lane], slots[0]) for lane in (0, 1)]
+        new = [class_step(sizes, in_force(load + 1)[lane], slots[1]) for lane in (0, 1)]
+        assert sorted(zip(old, new)) == [(8, 15), (15, 8)]
+        for edge in range(load - 6, load + 8):
+            slot = power_up_slot(sizes, edge)
+            for lane in range(4):
+                expected = class_step(sizes, in_force(edge)[lane], slot) != HOLD_STEP
+                assert run.written(lane, edge) == expected, (edge, lane, slot)
+    return stimulus, False
+
+
+def case_hold_modes_leader(sizes, seed):
+    """
+    Freeze and idle with steps of 15. XI is frozen at steps of 15 with leak
+    5 from the first frame. The second frame parks the slice (idle) with
+    reads in flight: XQ is frozen with its taps at 15 and kernels at 8, YI
+    takes steps of 15, YQ, whose classes were both held, is frozen at steps
+    of 8; it also seeds XI's main tap, which lands among the slots in
+    flight. Slots s + 1 to s + 6 after that load take the new steps, and
+    nothing writes after them.
+    """
+    cycles = 3900
+    stimulus = SliceStimulus(sizes, cycles, seed)
+    rng = stimulus.rng
+    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, SampleStream(sizes, channel_samples(rng, 4 * cycles + 16)))
+    stimulus.random_broadcast(POWER_UP_CORE_EDGES, cycles, 0.02)
+    first_rails = (settings(1, 15, 15, 5), settings(0, 15, 8, 3), settings(0, 8, 8, 0), settings(0, 15, 15, 2))
+    second_rails = (settings(0, 15, 15, 5), settings(1, 15, 8, 3), settings(0, 15, 15, 4), settings(1, 8, 8, 2))
+    main = identity_index(sizes, 0)
+    stimulus.send_frame(frame_edge(0), frame(first_rails))
+    stimulus.send_frame(frame_edge(1), frame(second_rails, idle=1, op=SEED, rail=0, index=main, value=12000))
+
+    run = LeaderRun(stimulus)
+    assert [(rails, idle) for edge, rails, idle in run.loads] == [(first_rails, 0), (second_rails, 1)]
+    (first, _, _), (second, _, _) = run.loads
+    fir = sizes.fir_count
+
+    # The slots in flight after the idle load hold tap and kernel indices,
+    # and the seed lands among them.
+    seeds = run.events("seed_performed")
+    assert len(seeds) == 1 and second < seeds[0][0] <= second + 6
+    flight = range(second + 1, second + 7)
+    kinds = {power_up_slot(sizes, edge) < fir for edge in flight}
+    assert kinds == {True, False}
+    for edge in flight:
+        slot = power_up_slot(sizes, edge)
+        expected = [edge == seeds[0][0], slot >= fir, False, True]
+        assert [run.written(lane, edge) for lane in range(4)] == expected, (edge, slot)
+
+    # XI writes nothing but its refresh and the seed, and nothing writes in idle but the seed
+    assert run.broadcasts(0, POWER_UP_CORE_EDGES + 4 + sizes.count + 6, cycles) == [(seeds[0][0], main)]
+    for lane in (1, 2, 3):
+        assert run.broadcasts(lane, second + 7, cycles) == []
+    assert run.history[-1][0][main] == 12000
+    # before the idle load, XQ holds its taps and YQ both classes
+    faults = run.held_faults(1, range(fir), first + 1, second + 1) + run.held_faults(3, range(sizes.count), first + 1, second + 1)
+    assert faults == [], faults[:5]
+    assert run.adapted(1, range(fir, sizes.count), first + 1, second + 1)
+    return stimulus, False
+
+
+def case_hold_modes_follower(sizes, seed):
+    """
+    A follower with steps of 15 on its rails, downstream of the leader of
+    hold_class: bc_in carries that leader's bc_out one edge later. The
+    follower loads every broadcast write after its settings unfreeze it, so
+    its coefficients follow the leader's two edges behind, held classes
+    included, which the leader never sends.
+    """
+    cycles = 2700
+    upstream, plan = hold_class_stimulus(sizes, HOLD_CLASS_SEED)
+    upstream.core = upstream.core[:cycles]
+    upstream.ring = upstream.ring[:ring_cycles(cycles)]
+    leader = LeaderRun(upstream)
+
+    stimulus = SliceStimulus(sizes, cycles, seed)
+    stimulus.follower(0)
+    for edge in range(POWER_UP_CORE_EDGES, cycles):
+        stimulus.core[edge].din_valid = upstream.core[edge].din_valid
+        stimulus.core[edge].din = upstream.core[edge].din
+    index = [0] * 4
+    coef = [0] * 4
+    for edge in range(1, cycles):
+        outputs = leader.trace.core[edge - 1]
+        for lane in range(4):
+            if outputs.bc_out_index[lane] is not None:
+                index[lane] = outputs.bc_out_index[lane]
+                coef[lane] = outputs.bc_out_coef[lane]
+        inputs = stimulus.core[edge]
+        inputs.bc_in_valid = tuple(int(bool(valid)) for valid in outputs.bc_out_valid)
+        inputs.bc_in_index = tuple(index)
+        inputs.bc_in_coef = tuple(coef)
+    rails = (settings(0, 15, 15, 4), settings(0, 15, 8, 0), settings(0, 15, 15, 6), settings(0, 8, 15, 2))
+    stimulus.send_frame(frame_edge(0), frame(rails))
+
+    run = LeaderRun(stimulus)
+    coverage = run.trace.coverage
+    assert [rails for edge, rails, idle in run.loads] == [rails]
+    assert coverage["write_load"] > 1000 and coverage["update_held"] == 0 and coverage["write_update"] == 0
+    assert leader.trace.coverage["update_held"] > 1000
+    assert any(leader.written(lane, edge) for lane in range(4) for edge in range(POWER_UP_CORE_EDGES, run.loads[0][0]))
+    for edge in (run.loads[0][0] + 200, cycles - 1):
+        for row in range(4):
+            assert [coefficient_of(value) for value in run.history[edge][row]] == \
+                [coefficient_of(value) for value in leader.history[edge - 2][row]], (edge, row)
+    return stimulus, False
+
+
+def case_hold_resets(sizes, seed):
+    """
+    A leader holding classes through a ring reset alone and a core reset
+    alone, each in mid-traffic, with a seed of a held index at the first
+    chance after each. The first frame sets:
+      XI (0, 15, 7, 4)   taps held with leak 4
+      XQ (0, 7, 15, 3)   kernels held with leak 3
+      YI (0, 8, 10, 0)   both classes train
+      YQ (0, 15, 15, 2)  both classes held with leak 2
+    The ring reset comes once both transfers are done, and the core keeps
+    its settings. The host then shifts a whole frame from the first
+    functional ring edge, with the same settings and a seed of XQ's g[1],
+    the first access it can make. The core enters a reset just after the
+    strobe of the next frame, which seeds XI's first tap, before either
+    request reaches it: both wait through the reset, so the settings load
+    at F + 2 and the seed is taken at F + 2 and written at the first slot,
+    F + 6, in the refresh. Reads run from F + 3 but see no word until input
+    is enabled after the refresh. The ring sends its settings again after
+    the reset.
+    """
+    cycles = 6500
+    fir = sizes.fir_count
+    kernels = range(fir, sizes.count)
+    every = range(sizes.count)
+    stimulus = SliceStimulus(sizes, cycles, seed)
+    rng = stimulus.rng
+    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, SampleStream(sizes, channel_samples(rng, 4 * cycles + 16)))
+    stimulus.random_broadcast(POWER_UP_CORE_EDGES, cycles, 0.02)
+    rails = (settings(0, 15, 7, 4), settings(0, 7, 15, 3), settings(0, 8, 10, 0), settings(0, 15, 15, 2))
+    first = stimulus.send_frame(frame_edge(0), frame(rails))
+
+    ring_fall = first + 15
+    stimulus.ring_reset(ring_fall, ring_fall + 3)
+    kernel_seed = (1, fir + 1, -3000)
+    after_ring = stimulus.send_frame(ring_fall + 3 + 4 + RING_BITS,
+                                     frame(rails, op=SEED, rail=kernel_seed[0], index=kernel_seed[1],
+                                           value=kernel_seed[2]))
+    tap_seed = (0, 0, 7000)
+    across = stimulus.send_frame(after_ring + 1 + RING_BITS,
+                                 frame(rails, op=SEED, rail=tap_seed[0], index=tap_seed[1], value=tap_seed[2]))
+    fall, rise = stimulus.clear_core_reset(next_core_edge(across) + 4, 60)
+    functional = rise + 4
+    refreshed = functional + sizes.count + 6
+
+    run = LeaderRun(stimulus)
+    coverage = run.trace.coverage
+    requests = {kind: [event[1] for event in run.trace.events if event[2] == kind]
+                for kind in ("access_request", "settings_request")}
+    assert requests["access_request"][-1] == across + 1
+    assert across + 1 in requests["settings_request"]
+    assert fall + 2 < next_core_edge(across + 1) < rise
+    assert all(loaded == rails and idle == 0 for edge, loaded, idle in run.loads)
+    loads = [edge for edge, loaded, idle in run.loads]
+
+    # No settings load from the ring reset: the core keeps the settings it
+    # holds until the frame after it, whose load changes nothing.
+    after_ring_load = next(edge for edge in loads if edge > next_core_edge(after_ring))
+    assert [edge for edge in loads if edge < fall] == [loads[0], after_ring_load]
+    assert functional + 2 in loads and max(loads) > refreshed
+
+    seeds = run.events("seed_performed")
+    assert [(detail["rail"], detail["index"]) for edge, detail in seeds] == [kernel_seed[:2], tap_seed[:2]]
+    (kernel_edge, kernel_detail), (tap_edge, tap_detail) = seeds
+    assert next_core_edge(after_ring) < kernel_edge < next_core_edge(after_ring) + 3 * sizes.count
+    assert kernel_detail["held"]
+    assert tap_edge == functional + 6 and tap_detail["refresh"] and tap_detail["write"] == "seed"
+
+    # Held classes stay through both resets; after the core reset the
+    # refresh writes every index, the seed among them, and from its end the
+    # held classes stay again.
+    faults = []
+    faults += run.held_faults(0, range(fir), loads[0] + 1, fall)
+    faults += run.held_faults(1, kernels, loads[0] + 1, fall, [(kernel_edge, *kernel_seed[1:])])
+    faults += run.held_faults(3, every, loads[0] + 1, fall)
+    faults += run.held_faults(0, range(fir), refreshed, cycles)
+    faults += run.held_faults(1, kernels, refreshed, cycles)
+    faults += run.held_faults(3, every, refreshed, cycles)
+    assert faults == [], faults[:5]
+    assert run.history[-1][0][0] == tap_seed[2] and run.history[-1][1][kernel_seed[1]] == 0
+
+    # held slots between the ring reset and the next frame, and in the refresh
+    held = [edge for edge, detail in run.events("update_held")]
+    assert any(next_core_edge(ring_fall) < edge < next_core_edge(after_ring) for edge in held)
+    assert coverage["update_held_leak_nonzero"] > 0
+    assert run.adapted(0, kernels, refreshed, cycles) and run.adapted(2, every, refreshed, cycles)
+    return stimulus, False
+
+
+# The bench takes twelve runs at most. The parts of release 1.6 follow the
+# two cases that a step of 15 changed, so the other ten keep their files.
 SLICE_CASES = {
     "workload": (case_workload, 1),
     "gaps": (case_gaps, 2),
     "leak_zero": (case_leak_zero, 10),
     "follower": (case_follower, 3),
-    "ring": (case_ring, 4),
+    "ring": (joined((case_ring, 4), (case_hold_class, HOLD_CLASS_SEED), (case_hold_edges, 22)), 4),
     "core_reset": (case_core_reset, 5),
     "ring_reset": (case_ring_reset, 6),
     "extremes": (case_extremes, 7),
     "collisions": (case_collisions, 8),
     "both_resets": (case_both_resets, 9),
-    "saturation": (joined((case_saturation, 11), (case_accumulators, 13)), 11),
+    "saturation": (joined((case_saturation, 11), (case_accumulators, 13), (case_hold_modes_leader, 23),
+                          (case_hold_modes_follower, 24), (case_hold_resets, 25)), 11),
     "release_window": (joined((case_release_window, 12), (case_request_reset, 14)), 12),
 }
 
