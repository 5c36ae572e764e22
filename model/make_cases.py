#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import gpm_model as gm

PRED_MIN = -(1 << (gm.PRED_BITS - 1))
PRED_MAX = (1 << (gm.PRED_BITS - 1)) - 1


def intermediate(sample, rng):
    # predictions carry the sample times 16 minus 8192, plus fraction bits
    return gm.saturate(16 * sample - 8192 + rng.randrange(-8, 8), PRED_MIN, PRED_MAX)


def random_junk(rng, shape):
    return [rng.getrandbits(4) for _ in range(gm.template_length(shape))]


def random_table(rng, codes):
    return [[[rng.choice(codes) for _ in range(gm.template_length(shape))]
             for _ in range(gm.MODES)]
            for shape in range(gm.SHAPES)]


def make_units(rng, shapes, indices, fill):
    tags = rng.sample(range(512), len(shapes))
    units = []
    for shape, index, tag in zip(shapes, indices, tags):
        p0, p1, recon = fill(rng, shape)
        units.append(gm.CodingUnit(shape, index, tag, p0, p1, recon,
                                   reserved=rng.getrandbits(14), junk=random_junk(rng, shape)))
    return units


def spread_indices(rng, count):
    indices = [0, gm.KEPT - 1] + [rng.randrange(gm.KEPT) for _ in range(count - 2)]
    rng.shuffle(indices)
    return indices


# realistic geometric partition

def smooth_template(rng, length):
    level = rng.randrange(64, 960)
    slope = rng.randrange(-6, 7)
    values = []
    for position in range(length):
        level += slope + rng.randrange(-3, 4)
        values.append(gm.saturate(level, 0, gm.SAMPLE_MAX))
    return values


def gpm_fill(table):
    def fill(rng, shape):
        length = gm.template_length(shape)
        first = smooth_template(rng, length)
        second = smooth_template(rng, length)
        codes = table[shape][rng.randrange(gm.MODES)]
        recon = []
        for code, a, b in zip(codes, first, second):
            mixed = (code * a + (8 - code) * b + 4) // 8 + rng.randrange(-4, 5)
            recon.append(gm.saturate(mixed, 0, gm.SAMPLE_MAX))
        p0 = [intermediate(value, rng) for value in first]
        p1 = [intermediate(value, rng) for value in second]
        return p0, p1, recon
    return fill


def case_gpm_mixed(rng):
    table = gm.gpm_weight_table()
    shapes = [rng.randrange(gm.SHAPES) for _ in range(40)]
    shapes += [0] * 4 + [10] * 2 + [15] * 2
    units = make_units(rng, shapes, spread_indices(rng, len(shapes)), gpm_fill(table))
    return table, units


# every shape once, weight codes 0..15

def random_fill(rng, shape):
    length = gm.template_length(shape)
    p0 = [rng.randint(PRED_MIN, PRED_MAX) for _ in range(length)]
    p1 = [rng.randint(PRED_MIN, PRED_MAX) for _ in range(length)]
    recon = [rng.randint(0, gm.SAMPLE_MAX) for _ in range(length)]
    return p0, p1, recon


def case_shapes_all(rng):
    table = random_table(rng, range(16))
    shapes = list(range(gm.SHAPES))
    rng.shuffle(shapes)
    units = make_units(rng, shapes, spread_indices(rng, len(shapes)), random_fill)
    return table, units


# saturation and rounding ties

