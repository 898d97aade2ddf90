# ----------------------------------------------------------------------------
# slice_model.py: cycle model of shamal_eq, both clock domains
# ----------------------------------------------------------------------------

from collections import Counter
from dataclasses import dataclass, field
from typing import NamedTuple

from arithmetic import (
    HOLD_STEP,
    coefficient_of,
    identity_integrators,
    integrator_of,
    lms_leak,
    lms_step,
    lms_update,
)
from ring_side import IDLE, SAFE_RAILS, SEED, RingSide
from tile_model import Tile, TileInputs, UnknownControl

WAIT = "wait"
DONE = "done"

# Time grid in quarters of the core period
CORE_PERIOD = 4
RING_PERIOD = 90
CORE_EDGE_OFFSET = 2
RING_EDGE_OFFSET = 45

ZERO_SLOTS = ((0, 0),) * 4


class AmbiguousStimulus(Exception):
    """Stimulus whose outcome the model does not decide, so a case must avoid it."""


@dataclass(slots=True)
class CoreInputs:
    rst_n: int = 1
    strap_follower: int = 0
    din_valid: int = 0
    din: tuple = None
    bc_in_valid: tuple = (0, 0, 0, 0)
    bc_in_index: tuple = (0, 0, 0, 0)
    bc_in_coef: tuple = (0, 0, 0, 0)


@dataclass(slots=True)
class RingInputs:
    ring_rst_n: int = 1
    ring_frame: int = 0
    ring_in: int = 0


class CoreOutputs(NamedTuple):
    dout_valid: object
    dout_sample: tuple
    dout_decision: tuple
    bc_out_valid: tuple
    bc_out_index: tuple
    bc_out_coef: tuple


UNKNOWN_OUTPUTS = CoreOutputs(None, (None,) * 4, (None,) * 4, (None,) * 4, (None,) * 4, (None,) * 4)


class Write(NamedTuple):
    kind: str
    index: int
    integrator: int
    broadcast: bool


@dataclass
class Trace:
    core: list = field(default_factory=list)
    ring: list = field(default_factory=list)
    events: list = field(default_factory=list)
    coverage: Counter = field(default_factory=Counter)

    def find(self, kind):
        return [event for event in self.events if event[2] == kind]


# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------

def reset_schedule(levels, count):
    """
    Reset state of every edge: registers are reset at edge E when the reset
    input was sampled low at any of E-4 to E-2. None before that is known.
    """
    schedule = []
    for edge in range(count):
        window = [levels[min(j, len(levels) - 1)] for j in range(edge - 4, edge - 1) if j >= 0]
        if any(level == 0 for level in window):
            schedule.append(True)
        elif len(window) < 3:
            schedule.append(None)
        else:
            schedule.append(False)
    return schedule


def assertion_edges(levels):
    """The two edges after each fall of a reset input, whose outcome is open."""
    edges = set()
    for edge in range(1, len(levels)):
        if levels[edge] == 0 and levels[edge - 1] == 1:
            edges.update((edge, edge + 1))
    return edges


# ----------------------------------------------------------------------------
# Core domain
# ----------------------------------------------------------------------------

