#!/usr/bin/env python3
# ============================================================================
# r5_criterion.py : statistics of the R5 case from its bit-exact model
# ============================================================================

import argparse
import itertools
import json
import math
import os
import subprocess
import sys

import numpy as np

GROUPS_1E5 = 25000
GROUPS_1E6 = 250000
WARMUP = 9

# Share of false failures per run given to each part of the criterion, over
# the three taps. Their sum stays below 10^-3 with room for the uncertainty of
# the model's estimates.
MEAN_SHARE = 2.5e-4
PEAK_SHARE = 5.0e-4
MEAN_STEP = 0.05
PEAK_STEP = 0.5

# name, model options, runs, groups per run, warm-up groups, seed base
STUDIES = [
    ("stationary", ["--trace", "2500"], 48, 25000000, 250000, 1000),
    ("hits_1e5", [], 60000, GROUPS_1E5, WARMUP, 2000),
    ("hits_1e6", [], 30000, GROUPS_1E6, WARMUP, 3000),
    ("fault_1e5", ["--floor"], 1200, GROUPS_1E5, WARMUP, 4000),
    ("fault_1e6", ["--floor"], 300, GROUPS_1E6, WARMUP, 5000),
    ("latency_1", ["--latency", "1"], 24, 5000000, 250000, 6000),
    ("target_0", ["--target", "0", "0", "0"], 24, 5000000, 250000, 7000),
    ("sample_bits_8", ["--sample-bits", "8"], 24, 5000000, 250000, 8000),
    ("sample_bits_10", ["--sample-bits", "10"], 24, 5000000, 250000, 9000),
]


def cpu_list(text):
    cpus = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        cpus += list(range(int(low), int(high or low) + 1))
    return cpus


def build_model(folder):
    source = os.path.join(os.path.dirname(os.path.abspath(__file__)), "r5_model.c")
    binary = os.path.join(folder, "r5_model")
    subprocess.run(["gcc", "-O2", "-std=gnu11", "-Wall", "-Wextra", "-Werror", "-o", binary, source], check=True)
    return binary


# Each study is cut into one chunk per CPU. A chunk whose output holds all its
# runs under the same command is kept, so that the analysis can be repeated.
def run_studies(binary, folder, cpus, scale):
    jobs = []
    for name, options, runs, groups, warmup, seed in STUDIES:
        runs = max(len(cpus), int(runs * scale))
        for chunk in range(len(cpus)):
            count = runs // len(cpus) + (1 if chunk < runs % len(cpus) else 0)
            command = [binary, "--runs", str(count), "--groups", str(groups), "--warmup", str(warmup),
                       "--seed", str(seed + chunk)] + options
            output = os.path.join(folder, f"{name}_{chunk}.txt")
            stamp = " ".join(command[1:])
            if os.path.exists(output + ".cmd") and open(output + ".cmd").read() == stamp:
                if sum(1 for line in open(output) if line.startswith("run ")) == count:
                    continue
            jobs.append((command, output, stamp))

    running = {}
    free = list(cpus)
    while jobs or running:
        while jobs and free:
            command, output, stamp = jobs.pop(0)
            cpu = free.pop(0)
            with open(output, "w") as stream:
                process = subprocess.Popen(["taskset", "-c", str(cpu)] + command, stdout=stream)
            running[process.pid] = (process, cpu, output, stamp)
        pid, status = os.wait()
        if pid not in running:
            continue
        process, cpu, output, stamp = running.pop(pid)
        if status != 0:
            sys.exit(f"r5_criterion: {' '.join(process.args)} failed")
        with open(output + ".cmd", "w") as stream:
            stream.write(stamp)
        free.append(cpu)


