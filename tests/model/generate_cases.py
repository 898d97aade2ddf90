#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# generate_cases.py: writes the slice and tile replay cases
# ----------------------------------------------------------------------------

import argparse
import multiprocessing
import os
import shutil

import numpy as np

from arithmetic import HOLD_STEP, Sizes, coefficient_of, identity_index, identity_integrators, integrator_of
from ring_side import READBACK, RING_BITS, SEED, unpack_frame
from slice_model import CoreInputs, RingInputs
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
    next_core_edge,
    replace_lane,
    ring_cycles,
    settings,
    uniform_samples,
)
from vectors import core_output_fields, pack, write_slice_case, write_tile_case

FROZEN = settings(freeze=1, tap_step=8, kernel_step=8, leak=0)
MODERATE = settings(freeze=0, tap_step=8, kernel_step=10, leak=0)


def frame_edge(number):
    """Ring edge of the n-th back-to-back frame after power-up."""
    return FIRST_FRAME_EDGE + number * (RING_BITS + 1)


def settings_start(ring_edge):
    """First core edge that uses settings framed at ring_edge, going straight through."""
    return next_core_edge(ring_edge + 1) + 3


# ----------------------------------------------------------------------------
# Slice cases
# ----------------------------------------------------------------------------

def case_workload(sizes, seed):
    cycles = 5100
    stimulus = SliceStimulus(sizes, cycles, seed)
    stream = SampleStream(sizes, channel_samples(stimulus.rng, 4 * cycles + 16))
    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, stream)
    stimulus.random_broadcast(POWER_UP_CORE_EDGES, cycles, 0.02)
    rails = [settings(0, 8, 7, 0), settings(0, 8, 7, 0), settings(0, 9, 8, 14), settings(0, 8, 7, 0)]
    start = settings_start(stimulus.send_frame(frame_edge(0), frame(rails)))
    assert cycles - start >= 3000
    return stimulus, True


def case_gaps(sizes, seed):
    cycles = 4800
    stimulus = SliceStimulus(sizes, cycles, seed)
    rng = stimulus.rng
    rails = [settings(0, 8, 10, 9), settings(0, 8, 10, 0), settings(0, 7, 9, 12), settings(0, 8, 10, 5)]
    start = settings_start(stimulus.send_frame(frame_edge(0), frame(rails)))

    # bursts with short gaps, and long gaps of several sweeps once adapting
    pattern = []
    edge = POWER_UP_CORE_EDGES
    long_gaps = 0
    while len(pattern) < cycles - edge:
        pattern += [1] * int(rng.integers(5, 160))
        if edge + len(pattern) > start and rng.random() < 0.35:
            pattern += [0] * int(rng.integers(100, 400))
            long_gaps += 1
        else:
            pattern += [0] * int(rng.integers(1, 6))
    assert long_gaps >= 3
    stream = SampleStream(sizes, channel_samples(rng, 4 * cycles + 16))
    stimulus.traffic(edge, cycles, stream, pattern)
    return stimulus, False


def case_leak_zero(sizes, seed):
    """Symbols exactly on the levels give an error of 0, so with leak 0 nothing may move."""
    cycles = 2700
    stimulus = SliceStimulus(sizes, cycles, seed)
    rng = stimulus.rng
    symbols = SYMBOL_LEVELS[rng.integers(0, 4, size=(4, 4 * cycles + 16))]
    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, SampleStream(sizes, symbols))
    stimulus.send_frame(frame_edge(0), frame([settings(0, 4, 4, 0)] * 4))
    return stimulus, False


def follower_load(rng, sizes, lane):
    """Mostly an equalizer near identity, sometimes any coefficient or index."""
    if rng.random() < 0.2:
        return int(rng.integers(0, 32)), int(rng.integers(-512, 512))
    index = int(rng.integers(0, sizes.count))
    if index == identity_index(sizes, lane):
        return index, int(rng.integers(200, 300))
    return index, int(np.clip(rng.normal(0, 24), -512, 511))


def leader_writes(rng, sizes, first, stop, quiet):
    """
    The broadcast of an adapting leader, by edge and lane: each edge writes
    one slot index, the same in every row, and each coefficient walks away
    from the identity. A lane is silent at some edges and inside its quiet
    windows, and now and then carries an index of K or above.
    """
    count = sizes.count
    values = [[256 if index == identity_index(sizes, lane) else 0 for index in range(count)] for lane in range(4)]
    writes = {}
    for edge in range(first, stop):
        index = (edge + 7) % count
        for lane in range(4):
            if any(lane == silent and start <= edge < end for silent, start, end in quiet) or rng.random() < 0.05:
                continue
            if rng.random() < 0.02:
                writes[edge, lane] = (int(rng.integers(count, 32)), int(rng.integers(-512, 512)))
                continue
            low, high = (160, 352) if index == identity_index(sizes, lane) else (-32, 32)
            values[lane][index] = int(np.clip(values[lane][index] + rng.integers(-4, 5), low, high))
            writes[edge, lane] = (index, values[lane][index])
    return writes


def marker(rng, held, clear=40):
    """A coefficient well clear of the one held, so that taking or dropping it shows at dout."""
    while True:
        coef = int(rng.choice([-1, 1]) * rng.integers(72, 128))
        if abs(coef - held) >= clear:
            return coef


class FollowerRun:
    """Edges of interest from one model run of a follower case."""

    def __init__(self, stimulus, keep=()):
        self.since = {}
        self.loads = {}
        self.held = {}

        def watch(edge, core):
            self.since[edge] = core.since_reset
            self.loads[edge] = core.coverage["write_load"]
            if edge in keep:
                self.held[edge] = [list(row) for row in core.integrators]

        self.trace = stimulus.run(watch=watch)
        self.settings = [(event[1], event[3]) for event in self.trace.find("settings_loaded")]

    def functional(self, edge):
        return self.since.get(edge, 0) > 0

    def slot(self, edge, count):
        """Index of the slot at a functional edge."""
        return (self.since[edge] - 1 - 6) % count

    def taken(self, first, stop):
        return self.loads[stop - 1] - self.loads[first - 1]

    def events(self, kind):
        return [(event[1], event[3]) for event in self.trace.find(kind)]


