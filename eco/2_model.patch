diff --git a/tests/model/arithmetic.py b/tests/model/arithmetic.py
index 974b8b2..bbf9a83 100644
--- a/tests/model/arithmetic.py
+++ b/tests/model/arithmetic.py
@@ -122,6 +122,13 @@ def slice_output(total):
 # Engine update
 # ----------------------------------------------------------------------------
 
+# From release 1.6 a step of 15 holds its class: an update whose step is 15
+# writes nothing, so I_k keeps its value with neither the gradient term nor
+# the leak term (interface specification, section 3.4). The slice model
+# applies it, since it decides whether a slot writes at all (section 6.2).
+HOLD_STEP = 15
+
+
 def lms_step(gradient, step):
     return gradient if step == 0 else round_half_up(gradient, step)
 
diff --git a/tests/model/slice_model.py b/tests/model/slice_model.py
index 640deb6..dc607b4 100644
--- a/tests/model/slice_model.py
+++ b/tests/model/slice_model.py
@@ -7,6 +7,7 @@ from dataclasses import dataclass, field
 from typing import NamedTuple
 
 from arithmetic import (
+    HOLD_STEP,
     coefficient_of,
     identity_integrators,
     integrator_of,
@@ -170,6 +171,7 @@ class Core:
         self.access = None
         self.acc_ack = None
         self.returned_value = None
+        self.held_rows = set()
 
     # ------------------------------------------------------------------------
     # One clock edge
@@ -304,6 +306,7 @@ class Core:
         adapting = [int(leader and not rail.freeze and not self.idle) for rail in self.rails]
 
         # row writes
+        self.held_rows = set()
         seed = self.access if self.acc_state == WAIT and self.access.op == SEED else None
         integrators = [list(row) for row in self.integrators]
         writes = [self.row_write(row, slot, refresh, leader, seed, integrators[row]) for row in range(4)]
@@ -332,8 +335,11 @@ class Core:
                 write = writes[access.rail]
                 if write is not None and write.index != access.index:
                     write = None
+                held = access.rail in self.held_rows and access.index == slot
+                if held and access.op != SEED:
+                    self.coverage["readback_at_held_slot"] += 1
                 self.log(kind, rail=access.rail, index=access.index, slot=slot, value=returned_value,
-                         refresh=refresh, write=write and write.kind)
+                         refresh=refresh, write=write and write.kind, held=held)
         elif not acc_req_seen:
             acc_ack = 0
             acc_state = IDLE
@@ -425,21 +431,34 @@ class Core:
         if load:
             index = self.capture_index[row]
             candidates.append(Write("load", index, integrator_of(self.capture_coef[row]), False))
+        held = False
         if leader and slot is not None and self.return_read[row]:
             if self.read_saw_word(row):
                 rail = self.rails[row]
                 step = rail.tap_step if slot < sizes.fir_count else rail.kernel_step
-                gradient = self.return_sum[row]
-                if gradient is None:
-                    raise UnknownControl("gradient unknown")
-                value = self.update(integrators[slot], gradient, step, rail.leak)
-                candidates.append(Write("update", slot, value, True))
+                if self.slot_held(row, slot, step):
+                    # release 1.6: the slot falls to "otherwise: none"
+                    held = True
+                    coverage["update_held"] += 1
+                    coverage[f"update_held_{'tap' if slot < sizes.fir_count else 'kernel'}"] += 1
+                    if rail.leak:
+                        coverage["update_held_leak_nonzero"] += 1
+                    self.held_rows.add(row)
+                    self.log("update_held", row=row, index=slot)
+                else:
+                    gradient = self.return_sum[row]
+                    if gradient is None:
+                        raise UnknownControl("gradient unknown")
+                    value = self.update(integrators[slot], gradient, step, rail.leak)
+                    candidates.append(Write("update", slot, value, True))
             else:
                 coverage["update_skipped_unseen"] += 1
         if not candidates:
             return None
 
         write = candidates[0]
+        if held:
+            coverage[f"{write.kind}_at_held_slot"] += 1
         for loser in candidates[1:]:
             coverage[f"{write.kind}_over_{loser.kind}"] += 1
             self.log("write_lost", row=row, winner=write.kind, loser=loser.kind, index=loser.index)
