#!/usr/bin/env python3
"""Testbench vectors in tests/cases/: symbol stream, per-chain configuration and expected output words.

CASE_cfg.hex holds one 32-bit word per sym_first: noise scale in bits 7:0 and the TERMINATION
register value in bits 23:8 (enable in bit 8, chain length in bits 23:16).
"""

import argparse
import os
import sys

import numpy as np

import pinnacle_model as model

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPO, "tests", "cases")
COMMAND = "python3 model/gen_vectors.py"


class Chain:
    """One transmitted chain: configuration, info bits, codewords and channel samples."""

    def __init__(self, rng, positions, termination, esn0_db, length=None, noise_scale=None, flips=(), full_scale=0,
                 nulled=0, null_level=0):
        self.positions = positions
        self.termination = termination
        self.length = positions if length is None else length
        self.esn0_db = esn0_db
        sigma2 = model.sigma2_from_esn0(esn0_db)
        self.noise_scale = model.noise_scale(sigma2) if noise_scale is None else noise_scale
        info = rng.integers(0, 2, size=(1, positions, model.INFO_BITS))
        terminated = termination and positions == self.length
        self.codewords = model.encode_chain(info, terminated)[0]
        sent = self.codewords.copy()
        for position, bits in flips:
            sent[position, bits] ^= 1
        self.samples = model.channel(rng, model.modulate(sent), sigma2)
        if full_scale:
            self.samples = push_to_full_scale(rng, self.samples, full_scale)
        if nulled:
            self.samples = null_samples(rng, self.samples, nulled, null_level)

    def register(self):
        return int(self.termination) | ((self.length & 0xFF) << 8)

    def config(self):
        return (self.noise_scale, self.termination, self.length & 0xFF)

    def symbols(self, count=None):
        flat = self.samples.reshape(-1, 2)
        if count is not None:
            flat = flat[:count]
        return [(int(k == 0), int(i), int(q)) for k, (i, q) in enumerate(flat)]


def single_layer_error(layer, other, bit=5):
    """Two coded bits of one position whose errors cancel in every check of the row block but those of layer.

    Both bits lie in B0 column blocks of layers layer and other, and share a check row of other. Sent in error
    in the last position of a chain that is not terminated, where the bits have no B1 checks, they survive the
    decoding, so that position fails its parity through that one layer only.
    """
    shifts = [{int(c): int(s) for c, s, b1 in zip(model.SLOT_COL[l], model.SLOT_SHIFT[l], model.SLOT_B1[l]) if not b1}
              for l in range(model.LAYERS)]
    first, second = [c for c in range(model.COLUMNS) if c in shifts[layer] and c in shifts[other]][:2]
    row = (bit - shifts[other][first]) % model.Z
    return [first * model.Z + bit, second * model.Z + (row + shifts[other][second]) % model.Z]


def push_to_full_scale(rng, samples, count):
    """Impulse noise pushing count outer-level samples of each position outwards, clipped to the sample range."""
    samples = samples.copy()
    for position in samples:
        flat = position.reshape(-1)
        outer = np.flatnonzero(np.abs(flat) >= 14 * model.AMPLITUDE_STEP)
        picked = rng.choice(outer, size=min(count, outer.size), replace=False)
        impulse = rng.integers(0, 3 * model.AMPLITUDE_STEP, size=picked.size)
        impulse[::2] = 2 * model.AMPLITUDE_STEP
        flat[picked] = np.clip(flat[picked] + np.sign(flat[picked]) * impulse, model.SAMPLE_MIN, model.SAMPLE_MAX)
    return samples


def null_samples(rng, samples, count, level):
    """count I samples of each position within a step of level's amplitude set to zero, as a burst would."""
    samples = samples.copy()
    amplitude = model.LEVEL_AMPLITUDE[level] * model.AMPLITUDE_STEP
    for position in samples:
        near = np.flatnonzero(np.abs(position[:, 0] - amplitude) <= model.AMPLITUDE_STEP)
        picked = rng.choice(near, size=min(count, near.size), replace=False)
        position[picked, 0] = 0
    return samples


def junk(rng, count):
    samples = rng.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, size=(count, 2))
    return [(0, int(i), int(q)) for i, q in samples]


# Cases

def layers_failed(chain, position):
    """Layers with an unsatisfied check in a chain position as the decoder releases it."""
    closing = Chain(np.random.default_rng(0), 1, True, 36.0)
    released, _ = model.run_stream(chain.symbols() + closing.symbols(), [chain.config(), closing.config()])
    decisions = released[position][1][0]
    before = released[position - 1][1][0] if position > 0 else None
    checks = model.syndrome(decisions, before).reshape(model.LAYERS, model.Z)
    return [layer for layer in range(model.LAYERS) if checks[layer].any()]


def open_chain_failing(seed, layer, positions=4):
    """An open chain whose last position fails its parity only through layer.

    Two coded bits sent in error there do not always survive the decoding, so candidates are tried until the
    reference model keeps the error.
    """
    for bit in range(model.Z):
        for other in range(model.LAYERS):
            if other == layer:
                continue
            flips = [(positions - 1, single_layer_error(layer, other, bit))]
            chain = Chain(np.random.default_rng([seed, bit, other]), positions, False, 36.0, flips=flips,
                          full_scale=24)
            if layers_failed(chain, positions - 1) == [layer]:
                return chain
    raise RuntimeError("no position failing only layer %d" % layer)


