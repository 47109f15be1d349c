"""Hand-computed checks of the reference model (pytest, or run directly)."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import motion_model as model  # noqa: E402


def alternate(low, high):
    return [low if k % 2 == 0 else high for k in range(64)]


def test_flat_reference():
    # d = 0, so gain 1.0 and offset mc - mr
    score = model.score_block(alternate(90, 110), [100] * 64, 1, 8)
    assert score.denominator == 0
    assert score.gain_rule == "flat"
    assert (score.sad, score.census, score.cost) == (640, 32, 896)
    assert (score.gain, score.offset) == (128, 0)


def test_near_flat_reference():
    # one pixel off by one: d = 64 * 640201 - 6401^2 = 63
    reference = [100] * 64
    reference[5] = 101
    current = [r + 20 for r in reference]
    score = model.score_block(current, reference, 1, 8)
    assert score.denominator == 63
    assert score.gain_rule == "flat"
    assert (score.sad, score.census) == (0, 0)
    assert (score.gain, score.offset) == (128, 20)


def test_flat_limit():
    # d = 1024 is flat, d = 4096 is not: there n = 11d and the gain clamps
    score = model.score_block(alternate(89, 111), alternate(100, 101), 1, 8)
    assert score.denominator == 1024
    assert (score.gain_rule, score.gain) == ("flat", 128)
    score = model.score_block(alternate(89, 111), alternate(99, 101), 1, 8)
    assert score.denominator == 4096
    assert score.numerator == 45056
    assert (score.gain_rule, score.gain) == ("maximum", 255)


def test_negative_gain():
    # inverted pattern: n = 30720000 - 40960000 < 0
    reference = alternate(50, 150)
    current = [200 - r for r in reference]
    score = model.score_block(current, reference, 1, 8)
    assert score.denominator == 10240000
    assert score.numerator == -10240000
    assert (score.sad, score.census, score.cost) == (6400, 64, 6912)
    assert (score.gain, score.offset) == (0, 100)


def test_gain_above_two():
    # contrast tripled: n = 3d, gain 255, offset 100 - (25564 >> 7)
    reference = alternate(90, 110)
    current = [3 * (r - 100) + 100 for r in reference]
    score = model.score_block(current, reference, 1, 8)
    assert score.denominator == 409600
    assert score.numerator == 1228800
    assert (score.sad, score.census) == (1280, 0)
    assert (score.gain, score.offset) == (255, -99)


def test_gain_exactly_two():
    reference = alternate(90, 110)
    current = [2 * (r - 100) + 100 for r in reference]
    score = model.score_block(current, reference, 1, 8)
    assert score.numerator == 2 * score.denominator
    assert score.gain == 255


def test_gain_half():
    # n = d / 2, gain 64, offset 100 - (6464 >> 7) = 50
    reference = alternate(90, 110)
    current = alternate(95, 105)
    score = model.score_block(current, reference, 1, 8)
    assert (score.gain, score.offset) == (64, 50)


def test_offset_saturation():
    # n = 4d, gain 255, offset 40 - (61264 >> 7) = -438, saturated
    reference = alternate(230, 250)
    current = [4 * (r - 230) for r in reference]
    score = model.score_block(current, reference, 1, 8)
    assert score.denominator == 409600
    assert score.numerator == 1638400
    assert score.gain == 255
    assert score.offset_saturated
    assert score.offset == -256


def test_cost_weights():
    score = model.score_block(alternate(90, 110), [100] * 64, 15, 15)
    assert score.cost == 15 * 640 + 15 * 32
    score = model.score_block(alternate(90, 110), [100] * 64, 0, 0)
    assert score.cost == 0


def test_lfsr():
    assert model.lfsr_step(0xACE1) == 0xE270
    assert model.lfsr_step(0xE270) == 0x7138


def test_limits():
    config = model.FrameConfig(3, 2, 0, 3, 0, 2)
    assert model.limit_vector(config, 0, 1, -20, 9)[:2] == (0, 0)
    assert model.limit_vector(config, 1, 0, -20, 9)[:2] == (-8, 8)
    assert model.limit_vector(config, 1, 0, 31, -16)[:2] == (8, 0)
    wide = model.FrameConfig(240, 2, 0, 240, 0, 120)
    assert model.limit_vector(wide, 100, 0, 31, 15)[:2] == (16, 8)
    assert model.limit_vector(wide, 239, 1, 5, 0)[:2] == (0, 0)


def test_vector_word():
    assert model.vector_word(-3, 2, 200, -5, 9) == 0x9FDE40BD
    assert model.decode_word(0x9FDE40BD) == {"dx": -3, "dy": 2, "gain": 200,
                                             "offset": -5, "index": 9}
    assert model.word_vector(0x0000003F | (0x1F << 6)) == (-1, -1)


def test_first_block_candidates():
    # s = 0xACE1 gives updates U[1], U[4], U[3], U[6], U[2] for indices 7 to 11
    config = model.FrameConfig(4, 2, 0x100, 4, 0x200, 2)
    memory = {}
    pixels = [[(x * 7 + y * 13) % 256 for x in range(32)] for y in range(16)]
    model.store_reference(memory, config, pixels)
    result = model.estimate_frame(config, memory, pixels)
    vectors = [(c.dx, c.dy) for c in result.blocks[0].candidates]
    assert vectors[7:] == [(0, 0), (2, 0), (0, 0), (1, 1), (0, 1)]
    assert vectors[:7] == [(0, 0)] * 7
    # the reference equals the current frame, so the zero vector wins with cost 0
    assert result.blocks[0].winner.index == 0
    assert result.blocks[0].winner.score.cost == 0


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print(f"{name} passed")
