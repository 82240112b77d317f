#!/usr/bin/env python3
"""Code construction and schedule tables of Pinnacle-LDPC, checked and written to rtl/ldpc_tables_pkg.sv."""

import argparse
import os
import sys

import numpy as np

Z = 64
LAYERS = 3
COLUMNS = 12
INFO_COLUMNS = 9
SLOTS = 16
D_WRITE = 9
Q_ENTRIES = 16
SEED = 11

# Layer timing, in layer cycles (the specification, Decode phase, one layer)
LAYER_CYCLES = 32
DEMAP_LAST_WRITE = 13

# Each column block of B0 and of B1 lies in one pair of layers.
PAIRS = ((0, 1), (0, 2), (1, 2))
B0_PAIR = [c % 3 for c in range(COLUMNS)]
B1_PAIR = [(c + 1) % 3 for c in range(COLUMNS)]

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_PATH = os.path.join(REPO, "rtl", "ldpc_tables_pkg.sv")


BAD_ORDERS = ("layer2-reversed", "layer0-b0-first", "layer1-write-late", "q-identity")


class CheckError(Exception):
    pass


def base_matrices():
    base = np.zeros((2, LAYERS, COLUMNS), dtype=np.int64)
    for c in range(COLUMNS):
        for layer in PAIRS[B0_PAIR[c]]:
            base[0, layer, c] = 1
        for layer in PAIRS[B1_PAIR[c]]:
            base[1, layer, c] = 1
    return base


# Girth

def four_cycle_free(base, shift):
    """Difference test: two checks share two variables exactly when two shift differences agree."""
    for a, b in PAIRS:
        differences = []
        for part in range(2):
            for c in range(COLUMNS):
                if base[part, a, c] and base[part, b, c]:
                    differences.append((shift[part, a, c] - shift[part, b, c]) % Z)
        if len(set(differences)) != len(differences):
            return False
    for a in range(LAYERS):
        for b in range(LAYERS):
            differences = []
            for c in range(COLUMNS):
                if base[0, a, c] and base[1, b, c]:
                    differences.append((shift[0, a, c] - shift[1, b, c]) % Z)
            if len(set(differences)) != len(differences):
                return False
    return True


def coupled_matrix(base, shift, positions):
    """Parity check matrix of positions row blocks, with the B1 part of row block 0 present."""
    rows = positions * LAYERS * Z
    cols = (positions + 1) * COLUMNS * Z
    h = np.zeros((rows, cols), dtype=np.uint8)
    r = np.arange(Z)
    for t in range(positions):
        for layer in range(LAYERS):
            row0 = (t * LAYERS + layer) * Z
            for part in range(2):
                position = t + 1 - part
                for c in range(COLUMNS):
                    if base[part, layer, c]:
                        col0 = (position * COLUMNS + c) * Z
                        h[row0 + r, col0 + (r + shift[part, layer, c]) % Z] = 1
    return h


def max_shared_variables(h):
    hf = h.astype(np.float32)
    overlap = hf @ hf.T
    np.fill_diagonal(overlap, 0)
    return int(overlap.max())


# Parity part over GF(2)

def gf2_rank(m):
    m = m.copy() % 2
    m = m.astype(np.uint8)
    rank = 0
    rows, cols = m.shape
    for c in range(cols):
        pivot = None
        for r in range(rank, rows):
            if m[r, c]:
                pivot = r
                break
        if pivot is None:
            continue
        if pivot != rank:
            m[[rank, pivot]] = m[[pivot, rank]]
        others = np.nonzero(m[:, c])[0]
        others = others[others != rank]
        m[others] ^= m[rank]
        rank += 1
        if rank == rows:
            break
    return rank


def gf2_inverse(m):
    n = m.shape[0]
    a = np.concatenate([m.astype(np.uint8) % 2, np.eye(n, dtype=np.uint8)], axis=1)
    for c in range(n):
        pivots = np.nonzero(a[c:, c])[0]
        if len(pivots) == 0:
            return None
        pivot = c + pivots[0]
        if pivot != c:
            a[[c, pivot]] = a[[pivot, c]]
        others = np.nonzero(a[:, c])[0]
        others = others[others != c]
        a[others] ^= a[c]
    return a[:, n:]


