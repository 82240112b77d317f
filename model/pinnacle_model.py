"""Bit-exact reference model of Pinnacle-LDPC.

The hardware keeps the layer hazard rules, so it is equivalent to processing in order: per step,
two passes over the five window slots, oldest first, and per slot a demap of all 96 symbols
followed by the three layers of its row block. Every array carries a leading batch axis, so
independent streams with the same timing can be run side by side.
"""

import numpy as np

import gen_tables

Z = 64
LAYERS = 3
SLOTS = 16
COLUMNS = 12
INFO_COLUMNS = 9
INFO_BITS = INFO_COLUMNS * Z
CODED_BITS = COLUMNS * Z
SYMBOLS = CODED_BITS // 8
INFO_SYMBOLS = INFO_BITS // 8
WINDOW = 5
PASSES = 2
CHECKS = LAYERS * Z

AMPLITUDE_STEP = 32
LEVEL_ENERGY = 85 * AMPLITUDE_STEP * AMPLITUDE_STEP
SAMPLE_MIN = -512
SAMPLE_MAX = 511
LLR_MAX = 31
POSTERIOR_MAX = 127

TABLES = gen_tables.build()
SLOT_COL = np.array(TABLES["slot_col"])
SLOT_B1 = np.array(TABLES["slot_b1"], dtype=bool)
SLOT_SHIFT = np.array(TABLES["slot_shift"])
ENCODER_INVERSE = TABLES["encoder_inverse"].astype(np.int64)

# Gather index of every slot's 64 rows into a (position q, position q-1) pair of 768-bit vectors
ROWS = np.arange(Z)
GATHER = (SLOT_B1[:, :, None] * CODED_BITS + SLOT_COL[:, :, None] * Z
          + (ROWS[None, None, :] + SLOT_SHIFT[:, :, None]) % Z)

# Gray 16-PAM labels
LEVELS = np.arange(16)
LEVEL_AMPLITUDE = 2 * LEVELS - 15
GRAY = LEVELS ^ (LEVELS >> 1)
LABEL_BITS = (GRAY[:, None] >> (3 - np.arange(4))[None, :]) & 1
LEVEL_OF_LABEL = np.argsort(GRAY)


def sat(x, limit):
    return np.clip(x, -limit, limit)


def sat6(x):
    return sat(x, LLR_MAX)


def sat8(x):
    return sat(x, POSTERIOR_MAX)


# Encoder

def syndrome(bits, prev_bits=None):
    """The 192 checks of a row block: B0 terms of bits, B1 terms of prev_bits (None: idle)."""
    bits = np.asarray(bits, dtype=np.uint8)
    if prev_bits is None:
        prev_bits = np.zeros_like(bits)
        active = ~SLOT_B1
    else:
        active = np.ones_like(SLOT_B1)
    pair = np.concatenate([bits, np.asarray(prev_bits, dtype=np.uint8)], axis=-1)
    checks = np.zeros(bits.shape[:-1] + (LAYERS, Z), dtype=np.uint8)
    for layer in range(LAYERS):
        for j in range(SLOTS):
            if active[layer, j]:
                checks[..., layer, :] ^= pair[..., GATHER[layer, j]]
    return checks.reshape(bits.shape[:-1] + (CHECKS,))


def encode_position(info, prev_bits=None):
    """Codeword of one position from its 576 information bits and the position before (None: first)."""
    info = np.asarray(info, dtype=np.uint8)
    bits = np.zeros(info.shape[:-1] + (CODED_BITS,), dtype=np.uint8)
    bits[..., :INFO_BITS] = info
    checks = syndrome(bits, prev_bits).astype(np.int64)
    parity = (checks[..., :CHECKS - 1] @ ENCODER_INVERSE.T) % 2
    bits[..., INFO_BITS:CODED_BITS - 1] = parity
    return bits


def encode_chain(info, termination):
    """Codewords of a chain, shape (..., positions, 768); the last position's info is zeroed with termination."""
    info = np.array(info, dtype=np.uint8)
    if termination:
        info[..., -1, :] = 0
    words = np.zeros(info.shape[:-1] + (CODED_BITS,), dtype=np.uint8)
    prev = None
    for t in range(info.shape[-2]):
        words[..., t, :] = encode_position(info[..., t, :], prev)
        prev = words[..., t, :]
    return words


