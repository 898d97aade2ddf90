# ----------------------------------------------------------------------------
# test_model.py: checks of the reference model itself
# ----------------------------------------------------------------------------

import copy
from functools import lru_cache

import numpy as np
import pytest

from arithmetic import (
    HOLD_STEP,
    Sizes,
    cube,
    cube_centre,
    cube_positions,
    fir_position,
    identity_index,
    identity_integrators,
    integrator_of,
    lms_leak,
    lms_step,
    lms_update,
    saturate,
    slicer_error,
    slicer_level,
    slice_output,
)
from ring_side import RING_BITS, SEED, Frame, RailSettings, pack_frame, unpack_frame
from slice_model import Core, Slice, reset_schedule
from stimulus import (
    FIRST_FRAME_EDGE,
    FIRST_RING_EDGE,
    POWER_UP_CORE_EDGES,
    SYMBOL_LEVELS,
    SampleStream,
    SliceStimulus,
    TileStimulus,
    channel_samples,
    frame,
    settings,
)
from tile_model import Tile, TileInputs
from vectors import core_input_fields, core_output_fields, field_bits, tile_input_fields, tile_output_fields

FROZEN = settings(freeze=1, tap_step=8, kernel_step=8, leak=0)


# ----------------------------------------------------------------------------
# Deliberately wrong variants
# ----------------------------------------------------------------------------

def floor_update(integrator, gradient, step, leak):
    """Both shifts without the rounding constant."""
    step_term = gradient >> step
    leak_term = 0 if leak == 0 else integrator >> leak
    return saturate(integrator - leak_term - step_term, 16)


def wiping_update(integrator, gradient, step, leak):
    """A leak of 0 taken as a shift of 0, which subtracts the whole integrator."""
    return saturate(integrator - (integrator >> leak) - lms_step(gradient, step), 16)


class UnseenCore(Core):
    """An engine that updates even when its read saw no valid word."""

    def read_saw_word(self, row):
        return 1


def newest_centre(sizes, phase):
    return phase + sizes.taps - 1


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def test_cube_range():
    values = [cube(sample) for sample in range(-128, 128)]
    assert min(values) == -128
    assert max(values) == 125
    assert cube(-128) == -128
    assert cube(127) == 125


def test_slicer_thresholds_and_gray_code():
    expected = {192: 288, 191: 96, 0: 96, -1: -96, -192: -96, -193: -288}
    for y, level in expected.items():
        assert slicer_level(y) == level
    assert [slice_output(64 * y)[1] for y in (-300, -100, 100, 300)] == [0b00, 0b01, 0b11, 0b10]
    assert slicer_error(511, 288) == 7
    assert slicer_error(-512, -288) == -8
    assert slicer_error(96 + 8, 96) == 1
    assert slicer_error(96 + 7, 96) == 0


def test_lms_update_rounds_half_up_both_ways():
    assert lms_update(0, 5, 1, 0) == -3
    assert lms_update(0, -5, 1, 0) == 2
    assert lms_update(100, 0, 4, 0) == 100
    assert lms_update(-32768, 65536, 0, 0) == -32768
    assert lms_update(1000, 0, 0, 2) == 750


def test_reset_schedule_edge_counts():
    levels = [1] * 10 + [0] + [1] * 10
    schedule = reset_schedule(levels, 21)
    assert [edge for edge, value in enumerate(schedule) if value] == [12, 13, 14]


def test_frame_fields_round_trip():
    content = Frame((RailSettings(1, 2, 3, 4), RailSettings(0, 15, 0, 15),
                     RailSettings(1, 0, 15, 0), RailSettings(0, 8, 8, 1)), 1, 2, 3, 17, -12345)
    word = pack_frame(content)
    assert word >> RING_BITS == 0
    assert word >> 77 == 1
    assert unpack_frame(word) == content


def test_vector_widths():
    sizes = Sizes(5)
    stimulus = SliceStimulus(sizes, 100, 0)
    assert field_bits(core_input_fields(stimulus.core[0], sizes)) == 323
    assert field_bits(core_output_fields(Slice(sizes).core.outputs())) == 257
    assert field_bits(tile_input_fields(TileInputs(sample_in=stimulus.core[0].din), sizes)) == 352
    assert field_bits(tile_output_fields(Tile(sizes), sizes)) == 348


