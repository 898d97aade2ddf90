# ----------------------------------------------------------------------------
# tile_model.py: cycle model of one eq_tile at its ports
# ----------------------------------------------------------------------------

from dataclasses import dataclass

from arithmetic import (
    cube,
    cube_positions,
    dot,
    fir_position,
    saturate,
    slice_output,
    slicer_level,
    wrap,
)


class UnknownControl(Exception):
    """A control register is used while unknown, so the stimulus must reset first."""


@dataclass(slots=True)
class TileInputs:
    rst: int = 0
    tile_row: int = 0
    tile_col: int = 0
    sample_valid_in: int = 0
    sample_in: tuple = None
    coef_wr_in: int = 0
    coef_index_in: int = 0
    coef_value_in: int = 0
    grad_rd_in: int = 0
    grad_index_in: int = 0
    grad_en_in: int = 0
    grad_sum_in: int = 0
    grad_seen_in: int = 0
    result_in: tuple = ((0, 0),) * 4


class Tile:
    """
    Registers are named after the ports they drive. A value of None is unknown.
    sample_in holds four rails of W samples, result_in four slots of (d, y).
    """

    def __init__(self, sizes, coverage=None):
        self.sizes = sizes
        self.coverage = coverage

        # forwarded and collected buses
        self.sample_valid_out = None
        self.sample_out = None
        self.coef_wr_out = None
        self.coef_index_out = None
        self.coef_value_out = None
        self.grad_rd_out = None
        self.grad_index_out = None
        self.grad_en_out = None
        self.grad_sum_out = None
        self.grad_seen_out = None
        self.result_valid_out = None
        self.result_out = None

        # pipeline: S0 is sample_out and the valid of S5 is result_valid_out
        self.stage_valid = [None] * 5
        self.stage = [None] * 6

        # coefficients and gradient accumulators
        self.coef = [None] * sizes.count
        self.acc = [None] * sizes.count
        self.seen = [None] * sizes.count

    # ------------------------------------------------------------------------
    # Operand selection (S1)
    # ------------------------------------------------------------------------

    def select_operands(self, word, row, col):
        sizes = self.sizes
        fir = tuple(
            word[rail][fir_position(sizes, col, tap)]
            for rail in range(4)
            for tap in range(sizes.taps)
        )
        window = tuple(word[row][position] for position in cube_positions(sizes, col))
        return fir, window

    # ------------------------------------------------------------------------
    # One clock edge
    # ------------------------------------------------------------------------

    def step(self, inputs):
        sizes = self.sizes
        count = sizes.count
        fir_count = sizes.fir_count
        rst = inputs.rst
        v0 = self.sample_valid_out
        v1, v2, v3, v4 = self.stage_valid[1:5]
        v5 = self.result_valid_out
        if not rst and None in (v0, v1, v2, v3, v4, v5, self.coef_wr_out, self.grad_rd_out):
            raise UnknownControl("tile clocked without reset")

        # S1 operands
        stage1 = self.stage[1]
        if v0:
            stage1 = self.select_operands(self.sample_out, inputs.tile_row, inputs.tile_col)

        # S2 FIR products with the coefficients before this edge, and cubes
        stage2 = self.stage[2]
        if v1:
            fir_operands, window = self.stage[1]
            fir_sum = dot(self.coef[:fir_count], fir_operands)
            cubes = tuple(cube(sample) for sample in window)
            stage2 = (fir_sum, cubes, fir_operands)

        # S3 FIR sum and kernel products
        stage3 = self.stage[3]
        if v2:
            fir_sum, cubes, fir_operands = self.stage[2]
            kernel_sum = dot(self.coef[fir_count:], cubes)
            stage3 = (fir_sum, kernel_sum, fir_operands, cubes)

        # S4 full sum
        stage4 = self.stage[4]
        if v3:
            fir_sum, kernel_sum, fir_operands, cubes = self.stage[3]
            total = None if fir_sum is None or kernel_sum is None else fir_sum + kernel_sum
            stage4 = (total, fir_operands + cubes)
            if self.coverage is not None and total is not None:
                self.coverage["sum_magnitude_max"] = max(
                    self.coverage["sum_magnitude_max"], abs(total))

        # S5 output, decision and error, written into the result slot
        stage5 = self.stage[5]
        result_out = self.result_out
        if v4:
            total, operands = self.stage[4]
            slicer = slice_output(total)
            stage5 = (slicer, operands)
            slots = list(inputs.result_in)
            if slicer is None:
                slots[inputs.tile_col] = None
            else:
                y, decision, error = slicer
                slots[inputs.tile_col] = (decision, y)
                if self.coverage is not None:
                    self.count_output(total, y, decision, error)
            result_out = tuple(slots)

        # gradient read of the values before this edge
        read = inputs.grad_rd_in
        index = inputs.grad_index_in
        grad_sum_out = self.grad_sum_out
        grad_seen_out = self.grad_seen_out
        if read:
            if index < count:
                read_acc = self.acc[index]
                read_seen = self.seen[index]
            else:
                read_acc = 0
                read_seen = 0
            if read_acc is None or inputs.grad_sum_in is None:
                grad_sum_out = None
            else:
                grad_sum_out = wrap(inputs.grad_sum_in + read_acc, 18)
            grad_seen_out = None if read_seen is None else inputs.grad_seen_in | read_seen
        if rst:
            grad_sum_out = 0
            grad_seen_out = 0

        # accumulators
        add = inputs.grad_en_in and v5
        if rst:
            self.acc = [0] * count
            self.seen = [0] * count
        elif add or read:
            products = None
            if add:
                slicer, operands = self.stage[5]
                error = None if slicer is None else slicer[2]
                products = [None if error is None else error * operand for operand in operands]
            for k in range(count):
                if read and index == k:
                    self.acc[k] = products[k] if add else 0
                    self.seen[k] = 1 if add else 0
                elif add:
                    self.acc[k] = self.accumulate(self.acc[k], products[k])
                    self.seen[k] = 1

        # Whether held data is captured at an edge with rst is open, so such a
        # capture leaves the register unknown.
        def held(enable, value):
            return None if rst and enable else value

        # forwarded buses
        self.sample_valid_out = 0 if rst else inputs.sample_valid_in
        if inputs.sample_valid_in:
            self.sample_out = held(1, inputs.sample_in)
        self.coef_wr_out = 0 if rst else inputs.coef_wr_in
        if inputs.coef_wr_in:
            self.coef_index_out = held(1, inputs.coef_index_in)
            self.coef_value_out = held(1, inputs.coef_value_in)
        self.grad_rd_out = 0 if rst else inputs.grad_rd_in
        self.grad_en_out = 0 if rst else inputs.grad_en_in
        if inputs.grad_rd_in:
            self.grad_index_out = held(1, inputs.grad_index_in)
        self.grad_sum_out = grad_sum_out
        self.grad_seen_out = grad_seen_out

        # pipeline registers
        self.stage_valid = [None] + [0 if rst else valid for valid in (v0, v1, v2, v3)]
        self.result_valid_out = 0 if rst else v4
        self.stage = [None, stage1, stage2, stage3, stage4, stage5]
        self.result_out = held(v4, result_out)

        # coefficient write, after the products above have used the old value
        if inputs.coef_wr_in and inputs.coef_index_in < count:
            self.coef[inputs.coef_index_in] = held(1, inputs.coef_value_in)

    # ------------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------------

    def accumulate(self, acc, product):
        if acc is None or product is None:
            return None
        total = acc + product
        result = saturate(total, 16)
        if self.coverage is not None and result != total:
            self.coverage["accumulator_saturated"] += 1
        return result

    def count_output(self, total, y, decision, error):
        coverage = self.coverage
        rounded = (total + 32) >> 6
        if rounded > 511:
            coverage["y_saturated_high"] += 1
        if rounded < -512:
            coverage["y_saturated_low"] += 1
        coverage[f"decision_{decision:02b}"] += 1
        if y in (192, 0, -192):
            coverage[f"threshold_tie_{y}"] += 1
        level = slicer_level(y)
        if error != (y - level + 8) >> 4:
            coverage["error_saturated"] += 1
