#!/usr/bin/env python3
"""The rank's compare-exchange networks, for choosing test inputs.

The specification's section "Rank and select" gives the structure: each group
of 16 keys {cost, mode} is sorted by a network of depth 9 and 61 elements,
groups 0 and 2 and groups 1 and 3 are merged by odd-even merges of depth 5,
and the final merge keeps the smaller key of element i of one list and element
31 - i of the other and sorts the bitonic result in 5 layers. Each element
compares its two keys in groups of four bits from the top, the last group
taking the remainder, and each group of the outputs takes its select from the
compare of the bits down to that group.

This module is used only by make_cases.py to choose inputs and entries that
make each element swap keys that agree above bit 6, and that show a fault in
the compare of one group of one element at the result. Expected results never
come from here: they come from gpm_model.rank_modes().
"""

import gpm_model as gm

KEY_WIDTH = 23
GROUP = 4
GROUPS = (KEY_WIDTH + GROUP - 1) // GROUP

# channel i meets SORT_ROWS[k][i] in layer k of the 16-input sort
SORT_ROWS = (
    (1, 0, 3, 2, 5, 4, 7, 6, 9, 8, 11, 10, 13, 12, 15, 14),
    (2, 3, 0, 1, 6, 7, 4, 5, 10, 11, 8, 9, 14, 15, 12, 13),
    (4, 5, 6, 7, 0, 1, 2, 3, 12, 13, 14, 15, 8, 9, 10, 11),
    (8, 9, 10, 11, 12, 13, 14, 15, 0, 1, 2, 3, 4, 5, 6, 7),
    (0, 2, 1, 12, 8, 10, 9, 11, 4, 6, 5, 7, 3, 14, 13, 15),
    (0, 1, 8, 9, 4, 12, 10, 13, 2, 3, 6, 14, 5, 7, 11, 15),
    (0, 4, 2, 5, 1, 3, 8, 12, 6, 10, 9, 11, 7, 13, 14, 15),
    (0, 1, 4, 6, 2, 8, 3, 9, 5, 7, 12, 13, 10, 11, 14, 15),
    (0, 1, 2, 4, 3, 6, 5, 8, 7, 10, 9, 12, 11, 13, 14, 15),
)


def merge_partner(layer, channel):
    # odd-even merge of channels 0..15 with 16..31
    distance = 16 >> layer
    if layer == 0:
        return channel ^ 16
    if channel >= distance and (channel - distance) % (2 * distance) < distance and channel + distance < 32:
        return channel + distance
    if channel >= 2 * distance and (channel - 2 * distance) % (2 * distance) < distance:
        return channel - distance
    return channel


def group_bits(g):
    top = KEY_WIDTH - 1 - g * GROUP
    bottom = 0 if g == GROUPS - 1 else top - GROUP + 1
    return top, bottom


def field(key, g):
    top, bottom = group_bits(g)
    return (key >> bottom) & ((1 << (top - bottom + 1)) - 1)


def compare_exchange(a, b, fault=None):
    """(low, high) of one element; fault = (signal, group, value) forces group_less or group_equal."""
    if fault is None:
        # groups above the first difference are equal, and from it down every select is b < a
        return (b, a) if b < a else (a, b)
    less = [field(b, g) < field(a, g) for g in range(GROUPS)]
    equal = [field(b, g) == field(a, g) for g in range(GROUPS)]
    if fault is not None:
        signal, g, value = fault
        (less if signal == "less" else equal)[g] = bool(value)
    low = high = 0
    prefix = False
    above_equal = True
    for g in range(GROUPS):
        prefix = prefix or (above_equal and less[g])
        above_equal = above_equal and equal[g]
        top, bottom = group_bits(g)
        mask = ((1 << (top - bottom + 1)) - 1) << bottom
        low |= (b if prefix else a) & mask
        high |= (a if prefix else b) & mask
    return low, high


def _elements():
    """Every element in evaluation order as (name, network, layer, a channel, b channel)."""
    elements = []
    for k, row in enumerate(SORT_ROWS):
        for i in range(16):
            if row[i] > i:
                elements.append((f"sort.{k}.{i}", "sort", k, i, row[i]))
    for k in range(5):
        for i in range(32):
            p = merge_partner(k, i)
            if p > i:
                elements.append((f"merge.{k}.{i}", "merge", k, i, p))
    for i in range(32):
        elements.append((f"keep.0.{i}", "keep", 0, i, 31 - i))
    for k in range(1, 6):
        d = 32 >> k
        for i in range(32):
            if i & d == 0:
                elements.append((f"keep.{k}.{i}", "keep", k, i, i + d))
    return elements


ELEMENTS = _elements()
NAMES = [e[0] for e in ELEMENTS]


def rank(costs, fault=None, seen=None):
    """The 32 kept modes; fault = (element name, signal, group, value); seen(name, a, b) sees every element."""

    def exchange(name, a, b):
        if seen is not None:
            seen(name, a, b)
        return compare_exchange(a, b, fault[1:] if fault is not None and fault[0] == name else None)

    sorted_groups = []
    for index in range(4):
        keys = [gm.rank_key(costs[16 * index + j], 16 * index + j) for j in range(16)]
        for k, row in enumerate(SORT_ROWS):
            out = list(keys)
            for i in range(16):
                if row[i] > i:
                    out[i], out[row[i]] = exchange(f"sort.{k}.{i}", keys[i], keys[row[i]])
            keys = out
        sorted_groups.append(keys)

    merged = []
    for first, second in ((0, 2), (1, 3)):
        keys = sorted_groups[first] + sorted_groups[second]
        for k in range(5):
            out = list(keys)
            for i in range(32):
                p = merge_partner(k, i)
                if p > i:
                    out[i], out[p] = exchange(f"merge.{k}.{i}", keys[i], keys[p])
            keys = out
        merged.append(keys)

    held, other = merged
    keys = [exchange(f"keep.0.{i}", held[i], other[31 - i])[0] for i in range(32)]
    for k in range(1, 6):
        d = 32 >> k
        out = list(keys)
        for i in range(32):
            if i & d == 0:
                out[i], out[i + d] = exchange(f"keep.{k}.{i}", keys[i], keys[i + d])
        keys = out
    return [key & 63 for key in keys]


def agree_above_bit_6(a, b):
    return (a >> 7) == (b >> 7) and a != b


def faults(groups=(4, 5)):
    """group_less and group_equal of the given groups stuck at 0 and at 1, in every element.

    The last group's equal feeds no select, so it has no fault here."""
    return [(name, signal, g, value) for name in NAMES for signal in ("less", "equal")
            for g in groups for value in (0, 1) if not (signal == "equal" and g == GROUPS - 1)]


def activated(fault, a, b):
    return compare_exchange(a, b, fault[1:]) != compare_exchange(a, b)


def coverage(table, units):
    """Faults of faults() that some unit shows at its entry, and elements that swap keys agreeing above bit 6."""
    shown = set()
    swaps = set()
    remaining = set(faults())
    for unit in units:
        costs = unit.costs(table)
        pairs = {}

        def seen(name, a, b):
            pairs[name] = (a, b)
            if b < a and agree_above_bit_6(a, b):
                swaps.add(name)

        good = rank(costs, seen=seen)
        for fault in list(remaining):
            if activated(fault, *pairs[fault[0]]) and rank(costs, fault)[unit.index] != good[unit.index]:
                shown.add(fault)
                remaining.discard(fault)
    return shown, swaps
