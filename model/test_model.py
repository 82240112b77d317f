#!/usr/bin/env python3
"""Self-tests of the reference model; run with python3 model/test_model.py."""

import os
import sys
import traceback

import numpy as np

import gen_tables
import pinnacle_model as model


# Tables

def test_package_is_current():
    tables = gen_tables.build()
    expected = gen_tables.package_text(tables["slot_col"], tables["slot_b1"], tables["slot_shift"],
                                       tables["write_slot"], tables["q_entry"])
    with open(gen_tables.PACKAGE_PATH) as handle:
        assert handle.read() == expected, "rtl/ldpc_tables_pkg.sv differs from the generator"


def test_table_checks_pass():
    tables = gen_tables.build()
    failures = gen_tables.run_checks(tables["base"], tables["shift"], tables["read"], tables["write"],
                                     tables["write_slot"], tables["q_entry"], lambda line: None)
    assert failures == [], failures


def test_table_checks_fail_on_bad_orders():
    for bad_order in gen_tables.BAD_ORDERS:
        tables = gen_tables.build(bad_order)
        failures = gen_tables.run_checks(tables["base"], tables["shift"], tables["read"], tables["write"],
                                         tables["write_slot"], tables["q_entry"], lambda line: None)
        assert failures, "bad order %s passed the checks" % bad_order


def test_hazard_check_on_reversed_layer2():
    base = gen_tables.base_matrices()
    read, write = gen_tables.build_orders(base, "layer2-reversed")
    for first_block in (False, True):
        pairs, margin, violations = gen_tables.check_hazard(read, write, first_block)
        assert violations and margin < 0
    read, write = gen_tables.build_orders(base)
    for first_block in (False, True):
        pairs, margin, violations = gen_tables.check_hazard(read, write, first_block)
        assert not violations and margin == gen_tables.D_WRITE


def test_layer_structure():
    base = gen_tables.base_matrices()
    assert (base.sum(axis=1) == 2).all()
    assert (base.sum(axis=2) == 8).all()
    for a, b in gen_tables.PAIRS:
        assert len(gen_tables.shared(base, a, b)) == 8
    assert not model.SLOT_B1[0, 8:].any() and model.SLOT_B1[0, :8].all()


# Encoder

def test_encoder_zero_syndrome():
    rng = np.random.default_rng(1)
    for termination in (False, True):
        words = model.encode_chain(rng.integers(0, 2, size=(3, 6, model.INFO_BITS)), termination)
        prev = None
        for t in range(6):
            assert not model.syndrome(words[:, t], prev).any()
            prev = words[:, t]
        if termination:
            assert not words[:, -1, :model.INFO_BITS].any()
    flipped = words[:, 2].copy()
    flipped[:, 700] ^= 1
    assert model.syndrome(flipped, words[:, 1]).any(axis=-1).all()


def test_parity_part_rank():
    tables = gen_tables.build()
    m = gen_tables.parity_part(tables["base"], tables["shift"])
    assert gen_tables.gf2_rank(m) == 191
    assert not (m.sum(axis=0) % 2).any(), "every parity column must have even weight"


def test_girth():
    tables = gen_tables.build()
    h = gen_tables.coupled_matrix(tables["base"], tables["shift"], 3)
    assert gen_tables.max_shared_variables(h) == 1
    bad = tables["shift"].copy()
    a, b = gen_tables.PAIRS[0]
    blocks = gen_tables.shared(tables["base"], a, b)
    (p0, c0), (p1, c1) = blocks[0], blocks[1]
    bad[p1, b, c1] = (bad[p1, a, c1] - bad[p0, a, c0] + bad[p0, b, c0]) % 64
    assert gen_tables.max_shared_variables(gen_tables.coupled_matrix(tables["base"], bad, 3)) == 2
    assert not gen_tables.four_cycle_free(tables["base"], bad)


# Mapping and demapper