def case_follower(sizes, seed):
    cycles = 15300
    count = sizes.count
    stimulus = SliceStimulus(sizes, cycles, seed)
    rng = stimulus.rng
    stimulus.follower(0)
    pattern = (rng.random(cycles) < 0.95).astype(int)
    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, SampleStream(sizes, channel_samples(rng, 4 * cycles + 16)),
                     pattern[POWER_UP_CORE_EDGES:])
    main = [identity_index(sizes, rail) for rail in range(4)]
    seed_value = 8000

    # Frames: XI and YI unfreeze with a readback of XI at the first slot after
    # the change. XI freezes and XQ unfreezes, again with a readback of XI.
    # The same index is read back while parked with XQ alone unfrozen. Idle
    # exit unfreezes YQ and seeds XI's main tap while it is frozen. Every rail
    # then unfreezes, with a seed of XQ's main tap against a load.
    plan = [
        ([MODERATE, FROZEN, MODERATE, FROZEN], 0, READBACK, 0, 0),
        ([FROZEN, MODERATE, MODERATE, FROZEN], 0, READBACK, 0, 0),
        ([FROZEN, MODERATE, FROZEN, FROZEN], 1, READBACK, 0, 0),
        ([FROZEN, MODERATE, FROZEN, MODERATE], 0, SEED, 0, main[0]),
        ([MODERATE] * 4, 0, SEED, 1, main[1]),
    ]

    def send(number, rails, idle, op, rail, index):
        return stimulus.send_frame(frame_edge(number), frame(rails, idle=idle, op=op, rail=rail, index=index,
                                                             value=seed_value if op == SEED else 0))

    for number, content in enumerate(plan):
        send(number, *content)

    # A frame strobed just before a core reset: the request stays high through
    # the reset, and the core reset clears its synchronizer, so the core loads
    # these settings at F + 2, during the refresh. The markers around that
    # load edge check it cycle by cycle.
    waiting = send(5, [MODERATE, FROZEN, MODERATE, MODERATE], 0, 0, 0, 0)
    waiting_reset = stimulus.clear_core_reset(next_core_edge(waiting) + 4, 60)
    assert waiting_reset[0] + 2 < next_core_edge(waiting + 1)

    # A ring reset alone once that frame's capture is out, then a core reset
    # before any strobe, which brings the ring's safe settings to the core.
    ring_alone = frame_edge(6) + 1
    stimulus.ring_reset(ring_alone, ring_alone + 3)
    late_reset = stimulus.clear_core_reset(next_core_edge(ring_alone + 12), 60)

    # Both resets together, then a strobe after 2 shifts, which clears every
    # rail's freeze.
    both = ring_alone + 30
    stimulus.ring_reset(both, both + 3)
    both_reset = stimulus.clear_core_reset(next_core_edge(both) - 1, 70)
    unfrozen = strobe_after(stimulus, both + 6, 2)

    # A ring reset alone with a strobe at its first functional edge, which
    # freezes every rail, and a strobe after 12 more shifts that clears them.
    ring_again = both + 30
    stimulus.ring_reset(ring_again, ring_again + 3)
    refrozen = stimulus.raise_frame(ring_again + 7)
    cleared = strobe_after(stimulus, refrozen, 12)

    # a core reset alone, with every rail unfrozen in the ring
    last_reset = stimulus.clear_core_reset(next_core_edge(cleared + 10), 60)
    assert ring_cycles(cycles) > cleared + 30

    # the leader's broadcast, with YI silent for a while after every rail unfreezes
    first = FollowerRun(stimulus)
    unfreeze_all = first.settings[4][0]
    quiet = [(2, unfreeze_all, unfreeze_all + 150)]
    writes = leader_writes(rng, sizes, POWER_UP_CORE_EDGES, cycles, quiet)
    for (edge, lane), (index, coef) in writes.items():
        stimulus.broadcast(edge, lane, index, coef)
    for edge in range(POWER_UP_CORE_EDGES, cycles):
        for lane in range(4):
            if (edge, lane) not in writes:
                inputs = stimulus.core[edge]
                inputs.bc_in_index = replace_lane(inputs.bc_in_index, lane, int(rng.integers(0, 32)))
                inputs.bc_in_coef = replace_lane(inputs.bc_in_coef, lane, int(rng.integers(-512, 512)))

    # In that refresh every unfrozen lane offers the index of the next slot,
    # which the refresh is about to write.
    functional = waiting_reset[1] + 4
    for edge in range(functional + 6, functional + count + 5):
        for lane in (0, 2, 3):
            stimulus.broadcast(edge - 1, lane, (edge + 1 - functional - 6) % count, int(rng.integers(-128, 128)))

    # readbacks at the first slot after their settings load
    edges = [edge for edge, settings in first.settings]
    for number in (0, 1):
        content = list(plan[number])
        content[4] = first.slot(edges[number] + 1, count)
        send(number, *content)
    send(2, *plan[2][:4], first.slot(edges[1] + 1, count))

    # Loads against each seed's slot, on the seeded index
    second = FollowerRun(stimulus)
    seeds = [edge for edge, detail in second.events("seed_performed")]
    for slot_edge, rail in zip(seeds, (0, 1)):
        for edge in range(slot_edge, slot_edge + 8):
            if stimulus.core[edge].bc_in_index[rail] == main[rail]:
                stimulus.broadcast(edge, rail, (main[rail] + 1) % count, 0)
        stimulus.broadcast(slot_edge - 1, rail, main[rail], 300)
        if rail == 0:
            stimulus.broadcast(slot_edge, rail, main[rail], 200)

    # Markers on every lane at the two loads around each settings load edge:
    # the load at s uses the settings held before s, the load at s + 1 those
    # loaded at s. XI's markers go to the index of the readback.
    boundaries = [edge for edge in edges if second.functional(edge - 1)]
    assert functional + 2 in boundaries
    third = FollowerRun(stimulus, keep={edge - 2 for edge in boundaries})
    for edge in boundaries:
        for lane in range(4):
            for offered in (edge - 1, edge):
                index = stimulus.core[offered].bc_in_index[lane]
                if index >= count:
                    index = (offered + 7) % count
                if lane == 0 and edge in edges[:2]:
                    index = second.slot(edge + 1, count)
                held = coefficient_of(third.held[edge - 2][lane][index])
                stimulus.broadcast(offered, lane, index, marker(rng, held))

    # the markers, the readbacks and the seeds where they were put
    final = FollowerRun(stimulus, keep={edge - 2 for edge in boundaries})
    assert [edge for edge, settings in final.settings] == edges
    for edge in boundaries:
        for lane in range(4):
            for offered in (edge - 1, edge):
                index = stimulus.core[offered].bc_in_index[lane]
                coef = stimulus.core[offered].bc_in_coef[lane]
                assert stimulus.core[offered].bc_in_valid[lane]
                assert abs(coef - coefficient_of(final.held[edge - 2][lane][index])) >= 16
    readbacks = final.events("readback_performed")
    assert [edge for edge, detail in readbacks[:2]] == [edges[0] + 1, edges[1] + 1]
    assert readbacks[1][1]["value"] == readbacks[2][1]["value"]
    assert readbacks[1][1]["value"] == integrator_of(stimulus.core[edges[1] - 1].bc_in_coef[0])
    assert [edge for edge, detail in final.events("seed_performed")] == seeds
    assert all(edge > load + 2 for edge, load in zip(seeds, edges[3:5]))
    assert final.trace.coverage["seed_over_load"] == 1 and final.trace.coverage["refresh_over_load"] >= 3 * (count - 1)

    # Loads stop from each core reset until a settings load with freeze 0,
    # and go on after a ring reset alone.
    def next_load(edge):
        return next(load for load in edges if load >= edge)

    ring_alone_edge = next_core_edge(ring_alone)
    assert final.taken(POWER_UP_CORE_EDGES, edges[0] + 1) == 0
    assert final.taken(ring_alone_edge, late_reset[0]) > 0
    assert final.taken(late_reset[0] + 2, next_load(next_core_edge(unfrozen)) + 1) == 0
    assert final.taken(both_reset[0] + 2, next_load(next_core_edge(unfrozen)) + 1) == 0
    assert final.taken(next_load(next_core_edge(refrozen)) + 1, next_load(next_core_edge(cleared)) + 1) == 0
    assert final.taken(last_reset[0] + 2, next_load(last_reset[1] + 4) + 1) == 0
    assert final.taken(next_load(last_reset[1] + 4) + 1, cycles) > 0
    return stimulus, False


def case_ring(sizes, seed):
    cycles = 9080
    stimulus = SliceStimulus(sizes, cycles, seed)
    rng = stimulus.rng
    pattern = (rng.random(cycles) < 0.95).astype(int)
    stream = SampleStream(sizes, channel_samples(rng, 4 * cycles + 16))
    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, stream, pattern[POWER_UP_CORE_EDGES:])
    stimulus.random_broadcast(POWER_UP_CORE_EDGES, cycles, 0.01)

    # step 0, leak 0 and non-zero, one rail frozen, seed of the frozen rail
    first = [settings(0, 0, 15, 0), settings(0, 9, 11, 6), settings(1, 8, 8, 0), settings(0, 12, 12, 1)]
    edge = stimulus.send_frame(frame_edge(0), frame(first, op=SEED, rail=2, index=7, value=4660))

    # full-scale words while XI adapts its taps at step 0, to saturate its integrators
    burst = settings_start(edge) + 300
    for offset in range(160):
        stimulus.core[burst + offset].din_valid = 1
        stimulus.core[burst + offset].din = extreme_word(rng, sizes, [127] if offset < 80 else [-128])

    # a frame while both transfers are busy, holding whatever the ring has shifted
    stimulus.raise_frame(edge + 2)

    # idle entry with a readback of the seeded coefficient
    second = [settings(0, 6, 15, 0), settings(0, 9, 11, 6), settings(1, 8, 8, 0), settings(0, 12, 12, 1)]
    edge = stimulus.send_frame(edge + 3 + RING_BITS, frame(second, idle=1, op=READBACK, rail=2, index=7))

    # idle exit, every rail adapting, seed of a kernel coefficient
    third = [settings(0, 7, 9, 3), settings(0, 9, 11, 6), settings(0, 8, 8, 15), settings(0, 12, 12, 1)]
    edge = stimulus.send_frame(edge + 1 + RING_BITS, frame(third, op=SEED, rail=0, index=22, value=-3000))

    # readback of the seeded kernel coefficient, then shift its capture out
    edge = stimulus.send_frame(edge + 1 + RING_BITS, frame(third, op=READBACK, rail=0, index=22))
    assert edge + RING_BITS < len(stimulus.ring)
    return stimulus, False


