# ----------------------------------------------------------------------------
# vectors.py: packing and writing of the replay case files
# ----------------------------------------------------------------------------

import os

from arithmetic import to_unsigned
from tile_model import Tile

PERIOD_NS = 0.8889


def period_ps(period_ns=PERIOD_NS):
    return 4 * round(period_ns * 250)


def pack(fields):
    """Fields most significant first, as (value, width); None is unknown. Returns (word, mask)."""
    word = 0
    mask = 0
    for value, width in fields:
        word <<= width
        mask <<= width
        if value is not None:
            word |= to_unsigned(value, width)
            mask |= (1 << width) - 1
    return word, mask


def pack_lanes(values, width):
    """Lane 0 in the low bits; the whole bus is unknown when any lane is."""
    if values is None or None in values:
        return None
    word = 0
    for lane, value in enumerate(values):
        word |= to_unsigned(value, width) << (width * lane)
    return word


def field_bits(fields):
    return sum(width for value, width in fields)


def hex_lines(words, bits):
    digits = (bits + 3) // 4
    return "".join(f"{word:0{digits}x}\n" for word in words)


def write_file(folder, name, text):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

def core_input_fields(inputs, sizes):
    rails = [pack_lanes(inputs.din[rail], 8) for rail in range(4)]
    fields = [(inputs.rst_n, 1), (inputs.strap_follower, 1), (inputs.din_valid, 1)]
    fields += [(rails[rail], 8 * sizes.width) for rail in (3, 2, 1, 0)]
    fields += [
        (pack_lanes(inputs.bc_in_valid, 1), 4),
        (pack_lanes(inputs.bc_in_index, 5), 20),
        (pack_lanes(inputs.bc_in_coef, 10), 40),
    ]
    return fields


def core_output_fields(outputs):
    fields = [(outputs.dout_valid, 1)]
    fields += [(pack_lanes(outputs.dout_sample[rail], 10), 40) for rail in (3, 2, 1, 0)]
    fields += [(pack_lanes(outputs.dout_decision[rail], 2), 8) for rail in (3, 2, 1, 0)]
    fields += [(valid, 1) for valid in reversed(outputs.bc_out_valid)]
    fields += [(index, 5) for index in reversed(outputs.bc_out_index)]
    fields += [(coef, 10) for coef in reversed(outputs.bc_out_coef)]
    return fields


def write_slice_case(folder, sizes, core_inputs, ring_inputs, trace, workload=False):
    os.makedirs(folder, exist_ok=True)
    core_count = len(core_inputs)
    ring_count = len(ring_inputs)
    info = [core_count, ring_count, period_ps(), int(workload)]
    write_file(folder, "info.hex", hex_lines(info, 32))

    input_bits = field_bits(core_input_fields(core_inputs[0], sizes))
    words = [pack(core_input_fields(inputs, sizes))[0] for inputs in core_inputs]
    write_file(folder, "core_in.hex", hex_lines(words, input_bits))

    output_bits = field_bits(core_output_fields(trace.core[0]))
    packed = [pack(core_output_fields(outputs)) for outputs in trace.core]
    write_file(folder, "core_out.hex", hex_lines([word for word, mask in packed], output_bits))
    write_file(folder, "core_mask.hex", hex_lines([mask for word, mask in packed], output_bits))

    words = [pack([(inputs.ring_rst_n, 1), (inputs.ring_frame, 1), (inputs.ring_in, 1)])[0]
             for inputs in ring_inputs]
    write_file(folder, "ring_in.hex", hex_lines(words, 3))
    words = [0 if value is None else 2 | value for value in trace.ring]
    write_file(folder, "ring_out.hex", hex_lines(words, 2))


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

def sample_bus(word, sizes):
    if word is None:
        return None
    rails = [pack_lanes(word[rail], 8) for rail in range(4)]
    bus = 0
    for rail in range(4):
        bus |= rails[rail] << (8 * sizes.width * rail)
    return bus


def result_bus(slots):
    if slots is None or None in slots:
        return None
    bus = 0
    for slot, (decision, y) in enumerate(slots):
        bus |= ((decision << 10) | to_unsigned(y, 10)) << (12 * slot)
    return bus


def tile_input_fields(inputs, sizes):
    return [
        (inputs.rst, 1),
        (inputs.tile_row, 2),
        (inputs.tile_col, 2),
        (inputs.sample_valid_in, 1),
        (sample_bus(inputs.sample_in, sizes), 32 * sizes.width),
        (inputs.coef_wr_in, 1),
        (inputs.coef_index_in, 5),
        (inputs.coef_value_in, 10),
        (inputs.grad_rd_in, 1),
        (inputs.grad_index_in, 5),
        (inputs.grad_en_in, 1),
        (inputs.grad_sum_in, 18),
        (inputs.grad_seen_in, 1),
        (result_bus(inputs.result_in), 48),
    ]


def tile_output_fields(tile, sizes):
    return [
        (tile.sample_valid_out, 1),
        (sample_bus(tile.sample_out, sizes), 32 * sizes.width),
        (tile.coef_wr_out, 1),
        (tile.coef_index_out, 5),
        (tile.coef_value_out, 10),
        (tile.grad_rd_out, 1),
        (tile.grad_index_out, 5),
        (tile.grad_en_out, 1),
        (tile.grad_sum_out, 18),
        (tile.grad_seen_out, 1),
        (tile.result_valid_out, 1),
        (result_bus(tile.result_out), 48),
    ]


def write_tile_case(folder, sizes, tile_inputs, tile_outputs):
    """tile_outputs holds the packed (word, mask) after every edge."""
    os.makedirs(folder, exist_ok=True)
    count = len(tile_inputs)
    write_file(folder, "info.hex", hex_lines([count, 0, period_ps(), 0], 32))
    input_bits = field_bits(tile_input_fields(tile_inputs[0], sizes))
    words = [pack(tile_input_fields(inputs, sizes))[0] for inputs in tile_inputs]
    write_file(folder, "tile_in.hex", hex_lines(words, input_bits))
    output_bits = field_bits(tile_output_fields(Tile(sizes), sizes))
    write_file(folder, "tile_out.hex", hex_lines([word for word, mask in tile_outputs], output_bits))
    write_file(folder, "tile_mask.hex", hex_lines([mask for word, mask in tile_outputs], output_bits))


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]