# ----------------------------------------------------------------------------
# Slice timing
# ----------------------------------------------------------------------------

def test_latency_throughput_and_identity():
    sizes = Sizes(5)
    cycles = 300
    stimulus = SliceStimulus(sizes, cycles, 1)
    samples = np.random.default_rng(2).integers(-128, 128, size=(4, 4 * cycles + 16))
    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, SampleStream(sizes, samples))
    trace = stimulus.run()

    first_accepted = POWER_UP_CORE_EDGES + 4 + sizes.count + 6
    valid = [edge for edge, outputs in enumerate(trace.core) if outputs.dout_valid]
    assert valid[0] == first_accepted + 10
    assert valid == list(range(first_accepted + 10, cycles))

    centre = cube_centre(sizes, 0)
    for edge in valid[:50]:
        word = stimulus.core[edge - 10].din
        for rail in range(4):
            expected = tuple(saturate(4 * word[rail][centre + phase], 10) for phase in range(4))
            assert trace.core[edge].dout_sample[rail] == expected


def test_coefficients_in_use_follow_the_write_edge():
    """Words accepted at n see FIR writes leaving at n + 1 and kernel writes leaving at n + 2."""
    sizes = Sizes(5)
    cycles = 2600
    stimulus = SliceStimulus(sizes, cycles, 41)
    samples = np.random.default_rng(42).integers(-128, 128, size=(4, 4 * cycles + 16))
    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, SampleStream(sizes, samples))
    stimulus.send_frame(FIRST_FRAME_EDGE, frame([settings(0, 3, 3, 2)] * 4))

    coefficients = {}

    def watch(edge, core):
        if core.integrators[0][0] is not None:
            coefficients[edge] = [[value >> 6 for value in row] for row in core.integrators]

    trace = stimulus.run(watch=watch)
    assert trace.coverage["write_update"] > 1000

    fir_count = sizes.fir_count
    checked = 0
    for edge in range(2000, cycles):
        outputs = trace.core[edge]
        if not outputs.dout_valid:
            continue
        accepted = edge - 10
        word = stimulus.core[accepted].din
        for row in range(4):
            fir = coefficients[accepted + 1][row][:fir_count]
            kernel = coefficients[accepted + 2][row][fir_count:]
            for phase in range(4):
                total = sum(fir[rail * sizes.taps + tap] * word[rail][fir_position(sizes, phase, tap)]
                            for rail in range(4) for tap in range(sizes.taps))
                total += sum(kernel[j] * cube(word[row][position])
                             for j, position in enumerate(cube_positions(sizes, phase)))
                assert outputs.dout_sample[row][phase] == slice_output(total)[0]
                checked += 1
    assert checked > 4000


def test_tile_read_loses_and_repeats_nothing():
    sizes = Sizes(5)
    stimulus = TileStimulus(sizes, 3)
    rng = stimulus.rng
    stimulus.add(rst=1)
    for index in range(sizes.count):
        stimulus.add(coef_wr_in=1, coef_index_in=index, coef_value_in=int(rng.integers(-20, 21)))
    for edge in range(400):
        stimulus.add(sample_valid_in=int(rng.random() < 0.7),
                     sample_in=tuple(tuple(int(v) for v in rng.integers(-128, 128, sizes.width)) for rail in range(4)),
                     grad_en_in=1, grad_rd_in=int(rng.random() < 0.8), grad_index_in=int(rng.integers(0, sizes.count)))

    tile = Tile(sizes)
    read_total = [0] * sizes.count
    added_total = [0] * sizes.count
    for inputs in stimulus.inputs:
        if not inputs.rst and tile.result_valid_out and inputs.grad_en_in:
            slicer, operands = tile.stage[5]
            for k in range(sizes.count):
                added_total[k] += slicer[2] * operands[k]
        if inputs.grad_rd_in and not inputs.rst:
            read_total[inputs.grad_index_in] += tile.acc[inputs.grad_index_in]
        tile.step(inputs)
    for k in range(sizes.count):
        assert read_total[k] + tile.acc[k] == added_total[k]


# ----------------------------------------------------------------------------
# DR-3: rounding of the engine shifts
# ----------------------------------------------------------------------------

POST_CURSOR = 0.25