def case_core_reset(sizes, seed):
    cycles = 4400
    stimulus = SliceStimulus(sizes, cycles, seed)
    rng = stimulus.rng
    stream = SampleStream(sizes, channel_samples(rng, 4 * cycles + 16))
    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, stream)
    stimulus.random_broadcast(POWER_UP_CORE_EDGES, cycles, 0.02)
    rails = [settings(0, 8, 10, 0), settings(0, 8, 10, 7), settings(0, 9, 11, 0), settings(0, 8, 10, 0)]
    stimulus.send_frame(frame_edge(0), frame(rails))

    # leader reset with adaptation on, offers in the first functional cycle
    fall, rise = stimulus.clear_core_reset(2700, 60)
    for lane in range(4):
        stimulus.broadcast(rise + 4, lane, lane, 100 + lane)

    # reset into a follower, with loads from the first functional cycle on
    fall, rise = stimulus.clear_core_reset(3400, 60)
    stimulus.follower(fall)
    for edge in range(rise + 4, rise + 4 + sizes.count + 10):
        for lane in range(4):
            if edge == rise + 4 or rng.random() < 0.5:
                stimulus.broadcast(edge, lane, *follower_load(rng, sizes, lane))
    for edge in range(rise + 4 + sizes.count + 10, cycles):
        for lane in range(4):
            if rng.random() < 0.1:
                stimulus.broadcast(edge, lane, *follower_load(rng, sizes, lane))
    return stimulus, False


def case_ring_reset(sizes, seed):
    cycles = 5800
    stimulus = SliceStimulus(sizes, cycles, seed)
    rng = stimulus.rng
    stream = SampleStream(sizes, channel_samples(rng, 4 * cycles + 16))
    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, stream)
    rails = [settings(0, 8, 10, 0), settings(0, 8, 10, 0), settings(0, 9, 11, 0), settings(0, 8, 10, 0)]
    stimulus.send_frame(frame_edge(0), frame(rails))

    # seed and new leak, with the ring reset while both transfers wait for ack
    leaky = [settings(0, 8, 10, 11), settings(0, 8, 10, 11), settings(0, 9, 11, 11), settings(0, 8, 10, 11)]
    edge = stimulus.send_frame(frame_edge(1), frame(leaky, op=SEED, rail=1, index=4, value=9000))
    stimulus.ring_reset(edge + 2, edge + 5)

    # a frame at the first functional ring edge, which holds only zeros
    edge = stimulus.raise_frame(edge + 5 + 4)

    # settings again with a readback of the seeded coefficient
    edge = stimulus.send_frame(edge + 1 + RING_BITS, frame(rails, op=READBACK, rail=1, index=4))
    assert edge < len(stimulus.ring)
    return stimulus, False


def extreme_word(rng, sizes, values):
    return tuple(tuple(int(value) for value in rng.choice(values, size=sizes.width)) for rail in range(4))


def case_extremes(sizes, seed):
    cycles = 3000
    stimulus = SliceStimulus(sizes, cycles, seed)
    rng = stimulus.rng
    count = sizes.count
    stimulus.follower(0)
    enabled = POWER_UP_CORE_EDGES + 4 + count + 6

    def words(first, stop, values):
        for edge in range(first, stop):
            stimulus.core[edge].din_valid = 1
            stimulus.core[edge].din = extreme_word(rng, sizes, values)

    def load_all(first, coefficient):
        """One index per edge on every lane; coefficient(lane, index) gives the value."""
        for index in range(count):
            for lane in range(4):
                stimulus.broadcast(first + index, lane, index, coefficient(lane, index))
        return first + count

    # A follower loads only on rails whose freeze is 0. A strobe after 12
    # shifts of the ring's reset value clears it on every rail, long before
    # the first load at edge 600.
    cleared = strobe_after(stimulus, FIRST_RING_EDGE - 1, 12)

    # identity: every level and threshold tie, error limits
    ties = [48, 47, 0, -1, -48, -49, 49, 1, -47, 127, -128, 72, -72, 24, -24, 96, -97]
    words(enabled, 600, ties)

    # every coefficient +511 or -512: y and the error saturate both ways
    edge = load_all(600, lambda lane, index: 511)
    words(edge, edge + 200, [127, 126, -128, -127, 0, 64])
    edge = load_all(edge + 200, lambda lane, index: -512)
    words(edge, edge + 200, [127, -128])
    words(edge + 40, edge + 60, [-128])
    words(edge + 80, edge + 100, [127])

    # kernels only, with every cube extreme
    edge = load_all(edge + 200, lambda lane, index: 0)
    edge = load_all(edge, lambda lane, index: (-512, 511, 300)[index - 4 * sizes.taps]
                    if index >= 4 * sizes.taps else 0)
    words(edge, edge + 200, [127, -128, 100, -100, 50, -50, 0, 10])

    # identity with kernels, then random coefficients, while words flow
    edge = load_all(edge + 200, lambda lane, index: 256 if index == identity_index(sizes, lane)
                    else (40, -90, 25)[index - 4 * sizes.taps] if index >= 4 * sizes.taps else 0)
    words(edge, cycles, list(range(-128, 128)))
    for edge in range(edge + 200, cycles - 20):
        for lane in range(4):
            if rng.random() < 0.2:
                stimulus.broadcast(edge, lane, int(rng.integers(0, 32)), int(rng.integers(-512, 512)))

    loaded = stimulus.run().find("settings_loaded")
    assert len(loaded) == 1 and loaded[0][1] < 600 and next_core_edge(cleared) < 600
    assert not any(rail.freeze for rail in loaded[0][3]["rails"])
    return stimulus, False


def case_collisions(sizes, seed):
    cycles = 9300
    stimulus = SliceStimulus(sizes, cycles, seed)
    rng = stimulus.rng
    stream = SampleStream(sizes, channel_samples(rng, 4 * cycles + 16))
    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, stream)
    rails = [MODERATE, MODERATE, FROZEN, FROZEN]

    # settings with a seed beyond K, then seed and readback against engine updates
    stimulus.send_frame(frame_edge(0), frame(rails, op=SEED, rail=1, index=29, value=777))
    stimulus.send_frame(frame_edge(1), frame(rails, op=SEED, rail=0, index=3, value=2000))
    stimulus.send_frame(frame_edge(2), frame(rails, op=READBACK, rail=0, index=3))

    # reset into a follower; the seed framed meanwhile lands in the refresh
    reset_frame = frame_edge(3)
    fall = next_core_edge(reset_frame - 12)
    release = next_core_edge(reset_frame + 12)
    fall, rise = stimulus.clear_core_reset(fall, release - fall)
    stimulus.follower(fall)
    stimulus.send_frame(reset_frame, frame(rails, op=SEED, rail=2, index=10, value=-7000))

    # Two more strobes: the second finds the settings machine idle and the
    # access waiting for the core, so its capture frames a seed that is refused.
    stimulus.raise_frame(reset_frame + 1)
    stimulus.raise_frame(reset_frame + 2)

    # seed against a follower's broadcast load, placed after a first run
    seed_frame = reset_frame + 3 + RING_BITS
    stimulus.send_frame(seed_frame, frame(rails, op=SEED, rail=3, index=5, value=1234))
    for edge in range(rise + 4, cycles):
        for lane in range(4):
            if rng.random() < 0.05:
                stimulus.broadcast(edge, lane, *follower_load(rng, sizes, lane))
    first = stimulus.run()
    performed = [event[1] for event in first.find("seed_performed") if event[3]["rail"] == 3]
    assert len(performed) == 1
    slot_edge = performed[0]
    stimulus.broadcast(slot_edge - 1, 3, 5, -300)
    stimulus.broadcast(slot_edge - 1, 2, 5, 77)
    stimulus.broadcast(slot_edge - 2, 3, 5, 12)
    stimulus.broadcast(slot_edge, 3, 6, -45)
    assert len(stimulus.ring) >= seed_frame + 4
    return stimulus, False


