#!/usr/bin/env python3
"""Bit error rates of the model's hard decisions against the frequency offset of both users, for the frozen fit
and the fit of the estimator ECO on the same draws."""

import argparse
import multiprocessing
import os
import sys
import time

# One BLAS thread in each worker, so that --jobs is the whole thread count.
os.environ["OMP_NUM_THREADS"] = "1"
os.environ["OPENBLAS_NUM_THREADS"] = "1"

import numpy as np  # noqa: E402

import kmud_channel as channel  # noqa: E402
import kmud_model as model  # noqa: E402

OFFSETS = (0.0, 1e-4, 2e-4, 5e-4, 1e-3)
ITERATIONS = 3
LENGTH = 1616
SINGLE_USER_DB = -80.0
LIMIT = 0.02

# fits compared: release 1.1's and the estimator ECO's
FITS = (("frozen", False), ("eco", True))

# weaker user's power below user 0, as in the bench cases
POWERS_DB = (-2.0, -3.0, -4.0, -5.0, -6.0, -8.0, -10.0, SINGLE_USER_DB)

# noise of the bench burst with the same modulation on both users
NOISE_DB = {model.QPSK: -15.0, model.PSK8: -20.0, model.QAM16: -25.0}
NAMES = {model.QPSK: "QPSK", model.PSK8: "8PSK", model.QAM16: "16QAM"}


def rows():
    table = []
    for modulation in (model.QPSK, model.PSK8, model.QAM16):
        for power in POWERS_DB:
            table.append((modulation, power))
    return table


def burst_counts(task):
    """Error and bit counts of one burst at every offset, per iteration and user."""
    seed, row, burst_index = task
    modulation, power = rows()[row]
    config = model.Config()
    noise = 10.0 ** (NOISE_DB[modulation] / 10.0)
    counts = {}
    for name, centroid in FITS:
        counts[name] = offset_counts(seed, row, burst_index, modulation, power, config, noise, centroid)
    return row, burst_index, counts


def offset_counts(seed, row, burst_index, modulation, power, config, noise, centroid):
    counts = []
    for offset in OFFSETS:
        # The same draw at every offset, so that only the offset differs between columns.
        rng = np.random.default_rng((seed, row, burst_index))
        phases = rng.uniform(0.0, 2.0 * np.pi, size=2)
        gains = [np.exp(1j * phases[0]), 10.0 ** (power / 20.0) * np.exp(1j * phases[1])]
        links = [channel.Link(gains[0], offset, modulation), channel.Link(gains[1], -offset, modulation)]
        burst, sent = channel.make_burst(rng, burst_index + 1, LENGTH, links, noise, config, ITERATIONS)
        result = model.run_burst(burst, config, centroid=centroid)
        if len(result.packets) != ITERATIONS:
            raise RuntimeError("row %d burst %d: %d of %d iterations" % (row, burst_index, len(result.packets),
                                                                       ITERATIONS))
        figures = channel.hard_errors(result, sent, config)
        fitted = result.fits[0][0]
        gain_ratio = np.hypot(*fitted.gbar) / 2048.0 / abs(gains[0])
        counts.append(([[int(e) for e in errors] for errors, _ in figures],
                       [list(bits) for _, bits in figures],
                       fitted.dphi / 2.0 ** 24, gain_ratio))
    return counts


def rate_text(errors, bits):
    if errors == 0:
        return "0 in %d" % bits
    return "%.2e (%d)" % (errors / bits, errors)