def ideal_taps(sizes):
    """Zero-forcing inverse of a post-cursor channel, row XI, truncated to the taps."""
    ideal = np.zeros(sizes.count)
    main = (sizes.taps - 1) // 2
    for delay in range(sizes.taps - main):
        ideal[main + delay] = (-POST_CURSOR) ** delay
    return ideal


@lru_cache(maxsize=None)
def adaptation_run(update):
    """XI adapts its taps at step 7 to settle, then holds at step 13 on the same channel."""
    sizes = Sizes(5)
    cycles = 16000
    stimulus = SliceStimulus(sizes, cycles, 11)
    rng = np.random.default_rng(5)
    symbols = SYMBOL_LEVELS[rng.integers(0, 4, (4, 4 * cycles + 16))].astype(float)
    received = symbols.copy()
    received[:, 1:] += POST_CURSOR * symbols[:, :-1]
    received += rng.normal(0.0, 3.0, received.shape)
    samples = np.clip(np.rint(received), -128, 127).astype(int)
    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, SampleStream(sizes, samples))

    settle = stimulus.send_frame(FIRST_FRAME_EDGE, frame([settings(0, 7, 15, 0), FROZEN, FROZEN, FROZEN]))
    stimulus.send_frame(settle + 200, frame([settings(0, 13, 15, 0), FROZEN, FROZEN, FROZEN]))
    model = Slice(sizes, update)
    stimulus.run(model)
    return np.array(model.core.integrators[0]) / 16384


def settled_faults(coefficients, ideal, tolerance=0.02, bias_limit=0.005):
    faults = [f"coefficient {k} is {value:.4f}, ideal {ideal[k]:.4f}"
              for k, value in enumerate(coefficients) if abs(value - ideal[k]) > tolerance]
    zero = coefficients[ideal == 0]
    if abs(zero.mean()) > bias_limit:
        faults.append(f"coefficients with an ideal of 0 have a mean of {zero.mean():.4f}")
    return faults


def test_dr3_settled_taps_near_ideal():
    coefficients = adaptation_run(lms_update)
    assert settled_faults(coefficients, ideal_taps(Sizes(5))) == []


def test_dr3_floor_rounding_biases_taps():
    coefficients = adaptation_run(floor_update)
    faults = settled_faults(coefficients, ideal_taps(Sizes(5)))
    assert any("mean" in fault for fault in faults)


# ----------------------------------------------------------------------------
# DR-8: operand windows
# ----------------------------------------------------------------------------

def window_faults(sizes, centre=cube_centre):
    faults = []
    for phase in range(4):
        for tap in range(sizes.taps):
            position = fir_position(sizes, phase, tap)
            if not 0 <= position < sizes.width:
                faults.append(f"phase {phase} tap {tap} reads sample {position}")
        middle = centre(sizes, phase)
        for position in (middle - 1, middle, middle + 1):
            if not 0 <= position < sizes.width:
                faults.append(f"phase {phase} cube reads sample {position}")
    return faults


@pytest.mark.parametrize("taps", range(3, 8))
def test_dr8_windows_inside_word(taps):
    sizes = Sizes(taps)
    assert window_faults(sizes) == []
    for phase in range(4):
        middle = cube_centre(sizes, phase)
        assert cube_positions(sizes, phase) == (middle - 1, middle, middle + 1)


def test_dr8_check_catches_newest_sample_centre():
    assert window_faults(Sizes(4), newest_centre) != []


# ----------------------------------------------------------------------------
# DR-10: a valid gap with adaptation on
# ----------------------------------------------------------------------------

def gap_run(core_type):
    sizes = Sizes(5)
    cycles = 4600
    gap = 2800
    stimulus = SliceStimulus(sizes, cycles, 21)
    rng = np.random.default_rng(22)
    samples = np.clip(rng.normal(0, 50, (4, 4 * cycles + 16)), -128, 127).astype(int)
    stimulus.traffic(POWER_UP_CORE_EDGES, gap, SampleStream(sizes, samples))
    stimulus.send_frame(FIRST_FRAME_EDGE, frame([settings(0, 8, 10, 3)] * 4))

    snapshots = {}

    def watch(edge, core):
        if edge in (gap + 60, cycles - 1):
            snapshots[edge] = copy.deepcopy(core.integrators)

    model = Slice(sizes, core_type=core_type)
    trace = stimulus.run(model, watch)
    assert trace.coverage["write_update"] > 0
    return snapshots[gap + 60], snapshots[cycles - 1]