# Mapping and channel

def modulate(bits):
    """Gray 256-QAM amplitudes in the 10-bit input scale, shape (..., 96, 2) for I and Q."""
    groups = np.asarray(bits).reshape(bits.shape[:-1] + (SYMBOLS, 2, 4)).astype(np.int64)
    label = (groups[..., 0] << 3) | (groups[..., 1] << 2) | (groups[..., 2] << 1) | groups[..., 3]
    return LEVEL_AMPLITUDE[LEVEL_OF_LABEL[label]] * AMPLITUDE_STEP


def sigma2_from_esn0(esn0_db):
    """Noise variance per dimension for an Es/N0 in dB."""
    return 2 * LEVEL_ENERGY / (2 * 10 ** (esn0_db / 10))


def noise_scale(sigma2):
    return int(np.clip(np.round(2 * 32768 / sigma2), 0, 255))


def channel(rng, amplitude, sigma2):
    noisy = amplitude + rng.normal(0.0, np.sqrt(sigma2), size=np.shape(amplitude))
    return np.clip(np.round(noisy), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)


def slicer_bits(samples):
    """Hard decisions straight from the channel samples, for counting raw errors."""
    level = np.clip(np.floor((np.asarray(samples) / AMPLITUDE_STEP + 15) / 2 + 0.5), 0, 15).astype(np.int64)
    labels = LABEL_BITS[level]
    return labels.reshape(labels.shape[:-3] + (CODED_BITS,))


# Demapper

def demap(samples, scale, apriori):
    """Max-log extrinsic LLRs of every bit, shape (..., 96, 2, 4), from samples (..., 96, 2)."""
    v = np.asarray(samples, dtype=np.int64) * scale
    a = LEVEL_AMPLITUDE
    metric = (a * v[..., None] - 16 * a * a * scale) >> 10
    prior = np.asarray(apriori, dtype=np.int64) @ (1 - LABEL_BITS).T
    total = metric + prior
    extrinsic = np.empty(np.shape(apriori), dtype=np.int64)
    for k in range(4):
        zero = total[..., LABEL_BITS[:, k] == 0].max(axis=-1)
        one = total[..., LABEL_BITS[:, k] == 1].max(axis=-1)
        extrinsic[..., k] = sat6(zero - one - apriori[..., k])
    return extrinsic


def demap_position(samples, scale, posterior, llr, fresh, forced_zero):
    """Demap phase of one position; returns the new LLRs and posteriors (768 per batch row)."""
    shape = posterior.shape
    if fresh:
        base = np.zeros(shape, dtype=np.int64)
        apriori = base
    else:
        base = posterior - llr
        apriori = sat6(base)
    extrinsic = demap(samples, scale, apriori.reshape(shape[:-1] + (SYMBOLS, 2, 4))).reshape(shape)
    if forced_zero:
        extrinsic[..., :INFO_BITS] = LLR_MAX
    return extrinsic, sat8(base + extrinsic)


# Check update

class Records:
    """Check records of one row block: min1, min2, idx and 16 signs for every layer and row."""

    def __init__(self, batch):
        self.min1 = np.zeros((batch, LAYERS, Z), dtype=np.int64)
        self.min2 = np.zeros((batch, LAYERS, Z), dtype=np.int64)
        self.idx = np.zeros((batch, LAYERS, Z), dtype=np.int64)
        self.sign = np.zeros((batch, LAYERS, Z, SLOTS), dtype=np.int64)


def messages(min1, min2, idx, sign):
    """Old or new check messages R_j, shape (batch, 16, 64), from one layer's records."""
    parity = np.bitwise_xor.reduce(sign, axis=-1)
    negative = (parity[..., None] ^ sign).astype(bool)
    slot = np.arange(SLOTS)
    chosen = np.where(idx[..., None] == slot, min2[..., None], min1[..., None])
    magnitude = np.maximum(chosen - 1, 0)
    return np.swapaxes(np.where(negative, -magnitude, magnitude), -1, -2)


