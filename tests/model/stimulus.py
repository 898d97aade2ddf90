# ----------------------------------------------------------------------------
# stimulus.py: builders for slice and tile stimulus
# ----------------------------------------------------------------------------

from collections import Counter

import numpy as np

from ring_side import RING_BITS, SAFE_RAIL, Frame, RailSettings, pack_frame
from slice_model import (
    CORE_EDGE_OFFSET,
    CORE_PERIOD,
    RING_EDGE_OFFSET,
    RING_PERIOD,
    CoreInputs,
    RingInputs,
    Slice,
)
from tile_model import Tile, TileInputs
from vectors import pack, tile_output_fields

SYMBOL_LEVELS = np.array([-72, -24, 24, 72])

# The core stays in reset at power-up until the ring reset has cleared the
# request lines and both synchronizer flops have seen them low.
POWER_UP_CORE_EDGES = 60
POWER_UP_RING_EDGES = 3
FIRST_RING_EDGE = POWER_UP_RING_EDGES + 4
FIRST_FRAME_EDGE = FIRST_RING_EDGE + RING_BITS


def ring_cycles(core_cycles):
    return core_cycles * 2 // 45


def ring_edge_time(edge):
    return RING_PERIOD * edge + RING_EDGE_OFFSET


def next_core_edge(ring_edge):
    return (ring_edge_time(ring_edge) - CORE_EDGE_OFFSET) // CORE_PERIOD + 1


# ----------------------------------------------------------------------------
# Sample sources
# ----------------------------------------------------------------------------

def channel_samples(rng, count, isi=0.22, crosstalk=0.1, compression=3e-5, noise=2.5):
    """PAM4 on four rails with a post-cursor, crosstalk within each pair and cubic compression."""
    symbols = SYMBOL_LEVELS[rng.integers(0, 4, size=(4, count))].astype(float)
    samples = symbols.copy()
    samples[:, 1:] += isi * symbols[:, :-1]
    samples += crosstalk * symbols[[1, 0, 3, 2], :]
    samples -= compression * samples ** 3
    samples += rng.normal(0.0, noise, samples.shape)
    return np.clip(np.rint(samples), -128, 127).astype(int)


def uniform_samples(rng, count, low=-128, high=127):
    return rng.integers(low, high + 1, size=(4, count))


class SampleStream:
    """Words of W samples per rail, four new ones per word, from a per-rail sample array."""

    def __init__(self, sizes, samples):
        self.sizes = sizes
        self.samples = samples
        self.position = sizes.taps - 1

    def next_word(self):
        start = self.position - (self.sizes.taps - 1)
        stop = start + self.sizes.width
        if stop > self.samples.shape[1]:
            self.position = self.sizes.taps - 1
            start, stop = 0, self.sizes.width
        self.position += 4
        return tuple(tuple(int(value) for value in self.samples[rail, start:stop]) for rail in range(4))


def random_word(rng, sizes):
    return tuple(tuple(int(value) for value in rng.integers(-128, 128, size=sizes.width)) for rail in range(4))


def settings(freeze=0, tap_step=10, kernel_step=12, leak=0):
    return RailSettings(freeze, tap_step, kernel_step, leak)


def frame(rails=(SAFE_RAIL,) * 4, idle=0, op=0, rail=0, index=0, value=0):
    return Frame(tuple(rails), idle, op, rail, index, value)


# ----------------------------------------------------------------------------
# Slice stimulus
# ----------------------------------------------------------------------------

