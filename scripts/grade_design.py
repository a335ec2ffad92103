#!/usr/bin/env python3
"""Write a speed grade's design description from design.json.

Only clk_core's period and target change, and every bench run gets the grade's clk_core period as
+period_ns, so that the bench's figures (latency, ingress rate) are measured at the grade's clock.
Runs given by --also-run follow them, each at the clk_core period that it names, no shorter than the
grade's bench period.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--bench-period-ns", type=float, help="clk_core period of the bench runs, default --period-ns")
    parser.add_argument("--also-run", action="append", default=[], metavar="PLUSARGS",
                        help="a further bench run with its own +period_ns, after the grade's runs")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == arguments.clock]
    if len(clocks) != 1:
        sys.exit(f"FAIL {arguments.design}: {len(clocks)} clocks on port {arguments.clock}, expected 1")
    clocks[0]["period_ns"] = arguments.period_ns
    clocks[0]["target_ns"] = arguments.period_ns
    plusargs = design.get("bench", {}).get("plusargs")
    if not plusargs:
        sys.exit(f"FAIL {arguments.design}: the bench has no plusargs")
    bench_period = arguments.bench_period_ns or arguments.period_ns
    if bench_period > arguments.period_ns:
        sys.exit(f"FAIL the bench period {bench_period:g} ns is longer than the grade's {arguments.period_ns:g} ns")
    period = f"+period_ns={bench_period:g}"
    for index, line in enumerate(plusargs):
        if "+period_ns=" in line:
            sys.exit(f"FAIL {arguments.design}: bench run {index} already sets the period")
        plusargs[index] = f"{line} {period}"
    for line in arguments.also_run:
        periods = [word for word in line.split() if word.startswith("+period_ns=")]
        if len(periods) != 1:
            sys.exit(f"FAIL further bench run '{line}' sets {len(periods)} periods, not one")
        try:
            run_period = float(periods[0].split("=", 1)[1])
        except ValueError:
            sys.exit(f"FAIL further bench run '{line}': unreadable period")
        if run_period < bench_period:
            sys.exit(f"FAIL further bench run '{line}' is faster than the grade's bench period {bench_period:g} ns")
        if sorted(line.split()) in [sorted(run.split()) for run in plusargs]:
            sys.exit(f"FAIL further bench run '{line}' repeats a run")
        plusargs.append(" ".join(line.split()))
    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