def layer_update(posterior, min1, min2, idx, sign, active):
    """One layer over 64 rows: posterior (batch, 16, 64) in read order, returns new posteriors and record."""
    old = messages(min1, min2, idx, sign)
    q = sat8(posterior - old)
    magnitude = np.abs(sat6(q))
    negative = (q < 0).astype(np.int64)

    batch = posterior.shape[0]
    new_min1 = np.full((batch, Z), LLR_MAX, dtype=np.int64)
    new_min2 = np.full((batch, Z), LLR_MAX, dtype=np.int64)
    new_idx = np.zeros((batch, Z), dtype=np.int64)
    new_sign = np.zeros((batch, Z, SLOTS), dtype=np.int64)
    for j in range(SLOTS):
        if not active[j]:
            continue
        m = magnitude[:, j, :]
        below1 = m < new_min1
        below2 = ~below1 & (m < new_min2)
        new_min2 = np.where(below1, new_min1, np.where(below2, m, new_min2))
        new_min1 = np.where(below1, m, new_min1)
        new_idx = np.where(below1, j, new_idx)
        new_sign[:, :, j] = negative[:, j, :]

    updated = sat8(q + messages(new_min1, new_min2, new_idx, new_sign))
    return updated, new_min1, new_min2, new_idx, new_sign


def decode_row_block(posterior, prev, prev_mode, records, fresh):
    """Three layers of row block q.

    posterior: position q, updated in place. prev: position q-1 for prev_mode "memory" (updated
    in place), its hard decisions as 0/1 for "hd" (read as +/-127, never written), unused for
    "idle" (first position of a chain). fresh: zero old records.
    """
    batch = posterior.shape[0]
    if prev_mode == "memory":
        prev_values = prev
    elif prev_mode == "hd":
        prev_values = np.where(prev.astype(bool), -POSTERIOR_MAX, POSTERIOR_MAX)
    else:
        prev_values = np.zeros_like(posterior)
    pair = np.concatenate([posterior, prev_values], axis=-1)

    for layer in range(LAYERS):
        active = ~SLOT_B1[layer] if prev_mode == "idle" else np.ones(SLOTS, dtype=bool)
        writable = active & (~SLOT_B1[layer] | (prev_mode == "memory"))
        if fresh:
            zero = np.zeros((batch, Z), dtype=np.int64)
            old = (zero, zero, zero, np.zeros((batch, Z, SLOTS), dtype=np.int64))
        else:
            old = (records.min1[:, layer], records.min2[:, layer], records.idx[:, layer], records.sign[:, layer])
        values = pair[:, GATHER[layer]]
        updated, min1, min2, idx, sign = layer_update(values, *old, active)
        for j in np.nonzero(writable)[0]:
            pair[:, GATHER[layer, j]] = updated[:, j]
        records.min1[:, layer] = min1
        records.min2[:, layer] = min2
        records.idx[:, layer] = idx
        records.sign[:, layer] = sign

    posterior[...] = pair[:, :CODED_BITS]
    if prev_mode == "memory":
        prev[...] = pair[:, CODED_BITS:]


# Window

class Position:
    """A complete position as the input buffer hands it to the window."""

    def __init__(self, samples, scale, first, last, tag):
        self.samples = samples
        self.scale = scale
        self.first = first
        self.last = last
        self.tag = tag


class Slot:
    def __init__(self, position, batch):
        self.position = position
        self.posterior = np.zeros((batch, CODED_BITS), dtype=np.int64)
        self.llr = np.zeros((batch, CODED_BITS), dtype=np.int64)
        self.records = Records(batch)
        self.new = True


def predecessor(tag):
    chain, index = tag
    return (chain, index - 1)