def case_both_resets(sizes, seed):
    cycles = 3400
    stimulus = SliceStimulus(sizes, cycles, seed)
    rng = stimulus.rng
    stream = SampleStream(sizes, channel_samples(rng, 4 * cycles + 16))
    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, stream)
    stimulus.send_frame(frame_edge(0), frame([MODERATE] * 4))

    # both resets together; the ring comes out first and sees the core still in reset
    ring_fall = 105
    stimulus.ring_reset(ring_fall, ring_fall + 3)
    fall = next_core_edge(ring_fall) - 1
    release = next_core_edge(ring_fall + 9)
    stimulus.clear_core_reset(fall, release - fall)
    return stimulus, False


def case_saturation(sizes, seed):
    cycles = 3100
    stimulus = SliceStimulus(sizes, cycles, seed)
    rng = stimulus.rng

    # Words of at most 12 leave every output short of the inner level even at
    # a gain of 2, so each main tap climbs to full scale and every later update
    # overflows it upwards. Channel words at the full levels then pull it back.
    loud = 2700
    quiet = SampleStream(sizes, uniform_samples(rng, 4 * cycles + 16, -12, 12))
    stimulus.traffic(POWER_UP_CORE_EDGES, loud, quiet)
    stimulus.traffic(loud, cycles, SampleStream(sizes, channel_samples(rng, 4 * cycles + 16)))
    rails = [settings(0, 1, 8, 0), settings(0, 1, 9, 12), settings(0, 1, 10, 0), settings(0, 1, 8, 0)]
    stimulus.send_frame(frame_edge(0), frame(rails))

    # main tap of every lane broadcast at full scale
    trace = stimulus.run()
    for lane in range(4):
        main = identity_index(sizes, lane)
        full = [outputs for outputs in trace.core[:loud]
                if outputs.bc_out_valid[lane] and outputs.bc_out_index[lane] == main
                and outputs.bc_out_coef[lane] == 511]
        assert len(full) >= 5
    return stimulus, False


def case_release_window(sizes, seed):
    cycles = 3850
    stimulus = SliceStimulus(sizes, cycles, seed)
    rng = stimulus.rng
    stream = SampleStream(sizes, channel_samples(rng, 4 * cycles + 16))
    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, stream)
    rails = [MODERATE, FROZEN, MODERATE, FROZEN]

    # The readback waits out a core reset and is done at its refresh slot,
    # index + 10 edges after release. That slot is placed just after ring
    # edge frame_edge(1) - 5, which centres the release window on the next
    # frame edge.
    index = identity_index(sizes, 3)
    stimulus.send_frame(frame_edge(0), frame(rails, op=READBACK, rail=3, index=index))
    fall = next_core_edge(frame_edge(0)) - 40
    release = next_core_edge(frame_edge(1) - 5) - 10 - index
    stimulus.clear_core_reset(fall, release - fall)

    # The ring samples the acknowledge at the first ring edge after the
    # readback and drops the request two edges later. The three edges after
    # that are the release window, and a seed framed at its middle edge must
    # be refused.
    performed = [event[1] for event in stimulus.run().find("readback_performed")]
    assert len(performed) == 1
    sampled = next(edge for edge in range(frame_edge(0), len(stimulus.ring)) if next_core_edge(edge) > performed[0])
    refused = sampled + 4
    assert refused >= frame_edge(1)
    stimulus.send_frame(refused, frame(rails, op=SEED, rail=1, index=4, value=9000))
    assert not stimulus.run().find("seed_performed")

    # room for a wrongly taken seed to reach bc_out
    assert next_core_edge(refused + 1) + 3 * sizes.count < cycles
    return stimulus, False


def strobe_after(stimulus, edge, shifts):
    """Shift zeros for the given number of ring edges after edge, then raise ring_frame."""
    for position in range(edge + 1, edge + 1 + shifts):
        stimulus.ring[position].ring_in = 0
    return stimulus.raise_frame(edge + shifts + 1)


def case_accumulators(sizes, seed):
    cycles = 3330
    stimulus = SliceStimulus(sizes, cycles, seed)
    width = sizes.width
    main_yi = identity_index(sizes, 2)
    late_yq = 3 * sizes.taps + 4

    # XI at -128 holds every XI error at -8 near identity. The YI samples
    # give products of both signs, so the accumulators overflow both ways.
    driven = ((-128,) * width, (0,) * width, (127,) * (width - 3) + (-128,) * 3, (127,) * width)
    loud = ((127,) * width, (0,) * width, (127,) * width, (127,) * width)
    for edge in range(POWER_UP_CORE_EDGES, cycles):
        stimulus.core[edge].din_valid = 1
        stimulus.core[edge].din = driven

    # XI adapts slowly, and XQ holds the settings that XI restarts with
    slow = settings(0, 15, 15, 0)
    restart = settings(0, 8, 15, 0)
    first = stimulus.send_frame(frame_edge(0) + 2, frame([slow, restart, FROZEN, FROZEN]))

    # A strobe in the middle of the release phase must be refused. Its
    # capture holds the settings just framed, and the next strobes use it.
    refused = stimulus.raise_frame(first + 5)

    # After 26 shifts each field of the capture lies two rails up, so XI
    # takes the frozen YI field and pauses. After 13 more each field of the
    # next capture lies one rail up, so XI restarts at tap step 8. The pause
    # skips one read of every index, and the read after it returns the
    # products of up to two sweeps.
    pause = strobe_after(stimulus, refused, 26)
    strobe_after(stimulus, pause, 13)

    # Words at +127 fill the accumulators after the read of late_yq in tile
    # (0, 2), and stop before the reset, which lands ahead of that tile's
    # next read of it. No gate is open at the first reset edge.
    fall, rise = stimulus.clear_core_reset(3124, 60)
    for edge in range(fall - 40, fall - 10):
        stimulus.core[edge].din = loud
    for edge in range(fall - 10, fall):
        stimulus.core[edge].din_valid = 0

    lowest = 0
    highest = 0
    at_reset = None

    def watch(edge, core):
        nonlocal lowest, highest, at_reset
        row = core.tiles[0]
        lowest = min(lowest, row[2].acc[main_yi] or 0)
        highest = max(highest, max(acc or 0 for tile in row for acc in tile.acc))
        if edge == fall + 1:
            arriving = row[1].grad_rd_out and row[1].grad_index_out == late_yq
            at_reset = (row[2].acc[late_yq], row[2].result_valid_out, arriving)

    # XI adapts, pauses and restarts, and the strobe between is refused
    trace = stimulus.run(watch=watch)
    loads = [event[3]["rails"][0] for event in trace.find("settings_loaded")]
    assert loads == [slow, FROZEN, restart, restart]
    assert trace.coverage["frame_settings_busy"] == 1

    # both overflows in row XI, and a reset that closes no open gate
    assert lowest == -32768 and highest == 32767
    held, valid, arriving = at_reset
    assert held >= 16384 and not valid and not arriving

    # updates of both indices broadcast after the overflow and after the reset
    restarted = trace.find("settings_loaded")[2][1]
    for index, after in ((main_yi, restarted), (late_yq, rise)):
        assert any(outputs.bc_out_valid[0] and outputs.bc_out_index[0] == index
                   for outputs in trace.core[after:after + 2 * sizes.count])
    return stimulus, False


def case_request_reset(sizes, seed):
    cycles = 1300
    stimulus = SliceStimulus(sizes, cycles, seed)
    rng = stimulus.rng
    stream = SampleStream(sizes, channel_samples(rng, 4 * cycles + 16))
    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, stream)

    # The core enters reset between a strobe and its settings request, before
    # the ring has seen the reset, so the request waits for an acknowledge
    # through the ring reset.
    strobe = stimulus.raise_frame(16)
    fall = next_core_edge(strobe) + 4
    reset_first, reset_stop = strobe + 2, strobe + 5
    stimulus.ring_reset(reset_first, reset_stop)

    # Twelve shifts of the ring's reset value, counted from the first ring
    # edge out of reset, leave every rail adapting. The strobe lands while
    # the core is still in reset.
    second = stimulus.raise_frame(reset_stop + 4 + 12)
    release = next_core_edge(second + 3)
    fall, rise = stimulus.clear_core_reset(fall, release - fall)
    assert fall + 2 < next_core_edge(strobe + 1) and rise > next_core_edge(second)

    trace = stimulus.run()
    requests = [event[1] for event in trace.events if event[2] == "settings_request"]
    loads = trace.find("settings_loaded")
    assert requests[0] == strobe + 1 and len(loads) == 1 and loads[0][1] > rise
    assert loads[0][3]["rails"][0] == settings(0, 12, 4, 0)
    assert any(outputs.bc_out_valid[0] for outputs in trace.core[loads[0][1]:])
    return stimulus, False