class Core:
    def __init__(self, sizes, update=lms_update, coverage=None, events=None):
        self.sizes = sizes
        self.update = update
        self.coverage = Counter() if coverage is None else coverage
        self.events = [] if events is None else events
        self.tiles = [[Tile(sizes, self.coverage) for col in range(4)] for row in range(4)]
        self.edge_number = None
        count = sizes.count

        # synchronizers: the strap's is never reset, the requests' are
        # cleared with the core's registers (interface section 8.3)
        self.strap_sync = [None, None]
        self.set_req_sync = [None, None]
        self.acc_req_sync = [None, None]

        # sweep and input port
        self.since_reset = None
        self.input_valid = None
        self.input_word = None

        # gradient read launch and return, per row
        self.read_valid = [None] * 4
        self.read_index = None
        self.return_read = [None] * 4
        self.return_seen = [None] * 4
        self.return_sum = [None] * 4

        # engines and row writes
        self.integrators = [[None] * count for row in range(4)]
        self.write_valid = [None] * 4
        self.write_index = [None] * 4
        self.write_value = [None] * 4

        # broadcast
        self.capture_valid = [None] * 4
        self.capture_index = [None] * 4
        self.capture_coef = [None] * 4
        self.bc_out_valid = [None] * 4
        self.bc_out_index = [None] * 4
        self.bc_out_coef = [None] * 4

        # output port
        self.dout_valid = None
        self.dout_sample = [None] * 4
        self.dout_decision = [None] * 4

        # settings and transfers
        self.rails = [None] * 4
        self.idle = None
        self.set_ack = None
        self.acc_state = None
        self.access = None
        self.acc_ack = None
        self.returned_value = None
        self.held_rows = set()

    # ------------------------------------------------------------------------
    # One clock edge
    # ------------------------------------------------------------------------

    def edge(self, number, inputs, in_reset, ring):
        self.edge_number = number
        strap_sync = [inputs.strap_follower, self.strap_sync[0]]
        set_req_sync = [ring.set_req, self.set_req_sync[0]]
        acc_req_sync = [ring.acc_req, self.acc_req_sync[0]]

        if in_reset is not None:
            tile_inputs = [[self.tile_inputs(row, col, in_reset) for col in range(4)] for row in range(4)]
            east = [self.tiles[row][3] for row in range(4)]
            east_valid = east[0].result_valid_out
            east_result = [tile.result_out for tile in east]
            east_gradient = [(tile.grad_rd_out, tile.grad_seen_out, tile.grad_sum_out) for tile in east]

            if in_reset:
                self.reset()
            else:
                self.operate(inputs, ring)

            # return and output registers
            for row in range(4):
                read, seen, total = east_gradient[row]
                self.return_read[row] = 0 if in_reset else read
                self.return_seen[row] = 0 if in_reset else seen
                self.return_sum[row] = total
            self.dout_valid = 0 if in_reset else east_valid
            if in_reset:
                self.forget_held_outputs()
            elif east_valid:
                for row in range(4):
                    slots = east_result[row]
                    if slots is None or None in slots:
                        self.dout_sample[row] = None
                        self.dout_decision[row] = None
                    else:
                        self.dout_sample[row] = tuple(y for decision, y in slots)
                        self.dout_decision[row] = tuple(decision for decision, y in slots)

            for row in range(4):
                for col in range(4):
                    self.tiles[row][col].step(tile_inputs[row][col])

        if in_reset is None:
            set_req_sync = [None, None]
            acc_req_sync = [None, None]
        elif in_reset:
            set_req_sync = [0, 0]
            acc_req_sync = [0, 0]
        self.strap_sync = strap_sync
        self.set_req_sync = set_req_sync
        self.acc_req_sync = acc_req_sync

    def tile_inputs(self, row, col, in_reset):
        if col == 0:
            return TileInputs(
                rst=in_reset,
                tile_row=row,
                tile_col=0,
                sample_valid_in=self.input_valid,
                sample_in=self.input_word,
                coef_wr_in=self.write_valid[row],
                coef_index_in=self.write_index[row],
                coef_value_in=self.write_value[row],
                grad_rd_in=self.read_valid[row],
                grad_index_in=self.read_index,
                grad_en_in=self.read_valid[row],
                grad_sum_in=0,
                grad_seen_in=0,
                result_in=ZERO_SLOTS,
            )
        west = self.tiles[row][col - 1]
        return TileInputs(
            rst=in_reset,
            tile_row=row,
            tile_col=col,
            sample_valid_in=west.sample_valid_out,
            sample_in=west.sample_out,
            coef_wr_in=west.coef_wr_out,
            coef_index_in=west.coef_index_out,
            coef_value_in=west.coef_value_out,
            grad_rd_in=west.grad_rd_out,
            grad_index_in=west.grad_index_out,
            grad_en_in=west.grad_en_out,
            grad_sum_in=west.grad_sum_out,
            grad_seen_in=west.grad_seen_out,
            result_in=west.result_out,
        )

    def reset(self):
        self.since_reset = 0
        self.input_valid = 0
        self.read_valid = [0] * 4
        self.integrators = [identity_integrators(self.sizes, row) for row in range(4)]
        self.write_valid = [0] * 4
        self.capture_valid = [0] * 4
        self.bc_out_valid = [0] * 4
        self.rails = list(SAFE_RAILS)
        self.idle = 0
        self.set_ack = 0
        self.acc_state = IDLE
        self.access = None
        self.acc_ack = 0

    def forget_held_outputs(self):
        """Held output data is unknown across a reset, since its capture there is open."""
        self.dout_sample = [None] * 4
        self.dout_decision = [None] * 4
        self.bc_out_index = [None] * 4
        self.bc_out_coef = [None] * 4

    # ------------------------------------------------------------------------
    # Functional edge of the top
    # ------------------------------------------------------------------------

    def operate(self, inputs, ring):
        sizes = self.sizes
        count = sizes.count
        if self.since_reset is None:
            raise UnknownControl("core clocked without reset")

        if self.strap_sync[1] is None:
            raise UnknownControl("strap unknown")
        leader = not self.strap_sync[1]
        since_reset = self.since_reset
        slot = (since_reset - 6) % count if since_reset >= 6 else None
        refresh = 6 <= since_reset < count + 6
        input_enabled = since_reset >= count + 6 and not self.idle
        adapting = [int(leader and not rail.freeze and not self.idle) for rail in self.rails]

        # row writes
        self.held_rows = set()
        seed = self.access if self.acc_state == WAIT and self.access.op == SEED else None
        integrators = [list(row) for row in self.integrators]
        writes = [self.row_write(row, slot, refresh, leader, seed, integrators[row]) for row in range(4)]

        # access transfer
        acc_req_seen = self.acc_req_sync[1]
        if acc_req_seen is None:
            raise UnknownControl("access request unknown")
        acc_state = self.acc_state
        access = self.access
        acc_ack = self.acc_ack
        returned_value = self.returned_value
        if acc_state == IDLE:
            if acc_req_seen:
                access = ring.held_access
                if access is None:
                    raise UnknownControl("held access unknown")
                acc_state = WAIT
                self.log("access_taken", op=access.op, rail=access.rail, index=access.index)
        elif acc_state == WAIT:
            if slot is not None and (access.index == slot or access.index >= count):
                returned_value = integrators[access.rail][access.index] if access.index < count else 0
                acc_ack = 1
                acc_state = DONE
                kind = "seed_performed" if access.op == SEED else "readback_performed"
                write = writes[access.rail]
                if write is not None and write.index != access.index:
                    write = None
                held = access.rail in self.held_rows and access.index == slot
                if held and access.op != SEED:
                    self.coverage["readback_at_held_slot"] += 1
                self.log(kind, rail=access.rail, index=access.index, slot=slot, value=returned_value,
                         refresh=refresh, write=write and write.kind, held=held)
        elif not acc_req_seen:
            acc_ack = 0
            acc_state = IDLE

        # settings transfer
        set_req_seen = self.set_req_sync[1]
        if set_req_seen is None:
            raise UnknownControl("settings request unknown")
        rails = self.rails
        idle = self.idle
        set_ack = self.set_ack
        if set_req_seen and not set_ack:
            rails = list(ring.held_rails)
            idle = ring.held_idle
            set_ack = 1
            self.log("settings_loaded", rails=tuple(rails), idle=idle)
        elif not set_req_seen and set_ack:
            set_ack = 0

        # broadcast out
        for row in range(4):
            if leader:
                write = writes[row]
                valid = int(write is not None and write.broadcast)
                if valid:
                    self.bc_out_index[row] = write.index
                    self.bc_out_coef[row] = coefficient_of(write.integrator)
            else:
                valid = self.capture_valid[row]
                if valid:
                    self.bc_out_index[row] = self.capture_index[row]
                    self.bc_out_coef[row] = self.capture_coef[row]
            self.bc_out_valid[row] = valid

        # broadcast capture, every edge
        self.capture_valid = list(inputs.bc_in_valid)
        self.capture_index = list(inputs.bc_in_index)
        self.capture_coef = list(inputs.bc_in_coef)

        # row write launch
        for row in range(4):
            write = writes[row]
            self.write_valid[row] = int(write is not None)
            if write is not None:
                self.write_index[row] = write.index
                self.write_value[row] = coefficient_of(write.integrator)
        self.integrators = integrators

        # gradient read launch
        self.read_valid = adapting
        self.read_index = since_reset % count

        # input port
        accepted = int(bool(inputs.din_valid) and input_enabled)
        if inputs.din_valid and not input_enabled:
            self.coverage["input_dropped"] += 1
        self.input_valid = accepted
        if accepted:
            self.input_word = inputs.din

        self.rails = rails
        self.idle = idle
        self.set_ack = set_ack
        self.acc_state = acc_state
        self.access = access
        self.acc_ack = acc_ack
        self.returned_value = returned_value
        self.since_reset = since_reset + 1

    def row_write(self, row, slot, refresh, leader, seed, integrators):
        sizes = self.sizes
        count = sizes.count
        coverage = self.coverage
        load = not leader and self.capture_valid[row]
        if load and self.capture_index[row] >= count:
            coverage["load_index_ignored"] += 1
            load = False
        if load and self.load_frozen(row):
            coverage["load_dropped_frozen"] += 1
            self.log("load_dropped", row=row, index=self.capture_index[row])
            load = False

        # candidates in priority order
        candidates = []
        if slot is not None and seed is not None and seed.rail == row and seed.index == slot:
            candidates.append(Write("seed", slot, seed.value, True))
        if refresh:
            candidates.append(Write("refresh", slot, integrators[slot], True))
        if load:
            index = self.capture_index[row]
            candidates.append(Write("load", index, integrator_of(self.capture_coef[row]), False))
        held = False
        if leader and slot is not None and self.return_read[row]:
            if self.read_saw_word(row):
                rail = self.rails[row]
                step = rail.tap_step if slot < sizes.fir_count else rail.kernel_step
                if self.slot_held(row, slot, step):
                    # release 1.6: the slot falls to "otherwise: none"
                    held = True
                    coverage["update_held"] += 1
                    coverage[f"update_held_{'tap' if slot < sizes.fir_count else 'kernel'}"] += 1
                    if rail.leak:
                        coverage["update_held_leak_nonzero"] += 1
                    self.held_rows.add(row)
                    self.log("update_held", row=row, index=slot)
                else:
                    gradient = self.return_sum[row]
                    if gradient is None:
                        raise UnknownControl("gradient unknown")
                    value = self.update(integrators[slot], gradient, step, rail.leak)
                    candidates.append(Write("update", slot, value, True))
            else:
                coverage["update_skipped_unseen"] += 1
        if not candidates:
            return None

        write = candidates[0]
        if held:
            coverage[f"{write.kind}_at_held_slot"] += 1
        for loser in candidates[1:]:
            coverage[f"{write.kind}_over_{loser.kind}"] += 1
            self.log("write_lost", row=row, winner=write.kind, loser=loser.kind, index=loser.index)
        if write.kind == "update":
            self.count_update(integrators[slot], self.return_sum[row], step, rail.leak, value)
        coverage[f"write_{write.kind}"] += 1
        integrators[write.index] = write.integrator
        return write

    def read_saw_word(self, row):
        return self.return_seen[row]

    def slot_held(self, row, slot, step):
        """
        From release 1.6 a leader's update whose step is 15 makes no write.
        The step is the one in force at the slot's edge, the settings held
        before it, as for every setting (interface section 8.3).
        """
        return step == HOLD_STEP

    def load_frozen(self, row):
        """Freeze of the row's rail sampled at the load edge, which is the setting held before it."""
        return self.rails[row].freeze

    def count_update(self, integrator, gradient, step, leak, value):
        coverage = self.coverage
        unsaturated = integrator - lms_leak(integrator, leak) - lms_step(gradient, step)
        if unsaturated != value:
            coverage["integrator_saturated"] += 1
        if step == 0 and abs(gradient) >= 4096:
            coverage["step_zero_large_gradient"] += 1
        coverage[f"leak_{'zero' if leak == 0 else 'nonzero'}"] += 1
        coverage[f"step_{step}"] += 1

    def log(self, kind, **detail):
        self.events.append(("core", self.edge_number, kind, detail))

    def outputs(self):
        return CoreOutputs(
            self.dout_valid,
            tuple(self.dout_sample),
            tuple(self.dout_decision),
            tuple(self.bc_out_valid),
            tuple(self.bc_out_index),
            tuple(self.bc_out_coef),
        )