def load(folder, name, cpus):
    rows = []
    traces = []
    for chunk in range(len(cpus)):
        trace = []
        for line in open(os.path.join(folder, f"{name}_{chunk}.txt")):
            fields = line.split()
            if fields[0] == "run":
                rows.append([float(value) for value in fields[2:]])
                if trace:
                    traces.append(np.array(trace))
                trace = []
            elif fields[0] == "trace":
                trace.append([float(value) for value in fields[2:]])
    data = np.array(rows)
    return {
        "mean": data[:, [0, 3, 6]],
        "low": data[:, [1, 4, 7]],
        "high": data[:, [2, 5, 8]],
        "stored": data[:, [9, 10, 11]] / 1024.0,
        "bias": data[:, 12],
        "traces": traces,
    }


def upper_limit(count, runs):
    # one-sided 95% Poisson limit, adequate for small counts
    limits = [3.00, 4.74, 6.30, 7.75, 9.15, 10.51, 11.84, 13.15, 14.43, 15.71, 16.96]
    mean = limits[count] if count < len(limits) else count + 1.645 * math.sqrt(count) + 1.0
    return mean / runs


# Per tap and side, the probability that the run's extreme bus value reaches
# level k, from a Gumbel line fitted to the observed levels. The bus value
# reaches k when the stored tap reaches k - 1/2 LSB.
def gumbel_fit(extreme, center):
    points = []
    for k in range(int(extreme.min()), int(extreme.max()) + 1):
        share = float(np.mean(extreme >= k))
        if 20 <= share * len(extreme) and share <= 0.5:
            points.append((k - 0.5 - center, math.log(-math.log(1.0 - share))))
    if len(points) < 2:
        return None
    levels, values = np.array(points).T
    slope, offset = np.polyfit(levels, values, 1)
    return (slope, offset) if slope < 0 else None


def gumbel_share(fit, level):
    slope, offset = fit
    return 1.0 - math.exp(-math.exp(offset + slope * level))


def peak_offsets(data, fixed):
    return np.maximum(data["high"] - fixed, fixed - data["low"])


def peak_failures(data, fixed, bound):
    return peak_offsets(data, fixed) > bound + 1e-9


# The criterion takes the fixed point and the expected run means rounded to
# 0.01 LSB, as the testbench takes them.
def derive(data, fixed, hits):
    expected = np.round(data["mean"].mean(axis=0), 2)
    spread = data["mean"].std(axis=0, ddof=1)
    runs = len(data["mean"])

    # Mean offset: the run means have slightly heavier tails than a normal
    # law, so an exponential line is fitted to the tail of each tap beyond two
    # spreads. It overstates a lighter tail.
    offsets = np.abs(data["mean"] - expected)
    mean_fits = []
    for tap in range(3):
        points = []
        for level in np.arange(2.0, 10.0, 0.25) * spread[tap]:
            count = int((offsets[:, tap] > level).sum())
            if count >= 20:
                points.append((level, math.log(count / runs)))
        if len(points) < 2:
            sys.exit(f"r5_criterion: too few runs for the tail of the mean at {hits} hits")
        slope, offset = np.polyfit(*np.array(points).T, 1)
        mean_fits.append((slope, offset))

    def mean_predicted(bound):
        return sum(min(1.0, math.exp(offset + slope * bound)) for slope, offset in mean_fits)

    mean_bound = MEAN_STEP
    while mean_predicted(mean_bound) > MEAN_SHARE:
        mean_bound += MEAN_STEP

    # peak offset from the fixed point: Gumbel tails of both sides of each tap
    fits = []
    for tap in range(3):
        fits.append((gumbel_fit(data["high"][:, tap], fixed[tap]),
                     gumbel_fit(-data["low"][:, tap], -fixed[tap])))

    def predicted(bound):
        total = 0.0
        for tap in range(3):
            upper = math.floor(fixed[tap] + bound) + 1
            lower = math.ceil(fixed[tap] - bound) - 1
            for fit, level in ((fits[tap][0], upper - 0.5 - fixed[tap]),
                               (fits[tap][1], -lower - 0.5 + fixed[tap])):
                if fit is None:
                    return 1.0
                total += gumbel_share(fit, level)
        return total

    peak_bound = PEAK_STEP
    while predicted(peak_bound) > PEAK_SHARE:
        peak_bound += PEAK_STEP
        if peak_bound > 50:
            sys.exit(f"r5_criterion: no peak bound at {hits} hits, too few runs for the tail fit")

    mean_fail = np.abs(data["mean"] - expected) > mean_bound + 1e-9
    peak_fail = peak_failures(data, fixed, peak_bound)
    either = mean_fail.any(axis=1) | peak_fail.any(axis=1)
    return {
        "hits": hits,
        "runs": runs,
        "expected_mean": expected.tolist(),
        "mean_spread": spread.tolist(),
        "mean_bound": mean_bound,
        "mean_predicted": mean_predicted(mean_bound),
        "mean_normal": sum(math.erfc(mean_bound / (value * math.sqrt(2.0))) for value in spread),
        "mean_kurtosis": (((data["mean"] - data["mean"].mean(axis=0)) / spread) ** 4).mean(axis=0).tolist(),
        "mean_observed": int(mean_fail.any(axis=1).sum()),
        "peak_bound": peak_bound,
        "peak_predicted": predicted(peak_bound),
        "peak_observed": int(peak_fail.any(axis=1).sum()),
        "peak_at_bound_less_step": int(peak_failures(data, fixed, peak_bound - PEAK_STEP).any(axis=1).sum()),
        "peak_predicted_less_step": predicted(peak_bound - PEAK_STEP),
        "either_observed": int(either.sum()),
        "either_limit": upper_limit(int(either.sum()), runs),
        "peak_quantiles": np.quantile(peak_offsets(data, fixed).max(axis=1), [0.5, 0.9, 0.99, 0.999]).tolist(),
        "allowed": [[math.ceil(fixed[tap] - peak_bound), math.floor(fixed[tap] + peak_bound)] for tap in range(3)],
        "previous_exceeded": float((np.maximum(data["high"], -data["low"]) > 3).any(axis=1).mean()),
    }