def gap_faults(before, after):
    return [(row, k) for row in range(4) for k in range(len(before[row])) if before[row][k] != after[row][k]]


def test_dr10_coefficients_hold_through_gap():
    assert gap_faults(*gap_run(Core)) == []


def test_dr10_check_catches_update_without_words():
    assert gap_faults(*gap_run(UnseenCore)) != []


# ----------------------------------------------------------------------------
# DR-7: leak 0 with no gradient
# ----------------------------------------------------------------------------

def exact_level_run(update):
    """Symbols exactly on the levels with identity coefficients give an error of 0 everywhere."""
    sizes = Sizes(5)
    cycles = 3000
    stimulus = SliceStimulus(sizes, cycles, 31)
    rng = np.random.default_rng(32)
    samples = SYMBOL_LEVELS[rng.integers(0, 4, (4, 4 * cycles + 16))]
    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, SampleStream(sizes, samples))
    stimulus.send_frame(FIRST_FRAME_EDGE, frame([settings(0, 8, 8, 0)] * 4))
    model = Slice(sizes, update)
    trace = stimulus.run(model)
    assert trace.coverage["write_update"] > 0
    return model.core.integrators


def leak_faults(sizes, integrators):
    return [(row, k) for row in range(4) for k, value in enumerate(integrators[row])
            if value != identity_integrators(sizes, row)[k]]


def test_dr7_leak_zero_holds_every_coefficient():
    assert leak_faults(Sizes(5), exact_level_run(lms_update)) == []


def test_dr7_check_catches_wiping_leak():
    assert leak_faults(Sizes(5), exact_level_run(wiping_update)) != []


# ----------------------------------------------------------------------------
# Follower freeze
# ----------------------------------------------------------------------------

class ReleaseCore(Core):
    """The rule of releases 1.0 and 1.1: a follower loads whatever its settings."""

    def load_frozen(self, row):
        return 0


class LateFreezeCore(Core):
    """Freeze taken from settings that load at the same edge as the broadcast load."""

    def edge(self, number, inputs, in_reset, ring):
        self.ring_side = ring
        super().edge(number, inputs, in_reset, ring)

    def load_frozen(self, row):
        if self.set_req_sync[1] and not self.set_ack:
            return self.ring_side.held_rails[row].freeze
        return self.rails[row].freeze


class EarlyFreezeCore(Core):
    """Freeze sampled at the edge that captures bc_in, one edge before the load."""

    captured_rails = None

    def operate(self, inputs, ring):
        sampled = self.rails
        super().operate(inputs, ring)
        self.captured_rails = sampled

    def load_frozen(self, row):
        return self.captured_rails[row].freeze


FREEZE_CYCLES = 1300


@lru_cache(maxsize=None)
def freeze_run(core_type, follower=True):
    """
    A load on every lane at every edge. Two strobes, each after zeros shifted
    into the ring's reset value, need no whole frame: 12 shifts clear every
    rail's freeze, and 26 shifts after a 1 for idle set freeze on XI and XQ.
    """
    sizes = Sizes(5)
    stimulus = SliceStimulus(sizes, FREEZE_CYCLES, 61)
    rng = np.random.default_rng(62)
    if follower:
        stimulus.follower(0)
    samples = rng.integers(-128, 128, size=(4, 4 * FREEZE_CYCLES + 16))
    stimulus.traffic(POWER_UP_CORE_EDGES, FREEZE_CYCLES, SampleStream(sizes, samples))
    for edge in range(POWER_UP_CORE_EDGES, FREEZE_CYCLES):
        for lane in range(4):
            stimulus.broadcast(edge, lane, (edge + 5 * lane) % sizes.count, int(rng.integers(-512, 512)))

    ring_edge = FIRST_RING_EDGE
    for shifts, first_bit in ((12, 0), (26, 1)):
        for position in range(ring_edge, ring_edge + shifts):
            stimulus.ring[position].ring_in = first_bit if position == ring_edge else 0
        ring_edge = stimulus.raise_frame(ring_edge + shifts) + 1

    history = {}

    def watch(edge, core):
        history[edge] = copy.deepcopy(core.integrators)

    trace = stimulus.run(Slice(sizes, core_type=core_type), watch)
    loaded = trace.find("settings_loaded")
    assert [[rail.freeze for rail in event[3]["rails"]] for event in loaded] == [[0, 0, 0, 0], [1, 1, 0, 0]]
    assert [event[3]["idle"] for event in loaded] == [0, 1]
    return stimulus, trace, history, [event[1] for event in loaded]