@@ -452,6 +471,14 @@ class Core:
     def read_saw_word(self, row):
         return self.return_seen[row]
 
+    def slot_held(self, row, slot, step):
+        """
+        From release 1.6 a leader's update whose step is 15 makes no write.
+        The step is the one in force at the slot's edge, the settings held
+        before it, as for every setting (interface section 8.3).
+        """
+        return step == HOLD_STEP
+
     def load_frozen(self, row):
         """Freeze of the row's rail sampled at the load edge, which is the setting held before it."""
         return self.rails[row].freeze
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index 90b45e2..ce0f1fa 100644
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -9,13 +9,16 @@ import numpy as np
 import pytest
 
 from arithmetic import (
+    HOLD_STEP,
     Sizes,
     cube,
     cube_centre,
     cube_positions,
     fir_position,
+    identity_index,
     identity_integrators,
     integrator_of,
+    lms_leak,
     lms_step,
     lms_update,
     saturate,
@@ -23,7 +26,7 @@ from arithmetic import (
     slicer_level,
     slice_output,
 )
-from ring_side import RING_BITS, Frame, RailSettings, pack_frame, unpack_frame
+from ring_side import RING_BITS, SEED, Frame, RailSettings, pack_frame, unpack_frame
 from slice_model import Core, Slice, reset_schedule
 from stimulus import (
     FIRST_FRAME_EDGE,
@@ -33,6 +36,7 @@ from stimulus import (
     SampleStream,
     SliceStimulus,
     TileStimulus,
+    channel_samples,
     frame,
     settings,
 )
@@ -530,3 +534,309 @@ def test_leader_unchanged_by_freeze_rule():
     assert current.coverage["write_load"] == 0 and current.coverage["load_dropped_frozen"] == 0
     assert current.core == release.core
     assert current.ring == release.ring
+
+
+# ----------------------------------------------------------------------------
+# ECO 2 (release 1.6): a step of 15 holds its class
+# ----------------------------------------------------------------------------
+# In a leader, an update slot whose step in force at the slot's edge is 15
+# makes no write: I_k keeps its value, with neither the gradient nor the leak
+# term, nothing goes to the tiles and nothing is broadcast. Seeds, refresh
+# and readbacks of a held index, the other class, freeze, idle and every
+# follower behave as in release 1.5.
+
+class NoHoldCore(Core):
+    """The rule of release 1.5: a step of 15 only scales the gradient."""
+
+    def slot_held(self, row, slot, step):
+        return False
+
+
+class RailHoldCore(Core):
+    """Either step of 15 holds the whole rail."""
+
+    def slot_held(self, row, slot, step):
+        rail = self.rails[row]
+        return HOLD_STEP in (rail.tap_step, rail.kernel_step)
+
+
+def leaky_hold_update(integrator, gradient, step, leak):
+    """A hold that drops the gradient term but keeps the leak term."""
+    if step == HOLD_STEP:
+        return saturate(integrator - lms_leak(integrator, leak), 16)
+    return lms_update(integrator, gradient, step, leak)
+
+
+def rewrite_hold_update(integrator, gradient, step, leak):
+    """A hold that writes I_k unchanged, so that coef_wr and the broadcast still go."""
+    if step == HOLD_STEP:
+        return integrator
+    return lms_update(integrator, gradient, step, leak)
+
+
+class LaggedHoldCore(Core):
+    """The hold judged with the settings in force LAG edges before the slot."""
+
+    LAG = 1
+
+    def operate(self, inputs, ring):
+        history = getattr(self, "rails_history", [])
+        self.rails_history = (history + [self.rails])[-(self.LAG + 1):]
+        super().operate(inputs, ring)
+
+    def slot_held(self, row, slot, step):
+        rails = self.rails_history[0]
+        rail = rails[row]
+        return (rail.tap_step if slot < self.sizes.fir_count else rail.kernel_step) == HOLD_STEP
+
+
+class ReturnEdgeHoldCore(LaggedHoldCore):
+    """The hold judged at the return edge n - 1 with the settings in force there."""
+
+    LAG = 1
+
+
+class LaunchEdgeHoldCore(LaggedHoldCore):
+    """The hold judged with the settings in force when the read was launched, n - 6."""
+
+    LAG = 6
+
+
+class SameEdgeHoldCore(Core):
+    """The hold judged with settings that load at the slot's own edge."""
+
+    def edge(self, number, inputs, in_reset, ring):
+        self.ring_side = ring
+        super().edge(number, inputs, in_reset, ring)
+
+    def slot_held(self, row, slot, step):
+        rails = self.rails
+        if self.set_req_sync[1] and not self.set_ack:
+            rails = self.ring_side.held_rails
+        rail = rails[row]
+        return (rail.tap_step if slot < self.sizes.fir_count else rail.kernel_step) == HOLD_STEP
+
+
+class ActiveRailHoldCore(Core):
+    """The request read literally: the hold applies only while the rail is neither frozen nor idle."""
+
+    def slot_held(self, row, slot, step):
+        return step == HOLD_STEP and not self.rails[row].freeze and not self.idle
+
+
+class HoldRun:
+    """One model run with the integrators after every edge and the settings load edges."""
+
+    def __init__(self, stimulus, core_type=Core, update=lms_update):
+        self.history = {}
+
+        def watch(edge, core):
+            self.history[edge] = [list(row) for row in core.integrators]
+
+        self.stimulus = stimulus
+        self.trace = stimulus.run(Slice(stimulus.sizes, update, core_type), watch)
+        self.loads = [event[1] for event in self.trace.find("settings_loaded")]
+        self.rails = [event[3]["rails"] for event in self.trace.find("settings_loaded")]
+
+    def written(self, lane, edge):
+        return bool(self.trace.core[edge].bc_out_valid[lane])
+
+    def writes(self, lane, first, stop):
+        """Indices broadcast on a lane at the edges first to stop - 1."""
+        return [(edge, self.trace.core[edge].bc_out_index[lane]) for edge in range(first, stop)
+                if self.trace.core[edge].bc_out_valid[lane]]
+
+
+# One leader run serves the checks of the class, of the settings edge and of
+# reads in flight. The first frame (load s0) sets:
+#   XI (0, 8, 15, 4)   taps train, kernels held with leak 4, kernel g1 seeded
+#   XQ (0, 15, 7, 3)   taps held with leak 3, kernels train
+#   YI (0, 8, 9, 0)    both classes train
+#   YQ (1, 15, 15, 5)  frozen
+# A strobe refused in the release phase captures these settings, and a strobe
+# 13 shifts later loads them one rail up (load s1): XI goes to tap step 15,
+# XQ to tap step 8, and YI is frozen at steps of 15 with reads in flight.
+HOLD_CYCLES = 2450
+HOLD_FIRST = (settings(0, 8, 15, 4), settings(0, 15, 7, 3), settings(0, 8, 9, 0), settings(1, 15, 15, 5))
+HOLD_SEED = (0, 21, 4000)
+
+
+def hold_run(core_type=Core, update=lms_update):
+    return cached_hold_run(core_type, update)
+
+
+@lru_cache(maxsize=None)
+def cached_hold_run(core_type, update):
+    sizes = Sizes(5)
+    stimulus = SliceStimulus(sizes, HOLD_CYCLES, 71)
+    rng = np.random.default_rng(72)
+    stream = SampleStream(sizes, channel_samples(rng, 4 * HOLD_CYCLES + 16))
+    stimulus.traffic(POWER_UP_CORE_EDGES, HOLD_CYCLES, stream)
+    rail, index, value = HOLD_SEED
+    first = stimulus.send_frame(FIRST_FRAME_EDGE, frame(HOLD_FIRST, op=SEED, rail=rail, index=index, value=value))
+    refused = stimulus.raise_frame(first + 5)
+    for position in range(refused + 1, refused + 14):
+        stimulus.ring[position].ring_in = 0
+    stimulus.raise_frame(refused + 14)
+    return HoldRun(stimulus, core_type, update)
+
+
+def slot_of(edge, sizes=Sizes(5)):
+    """Index of the slot at an edge after the reset at power-up."""
+    return (edge - POWER_UP_CORE_EDGES - 4 - 6) % sizes.count
+
+
+def hold_class_faults(run):
+    """Between the two loads: held classes keep their values and broadcast nothing, the others adapt."""
+    sizes = Sizes(5)
+    fir = sizes.fir_count
+    kernels = range(fir, sizes.count)
+    first, stop = run.loads[0] + 1, run.loads[1] + 1
+    seed_rail, seed_index, seed_value = HOLD_SEED
+    seeds = [event[1] for event in run.trace.find("seed_performed")]
+    before = run.history[max([first] + seeds)]
+    after = run.history[stop - 1]
+    faults = []
+    for row, indices in ((0, kernels), (1, range(fir))):
+        for k in indices:
+            if after[row][k] != before[row][k]:
+                faults.append(f"row {row} held index {k} moved from {before[row][k]} to {after[row][k]}")
+        for edge, index in run.writes(row, first, stop):
+            if index in indices and not (edge in seeds and (row, index) == (seed_rail, seed_index)):
+                faults.append(f"edge {edge} lane {row} broadcasts held index {index}")
+    for row, indices in ((0, range(fir)), (1, kernels)):
+        if not any(after[row][k] != before[row][k] for k in indices):
+            faults.append(f"row {row} never updated its trained class")
+        if not any(index in indices for edge, index in run.writes(row, first, stop)):
+            faults.append(f"lane {row} never broadcast its trained class")
+    return faults
+
+
+def hold_edge_faults(run):
+    """Around s1, on tap slots: XI (8 to 15) writes up to s1 and not after, XQ (15 to 8) the other way."""
+    load = run.loads[1]
+    faults = []
+    for edge in range(load - 6, load + 10):
+        if slot_of(edge) >= Sizes(5).fir_count:
+            continue
+        for lane, before in ((0, True), (1, False)):
+            expected = before if edge <= load else not before
+            if run.written(lane, edge) != expected:
+                faults.append(f"edge {edge} (load {load}) lane {lane} slot {slot_of(edge)}")
+    return faults
+
+
+def in_flight_faults(run):
+    """YI, frozen at s1 with steps of 15: its slots s1 + 1 to s1 + 6 still have reads, and are held."""
+    load = run.loads[1]
+    faults = [f"edge {edge}: YI wrote" for edge, index in run.writes(2, load + 1, HOLD_CYCLES)]
+    if not run.written(2, load):
+        faults.append("YI did not write at s1")
+    return faults
+
+
+def test_hold_run_timing():
+    run = hold_run()
+    assert run.trace.coverage["frame_settings_busy"] == 1
+    assert [rails[:3] for rails in run.rails] == [HOLD_FIRST[:3], HOLD_FIRST[1:]]
+    # s1 and s1 + 1 are tap slots, so s1 lies between the read of the index
+    # at s1 + 1 (launched at s1 - 5) and its write; s1 + 1 to s1 + 6 hold
+    # reads launched before s1, which are in flight
+    load = run.loads[1]
+    assert all(slot_of(edge) < Sizes(5).fir_count for edge in range(load, load + 7))
+    assert run.loads[1] - run.loads[0] > 10 * Sizes(5).count
+
+
+def test_hold_keeps_class_and_other_class_adapts():
+    run = hold_run()
+    coverage = run.trace.coverage
+    assert hold_class_faults(run) == []
+    assert coverage["update_held_tap"] > 0 and coverage["update_held_kernel"] > 0
+    assert coverage["update_held_leak_nonzero"] > 0
+    # the seed of a held index writes and broadcasts its value, and stays
+    seed = run.trace.find("seed_performed")[0]
+    rail, index, value = HOLD_SEED
+    assert seed[3]["value"] == value and seed[1] > run.loads[0]
+    assert run.trace.core[seed[1]].bc_out_valid[rail] and run.trace.core[seed[1]].bc_out_coef[rail] == value >> 6
+    assert run.history[run.loads[1]][rail][index] == value
+    # a held tap with leak 3 stays at the identity, which the leak alone would move
+    assert run.history[run.loads[1]][1][identity_index(Sizes(5), 1)] == 16384
+
+
+@pytest.mark.parametrize("variant", ["release", "rail", "leaky", "rewrite"])
+def test_hold_check_catches_wrong_holds(variant):
+    core_type, update = {
+        "release": (NoHoldCore, lms_update),
+        "rail": (RailHoldCore, lms_update),
+        "leaky": (NoHoldCore, leaky_hold_update),
+        "rewrite": (NoHoldCore, rewrite_hold_update),
+    }[variant]
+    assert hold_class_faults(hold_run(core_type, update)) != []
+
+
+def test_hold_follows_the_step_in_force_at_the_slot_edge():
+    assert hold_edge_faults(hold_run()) == []
+
+
+@pytest.mark.parametrize("core_type", [NoHoldCore, ReturnEdgeHoldCore, LaunchEdgeHoldCore, SameEdgeHoldCore])
+def test_hold_edge_check_catches_wrong_edges(core_type):
+    assert hold_edge_faults(hold_run(core_type)) != []
+
+
+def test_hold_of_reads_in_flight_follows_the_step():
+    """Proposal's rule: the step in force at the slot's edge decides, frozen rail or not."""
+    assert in_flight_faults(hold_run()) == []
+
+
+@pytest.mark.parametrize("core_type", [NoHoldCore, ActiveRailHoldCore])
+def test_in_flight_check_catches_other_rules(core_type):
+    assert in_flight_faults(hold_run(core_type)) != []
+
+
+MODE_CYCLES = 3760
+FOLLOWER_CYCLES = 2150
+
+
+@lru_cache(maxsize=None)
+def hold_mode_run(core_type=Core, follower=False):
+    """
+    Steps of 15 where no update is due. A leader freezes XI and YI at steps
+    of 15 from the first frame; the second parks the slice (idle) and sets
+    steps of 15 on every rail whose reads have stopped, and seeds XI. A
+    follower takes steps of 15 on every rail and a load on every lane at
+    every edge.
+    """
+    sizes = Sizes(5)
+    cycles = FOLLOWER_CYCLES if follower else MODE_CYCLES
+    stimulus = SliceStimulus(sizes, cycles, 91)
+    rng = np.random.default_rng(92)
+    stream = SampleStream(sizes, channel_samples(rng, 4 * cycles + 16))
+    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, stream)
+    if follower:
+        stimulus.follower(0)
+        for edge in range(POWER_UP_CORE_EDGES, cycles):
+            for lane in range(4):
+                stimulus.broadcast(edge, lane, (edge + 3 * lane) % 32, int(rng.integers(-512, 512)))
+        rails = [settings(0, 15, 15, 5), settings(0, 15, 8, 0), settings(0, 8, 15, 4), settings(1, 15, 15, 2)]
+        stimulus.send_frame(FIRST_FRAME_EDGE, frame(rails))
+        return HoldRun(stimulus, core_type)
+    first = [settings(1, 15, 15, 5), settings(0, 8, 9, 0), settings(1, 15, 15, 4), settings(0, 8, 8, 2)]
+    second = [settings(0, 15, 15, 5), settings(0, 8, 9, 0), settings(0, 15, 15, 4), settings(1, 8, 8, 2)]
+    edge = stimulus.send_frame(FIRST_FRAME_EDGE, frame(first))
+    stimulus.send_frame(edge + 1 + RING_BITS, frame(second, idle=1, op=SEED, rail=0, index=2, value=-5000))
+    return HoldRun(stimulus, core_type)
+
+
+@pytest.mark.parametrize("follower", [False, True])
+def test_hold_leaves_freeze_idle_and_follower_as_before(follower):
+    run = hold_mode_run(Core, follower)
+    release = hold_mode_run(NoHoldCore, follower)
+    coverage = run.trace.coverage
+    assert coverage["update_held"] == 0
+    if follower:
+        assert len(run.loads) == 1 and coverage["write_load"] > 300 and coverage["write_update"] == 0
+    else:
+        assert len(run.loads) == 2 and coverage["write_update"] > 0 and coverage["write_seed"] == 1
+        assert run.history[MODE_CYCLES - 1][0][2] == -5000
+    assert run.trace.core == release.trace.core
+    assert run.trace.ring == release.trace.ring