# Exact statistics of the case's errors: e = 8 n + c, with n the rounded noise
# and c the rounded target term of the three previous symbols
def error_statistics(target=(2800, -1390, 810)):
    uniform = np.ones(129) / 129.0
    noise = uniform
    for _ in range(3):
        noise = np.convolve(noise, uniform)
    values = np.arange(-256, 257)
    rounded = np.floor((values + 16) / 32.0)
    noise_mean = float((noise * rounded).sum())
    noise_variance = float((noise * rounded ** 2).sum()) - noise_mean ** 2

    def term(a1, a2, a3):
        return math.floor((512 - (target[0] * a1 + target[1] * a2 + target[2] * a3)) / 1024.0)

    symbols = list(itertools.product([-1, 1], repeat=7))
    covariance = []
    for lag in range(4):
        covariance.append(sum(term(*a[1:4]) * term(*a[1 + lag:4 + lag]) for a in symbols) / len(symbols))
    variance = 64.0 * noise_variance + covariance[0]
    matrix = np.array([[variance, covariance[1], covariance[2]],
                       [covariance[1], variance, covariance[1]],
                       [covariance[2], covariance[1], variance]])
    predictor = np.linalg.solve(matrix, np.array(covariance[1:4])) * 256.0

    # mean of the floored step less the rounded one, for either sign of w
    floor_bias = 0.0
    terms = [term(*a) for a in itertools.product([-1, 1], repeat=3)]
    for level, share in zip(rounded, noise):
        for value in terms:
            magnitude = abs(int(8 * level + value)) * 1024
            for sign in (1, -1):
                floor_bias += share / len(terms) / 2.0 * ((sign * magnitude >> 12) - sign * ((magnitude + 2048) >> 12))
    return {
        "floor_bias": floor_bias,
        "noise_variance": noise_variance,
        "terms": sorted({term(*a) for a in itertools.product([-1, 1], repeat=3)}),
        "error_spread": math.sqrt(variance),
        "correlation": [value / variance for value in covariance[1:4]],
        "next_to_threshold": float(noise[rounded == 0].sum()) / 8.0,
        "least_squares": predictor.tolist(),
    }