def frozen_rows(edge, loads):
    """Rows whose freeze is sampled 1 at a load edge: the settings held before it."""
    unfreeze, refreeze = loads
    if edge <= unfreeze:
        return {0, 1, 2, 3}
    return set() if edge <= refreeze else {0, 1}


def load_faults(run, edges):
    """Every load at the given edges must be dropped on a frozen row and taken on the others."""
    stimulus, trace, history, loads = run
    faults = []
    for edge in edges:
        offered = stimulus.core[edge - 1]
        for row in range(4):
            index = offered.bc_in_index[row]
            before = history[edge - 1][row]
            after = history[edge][row]
            if row in frozen_rows(edge, loads):
                if after != before:
                    faults.append(f"edge {edge} row {row}: load taken on a frozen rail")
            elif after[index] != integrator_of(offered.bc_in_coef[row]):
                faults.append(f"edge {edge} row {row}: load dropped")
    return faults


def test_follower_drops_loads_on_frozen_rails():
    run = freeze_run(Core)
    stimulus, trace, history, loads = run
    functional = POWER_UP_CORE_EDGES + 4
    assert load_faults(run, range(functional + 1, FREEZE_CYCLES)) == []
    assert trace.coverage["load_dropped_frozen"] > 0 and trace.coverage["write_load"] > 0

    # frozen rows keep the set they held at the freeze, not the last loads
    end = history[FREEZE_CYCLES - 1]
    for row in range(4):
        offered = {}
        for inputs in stimulus.core[loads[1]:FREEZE_CYCLES - 1]:
            offered[inputs.bc_in_index[row]] = integrator_of(inputs.bc_in_coef[row])
        last = [offered[index] for index in range(len(end[row]))]
        if row < 2:
            assert end[row] == history[loads[1]][row] != last
        else:
            assert end[row] == last


@pytest.mark.parametrize("core_type", [Core, ReleaseCore, LateFreezeCore, EarlyFreezeCore])
def test_freeze_change_applies_from_next_load_edge(core_type):
    run = freeze_run(core_type)
    loads = run[3]
    edges = [loads[0], loads[0] + 1, loads[1], loads[1] + 1]
    faults = load_faults(run, edges)
    if core_type is Core:
        assert faults == []
    else:
        assert faults != []


def test_follower_repeat_whatever_the_settings():
    stimulus, trace, history, loads = freeze_run(Core)
    release = freeze_run(ReleaseCore)[1]
    faults = []
    for edge in range(POWER_UP_CORE_EDGES + 5, FREEZE_CYCLES):
        offered = stimulus.core[edge - 1]
        repeated = trace.core[edge]
        expected = (offered.bc_in_valid, offered.bc_in_index, offered.bc_in_coef)
        if (repeated.bc_out_valid, repeated.bc_out_index, repeated.bc_out_coef) != expected:
            faults.append(edge)
        if repeated[3:] != release.core[edge][3:]:
            faults.append(edge)
    assert faults == []


def test_leader_unchanged_by_freeze_rule():
    current = freeze_run(Core, follower=False)[1]
    release = freeze_run(ReleaseCore, follower=False)[1]
    assert current.coverage["write_update"] > 0
    assert current.coverage["write_load"] == 0 and current.coverage["load_dropped_frozen"] == 0
    assert current.core == release.core
    assert current.ring == release.ring


# ----------------------------------------------------------------------------
# ECO 2 (release 1.6): a step of 15 holds its class
# ----------------------------------------------------------------------------
# In a leader, an update slot whose step in force at the slot's edge is 15
# makes no write: I_k keeps its value, with neither the gradient nor the leak
# term, nothing goes to the tiles and nothing is broadcast. Seeds, refresh
# and readbacks of a held index, the other class, freeze, idle and every
# follower behave as in release 1.5.

class NoHoldCore(Core):
    """The rule of release 1.5: a step of 15 only scales the gradient."""

    def slot_held(self, row, slot, step):
        return False


class RailHoldCore(Core):
    """Either step of 15 holds the whole rail."""

    def slot_held(self, row, slot, step):
        rail = self.rails[row]
        return HOLD_STEP in (rail.tap_step, rail.kernel_step)