def joined(*parts):
    """Cases in one bench run, each after the first from both resets as at power-up.

    Every part but the last is padded with idle inputs to a whole number of
    45 core cycles, two ring cycles, so the next keeps the phase of core and
    ring edges that it was built with. Both resets restore every state that
    a part depends on (interface sections 7.1 and 7.2). The run must give
    every output that a part gives on its own, so no check of a part is lost
    in the join.
    """
    def case(sizes, seed):
        head, _ = parts[0][0](sizes, parts[0][1])
        alone = [(0, 0, head.run())]
        for function, part_seed in parts[1:]:
            tail, _ = function(sizes, part_seed)
            length = -(-len(head.core) // 45) * 45
            last = head.core[-1]
            head.core += [CoreInputs(strap_follower=last.strap_follower, din=last.din)
                          for edge in range(length - len(head.core))]
            head.ring += [RingInputs() for edge in range(ring_cycles(length) - len(head.ring))]
            assert len(head.ring) == ring_cycles(length)
            alone.append((len(head.core), len(head.ring), tail.run()))
            head.core += tail.core
            head.ring += tail.ring
            assert len(head.ring) == ring_cycles(len(head.core))
        whole = head.run()
        assert join_faults(whole, alone) == []
        # one join step early, the same comparison must fail
        assert all(join_faults(whole, [(core - 45, ring - 2, part)]) for core, ring, part in alone[1:])
        return head, False
    return case


def join_faults(whole, alone):
    """Fields that a part compares on its own and the joined run does not, or with another value."""
    faults = []
    for core_start, ring_start, part in alone:
        for edge, outputs in enumerate(part.core):
            word, mask = pack(core_output_fields(outputs))
            joined_word, joined_mask = pack(core_output_fields(whole.core[core_start + edge]))
            if joined_mask & mask != mask or (joined_word ^ word) & mask:
                faults.append(f"core edge {core_start + edge}")
        for edge, value in enumerate(part.ring):
            if value is not None and whole.ring[ring_start + edge] != value:
                faults.append(f"ring edge {ring_start + edge}")
    return faults


# ----------------------------------------------------------------------------
# Release 1.6 (ECO 2): a step of 15 holds its class
# ----------------------------------------------------------------------------
# In a leader, an update slot whose step in force at the slot's edge is 15
# writes nothing: no integrator write, no coef_wr and no broadcast (interface
# sections 3.4 and 6.2). The parts below are written from that rule, and each
# asserts that its timing reaches what it is meant to reach.

class LeaderRun:
    """A model run with the integrators after every edge, the settings loads and the events."""

    def __init__(self, stimulus):
        self.sizes = stimulus.sizes
        self.history = []

        def watch(edge, core):
            self.history.append([list(row) for row in core.integrators])

        self.trace = stimulus.run(watch=watch)
        self.loads = [(event[1], event[3]["rails"], event[3]["idle"]) for event in self.trace.find("settings_loaded")]

    def events(self, kind):
        return [(event[1], event[3]) for event in self.trace.find(kind)]

    def written(self, lane, edge):
        return bool(self.trace.core[edge].bc_out_valid[lane])

    def broadcasts(self, lane, first, stop):
        """(edge, index) of every broadcast on a lane at the edges first to stop - 1."""
        return [(edge, self.trace.core[edge].bc_out_index[lane]) for edge in range(first, stop)
                if self.trace.core[edge].bc_out_valid[lane]]

    def captured(self, strobe):
        """The frame that a strobe captured, as ring_out shifts it out over the next 77 edges."""
        bits = self.trace.ring[strobe:strobe + RING_BITS]
        assert len(bits) == RING_BITS and None not in bits
        word = 0
        for bit in bits:
            word = (word << 1) | bit
        return unpack_frame(word)

    def held_faults(self, row, indices, first, stop, seeds=()):
        """
        Held indices of a row over the edges first to stop - 1: the
        integrator keeps the value it had before first, or the seed's value
        after a seed, and the lane broadcasts only the seed.
        """
        faults = []
        values = {k: self.history[first - 1][row][k] for k in indices}
        seeded = {(edge, index): value for edge, index, value in seeds}
        for edge in range(first, stop):
            for k in indices:
                if (edge, k) in seeded:
                    values[k] = seeded[edge, k]
                if self.history[edge][row][k] != values[k]:
                    faults.append(f"edge {edge} row {row} index {k}")
            if self.written(row, edge):
                index = self.trace.core[edge].bc_out_index[row]
                if index in indices and (edge, index) not in seeded:
                    faults.append(f"edge {edge} lane {row} broadcasts held index {index}")
        return faults

    def adapted(self, row, indices, first, stop):
        """Some index of the class moved and was broadcast over the edges first to stop - 1."""
        moved = any(self.history[stop - 1][row][k] != self.history[first - 1][row][k] for k in indices)
        sent = any(index in indices for edge, index in self.broadcasts(row, first, stop))
        return moved and sent


def power_up_slot(sizes, edge):
    """Index of the slot at an edge, counted from the reset at power-up."""
    return (edge - POWER_UP_CORE_EDGES - 4 - 6) % sizes.count


def class_step(sizes, rail, index):
    return rail.tap_step if index < sizes.fir_count else rail.kernel_step


def hold_class_stimulus(sizes, seed, cycles=5720):
    """
    The firmware flow. The first frame sets:
      XI (0, 15, 7, 4)   taps held with leak 4, kernels train
      XQ (0, 7, 15, 0)   taps train with the kernels held at their seeds;
                         the frame seeds g[0] of XQ
      YI (0, 15, 15, 6)  both classes held with leak 6
      YQ (0, 8, 10, 0)   both classes train
    The second releases the kernels of XQ and YI, keeps XI's taps held, holds
    the trained taps of YQ, and reads back XI's main tap. A strobe in the
    release phase after each frame captures the access's returned value, and
    the next 78 ring edges shift it out on ring_out.
    """
    stimulus = SliceStimulus(sizes, cycles, seed)
    rng = stimulus.rng
    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, SampleStream(sizes, channel_samples(rng, 4 * cycles + 16)))
    stimulus.random_broadcast(POWER_UP_CORE_EDGES, cycles, 0.02)
    first_rails = (settings(0, 15, 7, 4), settings(0, 7, 15, 0), settings(0, 15, 15, 6), settings(0, 8, 10, 0))
    second_rails = (settings(0, 15, 7, 4), settings(0, 7, 9, 0), settings(0, 15, 9, 6), settings(0, 15, 10, 0))
    seeded = (1, sizes.fir_count, 2500)
    readback = (0, identity_index(sizes, 0))
    first = stimulus.send_frame(frame_edge(0), frame(first_rails, op=SEED, rail=seeded[0], index=seeded[1],
                                                     value=seeded[2]))
    refused = stimulus.raise_frame(first + 5)
    second = stimulus.send_frame(refused + 1 + RING_BITS, frame(second_rails, op=READBACK, rail=readback[0],
                                                                index=readback[1]))
    last = stimulus.raise_frame(second + 5)
    plan = dict(first_rails=first_rails, second_rails=second_rails, seeded=seeded, readback=readback,
                strobes=(refused, last))
    return stimulus, plan


HOLD_CLASS_SEED = 21