def stationary_figures(data):
    values = np.concatenate([trace[:, :3] for trace in data["traces"]]) / 1024.0
    spread = values.std(axis=0)
    lags = [1, 3, 10, 30]
    correlations = []
    for lag in lags:
        per_tap = []
        for tap in range(3):
            products = []
            for trace in data["traces"]:
                series = trace[:, tap] / 1024.0
                series = series - series.mean()
                products.append(np.mean(series[:-lag] * series[lag:]) / np.var(series))
            per_tap.append(float(np.mean(products)))
        correlations.append(per_tap)
    correlations = np.array(correlations)
    # correlation time from the lags whose correlation lies between 0.2 and 0.9
    hits_per_sample = 4 * 2500
    times = []
    for tap in range(3):
        estimates = [-lag * hits_per_sample / math.log(correlations[index, tap])
                     for index, lag in enumerate(lags) if 0.2 < correlations[index, tap] < 0.95]
        times.append(float(np.mean(estimates)) if estimates else float("nan"))
    return {
        "spread": spread.tolist(),
        "lags_hits": [lag * hits_per_sample for lag in lags],
        "correlation": correlations.tolist(),
        "time_hits": times,
        "bias_mean": float(data["bias"].mean()),
    }


def fault_figures(data, fixed, derived):
    offsets = data["mean"] - np.array(derived["expected_mean"])
    peaks = peak_offsets(data, fixed)
    return {
        "runs": len(offsets),
        "mean": data["mean"].mean(axis=0).tolist(),
        "offset_smallest": np.abs(offsets).min(axis=0).tolist(),
        "peak_smallest": peaks.min(axis=0).tolist(),
        "failed": int(((np.abs(offsets) > derived["mean_bound"]) | (peaks > derived["peak_bound"])).any(axis=1).sum()),
    }