def tie_pair(rng):
    # P0 = 8 mod 16 makes 8*P0 = 64 mod 128, and P1 = P0 + 128k keeps the
    # blend at that remainder, so every weight code lands exactly on a half
    base = 16 * rng.randrange(-512, 512) + 8
    lowest = -((base - PRED_MIN) // 128)
    highest = (PRED_MAX - base) // 128
    other = base + 128 * rng.randint(lowest, highest)
    return (base, other) if rng.getrandbits(1) else (other, base)


def extreme_pair(rng):
    edges = (PRED_MIN, PRED_MIN + 1, PRED_MAX - 1, PRED_MAX)
    return rng.choice(edges), rng.choice(edges)


def extreme_fill(rng, shape):
    p0, p1, recon = [], [], []
    for _ in range(gm.template_length(shape)):
        kind = rng.randrange(3)
        if kind == 0:
            a, b = tie_pair(rng)
        elif kind == 1:
            a, b = extreme_pair(rng)
        else:
            a, b = rng.randint(PRED_MIN, PRED_MAX), rng.randint(PRED_MIN, PRED_MAX)
        p0.append(a)
        p1.append(b)
        recon.append(rng.choice((0, 1, gm.SAMPLE_MAX - 1, gm.SAMPLE_MAX, rng.randint(0, gm.SAMPLE_MAX))))
    return p0, p1, recon


def uniform_fill(p, r):
    def fill(rng, shape):
        length = gm.template_length(shape)
        return [p] * length, [p] * length, [r] * length
    return fill


def case_extremes(rng):
    table = random_table(rng, range(16))
    shapes = [rng.randrange(gm.SHAPES) for _ in range(28)]
    units = make_units(rng, shapes, spread_indices(rng, len(shapes)), extreme_fill)

    # largest cost (every sample saturates at 1023 against 0) and zero cost
    for shape, p, r in ((15, PRED_MAX, 0), (15, PRED_MIN, 0), (0, PRED_MAX, gm.SAMPLE_MAX), (5, PRED_MIN, 1023)):
        extra = make_units(rng, [shape], [rng.randrange(gm.KEPT)], uniform_fill(p, r))[0]
        units.insert(rng.randrange(len(units) + 1), extra)
    tags = rng.sample(range(512), len(units))
    for unit, tag in zip(units, tags):
        unit.tag = tag
    return table, units


# equal costs

def tie_table(rng):
    # eight weight patterns per shape shared by all 64 modes, so most costs
    # come in groups of equal values spread over lanes and groups
    table = []
    for shape in range(gm.SHAPES):
        length = gm.template_length(shape)
        patterns = [[rng.randrange(16) for _ in range(length)] for _ in range(8)]
        table.append([list(patterns[rng.randrange(8)]) for _ in range(gm.MODES)])
    return table


def tie_fill(rng, shape):
    length = gm.template_length(shape)
    kind = rng.randrange(4)
    p0 = [intermediate(value, rng) for value in smooth_template(rng, length)]
    if kind == 0:
        p1 = list(p0)
    elif kind == 1:
        p1 = [gm.saturate(value + rng.choice((-32, -16, 0, 16, 32)), PRED_MIN, PRED_MAX) for value in p0]
    else:
        p1 = [intermediate(value, rng) for value in smooth_template(rng, length)]
    recon = [gm.saturate(512 + (value >> 4) + rng.randrange(-2, 3), 0, gm.SAMPLE_MAX) for value in p0]
    return p0, p1, recon


def tie_index(rng, costs):
    # prefer an entry whose cost another kept or dropped mode shares, so the
    # mode order decides the result
    ordered = sorted(range(gm.MODES), key=lambda mode: gm.rank_key(costs[mode], mode))
    values = [costs[mode] for mode in ordered]
    shared = [entry for entry in range(gm.KEPT)
              if (entry > 0 and values[entry - 1] == values[entry]) or values[entry + 1] == values[entry]]
    if gm.KEPT - 1 in shared and rng.randrange(4) == 0:
        return gm.KEPT - 1
    return rng.choice(shared) if shared else rng.randrange(gm.KEPT)


def case_ties(rng):
    table = tie_table(rng)
    shapes = [rng.randrange(gm.SHAPES) for _ in range(40)]
    units = make_units(rng, shapes, [0] * len(shapes), tie_fill)
    for unit in units:
        unit.index = tie_index(rng, unit.costs(table))
    return table, units


# near ties: costs that tie or differ in their lowest bits, in orders that make the rank's
# compare-exchange elements swap keys that agree above bit 6

NEAR_SHAPES = (0, 10)            # 8x8 and 32x32, which rank in 8 and 32 cycles with 16 lanes
NEAR_UNITS = {0: 160, 10: 64}    # at most this many CUs of each shape
NEAR_CANDIDATES = 2000           # candidate CUs tried for each shape
NEAR_IDLE = 300                  # candidates in a row that show nothing new end the search
NEAR_SHARE_MAX = 511             # most that one quiet position adds to the offset
NEAR_MASK = 12                   # code that keeps the other groups' modes behind one group or two


def near_columns(rng, shape):
    """Patterns of small costs over the 64 modes, and masks that move all but some groups of 16 back."""
    patterns = [
        [3 - (mode % 16) // 4 for mode in range(gm.MODES)],   # falling within each group of 16
        [15 - mode // 4 for mode in range(gm.MODES)],         # falling by one every four modes
        [3 - mode // 16 for mode in range(gm.MODES)],         # falling from group to group
    ]
    patterns += [[1 - ((mode >> bit) & 1) for mode in range(gm.MODES)] for bit in range(6)]
    masks = [[0 if mode // 16 == group else NEAR_MASK for mode in range(gm.MODES)] for group in range(4)]
    if shape != 0:
        masks += [[0 if mode // 16 in pair else NEAR_MASK for mode in range(gm.MODES)]
                  for pair in ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))]
    while len(patterns) + len(masks) < gm.template_length(shape):
        kind = len(patterns) % 3
        if kind == 0:
            patterns.append([rng.getrandbits(1) for _ in range(gm.MODES)])
        elif kind == 1:
            patterns.append([rng.randrange(4) for _ in range(gm.MODES)])
        else:
            values = [rng.randrange(3) for _ in range(4)]
            patterns.append([values[mode % 4] for mode in rng.sample(range(gm.MODES), gm.MODES)])
    return patterns, masks


def near_table(rng):
    # one column of codes per template position, patterns first and masks last; an active position adds
    # its code to the cost
    table = [[[0] * gm.template_length(shape) for _ in range(gm.MODES)] for shape in range(gm.SHAPES)]
    for shape in NEAR_SHAPES:
        patterns, masks = near_columns(rng, shape)
        columns = patterns + masks
        for mode in range(gm.MODES):
            table[shape][mode] = [column[mode] for column in columns]
    return table


def near_fill(rng, shape, active, offset):
    # an active position blends to 512 + s + code against a reconstruction of 512 + s, so it adds the
    # code; every other position blends to the same value for all codes and adds a share of the offset
    length = gm.template_length(shape)
    quiet = [position for position in range(length) if position not in active]
    shares = [offset // len(quiet)] * len(quiet)
    for position in range(offset % len(quiet)):
        shares[position] += 1
    for _ in range(4 * len(quiet)):
        give, take = rng.sample(range(len(quiet)), 2)
        amount = rng.randrange(0, min(shares[give], NEAR_SHARE_MAX - shares[take]) + 1)
        shares[give] -= amount
        shares[take] += amount
    share = dict(zip(quiet, shares))
    p0, p1, recon = [], [], []
    for position in range(length):
        if position in active:
            s = rng.randrange(-512, 497)
            p0.append(16 * s + 128)
            p1.append(16 * s)
            recon.append(512 + s)
        else:
            v = rng.randrange(-512, 512)
            level = v + 512
            target = level + share[position] if level < gm.SAMPLE_MID else level - share[position]
            assert 0 <= target <= gm.SAMPLE_MAX
            p0.append(16 * v)
            p1.append(16 * v)
            recon.append(target)
    return p0, p1, recon


def near_units(rng, table, shape):
    import rank_network as rn
    remaining = set(rn.faults())
    near_swaps = set()
    chosen = []
    length = gm.template_length(shape)
    idle = 0
    for _ in range(NEAR_CANDIDATES):
        if len(chosen) == NEAR_UNITS[shape] or not remaining or idle == NEAR_IDLE:
            break
        masks = 4 if shape == 0 else 10
        active = set(rng.sample(range(length - masks), rng.choice((1, 1, 2))))
        if rng.getrandbits(1):
            active.add(length - masks + rng.randrange(masks))
        offset = 4 * rng.randrange((length - len(active)) * NEAR_SHARE_MAX // 4)
        costs = [offset + sum(table[shape][mode][position] for position in active) for mode in range(gm.MODES)]
        pairs = {}
        new_swaps = set()

        def seen(name, a, b):
            pairs[name] = (a, b)
            if b < a and rn.agree_above_bit_6(a, b) and name not in near_swaps:
                new_swaps.add(name)

        good = rn.rank(costs, seen=seen)
        shown = {}
        for fault in remaining:
            if rn.activated(fault, *pairs[fault[0]]):
                bad = rn.rank(costs, fault)
                for entry in range(gm.KEPT):
                    if bad[entry] != good[entry]:
                        shown.setdefault(entry, set()).add(fault)
        best = max(shown, key=lambda entry: (len(shown[entry]), -entry), default=None)
        if best is None and not new_swaps:
            idle += 1
            continue
        idle = 0
        index = best if best is not None else rng.randrange(gm.KEPT)
        remaining -= shown.get(index, set())
        near_swaps |= new_swaps
        chosen.append((shape, index, active, offset))
    return chosen, remaining, near_swaps


def case_near_ties(rng):
    table = near_table(rng)
    plan = []
    for shape in NEAR_SHAPES:
        chosen, _, _ = near_units(rng, table, shape)
        plan += chosen
    rng.shuffle(plan)
    units = make_units(rng, [shape for shape, _, _, _ in plan], [index for _, index, _, _ in plan],
                       lambda rng, shape: (None, None, None))
    for unit, (shape, index, active, offset) in zip(units, plan):
        unit.p0, unit.p1, unit.recon = near_fill(rng, shape, active, offset)
    return table, units


CASES = {
    "gpm_mixed": (0x6A11, case_gpm_mixed),
    "shapes_all": (0x5A4E, case_shapes_all),
    "extremes": (0xE8E7, case_extremes),
    "ties": (0x71E5, case_ties),
    "near_ties": (0x4E71, case_near_ties),
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the Illite-GPM test cases")
    parser.add_argument("--output", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--lanes", type=int, choices=(8, 16), default=16,
                        help="weight store layout of the image in each file")
    arguments = parser.parse_args(argv)

    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    for name, (seed, build) in CASES.items():
        rng = random.Random(seed)
        table, units = build(rng)
        image = gm.pack_weights(table, arguments.lanes)
        lines = gm.case_lines(image, units, table)
        (output / f"{name}.hex").write_text("\n".join(lines) + "\n")
        print(f"{name}: {len(units)} CUs, {len(lines)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
