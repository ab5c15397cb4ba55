# -----------------------------------------------------------------------------
# sdm_model.py : Rigaudon-SDM bit-exact reference model
# -----------------------------------------------------------------------------
from dataclasses import dataclass, field

import os
import re


def package_metric_width():
    """METRIC_W as rtl/sdm_pkg.sv sets it, so the model follows the RTL."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    path = os.path.join(root, "rtl", "sdm_pkg.sv")
    with open(path, encoding="ascii") as handle:
        found = re.search(r"localparam\s+int\s+METRIC_W\s*=\s*(\d+)\s*;", handle.read())
    if not found:
        raise RuntimeError(f"METRIC_W not found in {path}")
    return int(found.group(1))


# Sizes, as in the RTL package
METRIC_W = package_metric_width()
METRIC_W_MIN = 9
METRIC_W_MAX = 12
COORD_W = 6
ALPHA_W = 5
LLR_W = 6
LLR_COUNT = 7
LABEL_W = 7
SLOTS = 8
SUBSETS = 4
POINTS = 16
LANES = 8
PIPELINE_STAGES = 8

# Format broadcast port
CFG_DATA_W = 10
CFG_WORDS = 41
CFG_ALPHA_X = 0
CFG_ALPHA_Y = 16
CFG_PAIR = 32
CFG_CTRL = 40

# LLR buffer
FRAME_WORDS = 64
LLRS_PER_WORD = LANES * LLR_COUNT
READ_STRIDE = 11
SRAM_SLICES = ((0, 10), (10, 20), (20, 29), (29, 38), (38, 47), (47, 56))

LLR_MIN = -(1 << (LLR_W - 1))
LLR_MAX = (1 << (LLR_W - 1)) - 1


# -----------------------------------------------------------------------------
# Bit fields
# -----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def to_unsigned(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << bits):
        raise ValueError(f"{value} does not fit in {bits} bits")
    return value & ((1 << bits) - 1)


def check_signed(value, bits, name):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} outside [{low}, {high}]")


def saturation_limit(width):
    if not METRIC_W_MIN <= width <= METRIC_W_MAX:
        raise ValueError(f"METRIC_W = {width} outside [{METRIC_W_MIN}, {METRIC_W_MAX}]")
    return (1 << width) - 1


# -----------------------------------------------------------------------------
# Format
# -----------------------------------------------------------------------------

@dataclass
class Format:
    alpha_x: list = field(default_factory=lambda: [(0, 0)] * POINTS)
    alpha_y: list = field(default_factory=lambda: [(0, 0)] * POINTS)
    pair: list = field(default_factory=lambda: [(0, 0, 0)] * SLOTS)
    llr_shift: int = 0

    def validate(self):
        for name, alphabet in (("alpha_x", self.alpha_x), ("alpha_y", self.alpha_y)):
            if len(alphabet) != POINTS:
                raise ValueError(f"{name} needs {POINTS} points")
            for point, (in_phase, quadrature) in enumerate(alphabet):
                check_signed(in_phase, ALPHA_W, f"{name}[{point}].I")
                check_signed(quadrature, ALPHA_W, f"{name}[{point}].Q")

        if len(self.pair) != SLOTS:
            raise ValueError(f"pair needs {SLOTS} entries")
        for slot, (valid, subset_x, subset_y) in enumerate(self.pair):
            if valid not in (0, 1):
                raise ValueError(f"pair[{slot}].valid = {valid}")
            if not 0 <= subset_x < SUBSETS or not 0 <= subset_y < SUBSETS:
                raise ValueError(f"pair[{slot}] subset out of range")

        if not 0 <= self.llr_shift <= 7:
            raise ValueError(f"llr_shift = {self.llr_shift} outside [0, 7]")


def alpha_word(point):
    in_phase, quadrature = point
    return (to_unsigned(quadrature, ALPHA_W) << 5) | to_unsigned(in_phase, ALPHA_W)


def pair_word(entry):
    valid, subset_x, subset_y = entry
    return (valid << 4) | (subset_x << 2) | subset_y


def format_to_words(fmt):
    fmt.validate()
    words = [alpha_word(point) for point in fmt.alpha_x]
    words += [alpha_word(point) for point in fmt.alpha_y]
    words += [pair_word(entry) for entry in fmt.pair]
    words.append(fmt.llr_shift)
    return words


def words_to_format(words):
    if len(words) != CFG_WORDS:
        raise ValueError(f"a format has {CFG_WORDS} words, not {len(words)}")

    # Unused data bits are ignored
    def alpha(word):
        return (to_signed(word, ALPHA_W), to_signed(word >> 5, ALPHA_W))

    def pair(word):
        return ((word >> 4) & 1, (word >> 2) & 3, word & 3)

    return Format(
        alpha_x=[alpha(words[CFG_ALPHA_X + p]) for p in range(POINTS)],
        alpha_y=[alpha(words[CFG_ALPHA_Y + p]) for p in range(POINTS)],
        pair=[pair(words[CFG_PAIR + c]) for c in range(SLOTS)],
        llr_shift=words[CFG_CTRL] & 7,
    )


def write_format_word(words, address, data):
    """Shadow write on the broadcast port; other addresses are ignored."""
    if 0 <= address < CFG_WORDS:
        words[address] = data & ((1 << CFG_DATA_W) - 1)


# -----------------------------------------------------------------------------
# Symbols
# -----------------------------------------------------------------------------

def pack_symbol(x_i, x_q, y_i, y_q):
    fields = (x_i, x_q, y_i, y_q)
    for name, value in zip(("XI", "XQ", "YI", "YQ"), fields):
        check_signed(value, COORD_W, name)
    word = 0
    for position, value in enumerate(fields):
        word |= to_unsigned(value, COORD_W) << (COORD_W * position)
    return word


def unpack_symbol(sym_in):
    return tuple(to_signed(sym_in >> (COORD_W * position), COORD_W) for position in range(4))


# -----------------------------------------------------------------------------
# Datapath units
# -----------------------------------------------------------------------------

def point_metric(received, point, width=METRIC_W):
    """(dI^2 + dQ^2) >> 2 with d = y - 2a, saturated to 2^W - 1."""
    limit = saturation_limit(width)
    distance_i = received[0] - 2 * point[0]
    distance_q = received[1] - 2 * point[1]
    return min(limit, (distance_i * distance_i + distance_q * distance_q) >> 2)


def saturating_add(first, second, width=METRIC_W):
    return min(saturation_limit(width), first + second)


@dataclass
class SubsetMinima:
    minimum: int
    conditional: list   # conditional[j][v]: index bit j equal to v
    argmin: int


def subset_minima(metrics):
    """Minimum, conditional minima and argmin of one 4-point subset."""
    minimum = min(metrics)

    # Lowest index on a tie
    argmin = metrics.index(minimum)

    conditional = []
    for bit in range(2):
        by_value = []
        for value in range(2):
            members = [metrics[index] for index in range(4) if (index >> bit) & 1 == value]
            by_value.append(min(members))
        conditional.append(by_value)
    return SubsetMinima(minimum, conditional, argmin)


def tree_minimum(values, width=METRIC_W):
    """Minimum over valid slots; an empty set gives 2^W - 1."""
    limit = saturation_limit(width)
    return min(values, default=limit)


def sat6(value):
    return max(LLR_MIN, min(LLR_MAX, value))


def round_llr(difference, shift):
    """Round half up by floor division, then clamp to [-32, 31]."""
    if not 0 <= shift <= 7:
        raise ValueError(f"LLR_SHIFT = {shift} outside [0, 7]")
    if shift == 0:
        return sat6(difference)
    return sat6((difference + (1 << (shift - 1))) >> shift)


def pack_llrs(llrs):
    word = 0
    for index, llr in enumerate(llrs):
        check_signed(llr, LLR_W, f"LLR {index}")
        word |= to_unsigned(llr, LLR_W) << (LLR_W * index)
    return word


def unpack_llrs(word, count=LLR_COUNT):
    return [to_signed(word >> (LLR_W * index), LLR_W) for index in range(count)]


def label_bits(label):
    """Label L = {c[2:0], iX[1:0], iY[1:0]} split into (c, iX, iY)."""
    return (label >> 4) & 7, (label >> 2) & 3, label & 3


def make_label(slot, index_x, index_y):
    return (slot << 4) | (index_x << 2) | index_y


# -----------------------------------------------------------------------------
# Demapper
# -----------------------------------------------------------------------------

@dataclass
class DemapResult:
    label: int
    llrs: list
    dec_out: int
    llr_out: int
    metrics_x: list
    metrics_y: list
    subsets_x: list
    subsets_y: list
    joint: list          # M[c]
    sums_x: list         # CX[c][j][v]
    sums_y: list         # CY[c][j][v]
    minimum_0: list      # D0 per label bit
    minimum_1: list      # D1 per label bit
    differences: list    # D1 - D0 per label bit
    best_slot: int       # c*, or None with no valid slot


def slot_sums(subset_x, subset_y, width):
    joint = saturating_add(subset_x.minimum, subset_y.minimum, width)
    sums_x = [[saturating_add(subset_x.conditional[bit][value], subset_y.minimum, width)
               for value in range(2)] for bit in range(2)]
    sums_y = [[saturating_add(subset_x.minimum, subset_y.conditional[bit][value], width)
               for value in range(2)] for bit in range(2)]
    return joint, sums_x, sums_y


def demap(symbol, fmt, width=METRIC_W):
    """Label, LLRs and intermediate figures of one symbol under one format.

    symbol is sym_in as a 24-bit integer, or (XI, XQ, YI, YQ) signed.
    """
    limit = saturation_limit(width)
    fmt.validate()
    if isinstance(symbol, int):
        symbol = unpack_symbol(symbol)
    x_i, x_q, y_i, y_q = symbol
    for name, value in zip(("XI", "XQ", "YI", "YQ"), symbol):
        check_signed(value, COORD_W, name)

    # Point metrics
    metrics_x = [point_metric((x_i, x_q), point, width) for point in fmt.alpha_x]
    metrics_y = [point_metric((y_i, y_q), point, width) for point in fmt.alpha_y]

    # Subset minima
    subsets_x = [subset_minima(metrics_x[4 * s:4 * s + 4]) for s in range(SUBSETS)]
    subsets_y = [subset_minima(metrics_y[4 * s:4 * s + 4]) for s in range(SUBSETS)]

    # Class-slot combiner, every slot
    joint = []
    sums_x = []
    sums_y = []
    for _, subset_x, subset_y in fmt.pair:
        slot_joint, slot_x, slot_y = slot_sums(subsets_x[subset_x], subsets_y[subset_y], width)
        joint.append(slot_joint)
        sums_x.append(slot_x)
        sums_y.append(slot_y)
    valid_slots = [c for c in range(SLOTS) if fmt.pair[c][0]]

    # Minimum trees per label bit: 0-1 Y index, 2-3 X index, 4-6 class
    minimum_0 = []
    minimum_1 = []
    for label_bit in range(LABEL_W):
        per_value = []
        for value in range(2):
            if label_bit < 2:
                members = [sums_y[c][label_bit][value] for c in valid_slots]
            elif label_bit < 4:
                members = [sums_x[c][label_bit - 2][value] for c in valid_slots]
            else:
                class_bit = label_bit - 4
                members = [joint[c] for c in valid_slots if (c >> class_bit) & 1 == value]
            per_value.append(tree_minimum(members, width))
        minimum_0.append(per_value[0])
        minimum_1.append(per_value[1])

    # LLR rounding
    differences = [minimum_1[k] - minimum_0[k] for k in range(LABEL_W)]
    llrs = [round_llr(difference, fmt.llr_shift) for difference in differences]

    # Hard decision
    if valid_slots:
        best_metric = min(joint[c] for c in valid_slots)
        best_slot = min(c for c in valid_slots if joint[c] == best_metric)
        if best_metric == limit:
            # Every label of a saturated slot ties, so the lowest one wins
            index_x = 0
            index_y = 0
        else:
            index_x = subsets_x[fmt.pair[best_slot][1]].argmin
            index_y = subsets_y[fmt.pair[best_slot][2]].argmin
        label = make_label(best_slot, index_x, index_y)
    else:
        # Every tree is empty, so every difference and LLR is already 0
        best_slot = None
        label = 0

    return DemapResult(
        label=label,
        llrs=llrs,
        dec_out=label,
        llr_out=pack_llrs(llrs),
        metrics_x=metrics_x,
        metrics_y=metrics_y,
        subsets_x=subsets_x,
        subsets_y=subsets_y,
        joint=joint,
        sums_x=sums_x,
        sums_y=sums_y,
        minimum_0=minimum_0,
        minimum_1=minimum_1,
        differences=differences,
        best_slot=best_slot,
    )


def label_metric(symbol, fmt, label, width=METRIC_W):
    """Saturated metric of one label, for checks against the decision."""
    if isinstance(symbol, int):
        symbol = unpack_symbol(symbol)
    slot, index_x, index_y = label_bits(label)
    _, subset_x, subset_y = fmt.pair[slot]
    metric_x = point_metric(symbol[0:2], fmt.alpha_x[4 * subset_x + index_x], width)
    metric_y = point_metric(symbol[2:4], fmt.alpha_y[4 * subset_y + index_y], width)
    return saturating_add(metric_x, metric_y, width)


# -----------------------------------------------------------------------------
# Tile, cycle by cycle
# -----------------------------------------------------------------------------

@dataclass
class StageEntry:
    valid: int = 0
    token: int = 0
    symbol: int = 0
    alphabet: tuple = None    # active alphabet captured at T1
    pairs: list = None        # active pair table captured at T4


@dataclass
class TileOutputs:
    dec_out: int
    dec_vld: int
    llr_out: int
    llr_vld: int


class TileCycleModel:
    """sdm_tile at its ports: 8-cycle latency, format token, hold.

    step() takes the port values of one cycle and returns the outputs
    seen in the next cycle. dec_out and llr_out are None until the first
    valid symbol leaves T7.
    """

    def __init__(self, width=METRIC_W):
        saturation_limit(width)
        self.width = width
        self.reset_state()
        self.dec_out = None
        self.llr_out = None

    def reset_state(self):
        zero = format_to_words(Format())
        self.reset_q = 1
        self.shadow = list(zero)
        self.alphabet = (tuple(zero[0:16]), tuple(zero[16:32]))
        self.pairs = list(zero[32:40])
        self.shift = 0
        self.config_port = (0, 0, 0)
        self.stages = [StageEntry() for _ in range(PIPELINE_STAGES - 1)]
        self.out_valid = 0

    def active_format(self, alphabet, pairs, shift):
        words = list(alphabet[0]) + list(alphabet[1]) + list(pairs) + [shift]
        return words_to_format(words)

    def step(self, rst_n=1, sym_in=0, sym_vld=0, cfg_we=0, cfg_addr=0, cfg_wdata=0, cfg_apply=0):
        in_reset = not self.reset_q
        last = self.stages[-1]

        # T7: round, saturate and drive the outputs
        if in_reset:
            self.out_valid = 0
        else:
            self.out_valid = last.valid
            if last.valid:
                fmt = self.active_format(last.alphabet, last.pairs, self.shift)
                result = demap(last.symbol, fmt, self.width)
                self.dec_out = result.dec_out
                self.llr_out = result.llr_out

        # Active copies load as the token reaches their stage
        token_t0 = self.stages[0].token
        token_t3 = self.stages[3].token
        token_t6 = last.token
        next_shift = self.shadow[CFG_CTRL] & 7 if token_t6 else self.shift
        next_pairs = list(self.shadow[32:40]) if token_t3 else self.pairs
        next_alphabet = (tuple(self.shadow[0:16]), tuple(self.shadow[16:32])) if token_t0 else self.alphabet

        # Pipeline T1 to T6, capturing the active copies on the way
        for index in range(len(self.stages) - 1, 0, -1):
            entry = self.stages[index - 1]
            moved = StageEntry(entry.valid, entry.token, entry.symbol, entry.alphabet, entry.pairs)
            if index == 1:
                moved.alphabet = self.alphabet
            if index == 4:
                moved.pairs = list(self.pairs)
            if in_reset:
                moved.valid = 0
                moved.token = 0
            self.stages[index] = moved

        # Shadow written from the registered cfg port
        write_enable, write_address, write_data = self.config_port
        if not in_reset and write_enable:
            write_format_word(self.shadow, write_address, write_data)

        self.shift = next_shift
        self.pairs = next_pairs
        self.alphabet = next_alphabet

        # T0 input registers
        self.stages[0] = StageEntry(0 if in_reset else sym_vld, 0 if in_reset else cfg_apply, sym_in)
        self.config_port = (0 if in_reset else cfg_we, cfg_addr, cfg_wdata)

        # Format registers reset to zero
        if in_reset:
            zero = format_to_words(Format())
            self.shadow = list(zero)
            self.alphabet = (tuple(zero[0:16]), tuple(zero[16:32]))
            self.pairs = list(zero[32:40])
            self.shift = 0

        self.reset_q = rst_n
        return TileOutputs(self.dec_out, self.out_valid, self.llr_out, self.out_valid)


# -----------------------------------------------------------------------------
# LLR buffer
# -----------------------------------------------------------------------------

def pack_llr_word(llrs):
    """56 LLRs in lane order as the 336-bit llr_out of the top."""
    if len(llrs) != LLRS_PER_WORD:
        raise ValueError(f"a word has {LLRS_PER_WORD} LLRs")
    return pack_llrs(llrs)


def lane_llrs_to_word(lane_llrs):
    """Eight lanes of seven LLRs to one frame word: LLR n = lane n/7, LLR n mod 7."""
    if len(lane_llrs) != LANES:
        raise ValueError(f"a word has {LANES} lanes")
    word = []
    for lane in lane_llrs:
        word.extend(lane)
    return word


def sram_of_llr(index):
    for sram, (first, end) in enumerate(SRAM_SLICES):
        if first <= index < end:
            return sram
    raise ValueError(f"LLR {index} outside a word")


@dataclass
class ReadCycle:
    cycle: int
    source_words: tuple    # frame word read from SRAM k
    llrs: tuple
    llr_out: int
    llr_sof: int


def frame_read_order(frame):
    """The 64 llr_out words of one frame in read order."""
    if len(frame) != FRAME_WORDS:
        raise ValueError(f"a frame has {FRAME_WORDS} words")
    cycles = []
    for cycle in range(FRAME_WORDS):
        sources = tuple((cycle + READ_STRIDE * sram) % FRAME_WORDS for sram in range(len(SRAM_SLICES)))
        llrs = []
        for sram, (first, end) in enumerate(SRAM_SLICES):
            llrs.extend(frame[sources[sram]][first:end])
        cycles.append(ReadCycle(cycle, sources, tuple(llrs), pack_llr_word(llrs), int(cycle == 0)))
    return cycles


@dataclass
class FrameLog:
    frames: list = field(default_factory=list)      # complete frames, 64 words each
    completed_at: list = field(default_factory=list)  # input cycle of each frame's last word
    errors: list = field(default_factory=list)      # input cycles that set FRAME_ERR


def collect_frames(cycles):
    """Frame rules of the LLR buffer over (sym_vld, sym_sof, word) per input cycle."""
    log = FrameLog()
    current = None
    for cycle, (valid, start, word) in enumerate(cycles):
        if not valid:
            continue
        if start:
            if current is not None:
                # Partial frame discarded
                log.errors.append(cycle)
            current = []
        if current is None:
            # Outside a frame: not stored, no error
            continue
        current.append(word)
        if len(current) == FRAME_WORDS:
            log.frames.append(current)
            log.completed_at.append(cycle)
            current = None
    return log