def main():
    parser = argparse.ArgumentParser(description="statistics of the R5 case from its bit-exact model")
    parser.add_argument("--build", default="build/r5_criterion", help="folder for the model and its runs")
    parser.add_argument("--cpus", default="0-5", help="CPUs, one model process on each")
    parser.add_argument("--scale", type=float, default=1.0, help="share of the runs of each study")
    arguments = parser.parse_args()

    cpus = cpu_list(arguments.cpus)
    os.makedirs(arguments.build, exist_ok=True)
    binary = build_model(arguments.build)
    run_studies(binary, arguments.build, cpus, arguments.scale)
    studies = {name: load(arguments.build, name, cpus) for name, *_ in STUDIES}

    stationary = studies["stationary"]
    fixed = stationary["mean"].mean(axis=0)
    fixed_error = stationary["mean"].std(axis=0, ddof=1) / math.sqrt(len(stationary["mean"]))
    report = {
        "errors": error_statistics(),
        "fixed_point": fixed.tolist(),
        "fixed_point_error": fixed_error.tolist(),
        "stored_fixed_point": stationary["stored"].mean(axis=0).tolist(),
        "stationary": stationary_figures(stationary),
    }
    rounded = np.round(fixed, 2) + 0.0
    report["criterion_fixed_point"] = rounded.tolist()
    report["hits_1e5"] = derive(studies["hits_1e5"], rounded, 100000)
    report["hits_1e6"] = derive(studies["hits_1e6"], rounded, 1000000)
    report["fault_1e5"] = fault_figures(studies["fault_1e5"], rounded, report["hits_1e5"])
    report["fault_1e6"] = fault_figures(studies["fault_1e6"], rounded, report["hits_1e6"])
    report["variants"] = {}
    for name in ("latency_1", "target_0", "sample_bits_8", "sample_bits_10"):
        means = studies[name]["mean"]
        report["variants"][name] = {
            "low": [int(value) for value in studies[name]["low"].min(axis=0)],
            "high": [int(value) for value in studies[name]["high"].max(axis=0)],
            "mean": means.mean(axis=0).tolist(),
            "error": (means.std(axis=0, ddof=1) / math.sqrt(len(means))).tolist(),
            "bias": float(studies[name]["bias"].mean()),
        }

    json.dump(report, open(os.path.join(arguments.build, "r5_criterion.json"), "w"), indent=2)

    def taps(values, digits=3):
        return "  ".join(f"{value:+.{digits}f}" for value in values)

    errors = report["errors"]
    lines = [
        f"rounded sample noise variance  {errors['noise_variance']:.3f} (sample LSB^2)",
        f"target terms c                 {errors['terms']}",
        f"error spread                   {errors['error_spread']:.2f} (2^-8)",
        f"error correlation, lags 1-3    {taps(errors['correlation'], 4)}",
        f"P(e = +1) = P(e = -1)          {errors['next_to_threshold']:.4f}",
        f"least-squares predictor (LSB)  {taps(errors['least_squares'], 2)}",
        f"floored less rounded step      {errors['floor_bias']:+.3f} (2^-18 per hit)",
        f"fixed point (bus LSB)          {taps(fixed)}   standard error {taps(fixed_error)}",
        f"stored taps / 1024             {taps(report['stored_fixed_point'])}",
        f"fixed point of the criterion   {taps(rounded, 2)}",
        f"stationary spread (LSB)        {taps(report['stationary']['spread'])}",
        f"correlation time (hits)        {'  '.join(f'{value:.0f}' for value in report['stationary']['time_hits'])}",
        f"stationary bias (2^-18)        {report['stationary']['bias_mean']:.0f}",
    ]
    for lag, values in zip(report["stationary"]["lags_hits"], report["stationary"]["correlation"]):
        lines.append(f"  correlation at {lag:>7} hits  {taps(values)}")
    for key in ("hits_1e5", "hits_1e6"):
        entry = report[key]
        lines += [
            f"{entry['hits']} hits, {entry['runs']} runs",
            f"  expected run mean            {taps(entry['expected_mean'])}",
            f"  spread of the run mean       {taps(entry['mean_spread'])}",
            f"  kurtosis of the run mean     {taps(entry['mean_kurtosis'], 2)}",
            f"  mean bound                   {entry['mean_bound']:.2f} LSB, predicted {entry['mean_predicted']:.1e}"
            f" (normal law {entry['mean_normal']:.1e}), observed {entry['mean_observed']}",
            f"  peak bound                   {entry['peak_bound']:.1f} LSB, predicted {entry['peak_predicted']:.1e},"
            f" observed {entry['peak_observed']}; at {entry['peak_bound'] - PEAK_STEP:.1f} LSB predicted"
            f" {entry['peak_predicted_less_step']:.1e}, observed {entry['peak_at_bound_less_step']}",
            f"  allowed bus values           {entry['allowed']}",
            f"  largest peak offset, median 90% 99% 99.9%  {taps(entry['peak_quantiles'], 2)}",
            f"  false failures               {entry['either_observed']} of {entry['runs']},"
            f" 95% upper limit {entry['either_limit']:.1e}",
            f"  runs over the former 3 LSB peak bound  {100 * entry['previous_exceeded']:.1f}%",
        ]
    for key in ("fault_1e5", "fault_1e6"):
        entry = report[key]
        lines += [
            f"{key}, {entry['runs']} runs",
            f"  mean                         {taps(entry['mean'], 2)}",
            f"  smallest mean offset         {taps(entry['offset_smallest'], 2)}",
            f"  smallest peak offset         {taps(entry['peak_smallest'], 2)}",
            f"  runs failing the criterion   {entry['failed']}",
        ]
    for name, entry in report["variants"].items():
        lines.append(f"{name:<16} mean {taps(entry['mean'])}  standard error {taps(entry['error'])}"
                     f"  bias {entry['bias']:.0f}  bus values {entry['low']} to {entry['high']}")
    text = "\n".join(lines) + "\n"
    open(os.path.join(arguments.build, "r5_criterion.txt"), "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