class Window:
    """Five window slots, the released-position store and the step schedule."""

    def __init__(self, batch=1):
        self.batch = batch
        self.ring = [None] * WINDOW
        self.head = 0
        self.store = None
        self.store_tag = None
        self.flushing = False

    def newest(self):
        return self.ring[(self.head - 1) % WINDOW]

    def holds_position(self):
        return any(slot is not None for slot in self.ring)

    def step(self, entering):
        """One window step; returns (position, hard decisions, parity_ok) for a released position or None."""
        released = None
        oldest = self.ring[self.head]
        if oldest is not None:
            decisions = (oldest.posterior < 0).astype(np.uint8)
            prev = None if oldest.position.first else self.store
            parity_ok = ~syndrome(decisions, prev).any(axis=-1)
            released = (oldest.position, decisions, parity_ok)
            self.store = decisions
            self.store_tag = oldest.position.tag

        self.ring[self.head] = Slot(entering, self.batch) if entering is not None else None
        self.head = (self.head + 1) % WINDOW

        for step_pass in range(PASSES):
            for visit in range(WINDOW):
                index = (self.head + visit) % WINDOW
                slot = self.ring[index]
                if slot is None:
                    continue
                fresh = slot.new and step_pass == 0
                position = slot.position
                slot.llr, slot.posterior = demap_position(position.samples, position.scale, slot.posterior,
                                                          slot.llr, fresh, position.last)
                if position.first:
                    decode_row_block(slot.posterior, None, "idle", slot.records, fresh)
                elif visit == 0:
                    assert self.store_tag == predecessor(position.tag), "store does not hold the predecessor"
                    decode_row_block(slot.posterior, self.store, "hd", slot.records, fresh)
                else:
                    prev = self.ring[(index - 1) % WINDOW]
                    assert prev is not None and prev.position.tag == predecessor(position.tag), \
                        "predecessor missing from the window"
                    decode_row_block(slot.posterior, prev.posterior, "memory", slot.records, fresh)

        for slot in self.ring:
            if slot is not None:
                slot.new = False
        return released

    def run(self, positions, on_step=None):
        """Steps for every position in order, then the flush at the end of a terminated chain."""
        released = []
        for position in positions:
            self.flushing = False
            result = self.step(position)
            if result is not None:
                released.append(result)
            if on_step is not None:
                on_step(self)
        while self.holds_position():
            newest = self.newest()
            if newest is not None and newest.position.last:
                self.flushing = True
            elif newest is not None:
                self.flushing = False
            if not self.flushing:
                break
            result = self.step(None)
            if result is not None:
                released.append(result)
            if on_step is not None:
                on_step(self)
        return released


# Input stream

def chain_length(register_value):
    return register_value or 256


def input_positions(symbols, configs):
    """Positions that the input buffer builds from the symbol stream.

    symbols: (first, i, q) in link order. configs: (noise_scale, termination_enable, chain_length)
    for each sym_first in order. Returns a list of Position with tag (chain, index).
    """
    configs = iter(configs)
    positions = []
    collecting = False
    buffer = []
    chain = -1
    index = 0
    scale = 0
    termination = False
    length = 0
    for first, i, q in symbols:
        if first:
            scale, termination, length = next(configs)
            length = chain_length(length)
            chain += 1
            index = 0
            buffer = []
            collecting = True
        if not collecting:
            continue
        buffer.append((i, q))
        if len(buffer) < SYMBOLS:
            continue
        last = bool(termination) and index == length - 1
        samples = np.array(buffer, dtype=np.int64)[None, :, :]
        positions.append(Position(samples, scale, index == 0, last, (chain, index)))
        buffer = []
        index += 1
        if last:
            collecting = False
    return positions


def output_words(released):
    """Output link words (data, last, parity_ok) of released positions, batch row 0."""
    words = []
    for position, decisions, parity_ok in released:
        for c in range(INFO_COLUMNS):
            block = decisions[0, c * Z:(c + 1) * Z].astype(np.uint64)
            data = int((block << np.arange(Z, dtype=np.uint64)).sum())
            last = c == INFO_COLUMNS - 1
            words.append((data, int(last), int(last and bool(parity_ok[0]))))
    return words


def run_stream(symbols, configs, on_step=None):
    """Decode a symbol stream; returns the released list and the output words."""
    positions = input_positions(symbols, configs)
    released = Window(1).run(positions, on_step)
    return released, output_words(released)
