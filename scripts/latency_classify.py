#!/usr/bin/env python3
# ==============================================================================
# latency_classify.py  Late results against samples accepted in stalls
# ==============================================================================

import argparse
import re
import sys

LATE = re.compile(r"ERROR cycle (\d+): channel (\d) result (\d+) left (\d+) samples after its own$")
LATE_NOTE = re.compile(r"NOTE cycle \d+: channel \d result \d+ left \d+ samples after its own")
ERROR = re.compile(r"ERROR cycle \d+: ")
VERDICT = re.compile(r"BENCH (PASS|FAIL: (\d+) errors)$")
RESULTS = re.compile(r"SUMMARY case \S+: \d+ stimulus cycles, (\d+) results, ")
LATENCY_MAX = re.compile(r"SUMMARY latency at most (\d+) samples")
PROBE = re.compile(r"LATENCY_PROBE t (\d+) channel (\d) result (\d+) port (\d+) buffered (\d+) stalled (\d+) "
                   r"stall_q ([01])$")


class Failure(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def read_delay(path):
    for line in read_lines(path):
        if line and not line.startswith("//"):
            taps = int(line, 16)
            return (taps - 1) // 2 + 4
    raise Failure(f"no tap count in {path}")


# ------------------------------------------------------------------------------
# Testbench log
# ------------------------------------------------------------------------------

def read_bench(path):
    bench = {"late": [], "other": [], "errors": None, "results": None, "latency_max": None}
    for line in read_lines(path):
        if line.startswith("LATENCY_PROBE"):
            continue
        match = LATE.match(line)
        if match:
            bench["late"].append(tuple(int(field) for field in match.groups()))
            continue
        if LATE_NOTE.match(line):
            raise Failure("the testbench reports only the first late result of this run")
        if "further messages suppressed" in line:
            raise Failure("the testbench suppressed some of its error messages")
        if ERROR.match(line):
            bench["other"].append(line)
            continue
        match = VERDICT.match(line)
        if match:
            bench["errors"] = int(match.group(2) or 0)
            continue
        match = RESULTS.match(line)
        if match:
            bench["results"] = int(match.group(1))
            continue
        match = LATENCY_MAX.match(line)
        if match:
            bench["latency_max"] = int(match.group(1))

    missing = [key for key in ("errors", "results", "latency_max") if bench[key] is None]
    if missing:
        raise Failure(f"{path} has no {', '.join(missing)} line, so the run did not end")
    return bench


# ------------------------------------------------------------------------------
# Probe log
# ------------------------------------------------------------------------------

def read_probe(path, delay):
    records = []
    for line in read_lines(path):
        if not line.startswith("LATENCY_PROBE"):
            continue
        match = PROBE.match(line)
        if not match:
            raise Failure(f"unparsed probe line: {line}")
        time, channel, result, port, buffered, stalled, stall_q = (int(field) for field in match.groups())
        sample = result - delay
        latency = port - 1 - sample
        records.append({"time": time, "channel": channel, "result": result, "sample": sample,
                        "latency": latency, "buffered": buffered, "stalled": stalled,
                        "excluded": latency - stalled, "stall_q": stall_q})
    if not records:
        raise Failure(f"{path} has no probe line")
    return records


# ------------------------------------------------------------------------------
# Account
# ------------------------------------------------------------------------------

def classify(bench, records, limit):
    if bench["other"]:
        raise Failure(f"{len(bench['other'])} testbench errors are not late results, "
                      f"the first: {bench['other'][0]}")
    if bench["errors"] != len(bench["late"]):
        raise Failure(f"the testbench counts {bench['errors']} errors and reports {len(bench['late'])} late results")
    if len(records) != bench["results"]:
        raise Failure(f"the probe saw {len(records)} results and the testbench {bench['results']}")
    largest = max(record["latency"] for record in records)
    if largest != bench["latency_max"]:
        raise Failure(f"the probe's largest latency is {largest} samples and the testbench's {bench['latency_max']}")

    late = [record for record in records if record["latency"] > limit]
    if not bench["late"] and not late:
        raise Failure("no late result in this run")
    if len(late) != len(bench["late"]):
        raise Failure(f"the probe finds {len(late)} late results and the testbench {len(bench['late'])}")

    rows = []
    for (cycle, channel, result, latency), record in zip(bench["late"], late):
        if (channel, latency) != (record["channel"], record["latency"]):
            raise Failure(f"cycle {cycle}: the testbench has channel {channel} at {latency} samples, "
                          f"the probe channel {record['channel']} at {record['latency']} samples")
        rows.append((cycle, result, record))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Late results of a bench run against the input buffer probe")
    parser.add_argument("bench_log")
    parser.add_argument("probe_log", nargs="?", help="default: the bench log, where the probe prints")
    parser.add_argument("--taps", default="tests/cases/bpf_taps.hex")
    parser.add_argument("--delay", type=int, help="D in samples, default from the tap count")
    parser.add_argument("--limit", type=int, default=32)
    args = parser.parse_args()

    try:
        delay = args.delay if args.delay is not None else read_delay(args.taps)
        bench = read_bench(args.bench_log)
        records = read_probe(args.probe_log or args.bench_log, delay)
        rows = classify(bench, records, args.limit)
    except Failure as failure:
        print(f"latency_classify: FAIL, {failure}")
        return 1

    print(f"{'cycle':>7} {'channel':>7} {'result':>6} {'sample':>6} {'latency':>7} {'stalled':>7} "
          f"{'buffered':>8} {'excluded':>8}  verdict")
    unexplained = 0
    for cycle, result, record in rows:
        explained = record["excluded"] <= args.limit
        unexplained += not explained
        print(f"{cycle:>7} {record['channel']:>7} {result:>6} {record['sample']:>6} {record['latency']:>7} "
              f"{record['stalled']:>7} {record['buffered']:>8} {record['excluded']:>8}  "
              f"{'explained' if explained else 'NOT EXPLAINED'}")

    worst = max(rows, key=lambda row: row[2]["excluded"])[2]["excluded"]
    overall = max(record["excluded"] for record in records)
    if unexplained:
        print(f"latency_classify: FAIL, {unexplained} of {len(rows)} late results stay over {args.limit} samples "
              f"with the stalled samples excluded")
        return 1
    print(f"latency_classify: PASS, all {len(rows)} late results are explained by stalled samples, "
          f"at most {worst} samples with them excluded ({overall} over all {len(records)} results, D = {delay})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