def report(name, table, results, arguments):
    """Sums per row, offset, iteration and user of one fit, and its printed lines."""
    errors = np.zeros((len(table), len(OFFSETS), ITERATIONS, 2), dtype=np.int64)
    bits = np.zeros_like(errors)
    burst_rates = [[[] for _ in OFFSETS] for _ in table]
    dphi = [[[] for _ in OFFSETS] for _ in table]
    gain_ratio = [[[] for _ in OFFSETS] for _ in table]
    for row, _, every in results:
        for column, (burst_errors, burst_bits, fitted_dphi, ratio) in enumerate(every[name]):
            errors[row, column] += np.array(burst_errors)
            bits[row, column] += np.array(burst_bits)
            burst_rates[row][column].append([burst_errors[-1][u] / burst_bits[-1][u] for u in (0, 1)])
            dphi[row][column].append(fitted_dphi)
            gain_ratio[row][column].append(ratio)

    for row, (modulation, power) in enumerate(table):
        for column, offset in enumerate(OFFSETS):
            for iteration in range(ITERATIONS if arguments.counts else 0):
                cells = " ".join("u%d %d/%d" % (u, errors[row, column, iteration, u],
                                                bits[row, column, iteration, u]) for u in (0, 1))
                print("%-6s count %-5s %+4.0f dB  offset %-6g  iteration %d  %s"
                      % (name, NAMES[modulation], power, offset, iteration + 1, cells))

    # user 0 fit in the first iteration, mean offset and gain magnitude against the true gain
    for row, (modulation, power) in enumerate(table):
        cells = "  ".join("%.2e %.3f" % (np.mean(dphi[row][column]), np.mean(gain_ratio[row][column]))
                          for column in range(len(OFFSETS)))
        print("%-6s fit   %-5s %+4.0f dB  %s" % (name, NAMES[modulation], power, cells))

    # Bit errors cluster by burst, so the interval is taken from the spread of the burst rates.
    for row, (modulation, power) in enumerate(table):
        cells = []
        for column in range(len(OFFSETS)):
            rates = burst_rates[row][column]
            spread = 1.96 * np.std(rates, axis=0, ddof=1) / np.sqrt(len(rates))
            pair = ["%s +-%.1e" % (rate_text(errors[row, column, -1, u], bits[row, column, -1, u]), spread[u])
                    for u in (0, 1)]
            if power == SINGLE_USER_DB:
                pair[1] = "-"
            cells.append(" / ".join(pair))
        print("%-6s ber   %-5s %+4.0f dB  %s" % (name, NAMES[modulation], power, "  ".join(cells)))

    # Every offset sees the same draws, so its change from offset 0 is taken burst by burst.
    for row, (modulation, power) in enumerate(table):
        base = np.array(burst_rates[row][0])
        cells = []
        for column in range(1, len(OFFSETS)):
            change = np.array(burst_rates[row][column]) - base
            mean = np.mean(change, axis=0)
            spread = 1.96 * np.std(change, axis=0, ddof=1) / np.sqrt(len(change))
            pair = ["%+.1e +-%.1e" % (mean[u], spread[u]) for u in (0, 1)]
            if power == SINGLE_USER_DB:
                pair[1] = "-"
            cells.append(" / ".join(pair))
        print("%-6s delta %-5s %+4.0f dB  %s" % (name, NAMES[modulation], power, "  ".join(cells)))

    # The criterion: no user's rate after the last iteration rises by more than LIMIT over its rate at offset 0.
    rates = errors[:, :, -1, :] / np.maximum(bits[:, :, -1, :], 1)
    users = np.array([[1, 0 if power == SINGLE_USER_DB else 1] for _, power in table])
    for column in range(1, len(OFFSETS)):
        rise = (rates[:, column, :] - rates[:, 0, :]) * users
        row, user = np.unravel_index(np.argmax(rise), rise.shape)
        modulation, power = table[row]
        print("%-6s rise  offset %-6g  largest %+.4f (%s %+.0f dB user %d)  %s"
              % (name, OFFSETS[column], rise[row, user], NAMES[modulation], power, user,
                 "met" if rise[row, user] <= LIMIT else "missed"))
    return burst_rates


def compare_zero(table, sums):
    """The ECO against the frozen fit at offset 0 on the same draws. The target: no ECO rate lies above the
    frozen rate's 95 % interval. The change burst by burst is printed beside it, and is the stricter test."""
    beyond = 0
    paired = 0
    for row, (modulation, power) in enumerate(table):
        frozen = np.array(sums["frozen"][row][0])
        eco = np.array(sums["eco"][row][0])
        interval = 1.96 * np.std(frozen, axis=0, ddof=1) / np.sqrt(len(frozen))
        change = eco - frozen
        mean = np.mean(change, axis=0)
        spread = 1.96 * np.std(change, axis=0, ddof=1) / np.sqrt(len(change))
        cells = []
        for user in (0, 1) if power != SINGLE_USER_DB else (0,):
            flags = ""
            if np.mean(eco[:, user]) > np.mean(frozen[:, user]) + interval[user]:
                flags += " beyond"
                beyond += 1
            if mean[user] - spread[user] > 0:
                flags += " paired-worse"
                paired += 1
            cells.append("u%d %.2e -> %.2e (+-%.1e)  change %+.1e +-%.1e%s"
                         % (user, np.mean(frozen[:, user]), np.mean(eco[:, user]), interval[user], mean[user],
                            spread[user], flags))
        print("zero  %-5s %+4.0f dB  %s" % (NAMES[modulation], power, "  ".join(cells)))
    print("zero  cells above the frozen interval: %d; cells worse burst by burst: %d" % (beyond, paired))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bursts", type=int, default=30, help="bursts per modulation, power and offset")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=29)
    parser.add_argument("--counts", action="store_true", help="also print errors and bits of every iteration")
    arguments = parser.parse_args()
    if arguments.bursts < 2:
        parser.error("at least 2 bursts are needed for the spread between bursts")

    start = time.time()
    table = rows()
    tasks = [(arguments.seed, row, index) for row in range(len(table)) for index in range(arguments.bursts)]
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(burst_counts, tasks, chunksize=4)

    print("offset_range: %d bursts of %d symbols, %d iterations, seed %d, %d jobs"
          % (arguments.bursts, LENGTH, ITERATIONS, arguments.seed, arguments.jobs))
    print("offsets (turns a symbol, user 0 positive, user 1 negative): %s"
          % " ".join("%g" % offset for offset in OFFSETS))
    sums = {}
    for name, _ in FITS:
        sums[name] = report(name, table, results, arguments)
    compare_zero(table, sums)
    print("offset_range: %.0f s" % (time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