class SliceStimulus:
    def __init__(self, sizes, core_cycles, seed):
        self.sizes = sizes
        self.rng = np.random.default_rng(seed)
        self.core = [CoreInputs(din=random_word(self.rng, sizes)) for edge in range(core_cycles)]
        self.ring = [RingInputs(ring_in=int(bit)) for bit in self.rng.integers(0, 2, ring_cycles(core_cycles))]
        self.core_reset(0, POWER_UP_CORE_EDGES)
        self.ring_reset(0, POWER_UP_RING_EDGES)

    # ------------------------------------------------------------------------
    # Resets and strap
    # ------------------------------------------------------------------------

    def core_reset(self, first, stop):
        for edge in range(first, stop):
            self.core[edge].rst_n = 0

    def ring_reset(self, first, stop):
        for edge in range(first, stop):
            self.ring[edge].ring_rst_n = 0

    def follower(self, first, stop=None):
        for edge in range(first, len(self.core) if stop is None else stop):
            self.core[edge].strap_follower = 1

    @staticmethod
    def reset_is_clear(fall, rise):
        """No ring edge samples the core reset state near its changes at fall + 2 and rise + 4."""
        for change in (fall + 2, rise + 4):
            for ring_edge in range(max(0, change * 2 // 45 - 2), change * 2 // 45 + 3):
                if change - 3 <= next_core_edge(ring_edge) <= change + 2:
                    return False
        return True

    def clear_core_reset(self, fall, length):
        """The first core reset at or after fall, of the given length, that is clear of ring edges."""
        while not self.reset_is_clear(fall, fall + length):
            fall += 1
        self.core_reset(fall, fall + length)
        return fall, fall + length

    # ------------------------------------------------------------------------
    # Traffic
    # ------------------------------------------------------------------------

    def traffic(self, first, stop, stream, pattern=None):
        """Valid words from a stream; pattern gives the valid of each edge, default always."""
        for offset, edge in enumerate(range(first, stop)):
            valid = 1 if pattern is None else int(pattern[offset])
            self.core[edge].din_valid = valid
            if valid:
                self.core[edge].din = stream.next_word()

    def broadcast(self, edge, lane, index, coef):
        inputs = self.core[edge]
        inputs.bc_in_valid = replace_lane(inputs.bc_in_valid, lane, 1)
        inputs.bc_in_index = replace_lane(inputs.bc_in_index, lane, index)
        inputs.bc_in_coef = replace_lane(inputs.bc_in_coef, lane, coef)

    def random_broadcast(self, first, stop, probability, index_high=31, coef_low=-512, coef_high=511):
        rng = self.rng
        for edge in range(first, stop):
            for lane in range(4):
                index = int(rng.integers(0, index_high + 1))
                coef = int(rng.integers(coef_low, coef_high + 1))
                if rng.random() < probability:
                    self.broadcast(edge, lane, index, coef)
                else:
                    inputs = self.core[edge]
                    inputs.bc_in_index = replace_lane(inputs.bc_in_index, lane, index)
                    inputs.bc_in_coef = replace_lane(inputs.bc_in_coef, lane, coef)

    # ------------------------------------------------------------------------
    # Ring frames
    # ------------------------------------------------------------------------

    def send_frame(self, edge, content):
        """Shift a whole frame in, most significant bit first, and raise ring_frame at edge."""
        word = pack_frame(content)
        first = edge - RING_BITS
        if any(inputs.ring_frame for inputs in self.ring[first:edge]):
            raise ValueError(f"frame at ring edge {edge} overlaps another")
        for position in range(RING_BITS):
            self.ring[first + position].ring_in = (word >> (RING_BITS - 1 - position)) & 1
        self.ring[edge].ring_frame = 1
        return edge

    def raise_frame(self, edge):
        """A frame strobe without a fresh frame, which captures whatever the ring holds."""
        self.ring[edge].ring_frame = 1
        return edge

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------

    def run(self, model=None, watch=None):
        model = Slice(self.sizes) if model is None else model
        return model.run(self.core, self.ring, watch)

    def tile_ports(self, row, col):
        """
        The inputs of one tile and its outputs after each core edge of a model
        run, by edge; None at the edges before the core is first reset.
        """
        model = Slice(self.sizes)
        inputs = [None] * len(self.core)
        outputs = [None] * len(self.core)

        # The tile's inputs at an edge follow from the state after the edge before.
        def watch(edge, core):
            outputs[edge] = pack(tile_output_fields(core.tiles[row][col], self.sizes))
            if edge + 1 < len(self.core) and model.core_reset[edge + 1] is not None:
                inputs[edge + 1] = core.tile_inputs(row, col, int(model.core_reset[edge + 1]))

        self.run(model, watch)
        return inputs, outputs


def replace_lane(values, lane, value):
    values = list(values)
    values[lane] = value
    return tuple(values)


# ----------------------------------------------------------------------------
# Tile stimulus
# ----------------------------------------------------------------------------

class TileStimulus:
    def __init__(self, sizes, seed):
        self.sizes = sizes
        self.rng = np.random.default_rng(seed)
        self.inputs = []

    def add(self, **ports):
        self.inputs.append(TileInputs(**ports))

    def run(self):
        coverage = Counter()
        tile = Tile(self.sizes, coverage)
        outputs = []
        for inputs in self.inputs:
            tile.step(inputs)
            outputs.append(pack(tile_output_fields(tile, self.sizes)))
        return outputs, coverage
