#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

from axc_model import PAIRS, TileModel, pack_sample

SHIFT = 6
ADAPT = 1
GENERATOR = "model/gen_cases.py"
DEFAULT_OUT = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def gaussish(rng, spread, terms=4):
    return sum(rng.randint(-spread, spread) for _ in range(terms))


def clamp_sample(x):
    return min(max(x, -2048), 2047)


def pam16(rng):
    return 2 * rng.randint(-8, 7) + 1


class CrosstalkSource:
    """Noise in units of 2^-12: a common AR(1) term and a coupled vector AR(1)."""

    def __init__(self, rng, common_spread, own_spread, white_spread):
        self.rng = rng
        self.common_spread = common_spread
        self.own_spread = own_spread
        self.white_spread = white_spread
        self.common = 0
        self.own = [0] * PAIRS

    def next(self):
        rng = self.rng
        self.common = ((15 * self.common + 8) >> 4) + gaussish(rng, self.common_spread)
        previous = self.own
        self.own = [((13 * previous[q] + 2 * previous[(q + 1) % PAIRS] + 8) >> 4)
                    + gaussish(rng, self.own_spread)
                    for q in range(PAIRS)]
        return [self.common + self.own[q] + gaussish(rng, self.white_spread, 2)
                for q in range(PAIRS)]


def line_sample(rng, noise, wraps=True):
    xs = []
    for q in range(PAIRS):
        value = pam16(rng)
        if wraps:
            value += 32 * rng.choice((-1, 0, 1))
        xs.append(clamp_sample(32 * value + ((noise[q] + 64) >> 7)))
    return xs


# cases
def line_case(rng, lags, count):
    source = CrosstalkSource(rng, common_spread=300, own_spread=200, white_spread=40)
    samples = [pack_sample(line_sample(rng, source.next())) for _ in range(count)]
    return samples, ""