def case_hold_class(sizes, seed):
    stimulus, plan = hold_class_stimulus(sizes, seed)
    cycles = len(stimulus.core)
    fir = sizes.fir_count
    taps = range(fir)
    kernels = range(fir, sizes.count)
    every = range(sizes.count)
    refused, last = plan["strobes"]
    assert last + RING_BITS <= len(stimulus.ring)

    run = LeaderRun(stimulus)
    coverage = run.trace.coverage
    assert [(rails, idle) for edge, rails, idle in run.loads] == [(plan["first_rails"], 0), (plan["second_rails"], 0)]
    assert coverage["frame_settings_busy"] == 2
    (first, _, _), (second, _, _) = run.loads

    # The seed of a held kernel lands at a held slot and writes and
    # broadcasts its value; the readback of XI's held main tap lands at a
    # held slot and returns the identity, which a leak of 4 would move.
    rail, index, value = plan["seeded"]
    seeds = run.events("seed_performed")
    readbacks = run.events("readback_performed")
    assert len(seeds) == 1 and len(readbacks) == 1
    seed_edge, seed = seeds[0]
    assert seed["held"] and seed["value"] == value and first < seed_edge < second
    assert run.written(rail, seed_edge) and run.trace.core[seed_edge].bc_out_coef[rail] == value >> 6
    back_edge, back = readbacks[0]
    assert back["held"] and back_edge > second and back["value"] == 16384
    assert (back["rail"], back["index"]) == plan["readback"]
    for strobe, expected in ((refused, (rail, index, value)), (last, (*plan["readback"], 16384))):
        captured = run.captured(strobe)
        assert (captured.rail, captured.index, captured.value) == expected

    # First settings: the held classes stay and broadcast nothing but the
    # seed, the others adapt. Held slots start once reads run, at first + 8.
    faults = []
    seed_list = [(seed_edge, index, value)]
    faults += run.held_faults(0, taps, first + 1, second + 1)
    faults += run.held_faults(1, kernels, first + 1, second + 1, seed_list)
    faults += run.held_faults(2, every, first + 1, second + 1)
    # second settings: the released kernels adapt, the held taps stay
    faults += run.held_faults(0, taps, second + 1, cycles)
    faults += run.held_faults(2, taps, second + 1, cycles)
    faults += run.held_faults(3, taps, second + 1, cycles)
    assert faults == [], faults[:5]
    assert run.adapted(0, kernels, first + 1, second + 1) and run.adapted(1, taps, first + 1, second + 1)
    assert run.adapted(3, every, first + 1, second + 1)
    assert run.adapted(1, kernels, second + 1, cycles) and run.adapted(2, kernels, second + 1, cycles)
    # YQ's taps are held away from the identity they started from
    assert run.history[second][3][:fir] != identity_integrators(sizes, 3)[:fir]
    assert coverage["update_held_leak_nonzero"] > 0 and coverage["readback_at_held_slot"] == 1
    assert coverage["seed_at_held_slot"] == 1
    return stimulus, False


def case_hold_edges(sizes, seed):
    """
    Step changes 8 to 15 and 15 to 8 on both classes, from loads that land
    while reads are in flight. The first frame sets the chain below; a
    strobe refused in the release phase captures it, and a strobe 13 shifts
    later loads it one rail up (load s1); the same again gives load s2.
      XI  (0, 8, 15, 2) -> (0, 15, 8, 3) -> (0, 8, 15, 5)
      XQ  (0, 15, 8, 3) -> (0, 8, 15, 5) -> (0, 15, 8, 0)
      YI  (0, 8, 15, 5) -> (0, 15, 8, 0) -> the capture's status bits
    s1 lands at the slot of a kernel index followed by another, s2 at a tap
    slot followed by another. At each, XI and XQ change the step of that
    class in opposite directions.
    """
    cycles = 2900
    stimulus = SliceStimulus(sizes, cycles, seed)
    rng = stimulus.rng
    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, SampleStream(sizes, channel_samples(rng, 4 * cycles + 16)))
    chain = (settings(0, 8, 15, 2), settings(0, 15, 8, 3), settings(0, 8, 15, 5), settings(0, 15, 8, 0))
    first = stimulus.send_frame(frame_edge(0), frame(chain))
    moved = strobe_after(stimulus, stimulus.raise_frame(first + 3), 13)
    strobe_after(stimulus, stimulus.raise_frame(moved + 3), 13)

    run = LeaderRun(stimulus)
    assert run.trace.coverage["frame_settings_busy"] == 2
    assert len(run.loads) == 3 and all(idle == 0 for edge, rails, idle in run.loads)
    assert run.loads[0][1] == chain and run.loads[1][1][:3] == chain[1:] and run.loads[2][1][:2] == chain[2:]
    assert not any(rail.freeze for edge, rails, idle in run.loads for rail in rails)

    def in_force(edge):
        """Settings in force at an edge: those of the last load before it."""
        return [rails for load, rails, idle in run.loads if load < edge][-1]

    # Every read here saw words, so a slot writes exactly when its step in
    # force is not 15. The slot at s keeps the old step; s + 1 to s + 6,
    # whose reads were launched at s - 5 to s, take the new one.
    for load, kernel in ((run.loads[1][0], True), (run.loads[2][0], False)):
        slots = [power_up_slot(sizes, edge) for edge in (load, load + 1)]
        assert all((slot >= sizes.fir_count) == kernel for slot in slots), slots
        old = [class_step(sizes, in_force(load)[lane], slots[0]) for lane in (0, 1)]
        new = [class_step(sizes, in_force(load + 1)[lane], slots[1]) for lane in (0, 1)]
        assert sorted(zip(old, new)) == [(8, 15), (15, 8)]
        for edge in range(load - 6, load + 8):
            slot = power_up_slot(sizes, edge)
            for lane in range(4):
                expected = class_step(sizes, in_force(edge)[lane], slot) != HOLD_STEP
                assert run.written(lane, edge) == expected, (edge, lane, slot)
    return stimulus, False


def case_hold_modes_leader(sizes, seed):
    """
    Freeze and idle with steps of 15. XI is frozen at steps of 15 with leak
    5 from the first frame. The second frame parks the slice (idle) with
    reads in flight: XQ is frozen with its taps at 15 and kernels at 8, YI
    takes steps of 15, YQ, whose classes were both held, is frozen at steps
    of 8; it also seeds XI's main tap, which lands among the slots in
    flight. Slots s + 1 to s + 6 after that load take the new steps, and
    nothing writes after them.
    """
    cycles = 3900
    stimulus = SliceStimulus(sizes, cycles, seed)
    rng = stimulus.rng
    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, SampleStream(sizes, channel_samples(rng, 4 * cycles + 16)))
    stimulus.random_broadcast(POWER_UP_CORE_EDGES, cycles, 0.02)
    first_rails = (settings(1, 15, 15, 5), settings(0, 15, 8, 3), settings(0, 8, 8, 0), settings(0, 15, 15, 2))
    second_rails = (settings(0, 15, 15, 5), settings(1, 15, 8, 3), settings(0, 15, 15, 4), settings(1, 8, 8, 2))
    main = identity_index(sizes, 0)
    stimulus.send_frame(frame_edge(0), frame(first_rails))
    stimulus.send_frame(frame_edge(1), frame(second_rails, idle=1, op=SEED, rail=0, index=main, value=12000))

    run = LeaderRun(stimulus)
    assert [(rails, idle) for edge, rails, idle in run.loads] == [(first_rails, 0), (second_rails, 1)]
    (first, _, _), (second, _, _) = run.loads
    fir = sizes.fir_count

    # The slots in flight after the idle load hold tap and kernel indices,
    # and the seed lands among them.
    seeds = run.events("seed_performed")
    assert len(seeds) == 1 and second < seeds[0][0] <= second + 6
    flight = range(second + 1, second + 7)
    kinds = {power_up_slot(sizes, edge) < fir for edge in flight}
    assert kinds == {True, False}
    for edge in flight:
        slot = power_up_slot(sizes, edge)
        expected = [edge == seeds[0][0], slot >= fir, False, True]
        assert [run.written(lane, edge) for lane in range(4)] == expected, (edge, slot)

    # XI writes nothing but its refresh and the seed, and nothing writes in idle but the seed
    assert run.broadcasts(0, POWER_UP_CORE_EDGES + 4 + sizes.count + 6, cycles) == [(seeds[0][0], main)]
    for lane in (1, 2, 3):
        assert run.broadcasts(lane, second + 7, cycles) == []
    assert run.history[-1][0][main] == 12000
    # before the idle load, XQ holds its taps and YQ both classes
    faults = run.held_faults(1, range(fir), first + 1, second + 1) + run.held_faults(3, range(sizes.count), first + 1, second + 1)
    assert faults == [], faults[:5]
    assert run.adapted(1, range(fir, sizes.count), first + 1, second + 1)
    return stimulus, False


