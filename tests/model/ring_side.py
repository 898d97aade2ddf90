# ----------------------------------------------------------------------------
# ring_side.py: register ring and its two transfer machines
# ----------------------------------------------------------------------------

from typing import NamedTuple

from arithmetic import to_unsigned, wrap
from tile_model import UnknownControl

RING_BITS = 78
RING_MASK = (1 << RING_BITS) - 1

NO_ACCESS = 0
SEED = 1
READBACK = 2

IDLE = "idle"
REQ = "req"
REL = "rel"


class RailSettings(NamedTuple):
    freeze: int
    tap_step: int
    kernel_step: int
    leak: int


class Access(NamedTuple):
    op: int
    rail: int
    index: int
    value: int


class Frame(NamedTuple):
    rails: tuple
    idle: int
    op: int
    rail: int
    index: int
    value: int


SAFE_RAIL = RailSettings(freeze=1, tap_step=8, kernel_step=8, leak=0)
SAFE_RAILS = (SAFE_RAIL,) * 4


# ----------------------------------------------------------------------------
# Field packing, rail XI in the top bits
# ----------------------------------------------------------------------------

def pack_rail(settings):
    return (settings.freeze << 12) | (settings.tap_step << 8) | (settings.kernel_step << 4) | settings.leak


def unpack_rail(bits):
    return RailSettings((bits >> 12) & 1, (bits >> 8) & 15, (bits >> 4) & 15, bits & 15)


def pack_frame(frame):
    word = 0
    for settings in frame.rails:
        word = (word << 13) | pack_rail(settings)
    word = (word << 1) | frame.idle
    word = (word << 2) | frame.op
    word = (word << 2) | frame.rail
    word = (word << 5) | frame.index
    word = (word << 16) | to_unsigned(frame.value, 16)
    return word


def unpack_frame(word):
    rails = tuple(unpack_rail((word >> (65 - 13 * rail)) & 0x1FFF) for rail in range(4))
    return Frame(
        rails=rails,
        idle=(word >> 25) & 1,
        op=(word >> 23) & 3,
        rail=(word >> 21) & 3,
        index=(word >> 16) & 31,
        value=wrap(word, 16),
    )


# ----------------------------------------------------------------------------
# Ring side
# ----------------------------------------------------------------------------

class RingSide:
    """Ring domain registers. None is unknown, before the first ring reset."""

    def __init__(self, coverage=None):
        self.coverage = coverage
        self.ring = None
        self.held_rails = None
        self.held_idle = None
        self.held_access = None
        self.set_state = None
        self.set_pending = None
        self.set_req = None
        self.acc_state = None
        self.acc_pending = None
        self.acc_req = None
        self.last_rail = None
        self.last_index = None
        self.last_value = None
        self.set_ack_sync = [None, None]
        self.acc_ack_sync = [None, None]
        self.crs_sync = [None, None]

    @property
    def ring_out(self):
        return None if self.ring is None else (self.ring >> (RING_BITS - 1)) & 1

    def reset(self):
        self.ring = pack_frame(Frame(rails=SAFE_RAILS, idle=0, op=0, rail=0, index=0, value=0))
        self.held_rails = SAFE_RAILS
        self.held_idle = 0
        self.set_state = IDLE
        self.set_pending = 0
        self.set_req = 0
        self.acc_state = IDLE
        self.acc_pending = 0
        self.acc_req = 0
        self.last_rail = 0
        self.last_index = 0
        self.last_value = 0
        self.set_ack_sync = [0, 0]
        self.acc_ack_sync = [0, 0]
        self.crs_sync = [0, 0]

    def capture_word(self):
        busy = ((self.set_state != IDLE) << 1) | (self.acc_state != IDLE or bool(self.acc_pending))
        return pack_frame(Frame(self.held_rails, self.held_idle, busy,
                                self.last_rail, self.last_index, self.last_value))

    def edge(self, ring_frame, ring_in, set_ack, acc_ack, core_in_reset, returned_value):
        """One functional ring edge. The core values are those standing at the edge."""
        set_ack_seen = self.set_ack_sync[1]
        acc_ack_seen = self.acc_ack_sync[1]
        core_reset_seen = self.crs_sync[1]
        if None in (set_ack_seen, acc_ack_seen, core_reset_seen, self.ring):
            raise UnknownControl("ring clocked without reset")
        fields = unpack_frame(self.ring)
        frame = ring_frame

        # shift or capture
        if frame:
            ring = self.capture_word()
            self.count("ring_capture")
        else:
            ring = ((self.ring << 1) | ring_in) & RING_MASK

        # settings machine
        set_idle = self.set_state == IDLE
        if frame and set_idle:
            self.held_rails = fields.rails
            self.held_idle = fields.idle
        if frame and not set_idle:
            self.count("frame_settings_busy")
        go = set_idle and self.set_pending and not set_ack_seen and not core_reset_seen
        set_pending = int((frame and set_idle) or core_reset_seen or (self.set_pending and not go))
        if self.set_state == IDLE:
            if go:
                self.set_req = 1
                self.set_state = REQ
        elif self.set_state == REQ:
            if set_ack_seen:
                self.set_req = 0
                self.set_state = REL
        elif not set_ack_seen:
            self.set_state = IDLE
        self.set_pending = set_pending

        # access machine
        acc_idle = self.acc_state == IDLE
        take = frame and acc_idle and not self.acc_pending and fields.op in (SEED, READBACK)
        if frame and fields.op in (SEED, READBACK) and not take:
            self.count("frame_access_busy")
        if take:
            self.held_access = Access(fields.op, fields.rail, fields.index, fields.value)
        go = acc_idle and self.acc_pending and not acc_ack_seen
        acc_pending = int(take or (self.acc_pending and not go))
        if self.acc_state == IDLE:
            if go:
                self.acc_req = 1
                self.acc_state = REQ
        elif self.acc_state == REQ:
            if acc_ack_seen:
                if returned_value is None:
                    raise UnknownControl("access returned an unknown value")
                self.acc_req = 0
                self.acc_state = REL
                self.last_rail = self.held_access.rail
                self.last_index = self.held_access.index
                self.last_value = returned_value
        elif not acc_ack_seen:
            self.acc_state = IDLE
        self.acc_pending = acc_pending

        self.ring = ring
        self.sample(set_ack, acc_ack, core_in_reset)

    def sample(self, set_ack, acc_ack, core_in_reset):
        self.set_ack_sync = [set_ack, self.set_ack_sync[0]]
        self.acc_ack_sync = [acc_ack, self.acc_ack_sync[0]]
        self.crs_sync = [core_in_reset, self.crs_sync[0]]

    def count(self, name):
        if self.coverage is not None:
            self.coverage[name] += 1
