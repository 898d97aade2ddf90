# ----------------------------------------------------------------------------
# arithmetic.py: tile and engine arithmetic, bit-exact
# ----------------------------------------------------------------------------

RAILS = 4
PHASES = 4
RAIL_NAMES = ("xi", "xq", "yi", "yq")

LEVELS = (-288, -96, 96, 288)
GRAY = {-288: 0b00, -96: 0b01, 96: 0b11, 288: 0b10}


class Sizes:
    def __init__(self, taps=5):
        if not 3 <= taps <= 7:
            raise ValueError(f"TAPS must be 3 to 7, not {taps}")
        self.taps = taps
        self.width = taps + 3
        self.fir_count = 4 * taps
        self.count = 4 * taps + 3

    def __repr__(self):
        return f"Sizes(taps={self.taps})"


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def dot(coefficients, operands):
    """Sum of products, or None when any coefficient is unknown."""
    total = 0
    for coefficient, operand in zip(coefficients, operands):
        if coefficient is None:
            return None
        total += coefficient * operand
    return total


# ----------------------------------------------------------------------------
# Operand windows
# ----------------------------------------------------------------------------

def fir_position(sizes, phase, tap):
    return phase + sizes.taps - 1 - tap


def cube_centre(sizes, phase):
    return phase + sizes.taps - 1 - (sizes.taps - 1) // 2


def cube_positions(sizes, phase):
    centre = cube_centre(sizes, phase)
    return (centre - 1, centre, centre + 1)


def identity_index(sizes, rail):
    return rail * sizes.taps + (sizes.taps - 1) // 2


def identity_integrators(sizes, rail):
    integrators = [0] * sizes.count
    integrators[identity_index(sizes, rail)] = 16384
    return integrators


# ----------------------------------------------------------------------------
# Tile output and slicer
# ----------------------------------------------------------------------------

def cube(sample):
    return (sample * sample * sample + (1 << 13)) >> 14


def output_sample(total):
    return saturate((total + 32) >> 6, 10)


def slicer_level(y):
    if y >= 192:
        return 288
    if y >= 0:
        return 96
    if y >= -192:
        return -96
    return -288


def slicer_error(y, level):
    return saturate((y - level + 8) >> 4, 4)


def slice_output(total):
    """(y, decision, error) of a sum, or None when the sum is unknown."""
    if total is None:
        return None
    y = output_sample(total)
    level = slicer_level(y)
    return y, GRAY[level], slicer_error(y, level)


# ----------------------------------------------------------------------------
# Engine update
# ----------------------------------------------------------------------------

# From release 1.6 a step of 15 holds its class: an update whose step is 15
# writes nothing, so I_k keeps its value with neither the gradient term nor
# the leak term (interface specification, section 3.4). The slice model
# applies it, since it decides whether a slot writes at all (section 6.2).
HOLD_STEP = 15


def lms_step(gradient, step):
    return gradient if step == 0 else round_half_up(gradient, step)


def lms_leak(integrator, leak):
    return 0 if leak == 0 else round_half_up(integrator, leak)


def lms_update(integrator, gradient, step, leak):
    return saturate(integrator - lms_leak(integrator, leak) - lms_step(gradient, step), 16)


def coefficient_of(integrator):
    return integrator >> 6


def integrator_of(coefficient):
    return coefficient << 6