def case_hold_modes_follower(sizes, seed):
    """
    A follower with steps of 15 on its rails, downstream of the leader of
    hold_class: bc_in carries that leader's bc_out one edge later. The
    follower loads every broadcast write after its settings unfreeze it, so
    its coefficients follow the leader's two edges behind, held classes
    included, which the leader never sends.
    """
    cycles = 2700
    upstream, plan = hold_class_stimulus(sizes, HOLD_CLASS_SEED)
    upstream.core = upstream.core[:cycles]
    upstream.ring = upstream.ring[:ring_cycles(cycles)]
    leader = LeaderRun(upstream)

    stimulus = SliceStimulus(sizes, cycles, seed)
    stimulus.follower(0)
    for edge in range(POWER_UP_CORE_EDGES, cycles):
        stimulus.core[edge].din_valid = upstream.core[edge].din_valid
        stimulus.core[edge].din = upstream.core[edge].din
    index = [0] * 4
    coef = [0] * 4
    for edge in range(1, cycles):
        outputs = leader.trace.core[edge - 1]
        for lane in range(4):
            if outputs.bc_out_index[lane] is not None:
                index[lane] = outputs.bc_out_index[lane]
                coef[lane] = outputs.bc_out_coef[lane]
        inputs = stimulus.core[edge]
        inputs.bc_in_valid = tuple(int(bool(valid)) for valid in outputs.bc_out_valid)
        inputs.bc_in_index = tuple(index)
        inputs.bc_in_coef = tuple(coef)
    rails = (settings(0, 15, 15, 4), settings(0, 15, 8, 0), settings(0, 15, 15, 6), settings(0, 8, 15, 2))
    stimulus.send_frame(frame_edge(0), frame(rails))

    run = LeaderRun(stimulus)
    coverage = run.trace.coverage
    assert [rails for edge, rails, idle in run.loads] == [rails]
    assert coverage["write_load"] > 1000 and coverage["update_held"] == 0 and coverage["write_update"] == 0
    assert leader.trace.coverage["update_held"] > 1000
    assert any(leader.written(lane, edge) for lane in range(4) for edge in range(POWER_UP_CORE_EDGES, run.loads[0][0]))
    for edge in (run.loads[0][0] + 200, cycles - 1):
        for row in range(4):
            assert [coefficient_of(value) for value in run.history[edge][row]] == \
                [coefficient_of(value) for value in leader.history[edge - 2][row]], (edge, row)
    return stimulus, False


def case_hold_resets(sizes, seed):
    """
    A leader holding classes through a ring reset alone and a core reset
    alone, each in mid-traffic, with a seed of a held index at the first
    chance after each. The first frame sets:
      XI (0, 15, 7, 4)   taps held with leak 4
      XQ (0, 7, 15, 3)   kernels held with leak 3
      YI (0, 8, 10, 0)   both classes train
      YQ (0, 15, 15, 2)  both classes held with leak 2
    The ring reset comes once both transfers are done, and the core keeps
    its settings. The host then shifts a whole frame from the first
    functional ring edge, with the same settings and a seed of XQ's g[1],
    the first access it can make. The core enters a reset just after the
    strobe of the next frame, which seeds XI's first tap, before either
    request reaches it: both wait through the reset, so the settings load
    at F + 2 and the seed is taken at F + 2 and written at the first slot,
    F + 6, in the refresh. Reads run from F + 3 but see no word until input
    is enabled after the refresh. The ring sends its settings again after
    the reset.
    """
    cycles = 6500
    fir = sizes.fir_count
    kernels = range(fir, sizes.count)
    every = range(sizes.count)
    stimulus = SliceStimulus(sizes, cycles, seed)
    rng = stimulus.rng
    stimulus.traffic(POWER_UP_CORE_EDGES, cycles, SampleStream(sizes, channel_samples(rng, 4 * cycles + 16)))
    stimulus.random_broadcast(POWER_UP_CORE_EDGES, cycles, 0.02)
    rails = (settings(0, 15, 7, 4), settings(0, 7, 15, 3), settings(0, 8, 10, 0), settings(0, 15, 15, 2))
    first = stimulus.send_frame(frame_edge(0), frame(rails))

    ring_fall = first + 15
    stimulus.ring_reset(ring_fall, ring_fall + 3)
    kernel_seed = (1, fir + 1, -3000)
    after_ring = stimulus.send_frame(ring_fall + 3 + 4 + RING_BITS,
                                     frame(rails, op=SEED, rail=kernel_seed[0], index=kernel_seed[1],
                                           value=kernel_seed[2]))
    tap_seed = (0, 0, 7000)
    across = stimulus.send_frame(after_ring + 1 + RING_BITS,
                                 frame(rails, op=SEED, rail=tap_seed[0], index=tap_seed[1], value=tap_seed[2]))
    fall, rise = stimulus.clear_core_reset(next_core_edge(across) + 4, 60)
    functional = rise + 4
    refreshed = functional + sizes.count + 6

    run = LeaderRun(stimulus)
    coverage = run.trace.coverage
    requests = {kind: [event[1] for event in run.trace.events if event[2] == kind]
                for kind in ("access_request", "settings_request")}
    assert requests["access_request"][-1] == across + 1
    assert across + 1 in requests["settings_request"]
    assert fall + 2 < next_core_edge(across + 1) < rise
    assert all(loaded == rails and idle == 0 for edge, loaded, idle in run.loads)
    loads = [edge for edge, loaded, idle in run.loads]

    # No settings load from the ring reset: the core keeps the settings it
    # holds until the frame after it, whose load changes nothing.
    after_ring_load = next(edge for edge in loads if edge > next_core_edge(after_ring))
    assert [edge for edge in loads if edge < fall] == [loads[0], after_ring_load]
    assert functional + 2 in loads and max(loads) > refreshed

    seeds = run.events("seed_performed")
    assert [(detail["rail"], detail["index"]) for edge, detail in seeds] == [kernel_seed[:2], tap_seed[:2]]
    (kernel_edge, kernel_detail), (tap_edge, tap_detail) = seeds
    assert next_core_edge(after_ring) < kernel_edge < next_core_edge(after_ring) + 3 * sizes.count
    assert kernel_detail["held"]
    assert tap_edge == functional + 6 and tap_detail["refresh"] and tap_detail["write"] == "seed"

    # Held classes stay through both resets; after the core reset the
    # refresh writes every index, the seed among them, and from its end the
    # held classes stay again.
    faults = []
    faults += run.held_faults(0, range(fir), loads[0] + 1, fall)
    faults += run.held_faults(1, kernels, loads[0] + 1, fall, [(kernel_edge, *kernel_seed[1:])])
    faults += run.held_faults(3, every, loads[0] + 1, fall)
    faults += run.held_faults(0, range(fir), refreshed, cycles)
    faults += run.held_faults(1, kernels, refreshed, cycles)
    faults += run.held_faults(3, every, refreshed, cycles)
    assert faults == [], faults[:5]
    assert run.history[-1][0][0] == tap_seed[2] and run.history[-1][1][kernel_seed[1]] == 0

    # held slots between the ring reset and the next frame, and in the refresh
    held = [edge for edge, detail in run.events("update_held")]
    assert any(next_core_edge(ring_fall) < edge < next_core_edge(after_ring) for edge in held)
    assert coverage["update_held_leak_nonzero"] > 0
    assert run.adapted(0, kernels, refreshed, cycles) and run.adapted(2, every, refreshed, cycles)
    return stimulus, False


# The bench takes twelve runs at most. The parts of release 1.6 follow the
# two cases that a step of 15 changed, so the other ten keep their files.
SLICE_CASES = {
    "workload": (case_workload, 1),
    "gaps": (case_gaps, 2),
    "leak_zero": (case_leak_zero, 10),
    "follower": (case_follower, 3),
    "ring": (joined((case_ring, 4), (case_hold_class, HOLD_CLASS_SEED), (case_hold_edges, 22)), 4),
    "core_reset": (case_core_reset, 5),
    "ring_reset": (case_ring_reset, 6),
    "extremes": (case_extremes, 7),
    "collisions": (case_collisions, 8),
    "both_resets": (case_both_resets, 9),
    "saturation": (joined((case_saturation, 11), (case_accumulators, 13), (case_hold_modes_leader, 23),
                          (case_hold_modes_follower, 24), (case_hold_resets, 25)), 11),
    "release_window": (joined((case_release_window, 12), (case_request_reset, 14)), 12),
}


