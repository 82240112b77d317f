#!/usr/bin/env python3
"""Bit and position error rates of the reference model, written as the run record runs/model_error_rate.rst."""

import argparse
import io
import multiprocessing
import os
import sys
import time
from contextlib import redirect_stdout

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import gen_tables
import pinnacle_model as model

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RECORD_PATH = os.path.join(REPO, "runs", "model_error_rate.rst")
CHAIN_LENGTH = 32
STREAMS = 32
CHAINS_PER_STREAM = 2
SEED = 2718


def run_job(job):
    """One batch of streams, each with back-to-back terminated chains; returns error counts."""
    esn0_db, index = job
    rng = np.random.default_rng([SEED, int(round(esn0_db * 100)), index])
    sigma2 = model.sigma2_from_esn0(esn0_db)
    scale = model.noise_scale(sigma2)
    shape = (STREAMS, CHAINS_PER_STREAM, CHAIN_LENGTH, model.INFO_BITS)
    codewords = model.encode_chain(rng.integers(0, 2, size=shape), True)
    samples = model.channel(rng, model.modulate(codewords), sigma2)

    positions = []
    for chain in range(CHAINS_PER_STREAM):
        for t in range(CHAIN_LENGTH):
            positions.append(model.Position(samples[:, chain, t], scale, t == 0, t == CHAIN_LENGTH - 1, (chain, t)))
    released = model.Window(STREAMS).run(positions)

    bit_errors = position_errors = payload_positions = parity_failures = raw_errors = undetected = 0
    for position, decisions, parity_ok in released:
        chain, t = position.tag
        if t == CHAIN_LENGTH - 1:
            continue
        sent = codewords[:, chain, t]
        wrong = (decisions[:, :model.INFO_BITS] != sent[:, :model.INFO_BITS]).sum(axis=1)
        bit_errors += int(wrong.sum())
        position_errors += int((wrong > 0).sum())
        payload_positions += STREAMS
        parity_failures += int((~parity_ok).sum())
        undetected += int(((wrong > 0) & parity_ok).sum())
        raw_errors += int((model.slicer_bits(samples[:, chain, t]) != sent).sum())
    return esn0_db, scale, payload_positions, bit_errors, position_errors, parity_failures, raw_errors, undetected


def table_check_lines(bad_order=None):
    tables = gen_tables.build(bad_order)
    buffer = io.StringIO()
    with redirect_stdout(buffer):
        failures = gen_tables.run_checks(tables["base"], tables["shift"], tables["read"], tables["write"],
                                         tables["write_slot"], tables["q_entry"], print)
    return buffer.getvalue().splitlines(), len(failures)


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        for cell in row[1:]:
            lines.append("     - " + str(cell))
    return lines


def write_record(path, command, snrs, chains, workers, results, elapsed):
    good_lines, good_failures = table_check_lines()
    bad_lines, bad_failures = table_check_lines("layer2-reversed")
    rows = []
    for esn0_db in snrs:
        scale, positions, bits, frames, parity, raw, undetected = results[esn0_db]
        ber = bits / (positions * model.INFO_BITS)
        rows.append(["%.2f" % esn0_db, scale, positions, "%.2e" % (raw / (positions * model.CODED_BITS)),
                     bits, "%.2e" % ber, frames, "%.2e" % (frames / positions), parity, undetected])

    text = [
        "Reference model error rate",
        "==========================",
        "",
        "We ran the bit-exact reference model over a Gaussian channel to place the waterfall of the",
        "decoder as specified: 6-bit LLRs and messages, 8-bit posteriors, a window of five positions",
        "and two passes a step, so every position sees ten demap and decode rounds before release.",
        "Each stream carries back-to-back terminated chains of %d positions, so chain boundaries"
        % CHAIN_LENGTH,
        "pass through the window as in operation. Es/N0 is the symbol energy of the 256-QAM",
        "constellation over N0, with sigma^2 per dimension and the noise scale taken as",
        "2 x 32768 / sigma^2. Rates count the %d information bits of every payload position; the"
        % model.INFO_BITS,
        "known-zero last position of each chain is left out. The raw BER is that of a hard slicer",
        "on the channel samples over all 768 coded bits, before any decoding.",
        "",
        "Command::",
        "",
        "   " + command,
        "",
        "%d chains per Es/N0 (%d streams of %d chains in each batch), %d worker processes, %.0f s."
        % (chains, STREAMS, CHAINS_PER_STREAM, workers, elapsed),
        "",
        "Results",
        "-------",
        "",
    ]
    text += rst_table(["Es/N0 (dB)", "noise scale", "positions", "raw BER", "bit errors", "BER",
                       "position errors", "FER", "parity failures", "undetected"], rows)
    text += [
        "",
        "Position errors come in bursts, because a wrongly released position feeds its hard",
        "decisions into the next row block of its chain. A rate shown as 0 means no error in the",
        "positions counted, not a measured rate. A parity failure can also come from the previous",
        "position's errors, through the B1 terms. Undetected counts positions with errors whose",
        "dec_parity_ok was 1. The check covers only the position's own row block, and within B0",
        "every bit lies on two checks, so an error pattern that forms a closed cycle through those",
        "checks (three bits at the least) passes it.",
        "",
        "Table checks",
        "------------",
        "",
        "The code construction and schedule tables were checked in the same run (%d violations)::"
        % good_failures,
        "",
    ]
    text += ["   " + line for line in good_lines]
    text += [
        "",
        "To see the hazard check fail, the same checks ran with layer 2 reading its first eight",
        "blocks in reverse order, as ``python3 model/gen_tables.py --bad-order layer2-reversed``",
        "does (it then exits with status 1 and writes no package). That gave %d violations::"
        % bad_failures,
        "",
    ]
    text += ["   " + line for line in bad_lines]
    text += [
        "",
        "Not run",
        "-------",
        "",
        "No Es/N0 beyond those in the table was run, so no error floor was searched for below the",
        "rates listed. The effect of a chain length other than %d, of termination off, and of the"
        % CHAIN_LENGTH,
        "flush between chains was not measured. The RTL was not part of this run.",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--snr", type=float, nargs="+", default=[21.0, 21.25, 21.5], help="Es/N0 values, dB")
    parser.add_argument("--chains", type=int, default=2048, help="chains per Es/N0")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--output", default=RECORD_PATH)
    args = parser.parse_args()

    per_job = STREAMS * CHAINS_PER_STREAM
    jobs = [(snr, index) for snr in args.snr for index in range((args.chains + per_job - 1) // per_job)]
    chains = len(jobs) // len(args.snr) * per_job
    start = time.time()
    results = {snr: [0, 0, 0, 0, 0, 0, 0] for snr in args.snr}
    with multiprocessing.Pool(args.workers) as pool:
        for esn0_db, scale, *counts in pool.imap_unordered(run_job, jobs):
            total = results[esn0_db]
            total[0] = scale
            for k, value in enumerate(counts, start=1):
                total[k] += value
    elapsed = time.time() - start

    for snr in args.snr:
        scale, positions, bits, frames, parity, raw, undetected = results[snr]
        print("Es/N0 %.2f dB, n %d: %d positions, BER %.2e, FER %.2e, parity failures %d, undetected %d"
              % (snr, scale, positions, bits / (positions * model.INFO_BITS), frames / positions, parity,
                 undetected))
    command = "python3 model/error_rate.py " + " ".join(sys.argv[1:])
    write_record(args.output, command.strip(), args.snr, chains, args.workers, results, elapsed)
    print("wrote %s in %.0f s" % (os.path.relpath(args.output, REPO), elapsed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