def parity_part(base, shift):
    """The row block's 192 checks against the 192 parity bits of its own position."""
    m = np.zeros((LAYERS * Z, (COLUMNS - INFO_COLUMNS) * Z), dtype=np.uint8)
    r = np.arange(Z)
    for layer in range(LAYERS):
        for c in range(INFO_COLUMNS, COLUMNS):
            if base[0, layer, c]:
                m[layer * Z + r, (c - INFO_COLUMNS) * Z + (r + shift[0, layer, c]) % Z] = 1
    return m


def encoder_inverse(base, shift):
    """Inverse used by the encoder, or None.

    Every column of a row block has weight 2, so its 192 checks always sum to zero and
    the parity part has rank 191 at most. We solve checks 0 to 190 for parity bits 0 to
    190 and send the last parity bit (bit 63 of column block 11) as a zero.
    """
    m = parity_part(base, shift)
    if gf2_rank(m) != m.shape[0] - 1:
        return None
    return gf2_inverse(m[:-1, :-1])


# Shift search

def search_shifts(base, seed):
    rng = np.random.default_rng(seed)
    for attempt in range(1, 100000):
        shift = rng.integers(0, Z, size=(2, LAYERS, COLUMNS)) * base
        if not four_cycle_free(base, shift):
            continue
        if encoder_inverse(base, shift) is None:
            continue
        return shift, attempt
    raise CheckError("no shift set found")


# Read and write orders

def layer_blocks(base, layer):
    return [(part, c) for part in (1, 0) for c in range(COLUMNS) if base[part, layer, c]]


def shared(base, a, b):
    return [block for block in layer_blocks(base, a) if base[block[0], b, block[1]]]


def build_orders(base, bad_order=None):
    """Read order and write order of each layer, as lists of (part, column) blocks."""
    s01 = shared(base, 0, 1)
    s02 = shared(base, 0, 2)
    s12 = shared(base, 1, 2)
    read = [
        [b for b in layer_blocks(base, 0) if b[0] == 1] + [b for b in layer_blocks(base, 0) if b[0] == 0],
        s12 + s01,
        s02 + s12,
    ]
    write = [
        read[1][8:] + read[2][:8],
        read[2][8:] + read[1][8:],
        list(read[2]),
    ]

    # Deliberately broken orders, to show that the checks catch them
    if bad_order == "layer2-reversed":
        read[2] = read[2][7::-1] + read[2][8:]
    elif bad_order == "layer0-b0-first":
        read[0] = read[0][8:] + read[0][:8]
    elif bad_order == "layer1-write-late":
        write[0] = write[0][8:] + write[0][:8]
    elif bad_order is not None and bad_order != "q-identity":
        raise CheckError("unknown bad order " + bad_order)
    return read, write


def slot_tables(base, shift, read, write, bad_order=None):
    slot_col = [[c for part, c in read[layer]] for layer in range(LAYERS)]
    slot_b1 = [[part for part, c in read[layer]] for layer in range(LAYERS)]
    slot_shift = [[int(shift[part, layer, c]) for part, c in read[layer]] for layer in range(LAYERS)]
    write_slot = [[read[layer].index(block) for block in write[layer]] for layer in range(LAYERS)]
    q_entry = [list(range(SLOTS))]
    for layer in range(LAYERS - 1):
        q_entry.append([q_entry[layer][write_slot[layer][k]] for k in range(SLOTS)])
    if bad_order == "q-identity":
        q_entry = [list(range(SLOTS)) for layer in range(LAYERS)]
    return slot_col, slot_b1, slot_shift, write_slot, q_entry


# Schedule checks

def read_cycle(layer, j):
    return LAYER_CYCLES * layer + 2 * j


def write_cycle(layer, k):
    return LAYER_CYCLES * layer + 2 * (SLOTS - 1) + D_WRITE + 2 * k