def case_clean(rng):
    seed = int(rng.integers(1 << 30))
    chains = [open_chain_failing(seed + layer, layer) for layer in range(model.LAYERS)]
    chains.append(Chain(rng, 4, True, 36.0, full_scale=24))
    stream = []
    for chain in chains:
        stream += chain.symbols()
    note = ("3 chains of 4 with termination off, each ending on a position sent with two bit errors that fail "
            "only layer 0, 1 or 2, then a terminated chain of 4; Es/N0 36 dB, 24 outer samples of each position "
            "pushed towards full scale")
    return stream, chains, note


def case_noisy(rng):
    chains = [Chain(rng, 8, True, 20.5) for _ in range(2)]
    stream = []
    for chain in chains:
        stream += chain.symbols()
    return stream, chains, "2 chains of 8, termination on, Es/N0 20.5 dB"


def case_workload(rng):
    chains = [Chain(rng, 12, True, 22.0) for _ in range(3)]
    stream = []
    for chain in chains:
        stream += chain.symbols()
    return stream, chains, "3 chains of 12, termination on, Es/N0 22 dB"


def case_boundary(rng):
    first = Chain(rng, 6, True, 24.0)
    second = Chain(rng, 8, True, 21.5)
    cut = Chain(rng, 3, True, 23.0, length=5)
    open_chain = Chain(rng, 4, False, 22.5)
    final = Chain(rng, 6, True, 25.0)
    # A noise scale far below the channel's keeps the extrinsics out of saturation, so the metric of a level far
    # from the sample can still decide, as at a nulled sample whose a priori points to level 4. Seed 7 is one whose
    # decisions move when that metric is off, which most seeds' do not.
    low_scale = Chain(np.random.default_rng([104, 7]), 6, True, 36.0, noise_scale=32, nulled=1, null_level=4)
    stream = junk(rng, 40)
    stream += first.symbols()
    stream += junk(rng, 30)
    stream += second.symbols()
    stream += cut.symbols(2 * model.SYMBOLS + 50)
    stream += open_chain.symbols()
    stream += final.symbols()
    stream += low_scale.symbols()
    note = ("40 symbols before the first sym_first; chain of 6 (termination on); 30 symbols after it; "
            "chain of 8 at another noise scale; chain of length 5 cut after 2 positions and 50 symbols "
            "by an early sym_first; chain of 4 with termination off; terminated chain of 6; terminated chain of 6 "
            "at noise scale 32 and Es/N0 36 dB, one I sample near level 4 of each position set to zero")
    return stream, [first, second, cut, open_chain, final, low_scale], note


def case_reset(rng):
    chains = [Chain(rng, 6, True, 23.0)]
    return chains[0].symbols(), chains, "1 chain of 6, termination on, Es/N0 23 dB"


CASES = {
    "clean": (case_clean, 101),
    "noisy": (case_noisy, 102),
    "workload": (case_workload, 103),
    "boundary": (case_boundary, 104),
    "reset": (case_reset, 105),
}


# Output files

def write_hex(path, header, lines):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for line in lines:
            handle.write(line + "\n")


def generate(name, out_dir):
    builder, seed = CASES[name]
    rng = np.random.default_rng(seed)
    stream, chains, note = builder(rng)
    configs = [chain.config() for chain in chains]

    first_step = {}

    def after_step(window):
        for slot in window.ring:
            if slot is None or slot.position.tag in first_step:
                continue
            chain, index = slot.position.tag
            sent = chains[chain].codewords[index, :model.INFO_BITS]
            decided = (slot.posterior[0, :model.INFO_BITS] < 0)
            first_step[slot.position.tag] = int((decided != sent).sum())

    released, words = model.run_stream(stream, configs, after_step)

    header = "// generated by model/gen_vectors.py (%s), case %s" % (COMMAND, name)
    sym_lines = ["%06x" % ((first << 20) | ((q & 0x3FF) << 10) | (i & 0x3FF)) for first, i, q in stream]
    cfg_lines = ["%08x" % ((chain.register() << 8) | chain.noise_scale) for chain in chains]
    dec_lines = ["%017x" % ((parity_ok << 65) | (last << 64) | data) for data, last, parity_ok in words]
    write_hex(os.path.join(out_dir, name + "_sym.hex"), header, sym_lines)
    write_hex(os.path.join(out_dir, name + "_cfg.hex"), header, cfg_lines)
    write_hex(os.path.join(out_dir, name + "_dec.hex"), header, dec_lines)

    # Summary
    rows = []
    raw_positions = decoded_positions = parity_failures = 0
    for position, decisions, parity_ok in released:
        chain, index = position.tag
        sent = chains[chain].codewords[index]
        raw = int((model.slicer_bits(chains[chain].samples[index]) != sent).sum())
        wrong = int((decisions[0, :model.INFO_BITS] != sent[:model.INFO_BITS]).sum())
        raw_positions += raw > 0
        decoded_positions += wrong > 0
        parity_failures += not bool(parity_ok[0])
        rows.append("  chain %d position %2d: n %3d, raw bit errors %3d, info errors after first step %3d, "
                    "info errors released %3d, parity_ok %d"
                    % (chain, index, position.scale, raw, first_step.get(position.tag, -1), wrong,
                       int(bool(parity_ok[0]))))
    summary = [
        "case %s, seed %d: %s" % (name, seed, note),
        "symbols offered %d, sym_first %d, positions released %d, output words %d"
        % (len(stream), len(configs), len(released), len(words)),
        "positions with raw channel errors %d, released with info errors %d, parity failures %d"
        % (raw_positions, decoded_positions, parity_failures),
    ]
    with open(os.path.join(out_dir, name + "_info.txt"), "w") as handle:
        handle.write("generated by model/gen_vectors.py (%s)\n" % COMMAND)
        handle.write("\n".join(summary + rows) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES_DIR, help="output folder")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.cases:
        for line in generate(name, args.out):
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
