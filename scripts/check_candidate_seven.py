#!/usr/bin/env python3
"""Candidate 7 of one block of a 4-column case against the reference model's table."""

import argparse
import re
import sys
from pathlib import Path

INDEX = 7
MEMORY_MASK = 0xFFFF


class CaseMemory(dict):
    """The case's memory image, which keeps the low 16 bits of each word address."""

    def get(self, address, default=None):
        return super().get(address & MEMORY_MASK, default)


def hex_values(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if not re.fullmatch(r"@?[0-9a-fA-F]+", line):
            raise SystemExit(f"FAIL {path}: unparsed line '{line}'")
        values.append(line)
    return values


def read_memory(path):
    memory = CaseMemory()
    address = 0
    for value in hex_values(path):
        if value.startswith("@"):
            address = int(value[1:], 16)
        else:
            memory[address] = int(value, 16)
            address += 1
    return memory


def read_detail(path, frame):
    """Blocks of one frame as {number: (word, winner, [(index, dx, dy, line), ...])}."""
    blocks = {}
    current = None
    number = None
    for line in Path(path).read_text().splitlines():
        heading = re.match(r"# frame (\d+):", line)
        if heading:
            current = int(heading.group(1))
            continue
        if line.startswith("#") or current != frame:
            continue
        block = re.fullmatch(r"block (\d+) \d+ \d+ ([0-9a-f]{8}) (\d+)", line)
        candidate = re.fullmatch(r" (\d+) (-?\d+) (-?\d+)( -?\d+){5}", line)
        if block:
            number = int(block.group(1))
            blocks[number] = (int(block.group(2), 16), int(block.group(3)), [])
        elif candidate and number is not None:
            blocks[number][2].append((int(candidate.group(1)), int(candidate.group(2)),
                                      int(candidate.group(3)), line.strip()))
        else:
            raise SystemExit(f"FAIL {path}: unparsed line '{line}'")
    return blocks


def read_frame(model, case, frame):
    config_words = [int(value, 16) for value in hex_values(case / "config.hex")]
    if frame >= config_words[0]:
        raise SystemExit(f"FAIL {case}: no frame {frame} in config.hex")
    size, ref_base, ref_stride, field_base, field_stride, weights, first_beat, first_word = \
        config_words[1 + 8 * frame:9 + 8 * frame]
    config = model.FrameConfig(size & 0xFF, size >> 8, ref_base, ref_stride, field_base,
                               field_stride, weights & 0xF, (weights >> 8) & 0xF)

    # pixel beats in block order, eight rows a block
    beats = [int(value, 16) for value in hex_values(case / "pixels.hex")]
    pixels = [[0] * (8 * config.width) for _ in range(8 * config.height)]
    for block in range(config.width * config.height):
        bx, by = block % config.width, block // config.width
        for row in range(8):
            beat = beats[first_beat + 8 * block + row]
            for j in range(8):
                pixels[8 * by + row][8 * bx + j] = (beat >> (8 * j)) & 0xFF

    words = [int(value, 16) for value in hex_values(case / "vectors.hex")]
    words = words[first_word:first_word + config.width * config.height]
    return config, read_memory(case / "memory.hex"), pixels, words


def score_candidates(model, config, memory, pixels, winners, state, bx, by, table):
    """Candidates and winner of one block with the given table, as estimate_frame forms them."""
    base = model.predictors(config, memory, winners, bx, by)
    current = model.current_block(pixels, bx, by)
    candidates = []
    for index, (source, update_field) in enumerate(table):
        dx, dy = base[source]
        if update_field is not None:
            update_dx, update_dy = model.UPDATES[(state >> (3 * update_field)) & 7]
            dx += update_dx
            dy += update_dy
        dx, dy, _, _ = model.limit_vector(config, bx, by, dx, dy)
        reference = model.reference_block(memory, config, 8 * bx + dx, 8 * by + dy)
        score = model.score_block(current, reference, config.sad_weight, config.census_weight)
        candidates.append((index, dx, dy, score))
    index, dx, dy, score = min(candidates, key=lambda candidate: (candidate[3].cost, candidate[0]))
    return candidates, model.vector_word(dx, dy, score.gain, score.offset, index)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="folder of motion_model.py")
    parser.add_argument("--case", required=True, help="case folder of a 4-column case")
    parser.add_argument("--frame", type=int, required=True)
    parser.add_argument("--block", type=int, required=True, help="block number in raster order")
    args = parser.parse_args()

    sys.path.insert(0, str(Path(args.model).resolve()))
    import motion_model as model

    # the model's row 7 and the specification's former reading of it
    table = model.CANDIDATES_4_COLUMNS
    source, update_field = table[INDEX]
    if len(table) != 8 or update_field is None:
        raise SystemExit(f"FAIL the model's 4-column table is not eight rows with an update in row {INDEX}")
    if source != table[4][0] or source == table[3][0]:
        raise SystemExit(f"FAIL the model's row {INDEX} ({source}) is not as index 4 ({table[4][0]})")
    as_index_3 = list(table)
    as_index_3[INDEX] = (table[3][0], update_field)

    case = Path(args.case)
    config, memory, pixels, words = read_frame(model, case, args.frame)
    blocks = read_detail(case / "detail.txt", args.frame)
    if args.block not in blocks or args.block >= len(words):
        raise SystemExit(f"FAIL {case}: no block {args.block} in frame {args.frame}")
    bx, by = args.block % config.width, args.block // config.width

    # LFSR and current field as the frame stands at this block
    state = model.LFSR_SEED
    for _ in range(args.block):
        state = model.lfsr_step(state)
    winners = {(number % config.width, number // config.width): word
               for number, word in enumerate(words[:args.block])}

    model_candidates, model_word = score_candidates(model, config, memory, pixels, winners, state,
                                                    bx, by, table)
    other_candidates, other_word = score_candidates(model, config, memory, pixels, winners, state,
                                                    bx, by, as_index_3)
    word, winner, listed = blocks[args.block]
    wanted = (model_candidates[INDEX][1], model_candidates[INDEX][2])
    other = (other_candidates[INDEX][1], other_candidates[INDEX][2])
    listed_vectors = [(index, dx, dy) for index, dx, dy, _ in listed]
    seven = next(((dx, dy) for index, dx, dy in listed_vectors if index == INDEX), None)

    print(f"{case.name} frame {args.frame} block {args.block} ({bx}, {by}), LFSR {state:#06x}")
    print(f"  candidate {INDEX} as index 4 ({source}): {wanted}, word {model_word:08x}")
    print(f"  candidate {INDEX} as index 3 ({table[3][0]}): {other}, word {other_word:08x}")
    print(f"  case: candidate {INDEX} {seven}, word {words[args.block]:08x}, winner {winner}")

    failures = []
    if wanted == other:
        failures.append("as index 3 and as index 4 give the same candidate at this block")
    if model_word == other_word:
        failures.append("as index 3 and as index 4 give the same vector word, so a bench would not see the row")
    if listed_vectors != [(index, dx, dy) for index, dx, dy, _ in model_candidates]:
        failures.append("detail.txt's candidates differ from the model's table")
    if seven == other and wanted != other:
        failures.append(f"candidate {INDEX} is as index 3")
    elif seven != wanted:
        failures.append(f"candidate {INDEX} is not as index 4")
    if words[args.block] != model_word or word != model_word:
        failures.append("the block's vector word is not the model's")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS candidate {INDEX} is as index 4 and differs from as index 3")


if __name__ == "__main__":
    main()