def test_gray_mapping():
    bits = np.zeros(model.CODED_BITS, dtype=np.uint8)
    bits[0:4] = [1, 0, 0, 0]
    bits[4:8] = [0, 0, 1, 0]
    amplitude = model.modulate(bits)
    assert amplitude[0, 0] == (2 * 15 - 15) * 32
    assert amplitude[0, 1] == (2 * 3 - 15) * 32
    assert amplitude[1, 0] == -15 * 32


def test_demapper_hand_worked():
    # y = 32 (level 8, label 1100) and n = 64 give D(m) = 2a - a^2. Best levels per bit:
    # bit 0: a = -1 (-3) against a = 1 (1); bit 1: a = 9 (-63) against 1; bit 2: 1 against
    # a = 5 (-15); bit 3: 1 against a = 3 (-3).
    samples = np.array([[32, 32]])
    extrinsic = model.demap(samples, 64, np.zeros((1, 2, 4), dtype=np.int64))
    assert list(extrinsic[0, 0]) == [-4, -31, 16, 4]
    assert list(extrinsic[0, 1]) == [-4, -31, 16, 4]
    # An a priori of +10 on bit 0 lifts levels 0 to 7, so a = -1 (7) wins the zero side of
    # bits 2 and 3; bit 0 keeps its own extrinsic
    apriori = np.array([[[10, 0, 0, 0], [0, 0, 0, 0]]])
    assert list(model.demap(samples, 64, apriori)[0, 0]) == [-4, -31, 22, 10]


def test_demapper_symmetry():
    rng = np.random.default_rng(2)
    samples = rng.integers(-512, 512, size=(50, 2))
    apriori = rng.integers(-31, 32, size=(50, 2, 4))
    for scale in (0, 17, 84, 255):
        forward = model.demap(samples, scale, apriori)
        mirrored_prior = apriori.copy()
        mirrored_prior[..., 0] *= -1
        mirrored = model.demap(-samples, scale, mirrored_prior)
        assert (mirrored[..., 0] == -forward[..., 0]).all()
        assert (mirrored[..., 1:] == forward[..., 1:]).all()


def test_demapper_noiseless_signs():
    labels = model.LABEL_BITS
    samples = np.stack([model.LEVEL_AMPLITUDE * 32, model.LEVEL_AMPLITUDE[::-1] * 32], axis=-1)
    extrinsic = model.demap(samples, 84, np.zeros((16, 2, 4), dtype=np.int64))
    assert ((extrinsic[:, 0] > 0) == (labels == 0)).all()
    assert ((extrinsic[:, 1] > 0) == (labels[::-1] == 0)).all()


def test_demapper_termination_and_fresh():
    samples = np.zeros((1, 96, 2), dtype=np.int64)
    posterior = np.full((1, 768), -100, dtype=np.int64)
    llr = np.full((1, 768), 5, dtype=np.int64)
    new_llr, new_post = model.demap_position(samples, 84, posterior, llr, True, True)
    assert (new_llr[0, :576] == 31).all() and (new_post[0, :576] == 31).all()
    new_llr, new_post = model.demap_position(samples, 84, posterior, llr, False, True)
    assert (new_post[0, :576] == -105 + 31).all()


# Check update

HAND_P = [20, -5, 40, 3, -3, 127, -60, 7, 12, -31, 25, 9, 8, -2, 15, 33]
HAND_NEW_P = [19, -4, 39, 2, -2, 126, -59, 6, 11, -30, 24, 8, 7, 0, 14, 32]


def hand_row():
    posterior = np.array(HAND_P, dtype=np.int64).reshape(1, 16, 1).repeat(64, axis=2)
    zero = np.zeros((1, 64), dtype=np.int64)
    return posterior, zero


