#!/usr/bin/env python3
"""Two-user channel for Kangri-MUD stimuli, and bit error rates of the model's hard decisions."""

import argparse
import sys

import numpy as np

import kmud_model as model

PSK8_COS = np.cos(np.pi / 8)
PSK8_SIN = np.sin(np.pi / 8)


def modulate(bits, modulation):
    """Unit-power symbols from rows of bits, in the bit order of the demapper and regenerator."""
    modulation = model.modulation_of(modulation)
    sign = 1.0 - 2.0 * bits
    if modulation == model.QPSK:
        return (sign[:, 0] + 1j * sign[:, 1]) / np.sqrt(2.0)
    if modulation == model.PSK8:
        inner = bits[:, 2] == 1
        i_magnitude = np.where(inner, PSK8_SIN, PSK8_COS)
        q_magnitude = np.where(inner, PSK8_COS, PSK8_SIN)
        return sign[:, 0] * i_magnitude + 1j * sign[:, 1] * q_magnitude
    i_level = sign[:, 0] * np.where(bits[:, 1] == 1, 3.0, 1.0)
    q_level = sign[:, 2] * np.where(bits[:, 3] == 1, 3.0, 1.0)
    return (i_level + 1j * q_level) / np.sqrt(10.0)


def quantize(values):
    scaled = np.round(np.asarray(values) * 2048.0)
    i_part = np.clip(scaled.real, -32768, 32767).astype(np.int64)
    q_part = np.clip(scaled.imag, -32768, 32767).astype(np.int64)
    return [(int(a), int(b)) for a, b in zip(i_part, q_part)]


class Link:
    """One user's channel: complex gain, frequency offset in turns a symbol, and modulation."""

    def __init__(self, gain, offset=0.0, modulation=model.QPSK):
        self.gain = complex(gain)
        self.offset = offset
        self.modulation = modulation


def make_burst(rng, tag, length, links, noise, config, iterations, seeds=None, noise_field=None, extra=0):
    """Burst of the given length and the data bits sent by each user.

    noise is the complex noise variance (1.0 = unit signal power). The header's N0 is that variance unless
    noise_field gives another value. extra adds samples beyond the length (a truncated burst).
    """
    total = length + extra
    if seeds is None:
        seeds = tuple(int(s) for s in rng.integers(0, 1 << 15, size=2))
    positions = np.arange(total)
    pilot_mask = np.array([config.is_pilot(n) for n in range(total)], dtype=bool)
    received = np.zeros(total, dtype=complex)
    sent = []
    for u, link in enumerate(links):
        modulation = model.modulation_of(link.modulation)
        width = model.BITS_PER_SYMBOL[modulation]
        bits = rng.integers(0, 2, size=(total, width))
        symbols = modulate(bits, modulation)
        pilots = model.pilot_sequence(seeds[u], total)
        pilot_values = np.array([complex(p[0], p[1]) for p in pilots]) / 1024.0
        symbols = np.where(pilot_mask, pilot_values, symbols)
        rotation = np.exp(2j * np.pi * link.offset * positions)
        received += link.gain * rotation * symbols
        sent.append(bits[:length][~pilot_mask[:length]])
    scale = np.sqrt(noise / 2.0)
    received += scale * (rng.standard_normal(total) + 1j * rng.standard_normal(total))
    if noise_field is None:
        noise_field = min(int(round(noise * 2048)), 0xFFFF)
    burst = model.Burst(tag, tuple(link.modulation for link in links), iterations, noise_field, seeds,
                        quantize(received))
    return burst, sent


def hard_errors(result, sent, config):
    """Bit errors and bits of each iteration, per user. A zero LLR counts as bit 0."""
    length = result.burst.length
    data_positions = [n for n in range(length) if not config.is_pilot(n)]
    figures = []
    for packet in result.packets:
        errors = [0, 0]
        bits = [0, 0]
        for u in (0, 1):
            width = model.BITS_PER_SYMBOL[model.modulation_of(result.burst.modulations[u])]
            for index, n in enumerate(data_positions):
                for b in range(width):
                    decided = 1 if packet.llrs[n][u][b] < 0 else 0
                    errors[u] += decided != sent[u][index][b]
                bits[u] += width
        figures.append((errors, bits))
    return figures


def error_rates(rng, bursts, length, links, noise, config, iterations):
    totals = None
    for index in range(bursts):
        burst, sent = make_burst(rng, index + 1, length, links, noise, config, iterations)
        result = model.run_burst(burst, config)
        figures = hard_errors(result, sent, config)
        if totals is None:
            totals = [[[0, 0], [0, 0]] for _ in figures]
        for iteration, (errors, bits) in enumerate(figures):
            for u in (0, 1):
                totals[iteration][0][u] += errors[u]
                totals[iteration][1][u] += bits[u]
    return [[errors[u] / bits[u] for u in (0, 1)] for errors, bits in totals]


def random_links(rng, modulations, powers_db, max_offset):
    links = []
    for modulation, power in zip(modulations, powers_db):
        amplitude = 10.0 ** (power / 20.0)
        phase = rng.uniform(0, 2 * np.pi)
        links.append(Link(amplitude * np.exp(1j * phase), rng.uniform(-max_offset, max_offset), modulation))
    return links


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bursts", type=int, default=10)
    parser.add_argument("--length", type=int, default=1616)
    parser.add_argument("--iterations", type=int, default=6)
    parser.add_argument("--modulations", default="0,0", help="user 0 and user 1, 0 QPSK, 1 8PSK, 2 16QAM")
    parser.add_argument("--powers", default="0,0", help="user powers in dB")
    parser.add_argument("--noise-db", type=float, nargs="+", default=[-10.0], help="noise variance in dB")
    parser.add_argument("--offset", type=float, default=1e-4, help="largest frequency offset, turns a symbol")
    parser.add_argument("--pilot", default=hex(model.DEFAULT_PILOT))
    parser.add_argument("--min-energy", default=hex(model.DEFAULT_MIN_ENERGY))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    config = model.Config(int(arguments.pilot, 0), int(arguments.min_energy, 0))
    modulations = [int(m) for m in arguments.modulations.split(",")]
    powers = [float(p) for p in arguments.powers.split(",")]
    for noise_db in arguments.noise_db:
        rng = np.random.default_rng(arguments.seed)
        noise = 10.0 ** (noise_db / 10.0)
        rates = []
        for index in range(arguments.bursts):
            links = random_links(rng, modulations, powers, arguments.offset)
            rates.append(error_rates(rng, 1, arguments.length, links, noise, config, arguments.iterations))
        mean = np.mean(np.array(rates), axis=0)
        cells = " ".join("%d:%.4f/%.4f" % (i, r[0], r[1]) for i, r in enumerate(mean))
        print("noise %+.1f dB  %s" % (noise_db, cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