def extremes_case(rng, lags, count):
    # steer the residual sign of every pair so that the accumulators run into
    # sat16, with the steered samples within 64 codes of full scale
    phases = [(1, 1, -1, -1), (-1, 1, 1, -1), None, (1, -1, -1, 1)]
    model = TileModel(lags)
    samples = []
    for k in range(count):
        phase = phases[k * len(phases) // count]
        sums = model.predict()
        xs = []
        for q in range(PAIRS):
            if phase is None or rng.random() < 0.08:
                xs.append(rng.choice((-2048, -2047, 2046, 2047, rng.randint(-2048, 2047))))
                continue
            if phase[q] > 0:
                residual = rng.randint(12, 31)
            else:
                residual = rng.randint(-32, -13)
            base = rng.choice((-2048, 1984))
            xs.append(base + (residual + 32 + (sums[q] >> 6) - base) % 64)
        sample = pack_sample(xs)
        model.step(sample, SHIFT, ADAPT)
        samples.append(sample)
    return samples, ""


def truncation_case(rng, lags, count, directed=400):
    # pair 0 carries a noise of +-1 (2^-4) on isolated symbols and every other
    # noise is 0, so c_00l settles at 1 and p_0 is a single product. Two
    # symbols after an event the sample x_0 = 1.0 meets p_0 = +-2^-11.
    spacing = lags + 2
    events = {}
    for number, k in enumerate(range(spacing, directed, spacing)):
        events[k] = 1 if number < 12 or number % 2 == 0 else -1

    source = CrosstalkSource(rng, common_spread=150, own_spread=100, white_spread=60)
    model = TileModel(lags)
    samples = []
    hits = []
    negative_hits = []
    for k in range(count):
        if k < directed:
            xs = [64 * rng.randint(-8, 7) + 32 for _ in range(PAIRS)]
            if k in events:
                xs[0] += 2 * events[k]
            elif k - 2 in events:
                xs[0] = 32
        else:
            xs = line_sample(rng, source.next(), wraps=rng.random() < 0.5)

        products = model.products()
        nonzero = [(j, m) for j in range(PAIRS) for m in range(lags) if products[0][j][m]]
        single = (nonzero == [(0, 0)] and model.coefficient(0, 0, 0) == 1
                  and abs(model.noise_history[1][0]) == 1)
        sample = pack_sample(xs)
        result = model.step(sample, SHIFT, ADAPT)
        if xs[0] == 32 and single:
            positive = products[0][0][0] > 0
            expected = 32 if positive else 33
            if result.W[0] != expected:
                raise SystemExit(f"truncation: symbol {k} pair 0 soft {result.W[0]}, "
                                 f"expected {expected}")
            (hits if positive else negative_hits).append(k)
        samples.append(sample)

    if not hits:
        raise SystemExit("truncation: no symbol with x = 1.0 and p = 2^-11")
    print(f"  x = 1.0, p = 2^-11 on pair 0 at {len(hits)} symbols, first {hits[0]}")
    print(f"  x = 1.0, p = -2^-11 on pair 0 at {len(negative_hits)} symbols")
    return samples, f"; x=1.0 with p=2^-11 at symbol {hits[0]} pair 0 (symbols from 0)"


CASES = [
    ("model_line", line_case, 1, 2500),
    ("model_extremes", extremes_case, 2, 2800),
    ("model_truncation", truncation_case, 3, 2500),
]


# statistics
def run_model(samples, lags):
    model = TileModel(lags)
    results = []
    powers = []
    for sample in samples:
        results.append(model.step(sample, SHIFT, ADAPT))
        if results[-1].window_closed:
            powers.append([model.read_register(q) for q in range(PAIRS)])
    return model, results, powers


def statistics(model, results, powers):
    stats = {
        "symbols": len(results),
        "nonzero_P": 0,
        "fractional_p": 0,
        "negative_fractional_p": 0,
        "wraps": 0,
        "noise_sat_high": 0,
        "noise_sat_low": 0,
        "acc_sat_high": 0,
        "acc_sat_low": 0,
        "full_scale_samples": 0,
    }
    for result in results:
        for q in range(PAIRS):
            stats["nonzero_P"] += result.P[q] != 0
            stats["fractional_p"] += result.p_sum[q] % 64 != 0
            stats["negative_fractional_p"] += result.p_sum[q] < 0 and result.p_sum[q] % 64 != 0
            stats["wraps"] += result.Y[q] != result.W[q]
            stats["noise_sat_high"] += result.noise_sat[q] > 0
            stats["noise_sat_low"] += result.noise_sat[q] < 0
            stats["full_scale_samples"] += result.x[q] in (-2048, 2047)
        stats["acc_sat_high"] += result.acc_sat_high
        stats["acc_sat_low"] += result.acc_sat_low
    flat = [a for pair in model.acc for row in pair for a in row]
    stats["acc_final_range"] = (min(flat), max(flat))
    stats["err_power_windows"] = powers
    return stats


def window_means(results, width=10):
    size = 1 << width
    return [[sum(r.E[q] ** 2 for r in results[start:start + size]) >> width
             for q in range(PAIRS)]
            for start in range(0, len(results) - size + 1, size)]


def check(name, stats):
    failures = []
    if name == "model_line":
        if not stats["nonzero_P"] or not stats["wraps"]:
            failures.append("no prediction or no wrap")
        windows = stats["err_power_windows"]
        if len(windows) < 2 or sum(windows[-1]) >= sum(windows[0]):
            failures.append("error power did not fall from the first window to the last")
    if name == "model_extremes":
        for key in ("noise_sat_high", "noise_sat_low", "acc_sat_high", "acc_sat_low",
                    "full_scale_samples"):
            if not stats[key]:
                failures.append(f"{key} is 0")
    if name == "model_truncation":
        if stats["fractional_p"] < 1000 or not stats["negative_fractional_p"]:
            failures.append("too few predictions with bits below 2^-5")
    return failures


def write_vectors(path, comment, results):
    lines = [comment]
    for result in results:
        lines.append(f"{result.sample48:012x}{result.dec_level:04x}{result.dec_soft:010x}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="write Viking-AXC tile test vectors")
    parser.add_argument("--pred-lags", type=int, default=2, choices=range(2, 6))
    parser.add_argument("--out-dir", type=pathlib.Path, default=DEFAULT_OUT)
    args = parser.parse_args()
    args.out_dir.mkdir(parents=True, exist_ok=True)

    failed = False
    for name, build, seed, count in CASES:
        print(f"{name}: seed {seed}, {count} symbols, PRED_LAGS {args.pred_lags}")
        samples, note = build(random.Random(seed), args.pred_lags, count)

        # replay from reset on a fresh model
        model, results, powers = run_model(samples, args.pred_lags)
        stats = statistics(model, results, powers)
        assert powers == window_means(results)
        for key, value in stats.items():
            print(f"  {key}: {value}")

        comment = (f"// {GENERATOR} {name}, seed {seed}: from reset, s=6 adapt=1 on every symbol, "
                   f"PRED_LAGS={args.pred_lags}{note}")
        write_vectors(args.out_dir / f"{name}.vec", comment, results)

        failures = check(name, stats)
        for failure in failures:
            print(f"  FAIL {failure}")
        failed |= bool(failures)

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
