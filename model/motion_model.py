"""Bit-exact reference model of the motion estimator's block results."""

from dataclasses import dataclass, field

ADDRESS_MASK = (1 << 24) - 1
LFSR_SEED = 0xACE1
LFSR_TAPS = 0xB400
FLAT_LIMIT = 4096

SEARCH_DX = 16
SEARCH_DY = 8

# update table U, as (dx, dy)
UPDATES = [(1, 0), (-1, 0), (0, 1), (0, -1), (2, 0), (-2, 0), (1, 1), (-1, -1)]

# Candidate tables as (predictor, LFSR field for the update or None).
# Predictors: zero, left2 (winner of bx-2), above/above_right/above_left
# (current field), previous/previous_right2 (previous field).
CANDIDATES_8_COLUMNS = [
    ("zero", None),
    ("left2", None),
    ("above", None),
    ("above_right", None),
    ("above_left", None),
    ("previous", None),
    ("previous_right2", None),
    ("left2", 0),
    ("above", 1),
    ("above_right", 2),
    ("previous", 3),
    ("previous_right2", 4),
]

CANDIDATES_4_COLUMNS = [
    ("zero", None),
    ("left2", None),
    ("above", None),
    ("previous", None),
    ("above_right", None),
    ("left2", 0),
    ("above", 1),
    ("above_right", 2),
]


@dataclass
class FrameConfig:
    width: int
    height: int
    ref_base: int
    ref_stride: int
    field_base: int
    field_stride: int
    sad_weight: int = 1
    census_weight: int = 8

    @property
    def frame_size(self):
        return self.width | (self.height << 8)

    @property
    def cost_weights(self):
        return self.sad_weight | (self.census_weight << 8)

    def ref_address(self, line, word):
        return (self.ref_base + line * self.ref_stride + word) & ADDRESS_MASK

    def field_address(self, block_row, word):
        return (self.field_base + block_row * self.field_stride + word) & ADDRESS_MASK

    def field_words(self):
        return (self.width + 1) // 2


@dataclass
class Score:
    sad: int
    census: int
    cost: int
    gain: int
    offset: int
    numerator: int
    denominator: int
    gain_rule: str
    offset_saturated: bool


@dataclass
class Candidate:
    index: int
    dx: int
    dy: int
    score: Score
    range_limited: bool
    frame_limited: bool


@dataclass
class BlockResult:
    bx: int
    by: int
    candidates: list
    winner: Candidate
    word: int


@dataclass
class FrameResult:
    config: FrameConfig
    blocks: list = field(default_factory=list)

    def words(self):
        return [block.word for block in self.blocks]


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value & (1 << (bits - 1)):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def lfsr_step(state):
    if state & 1:
        return (state >> 1) ^ LFSR_TAPS
    return state >> 1


def vector_word(dx, dy, gain, offset, index):
    return ((dx & 0x3F)
            | ((dy & 0x1F) << 6)
            | ((gain & 0xFF) << 11)
            | ((offset & 0x1FF) << 19)
            | ((index & 0xF) << 28))


def word_vector(word):
    return sign_extend(word, 6), sign_extend(word >> 6, 5)


def decode_word(word):
    dx, dy = word_vector(word)
    return {
        "dx": dx,
        "dy": dy,
        "gain": (word >> 11) & 0xFF,
        "offset": sign_extend(word >> 19, 9),
        "index": (word >> 28) & 0xF,
    }


def score_block(current, reference, sad_weight, census_weight):
    """Score 64 current pixels against 64 reference pixels."""
    sum_c = sum(current)
    sum_r = sum(reference)
    mean_c = (sum_c + 32) >> 6
    mean_r = (sum_r + 32) >> 6

    sad = 0
    census = 0
    for c, r in zip(current, reference):
        sad += abs(c - r - (mean_c - mean_r))
        if (c > mean_c) != (r > mean_r):
            census += 1
    cost = (sad_weight * sad + census_weight * census) & 0x7FFFF

    sum_cr = sum(c * r for c, r in zip(current, reference))
    sum_rr = sum(r * r for r in reference)
    numerator = 64 * sum_cr - sum_c * sum_r
    denominator = 64 * sum_rr - sum_r * sum_r

    if denominator < FLAT_LIMIT:
        gain = 128
        gain_rule = "flat"
        offset = mean_c - mean_r
    else:
        if numerator <= 0:
            gain = 0
            gain_rule = "negative"
        elif numerator >= 2 * denominator:
            gain = 255
            gain_rule = "maximum"
        else:
            gain = (128 * numerator) // denominator
            gain_rule = "fraction"
        offset = mean_c - ((gain * mean_r + 64) >> 7)

    saturated = offset < -256 or offset > 255
    offset = clamp(offset, -256, 255)
    return Score(sad, census, cost, gain, offset, numerator, denominator,
                 gain_rule, saturated)