# ----------------------------------------------------------------------------
# Tile cases
# ----------------------------------------------------------------------------

NOTHING = ()


def tile_case(sizes, seed, row):
    stimulus = TileStimulus(sizes, seed)
    rng = stimulus.rng
    count = sizes.count
    columns = [(row + offset) % 4 for offset in range(4)]
    grad_limit = 3 * 32768

    def random_coefficient():
        if rng.random() < 0.1:
            return int(rng.integers(-512, 512))
        return int(np.clip(rng.normal(0, 40), -512, 511))

    def random_word(values=None):
        if values is None:
            return tuple(tuple(int(value) for value in rng.integers(-128, 128, size=sizes.width)) for rail in range(4))
        return tuple(tuple(int(value) for value in rng.choice(values, size=sizes.width)) for rail in range(4))

    def cycle(col, rst=0, valid=None, write=None, read=None, enable=None, values=None):
        """
        One edge of random traffic. write is (index, value) and read an index;
        None leaves the choice to chance and NOTHING forbids the access.
        """
        if valid is None:
            valid = int(rng.random() < 0.8)
        if write is None:
            write = (int(rng.integers(0, 32)), random_coefficient()) if rng.random() < 0.08 else NOTHING
        if read is None:
            read = int(rng.integers(0, 32)) if rng.random() < 0.3 else NOTHING
        if enable is None:
            enable = int(rng.random() < 0.85)
        stimulus.add(
            rst=rst,
            tile_row=row,
            tile_col=col,
            sample_valid_in=valid,
            sample_in=random_word(values),
            coef_wr_in=int(write != NOTHING),
            coef_index_in=write[0] if write != NOTHING else int(rng.integers(0, 32)),
            coef_value_in=write[1] if write != NOTHING else int(rng.integers(-512, 512)),
            grad_rd_in=int(read != NOTHING),
            grad_index_in=read if read != NOTHING else int(rng.integers(0, 32)),
            grad_en_in=enable,
            grad_sum_in=int(rng.integers(-grad_limit, grad_limit)),
            grad_seen_in=int(rng.integers(0, 2)),
            result_in=tuple((int(rng.integers(0, 4)), int(rng.integers(-512, 512))) for slot in range(4)),
        )

    for position, col in enumerate(columns):
        if position == 0:
            for edge in range(3):
                cycle(col, rst=1, valid=0, write=NOTHING, read=NOTHING)

        # every coefficient in random order, and indices beyond K
        for index in list(rng.permutation(count)) + [count, 31]:
            cycle(col, write=(int(index), random_coefficient()))

        for edge in range(150):
            cycle(col)

        if position == 1:
            # accumulator saturation both ways: large coefficients, no reads, then a sweep
            for coefficient in (511, -512):
                for index in range(count):
                    cycle(col, write=(index, coefficient), read=NOTHING)
                for edge in range(50):
                    cycle(col, valid=1, write=NOTHING, read=NOTHING, enable=1, values=[127])
                # indices beyond K stop at 31, the largest that the 5-bit bus carries
                for index in list(range(count)) + sorted({count, 31}):
                    cycle(col, write=NOTHING, read=index, enable=1)

        if position == 2:
            # reset in mid-traffic, then traffic straight on
            for edge in range(2):
                cycle(col, rst=1, write=NOTHING)
            for edge in range(20):
                cycle(col)

        for edge in range(50):
            cycle(col)

        # The position inputs are static in the slice, so they change only
        # after the pipeline has drained.
        for edge in range(10):
            cycle(col, valid=0)
    return stimulus


# The slice's gate-level power window covers core edges 3,999 to 4,998 of
# the workload case, in which every engine adapts. The full-load case
# replays one tile's ports over that window, after a reset and enough
# edges for every coefficient to be written and every accumulator read.
LOAD_WINDOW = (3999, 4999)
LOAD_WARM_UP = 100
LOAD_TAIL = 10
LOAD_RESET = 3


def tile_load(sizes, seed, row, col=3):
    """
    The tile at row XI and column 3 is taken because, priced alone on the
    slice's window, it lies nearest the mean of the 16 tiles at both grades
    (run R24: 13.277 against 13.285 mW, and 14.278 against 14.267 mW).
    """
    workload, _ = case_workload(sizes, SLICE_CASES["workload"][1])
    ports, slice_outputs = workload.tile_ports(row, col)
    first = LOAD_WINDOW[0] - LOAD_WARM_UP
    stop = LOAD_WINDOW[1] + LOAD_TAIL
    assert all(ports[edge] is not None and not ports[edge].rst for edge in range(first, stop))

    stimulus = TileStimulus(sizes, seed)
    for edge in range(LOAD_RESET):
        stimulus.add(rst=1, tile_row=row, tile_col=col, sample_in=ports[first].sample_in,
                     result_in=ports[first].result_in)
    stimulus.inputs += ports[first:stop]

    # Over the window the tile alone gives the outputs that it gives in the
    # slice, and every bit is known (sample_valid_out, the top bit, is known
    # from reset on).
    outputs, coverage = stimulus.run()
    for edge in range(*LOAD_WINDOW):
        word, mask = outputs[LOAD_RESET + edge - first]
        assert (word, mask) == slice_outputs[edge]
        assert mask == (1 << mask.bit_length()) - 1
    window = [ports[edge] for edge in range(*LOAD_WINDOW)]
    assert all(inputs.sample_valid_in and inputs.coef_wr_in and inputs.grad_rd_in for inputs in window)
    return stimulus


TILE_CASES = {
    "tile_xi": (tile_case, 0),
    "tile_xq": (tile_case, 1),
    "tile_yi": (tile_case, 2),
    "tile_yq": (tile_case, 3),
    "tile_load": (tile_load, 0),
}


# ----------------------------------------------------------------------------
# Driver
# ----------------------------------------------------------------------------

def build(job):
    name, output, taps = job
    sizes = Sizes(taps)
    folder = os.path.join(output, name)
    if name in SLICE_CASES:
        function, seed = SLICE_CASES[name]
        stimulus, workload = function(sizes, seed)
        trace = stimulus.run()
        write_slice_case(folder, sizes, stimulus.core, stimulus.ring, trace, workload)
        return name, len(stimulus.core), len(stimulus.ring), dict(trace.coverage)
    function, row = TILE_CASES[name]
    stimulus = function(sizes, 100 + row, row)
    outputs, coverage = stimulus.run()
    write_tile_case(folder, sizes, stimulus.inputs, outputs)
    return name, len(stimulus.inputs), 0, dict(coverage)


def main():
    parser = argparse.ArgumentParser(description="Write the replay cases from the model.")
    parser.add_argument("--output", default="tests/cases")
    parser.add_argument("--taps", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--coverage", action="store_true", help="print the model's coverage counts")
    args = parser.parse_args()

    names = list(SLICE_CASES) + list(TILE_CASES)
    if args.only:
        names = [name for name in names if name in args.only]
    else:
        for name in os.listdir(args.output) if os.path.isdir(args.output) else []:
            if os.path.isfile(os.path.join(args.output, name, "info.hex")):
                shutil.rmtree(os.path.join(args.output, name))
    jobs = [(name, args.output, args.taps) for name in names]
    if args.jobs > 1:
        with multiprocessing.Pool(args.jobs) as pool:
            results = pool.map(build, jobs)
    else:
        results = [build(job) for job in jobs]

    total = 0
    for name, core_cycles, ring_count, coverage in results:
        if name in SLICE_CASES:
            total += core_cycles
        print(f"{name:12s} {core_cycles:6d} core cycles {ring_count:4d} ring cycles")
        if args.coverage:
            for point in sorted(coverage):
                print(f"    {point:32s} {coverage[point]}")
    print(f"{'slice total':12s} {total:6d} core cycles")


if __name__ == "__main__":
    main()
