#!/usr/bin/env python3
"""Prints the start and end in ps of a window that a passing testbench run printed, on clk edges."""
import argparse
import decimal
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--start", default="power_from_ns", help="FIGURE that opens the window")
    parser.add_argument("--end", default="power_to_ns", help="FIGURE that closes the window")
    args = parser.parse_args()

    try:
        with open(args.log) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        sys.exit(f"window: {error}")

    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        sys.exit(f"window: {args.log} has no passing verdict ({verdicts[-1] if verdicts else 'none'})")

    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (-?[\d.]+)", line.strip())
        if match:
            figures[match.group(1)] = decimal.Decimal(match.group(2))
    missing = [name for name in (args.start, args.end) if name not in figures]
    if missing:
        sys.exit(f"window: {args.log} prints no FIGURE {', '.join(missing)}")

    # The testbench prints some times to 0.1 ns, so each end moves to the nearest clk edge,
    # found from the first strobe (printed to 1 ps) and the clock period
    period = re.search(r"clk period ([\d.]+) ns", "\n".join(lines))
    edge = re.search(r"^FIGURE power_strobe_ns 0 ([\d.]+)$", "\n".join(lines), re.M)
    if not (period and edge):
        sys.exit(f"window: {args.log} gives no clk period or first strobe time")
    period = decimal.Decimal(period.group(1))
    edge = decimal.Decimal(edge.group(1))

    def on_edge(time):
        cycles = ((time - edge) / period).to_integral_value(decimal.ROUND_HALF_EVEN)
        return int(((edge + cycles * period) * 1000).to_integral_value())

    start = on_edge(figures[args.start])
    end = on_edge(figures[args.end])
    if end <= start:
        sys.exit(f"window: {args.end} ({end} ps) is not after {args.start} ({start} ps)")
    print(start, end)


if __name__ == "__main__":
    main()