def posterior_accesses(read, write, first_block):
    """Reads and writes of one row block's decode as (cycle, layer, word); B1 words idle in row block 0."""
    reads = []
    writes = []
    for layer in range(LAYERS):
        for j, block in enumerate(read[layer]):
            if first_block and block[0] == 1:
                continue
            reads.append((read_cycle(layer, j), layer, block))
        for k, block in enumerate(write[layer]):
            if first_block and block[0] == 1:
                continue
            writes.append((write_cycle(layer, k), layer, block))
    return reads, writes


def check_hazard(read, write, first_block):
    """Every read of a word must issue after every pending write of that word by an earlier layer."""
    reads, writes = posterior_accesses(read, write, first_block)
    margin = None
    pairs = 0
    violations = []
    for w_cycle, w_layer, word in writes:
        for r_cycle, r_layer, r_word in reads:
            if r_word != word or r_layer <= w_layer:
                continue
            pairs += 1
            gap = r_cycle - w_cycle
            if gap <= 0:
                violations.append("layer %d reads %s at %d, layer %d writes it at %d"
                                  % (r_layer, word_name(word), r_cycle, w_layer, w_cycle))
            margin = gap if margin is None else min(margin, gap)
    return pairs, margin, violations


def check_demap_feedback(read):
    first = min(read_cycle(0, j) for j, block in enumerate(read[0]) if block[0] == 0)
    violations = []
    if first <= DEMAP_LAST_WRITE:
        violations.append("layer 0 reads a B0 word at decode cycle %d, demapper writes until %d"
                          % (first, DEMAP_LAST_WRITE))
    return first, violations


def check_q_entries(write_slot, q_entry):
    """Replay the Q store entries over a row block for both rows of a lane.

    Stage B of slot j writes at the end of layer cycle 4 + 2j (+1 for row i+32), and
    write k reads at 36 + 2k (+1). A read in the cycle of a write sees the old value.
    """
    violations = []
    reads_checked = 0
    for half in range(2):
        events = []
        for layer in range(LAYERS):
            base_cycle = LAYER_CYCLES * layer + half
            for j in range(SLOTS):
                events.append((base_cycle + 4 + 2 * j, 1, q_entry[layer][j], (layer, j)))
            for k in range(SLOTS):
                j = write_slot[layer][k]
                events.append((base_cycle + 36 + 2 * k, 0, q_entry[layer][j], (layer, j)))
        events.sort()
        held = {}
        for cycle, is_write, entry, tag in events:
            if is_write:
                held[entry] = tag
                continue
            reads_checked += 1
            if held.get(entry) != tag:
                violations.append("entry %d read at cycle %d for layer %d slot %d holds %s"
                                  % (entry, cycle, tag[0], tag[1], held.get(entry)))
    return reads_checked, violations


def word_name(block):
    return "%s column %d" % ("B1" if block[0] else "B0", block[1])


def run_checks(base, shift, read, write, write_slot, q_entry, log):
    failures = []

    h = coupled_matrix(base, shift, 4)
    most = max_shared_variables(h)
    log("girth: most variables shared by two checks over 4 coupled row blocks: %d (%s)"
        % (most, "no 4-cycles" if most <= 1 else "4-CYCLES"))
    if most > 1:
        failures.append("4-cycle in the lifted graph")

    m = parity_part(base, shift)
    rank = gf2_rank(m)
    inverse = encoder_inverse(base, shift)
    log("parity part: rank %d of %d, checks 0-190 against parity bits 0-190 %s"
        % (rank, m.shape[0], "invertible" if inverse is not None else "SINGULAR"))
    if inverse is None:
        failures.append("parity part cannot be solved")

    for name, first_block in (("normal row block", False), ("row block 0 of a chain", True)):
        pairs, margin, violations = check_hazard(read, write, first_block)
        log("layer hazard, %s: %d write-read pairs across layers, smallest margin %s cycles, %d violations"
            % (name, pairs, margin, len(violations)))
        for line in violations:
            log("  " + line)
        failures += violations

    first, violations = check_demap_feedback(read)
    log("demap feedback: first B0 read of layer 0 at decode cycle %d, last demapper write at %d, %d violations"
        % (first, DEMAP_LAST_WRITE, len(violations)))
    failures += violations

    reads_checked, violations = check_q_entries(write_slot, q_entry)
    log("Q store: %d entry reads replayed, %d violations" % (reads_checked, len(violations)))
    for line in violations[:8]:
        log("  " + line)
    failures += violations
    return failures