# ----------------------------------------------------------------------------
# Slice: both domains on one time grid
# ----------------------------------------------------------------------------

class Slice:
    def __init__(self, sizes, update=lms_update, core_type=Core):
        self.sizes = sizes
        self.coverage = Counter()
        self.events = []
        self.core = core_type(sizes, update, self.coverage, self.events)
        self.ring = RingSide(self.coverage)

    def run(self, core_inputs, ring_inputs, watch=None):
        """watch(edge, core), when given, is called after every core edge."""
        core_levels = [inputs.rst_n for inputs in core_inputs]
        ring_levels = [inputs.ring_rst_n for inputs in ring_inputs]
        core_count = len(core_inputs)
        ring_count = len(ring_inputs)
        self.core_reset = reset_schedule(core_levels, core_count + 8)
        ring_reset = reset_schedule(ring_levels, ring_count)
        core_open = assertion_edges(core_levels)
        ring_open = assertion_edges(ring_levels)
        self.check_strap(core_inputs)

        trace = Trace(events=self.events, coverage=self.coverage)
        core_edge = 0
        ring_edge = 0
        while core_edge < core_count or ring_edge < ring_count:
            core_time = CORE_PERIOD * core_edge + CORE_EDGE_OFFSET
            ring_time = RING_PERIOD * ring_edge + RING_EDGE_OFFSET
            if ring_edge >= ring_count or (core_edge < core_count and core_time < ring_time):
                in_reset = self.core_reset[core_edge]
                self.core.edge(core_edge, core_inputs[core_edge], in_reset, self.ring)
                if in_reset is None or core_edge in core_open:
                    trace.core.append(UNKNOWN_OUTPUTS)
                    self.core.forget_held_outputs()
                else:
                    trace.core.append(self.core.outputs())
                if watch is not None:
                    watch(core_edge, self.core)
                core_edge += 1
            else:
                in_reset = ring_reset[ring_edge]
                self.ring_edge(ring_edge, ring_time, ring_inputs[ring_edge], in_reset, ring_edge in ring_open)
                known = in_reset is not None and ring_edge not in ring_open
                trace.ring.append(self.ring.ring_out if known else None)
                ring_edge += 1
        return trace

    def ring_edge(self, number, time, inputs, in_reset, open_outcome):
        ring = self.ring
        core = self.core
        if in_reset is None:
            return
        if in_reset:
            ring.reset()
            return

        core_in_reset = self.core_reset_seen(number, time)
        before = (ring.set_req, ring.acc_req, ring.held_rails, ring.held_idle, ring.held_access)
        ring.edge(inputs.ring_frame, inputs.ring_in, core.set_ack, core.acc_ack, core_in_reset,
                  core.returned_value)
        after = (ring.set_req, ring.acc_req, ring.held_rails, ring.held_idle, ring.held_access)
        if inputs.ring_frame:
            self.events.append(("ring", number, "frame", {}))
        if ring.set_req and not before[0]:
            self.events.append(("ring", number, "settings_request", {}))
        if ring.acc_req and not before[1]:
            self.events.append(("ring", number, "access_request", {}))

        # The model does not decide the first two ring edges after ring_rst_n falls.
        if open_outcome:
            rose = (after[0] and not before[0]) or (after[1] and not before[1])
            if rose or after[2:] != before[2:]:
                raise AmbiguousStimulus(f"ring edge {number}: transfer starts as ring reset asserts")

    def core_reset_seen(self, ring_edge, time):
        """Core reset state at a ring edge, which must be steady for three core edges either side."""
        next_edge = (time - CORE_EDGE_OFFSET) // CORE_PERIOD + 1
        window = {self.core_reset[edge] for edge in range(max(next_edge - 3, 0), next_edge + 4)}
        if len(window) != 1 or None in window:
            raise AmbiguousStimulus(
                f"ring edge {ring_edge}: core reset changes near core edge {next_edge}")
        return int(bool(self.core_reset[next_edge]))

    def check_strap(self, core_inputs):
        for edge in range(1, len(core_inputs)):
            changed = core_inputs[edge].strap_follower != core_inputs[edge - 1].strap_follower
            if changed and core_inputs[edge].rst_n:
                raise AmbiguousStimulus(f"core edge {edge}: strap_follower changes while rst_n is high")
