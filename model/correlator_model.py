import re
from dataclasses import dataclass
from pathlib import Path

import numpy

# FIXED BY THE SPECIFICATION

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "correlator_pkg.sv"
PACKAGE_NAMES = ("ACC_WIDTH", "MIN_BLOCK_LENGTH", "MAX_DELAY", "ALIGN_LATENCY", "FRAME_LATENCY")
PRODUCT_LIMIT = 18
BLOCK_REGISTER_LIMIT = 32768
STATIONS = 8
INPUTS = 16
ROWS = 8
COLUMNS = 17
BEATS = ROWS * COLUMNS
CODE_VALUE = (1, 3, -1, -3)


def read_package(path=PACKAGE):
    text = Path(path).read_text()
    constants = {}
    for name in PACKAGE_NAMES:
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
        if match is None:
            raise ValueError(f"{path} gives no integer value for {name}")
        constants[name] = int(match.group(1))
    width_bound = ((1 << (constants["ACC_WIDTH"] - 1)) - 1) // PRODUCT_LIMIT
    constants["MAX_BLOCK_LENGTH"] = min(BLOCK_REGISTER_LIMIT, width_bound)
    return constants


# REGISTER CLAMPS

def effective_block_length(written, constants):
    return max(constants["MIN_BLOCK_LENGTH"], min(constants["MAX_BLOCK_LENGTH"], written))


def effective_delay(written, constants):
    return min(constants["MAX_DELAY"], written)


# BEAT ORDER

def baseline_index(i, j):
    return i * 16 - i * (i - 1) // 2 + j - i


def beat_products():
    order = []
    for row in range(ROWS):
        for column in range(COLUMNS - 1, -1, -1):
            if column > row:
                order.append((row, column - 1))
            else:
                order.append((15 - row, 15 - column))
    return order


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# LINK STREAMS

@dataclass
class Links:
    data: numpy.ndarray     # cycles x 8 link bytes
    valid: numpy.ndarray    # cycles x 8
    start: numpy.ndarray    # cycles x 8

    @property
    def cycles(self):
        return self.data.shape[0]


def sample_components(data):
    nibbles = numpy.empty((data.shape[0], INPUTS), dtype=numpy.int64)
    nibbles[:, 0::2] = data & 0xF
    nibbles[:, 1::2] = data >> 4
    table = numpy.array(CODE_VALUE, dtype=numpy.int64)
    return table[nibbles & 3], table[(nibbles >> 2) & 3]


@dataclass
class Block:
    first_link_cycle: int   # station 0's link cycle of the first position
    last_link_cycle: int
    beats: list             # (baseline, real, imag, last)


@dataclass
class Result:
    blocks: list
    alignment_error: int    # station mask
    framing_events: int

    @property
    def status(self):
        framing = 1 if self.framing_events else 0
        return self.alignment_error | framing << 8


def aligned_view(links, delays, latency, length):
    # Station s shows link cycle t - delay - latency in aligned cycle t.
    valid = numpy.zeros((length, STATIONS), dtype=bool)
    start = numpy.zeros((length, STATIONS), dtype=bool)
    index = numpy.full((length, STATIONS), -1, dtype=numpy.int64)
    cycles = numpy.arange(length)
    for station in range(STATIONS):
        source = cycles - delays[station] - latency
        present = (source >= 0) & (source < links.cycles)
        index[present, station] = source[present]
        valid[present, station] = links.valid[source[present], station]
        start[present, station] = links.start[source[present], station]
    return index, valid, start


def frame_blocks(valid, start, fill_cycle, length):
    # Returns the aligned cycles that open complete blocks, and the event counts.
    complete = []
    mismatch = 0
    framing_events = 0
    block_begin = None
    after_last = False
    for cycle in range(valid.shape[0]):
        filled = cycle >= fill_cycle
        reference_valid = bool(valid[cycle, 0])
        reference_start = reference_valid and bool(start[cycle, 0])

        if filled:
            for station in range(1, STATIONS):
                if reference_valid and valid[cycle, station] and start[cycle, station] != start[cycle, 0]:
                    mismatch |= 1 << station

        if block_begin is not None:
            if reference_start:
                framing_events += 1
                block_begin = cycle
        else:
            if after_last and reference_valid and not reference_start:
                framing_events += 1
            if filled and reference_start:
                block_begin = cycle
        after_last = False

        if block_begin is not None and cycle - block_begin == length - 1:
            complete.append(block_begin)
            block_begin = None
            after_last = True
    return complete, mismatch, framing_events


def block_sums(components, index, valid, begin, length, width):
    positions = numpy.arange(begin, begin + length)
    in_phase = numpy.zeros((length, INPUTS), dtype=numpy.int64)
    quadrature = numpy.zeros((length, INPUTS), dtype=numpy.int64)
    for station in range(STATIONS):
        used = valid[positions, station]
        rows = numpy.nonzero(used)[0]
        source = index[positions, station][used]
        pair = slice(2 * station, 2 * station + 2)
        in_phase[rows, pair] = components[0][source, pair]
        quadrature[rows, pair] = components[1][source, pair]

    # product of x_i and conj(x_j), zero unless both stations are valid
    real = in_phase.T @ in_phase + quadrature.T @ quadrature
    imag = quadrature.T @ in_phase - in_phase.T @ quadrature

    beats = []
    for number, (i, j) in enumerate(beat_products()):
        last = 1 if number == BEATS - 1 else 0
        beats.append((baseline_index(i, j), signed(int(real[i, j]), width), signed(int(imag[i, j]), width), last))
    return beats


def run(links, written_delays, written_block_length, constants):
    # Link cycle 0 is the first cycle of the run. With vis_ready held high every complete block is kept.
    delays = [effective_delay(value, constants) for value in written_delays]
    length = effective_block_length(written_block_length, constants)
    latency = constants["ALIGN_LATENCY"]
    fill_cycle = max(delays) + latency
    horizon = links.cycles + delays[0] + latency + length
    index, valid, start = aligned_view(links, delays, latency, horizon)
    begins, mismatch, framing_events = frame_blocks(valid, start, fill_cycle, length)

    components = sample_components(links.data)
    blocks = []
    for begin in begins:
        first = begin - delays[0] - latency
        beats = block_sums(components, index, valid, begin, length, constants["ACC_WIDTH"])
        blocks.append(Block(first, first + length - 1, beats))
    return Result(blocks, mismatch, framing_events)