# Package

def packed(values, width, fmt):
    """Concatenation of a [2:0][15:0] table, layer 2 and slot 15 leftmost."""
    lines = []
    for layer in reversed(range(LAYERS)):
        items = ", ".join(fmt % (width, values[layer][j]) for j in reversed(range(SLOTS)))
        lines.append("    {%s}" % items)
    return "{\n" + ",\n".join(lines) + "\n  }"


def package_text(slot_col, slot_b1, slot_shift, write_slot, q_entry):
    text = []
    text.append("// generated by model/gen_tables.py (python3 model/gen_tables.py); do not edit")
    text.append("// Tables are written layer 2 first and slot 15 first, so index [l][j] reads naturally.")
    text.append("package ldpc_tables_pkg;")
    text.append("  localparam int D_WRITE   = %d;    // last read issue to first write issue, cycles" % D_WRITE)
    text.append("  localparam int Q_ENTRIES = %d;   // Q entries per lane row" % Q_ENTRIES)
    text.append("")
    text.append("  // layer l (0..2), read slot j (0..15), in read order")
    text.append("  localparam logic [2:0][15:0][3:0] SLOT_COL = %s;" % packed(slot_col, 4, "%d'd%d"))
    text.append("")
    text.append("  // 1: B1 part (position q-1), 0: B0 (position q)")
    text.append("  localparam logic [2:0][15:0] SLOT_B1 = %s;" % packed(slot_b1, 1, "%d'b%d"))
    text.append("")
    text.append("  // circulant shift s: row r meets bit (r+s) mod 64")
    text.append("  localparam logic [2:0][15:0][5:0] SLOT_SHIFT = %s;" % packed(slot_shift, 6, "%d'd%d"))
    text.append("")
    text.append("  // layer l, write index k (0..15): the read slot j written at write k")
    text.append("  localparam logic [2:0][15:0][3:0] WRITE_SLOT = %s;" % packed(write_slot, 4, "%d'd%d"))
    text.append("")
    text.append("  // layer l, read slot j: the Q entry that slot j's value occupies")
    text.append("  localparam logic [2:0][15:0][3:0] Q_ENTRY = %s;" % packed(q_entry, 4, "%d'd%d"))
    text.append("endpackage")
    return "\n".join(text) + "\n"


# Entry points

def build(bad_order=None):
    """Code and schedule tables as a dict; raises CheckError on a bad construction."""
    base = base_matrices()
    shift, attempts = search_shifts(base, SEED)
    read, write = build_orders(base, bad_order)
    slot_col, slot_b1, slot_shift, write_slot, q_entry = slot_tables(base, shift, read, write, bad_order)
    return {
        "base": base,
        "shift": shift,
        "attempts": attempts,
        "read": read,
        "write": write,
        "slot_col": slot_col,
        "slot_b1": slot_b1,
        "slot_shift": slot_shift,
        "write_slot": write_slot,
        "q_entry": q_entry,
        "encoder_inverse": encoder_inverse(base, shift),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=PACKAGE_PATH, help="package file to write")
    parser.add_argument("--bad-order", choices=BAD_ORDERS,
                        help="break one order on purpose; the checks must then fail")
    parser.add_argument("--no-write", action="store_true", help="run the checks only")
    args = parser.parse_args()

    tables = build(args.bad_order)
    print("shift search: seed %d, accepted attempt %d" % (SEED, tables["attempts"]))
    failures = run_checks(tables["base"], tables["shift"], tables["read"], tables["write"],
                          tables["write_slot"], tables["q_entry"], print)
    if failures:
        print("FAIL: %d violations, package not written" % len(failures))
        return 1
    print("PASS: all checks")
    if not args.no_write:
        text = package_text(tables["slot_col"], tables["slot_b1"], tables["slot_shift"],
                            tables["write_slot"], tables["q_entry"])
        with open(args.output, "w") as handle:
            handle.write(text)
        print("wrote " + os.path.relpath(args.output, REPO))
    return 0


if __name__ == "__main__":
    sys.exit(main())