def leaky_hold_update(integrator, gradient, step, leak):
    """A hold that drops the gradient term but keeps the leak term."""
    if step == HOLD_STEP:
        return saturate(integrator - lms_leak(integrator, leak), 16)
    return lms_update(integrator, gradient, step, leak)


def rewrite_hold_update(integrator, gradient, step, leak):
    """A hold that writes I_k unchanged, so that coef_wr and the broadcast still go."""
    if step == HOLD_STEP:
        return integrator
    return lms_update(integrator, gradient, step, leak)


class LaggedHoldCore(Core):
    """The hold judged with the settings in force LAG edges before the slot."""

    LAG = 1

    def operate(self, inputs, ring):
        history = getattr(self, "rails_history", [])
        self.rails_history = (history + [self.rails])[-(self.LAG + 1):]
        super().operate(inputs, ring)

    def slot_held(self, row, slot, step):
        rails = self.rails_history[0]
        rail = rails[row]
        return (rail.tap_step if slot < self.sizes.fir_count else rail.kernel_step) == HOLD_STEP


class ReturnEdgeHoldCore(LaggedHoldCore):
    """The hold judged at the return edge n - 1 with the settings in force there."""

    LAG = 1


class LaunchEdgeHoldCore(LaggedHoldCore):
    """The hold judged with the settings in force when the read was launched, n - 6."""

    LAG = 6


class SameEdgeHoldCore(Core):
    """The hold judged with settings that load at the slot's own edge."""

    def edge(self, number, inputs, in_reset, ring):
        self.ring_side = ring
        super().edge(number, inputs, in_reset, ring)

    def slot_held(self, row, slot, step):
        rails = self.rails
        if self.set_req_sync[1] and not self.set_ack:
            rails = self.ring_side.held_rails
        rail = rails[row]
        return (rail.tap_step if slot < self.sizes.fir_count else rail.kernel_step) == HOLD_STEP


class ActiveRailHoldCore(Core):
    """The request read literally: the hold applies only while the rail is neither frozen nor idle."""

    def slot_held(self, row, slot, step):
        return step == HOLD_STEP and not self.rails[row].freeze and not self.idle


class HoldRun:
    """One model run with the integrators after every edge and the settings load edges."""

    def __init__(self, stimulus, core_type=Core, update=lms_update):
        self.history = {}

        def watch(edge, core):
            self.history[edge] = [list(row) for row in core.integrators]

        self.stimulus = stimulus
        self.trace = stimulus.run(Slice(stimulus.sizes, update, core_type), watch)
        self.loads = [event[1] for event in self.trace.find("settings_loaded")]
        self.rails = [event[3]["rails"] for event in self.trace.find("settings_loaded")]

    def written(self, lane, edge):
        return bool(self.trace.core[edge].bc_out_valid[lane])

    def writes(self, lane, first, stop):
        """Indices broadcast on a lane at the edges first to stop - 1."""
        return [(edge, self.trace.core[edge].bc_out_index[lane]) for edge in range(first, stop)
                if self.trace.core[edge].bc_out_valid[lane]]


# One leader run serves the checks of the class, of the settings edge and of
# reads in flight. The first frame (load s0) sets:
#   XI (0, 8, 15, 4)   taps train, kernels held with leak 4, kernel g1 seeded
#   XQ (0, 15, 7, 3)   taps held with leak 3, kernels train
#   YI (0, 8, 9, 0)    both classes train
#   YQ (1, 15, 15, 5)  frozen
# A strobe refused in the release phase captures these settings, and a strobe
# 13 shifts later loads them one rail up (load s1): XI goes to tap step 15,
# XQ to tap step 8, and YI is frozen at steps of 15 with reads in flight.
HOLD_CYCLES = 2450
HOLD_FIRST = (settings(0, 8, 15, 4), settings(0, 15, 7, 3), settings(0, 8, 9, 0), settings(1, 15, 15, 5))
HOLD_SEED = (0, 21, 4000)


def hold_run(core_type=Core, update=lms_update):
    return cached_hold_run(core_type, update)