def test_min_sum_hand_worked_row():
    # Magnitudes after sat6: 20 5 31 3 3 31 31 7 12 31 25 9 8 2 15 31, five negative signs.
    # min1 = 2 at slot 13, min2 = 3 (slot 3 then the tie at slot 4), parity 1, so every
    # message is 1 (2 for slot 13) against the sign of its own input.
    posterior, zero = hand_row()
    sign = np.zeros((1, 64, 16), dtype=np.int64)
    updated, min1, min2, idx, new_sign = model.layer_update(posterior, zero, zero, zero, sign,
                                                            np.ones(16, dtype=bool))
    assert (min1 == 2).all() and (min2 == 3).all() and (idx == 13).all()
    assert list(new_sign[0, 0]) == [0, 1, 0, 0, 1, 0, 1, 0, 0, 1, 0, 0, 0, 1, 0, 0]
    assert list(updated[0, :, 0]) == HAND_NEW_P

    # A second update with the stored record takes the old messages out again
    again, min1b, min2b, idxb, signb = model.layer_update(updated, min1, min2, idx, new_sign,
                                                          np.ones(16, dtype=bool))
    assert list(again[0, :, 0]) == [min(p, 127) for p in HAND_NEW_P[:5]] + [126] + HAND_NEW_P[6:]
    assert (min1b == 2).all() and (min2b == 3).all() and (idxb == 13).all()


def test_min_sum_idle_slots():
    posterior, zero = hand_row()
    active = np.array([False] * 8 + [True] * 8)
    sign = np.zeros((1, 64, 16), dtype=np.int64)
    updated, min1, min2, idx, new_sign = model.layer_update(posterior, zero, zero, zero, sign, active)
    # Slots 8 to 15: magnitudes 12 31 25 9 8 2 15 31, signs at 9 and 13, parity 0
    assert (min1 == 2).all() and (min2 == 8).all() and (idx == 13).all()
    assert not new_sign[0, 0, :8].any()
    assert updated[0, 8, 0] == 12 + 1 and updated[0, 13, 0] == -2 - 7


def test_zero_record_message():
    zero = np.zeros((1, 64), dtype=np.int64)
    assert not model.messages(zero, zero, zero, np.zeros((1, 64, 16), dtype=np.int64)).any()


# Stream rules and decoding

def chain_symbols(rng, positions, termination, esn0_db=36.0):
    words = model.encode_chain(rng.integers(0, 2, size=(1, positions, model.INFO_BITS)), termination)[0]
    samples = model.channel(rng, model.modulate(words), model.sigma2_from_esn0(esn0_db))
    flat = samples.reshape(-1, 2)
    return words, [(int(k == 0), int(i), int(q)) for k, (i, q) in enumerate(flat)]


def test_input_rules():
    rng = np.random.default_rng(3)
    junk = [(0, 1, 2)] * 10
    a_words, a = chain_symbols(rng, 3, True)
    b_words, b = chain_symbols(rng, 2, True)
    stream = junk + a + junk + b[:150] + a
    configs = [(255, 1, 3), (255, 1, 7), (255, 0, 3)]
    positions = model.input_positions(stream, configs)
    tags = [p.tag for p in positions]
    assert tags == [(0, 0), (0, 1), (0, 2), (1, 0), (2, 0), (2, 1), (2, 2)]
    assert [p.last for p in positions] == [False, False, True, False, False, False, False]
    assert [p.first for p in positions] == [True, False, False, True, True, False, False]


def test_clean_stream_decodes():
    rng = np.random.default_rng(4)
    words, symbols = chain_symbols(rng, 7, True)
    released, out = model.run_stream(symbols, [(255, 1, 7)])
    assert len(released) == 7 and len(out) == 63
    for position, decisions, parity_ok in released:
        assert (decisions[0] == words[position.tag[1]]).all() and parity_ok[0]
    assert all(last == (k % 9 == 8) for k, (data, last, ok) in enumerate(out))
    assert out[0][0] == int("".join(str(b) for b in words[0, 63::-1]), 2)


def test_open_chain_stays():
    rng = np.random.default_rng(5)
    words, symbols = chain_symbols(rng, 7, False)
    released, out = model.run_stream(symbols, [(255, 0, 7)])
    assert len(released) == 7 - model.WINDOW


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS " + name)
        except Exception:
            failed += 1
            print("FAIL " + name)
            traceback.print_exc()
    print("%d tests, %d failed" % (len(tests), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    sys.exit(main())