def reference_pixel(memory, config, x, y):
    word = memory.get(config.ref_address(y, x >> 3), 0)
    return (word >> (8 * (x & 7))) & 0xFF


def reference_block(memory, config, x0, y0):
    return [reference_pixel(memory, config, x0 + j, y0 + i)
            for i in range(8) for j in range(8)]


def current_block(pixels, bx, by):
    return [pixels[8 * by + i][8 * bx + j] for i in range(8) for j in range(8)]


def previous_field_word(memory, config, bx, by):
    word = memory.get(config.field_address(by, bx >> 1), 0)
    return (word >> (32 * (bx & 1))) & 0xFFFFFFFF


def limit_vector(config, bx, by, dx, dy):
    range_dx = clamp(dx, -SEARCH_DX, SEARCH_DX)
    range_dy = clamp(dy, -SEARCH_DY, SEARCH_DY)
    frame_dx = clamp(range_dx, -8 * bx, 8 * (config.width - 1 - bx))
    frame_dy = clamp(range_dy, -8 * by, 8 * (config.height - 1 - by))
    range_limited = (range_dx, range_dy) != (dx, dy)
    frame_limited = (frame_dx, frame_dy) != (range_dx, range_dy)
    return frame_dx, frame_dy, range_limited, frame_limited


def predictors(config, memory, winners, bx, by):
    """Predictor vectors of block (bx, by); winners maps (bx, by) to words."""
    width, height = config.width, config.height

    def current_field(x, y):
        if 0 <= x < width and 0 <= y < height:
            return word_vector(winners[(x, y)])
        return (0, 0)

    def previous_field(x, y):
        if 0 <= x < width and 0 <= y < height:
            return word_vector(previous_field_word(memory, config, x, y))
        return (0, 0)

    return {
        "zero": (0, 0),
        "left2": current_field(bx - 2, by),
        "above": current_field(bx, by - 1),
        "above_right": current_field(bx + 1, by - 1),
        "above_left": current_field(bx - 1, by - 1),
        "previous": previous_field(bx, by),
        "previous_right2": previous_field(bx + 2, by),
    }


def estimate_frame(config, memory, pixels, columns=8):
    """Every candidate and winner of one frame.

    memory maps 64-bit word addresses to words and holds the reference frame
    and the previous field.  pixels is the current frame as 8H lines of 8W
    pixel values.
    """
    table = CANDIDATES_8_COLUMNS if columns == 8 else CANDIDATES_4_COLUMNS
    result = FrameResult(config)
    winners = {}
    state = LFSR_SEED

    for by in range(config.height):
        for bx in range(config.width):
            base = predictors(config, memory, winners, bx, by)
            current = current_block(pixels, bx, by)
            candidates = []
            for index, (source, update_field) in enumerate(table):
                dx, dy = base[source]
                if update_field is not None:
                    update_dx, update_dy = UPDATES[(state >> (3 * update_field)) & 7]
                    dx += update_dx
                    dy += update_dy
                dx, dy, range_limited, frame_limited = limit_vector(config, bx, by, dx, dy)
                reference = reference_block(memory, config, 8 * bx + dx, 8 * by + dy)
                score = score_block(current, reference, config.sad_weight,
                                    config.census_weight)
                candidates.append(Candidate(index, dx, dy, score, range_limited,
                                            frame_limited))
            state = lfsr_step(state)

            # lowest cost wins, the lower index on a tie
            winner = min(candidates, key=lambda candidate: (candidate.score.cost, candidate.index))
            word = vector_word(winner.dx, winner.dy, winner.score.gain,
                               winner.score.offset, winner.index)
            winners[(bx, by)] = word
            result.blocks.append(BlockResult(bx, by, candidates, winner, word))
    return result


def pixel_beats(pixels, width, height):
    """64-bit pixel beats of a frame in block order."""
    beats = []
    for by in range(height):
        for bx in range(width):
            for row in range(8):
                line = pixels[8 * by + row]
                beat = 0
                for j in range(8):
                    beat |= (line[8 * bx + j] & 0xFF) << (8 * j)
                beats.append(beat)
    return beats


def store_reference(memory, config, pixels):
    """Write a frame's pixels where config reads its reference."""
    for y in range(8 * config.height):
        for word_index in range(config.width):
            word = 0
            for j in range(8):
                word |= (pixels[y][8 * word_index + j] & 0xFF) << (8 * j)
            memory[config.ref_address(y, word_index)] = word


def store_field(memory, config, words):
    """Write a frame's vector words where config reads its previous field."""
    for by in range(config.height):
        for j in range(config.field_words()):
            low = words[by * config.width + 2 * j]
            high = 0
            if 2 * j + 1 < config.width:
                high = words[by * config.width + 2 * j + 1]
            memory[config.field_address(by, j)] = low | (high << 32)