@lru_cache(maxsize=None)
def cached_hold_run(core_type, update):
    sizes = Sizes(5)
    stimulus = SliceStimulus(sizes, HOLD_CYCLES, 71)
    rng = np.random.default_rng(72)
    stream = SampleStream(sizes, channel_samples(rng, 4 * HOLD_CYCLES + 16))
    stimulus.traffic(POWER_UP_CORE_EDGES, HOLD_CYCLES, stream)
    rail, index, value = HOLD_SEED
    first = stimulus.send_frame(FIRST_FRAME_EDGE, frame(HOLD_FIRST, op=SEED, rail=rail, index=index, value=value))
    refused = stimulus.raise_frame(first + 5)
    for position in range(refused + 1, refused + 14):
        stimulus.ring[position].ring_in = 0
    stimulus.raise_frame(refused + 14)
    return HoldRun(stimulus, core_type, update)


def slot_of(edge, sizes=Sizes(5)):
    """Index of the slot at an edge after the reset at power-up."""
    return (edge - POWER_UP_CORE_EDGES - 4 - 6) % sizes.count


def hold_class_faults(run):
    """Between the two loads: held classes keep their values and broadcast nothing, the others adapt."""
    sizes = Sizes(5)
    fir = sizes.fir_count
    kernels = range(fir, sizes.count)
    first, stop = run.loads[0] + 1, run.loads[1] + 1
    seed_rail, seed_index, seed_value = HOLD_SEED
    seeds = [event[1] for event in run.trace.find("seed_performed")]
    before = run.history[max([first] + seeds)]
    after = run.history[stop - 1]
    faults = []
    for row, indices in ((0, kernels), (1, range(fir))):
        for k in indices:
            if after[row][k] != before[row][k]:
                faults.append(f"row {row} held index {k} moved from {before[row][k]} to {after[row][k]}")
        for edge, index in run.writes(row, first, stop):
            if index in indices and not (edge in seeds and (row, index) == (seed_rail, seed_index)):
                faults.append(f"edge {edge} lane {row} broadcasts held index {index}")
    for row, indices in ((0, range(fir)), (1, kernels)):
        if not any(after[row][k] != before[row][k] for k in indices):
            faults.append(f"row {row} never updated its trained class")
        if not any(index in indices for edge, index in run.writes(row, first, stop)):
            faults.append(f"lane {row} never broadcast its trained class")
    return faults


def hold_edge_faults(run):
    """Around s1, on tap slots: XI (8 to 15) writes up to s1 and not after, XQ (15 to 8) the other way."""
    load = run.loads[1]
    faults = []
    for edge in range(load - 6, load + 10):
        if slot_of(edge) >= Sizes(5).fir_count:
            continue
        for lane, before in ((0, True), (1, False)):
            expected = before if edge <= load else not before
            if run.written(lane, edge) != expected:
                faults.append(f"edge {edge} (load {load}) lane {lane} slot {slot_of(edge)}")
    return faults


def in_flight_faults(run):
    """YI, frozen at s1 with steps of 15: its slots s1 + 1 to s1 + 6 still have reads, and are held."""
    load = run.loads[1]
    faults = [f"edge {edge}: YI wrote" for edge, index in run.writes(2, load + 1, HOLD_CYCLES)]
    if not run.written(2, load):
        faults.append("YI did not write at s1")
    return faults


def test_hold_run_timing():
    run = hold_run()
    assert run.trace.coverage["frame_settings_busy"] == 1
    assert [rails[:3] for rails in run.rails] == [HOLD_FIRST[:3], HOLD_FIRST[1:]]
    # s1 and s1 + 1 are tap slots, so s1 lies between the read of the index
    # at s1 + 1 (launched at s1 - 5) and its write; s1 + 1 to s1 + 6 hold
    # reads launched before s1, which are in flight
    load = run.loads[1]
    assert all(slot_of(edge) < Sizes(5).fir_count for edge in range(load, load + 7))
    assert run.loads[1] - run.loads[0] > 10 * Sizes(5).count


def test_hold_keeps_class_and_other_class_adapts():
    run = hold_run()
    coverage = run.trace.coverage
    assert hold_class_faults(run) == []
    assert coverage["update_held_tap"] > 0 and coverage["update_held_kernel"] > 0
    assert coverage["update_held_leak_nonzero"] > 0
    # the seed of a held index writes and broadcasts its value, and stays
    seed = run.trace.find("seed_performed")[0]
    rail, index, value = HOLD_SEED
    assert seed[3]["value"] == value and seed[1] > run.loads[0]
    assert run.trace.core[seed[1]].bc_out_valid[rail] and run.trace.core[seed[1]].bc_out_coef[rail] == value >> 6
    assert run.history[run.loads[1]][rail][index] == value
    # a held tap with leak 3 stays at the identity, which the leak alone would move
    assert run.history[run.loads[1]][1][identity_index(Sizes(5), 1)] == 16384


@pytest.mark.parametrize("variant", ["release", "rail", "leaky", "rewrite"])
def test_hold_check_catches_wrong_holds(variant):
    core_type, update = {
        "release": (NoHoldCore, lms_update),
        "rail": (RailHoldCore, lms_update),
        "leaky": (NoHoldCore, leaky_hold_update),
        "rewrite": (NoHoldCore, rewrite_hold_update),
    }[variant]
    assert hold_class_faults(hold_run(core_type, update)) != []


def test_hold_follows_the_step_in_force_at_the_slot_edge():
    assert hold_edge_faults(hold_run()) == []


@pytest.mark.parametrize("core_type", [NoHoldCore, ReturnEdgeHoldCore, LaunchEdgeHoldCore, SameEdgeHoldCore])
def test_hold_edge_check_catches_wrong_edges(core_type):
    assert hold_edge_faults(hold_run(core_type)) != []


def test_hold_of_reads_in_flight_follows_the_step():
    """Proposal's rule: the step in force at the slot's edge decides, frozen rail or not."""
    assert in_flight_faults(hold_run()) == []


@pytest.mark.parametrize("core_type", [NoHoldCore, ActiveRailHoldCore])
def test_in_flight_check_catches_other_rules(core_type):
    assert in_flight_faults(hold_run(core_type)) != []


MODE_CYCLES = 3760
FOLLOWER_CYCLES = 2150


@lru_cache(maxsize=None)
def hold_mode_run(core_type=Core, follower=False):
    """
    Steps of 15 where no update is due. A leader freezes XI and YI at steps
    of 15 from the first frame; the second parks the slice (idle) and sets
    steps of 15 on every rail whose reads have stopped, and seeds XI. A
    follower takes steps of 15 on every rail and a load on every lane at
    every edge.
    """
    sizes = Sizes(5)
    cycles = FOLLOWER_CYCLES if follower else MODE_CYCLES
    stimulus = SliceStimulus(sizes, cycles, 91)
    rng = np.random.default_rng(92)
    stream = SampleStream(sizes, channel_samples(rng, 4 * cycles + 16))
    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, stream)
    if follower:
        stimulus.follower(0)
        for edge in range(POWER_UP_CORE_EDGES, cycles):
            for lane in range(4):
                stimulus.broadcast(edge, lane, (edge + 3 * lane) % 32, int(rng.integers(-512, 512)))
        rails = [settings(0, 15, 15, 5), settings(0, 15, 8, 0), settings(0, 8, 15, 4), settings(1, 15, 15, 2)]
        stimulus.send_frame(FIRST_FRAME_EDGE, frame(rails))
        return HoldRun(stimulus, core_type)
    first = [settings(1, 15, 15, 5), settings(0, 8, 9, 0), settings(1, 15, 15, 4), settings(0, 8, 8, 2)]
    second = [settings(0, 15, 15, 5), settings(0, 8, 9, 0), settings(0, 15, 15, 4), settings(1, 8, 8, 2)]
    edge = stimulus.send_frame(FIRST_FRAME_EDGE, frame(first))
    stimulus.send_frame(edge + 1 + RING_BITS, frame(second, idle=1, op=SEED, rail=0, index=2, value=-5000))
    return HoldRun(stimulus, core_type)


@pytest.mark.parametrize("follower", [False, True])
def test_hold_leaves_freeze_idle_and_follower_as_before(follower):
    run = hold_mode_run(Core, follower)
    release = hold_mode_run(NoHoldCore, follower)
    coverage = run.trace.coverage
    assert coverage["update_held"] == 0
    if follower:
        assert len(run.loads) == 1 and coverage["write_load"] > 300 and coverage["write_update"] == 0
    else:
        assert len(run.loads) == 2 and coverage["write_update"] > 0 and coverage["write_seed"] == 1
        assert run.history[MODE_CYCLES - 1][0][2] == -5000
    assert run.trace.core == release.trace.core
    assert run.trace.ring == release.trace.ring
