"""Compares the flow's worst slack at every endpoint (flow/endpoint_slacks.tcl) with sign-off's
per-endpoint slack (the sign-off's timing/MODE/CORNER/sta.tsv) on the same endpoints: setup and
recovery for max, hold and removal for min. Prints, for each comparison, the endpoints in common,
the spread of flow minus sign-off, the endpoints beyond the tolerance, the worst endpoint of each
side with the other side's slack there, and exits 1 if an input has no endpoint or a line that
cannot be read, or if an endpoint beyond the tolerance has less than --near of sign-off slack."""
import argparse
import re
import sys

FLOW_LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def fail(message):
    sys.exit(f"slack_compare: {message}")


def read_flow(path):
    """Endpoint to worst slack, with asynchronous checks under their own key."""
    slacks = {}
    group = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip()
            if not line.strip():
                continue
            match = re.match(r"^(max|min)_delay/(setup|hold) group (.+)$", line)
            if match:
                group = match.group(3)
                continue
            if line.startswith(("Endpoint", "---", " ")) or line.strip().startswith(("Required", "Delay")):
                continue
            match = FLOW_LINE.match(line)
            if not match or group is None:
                fail(f"{path}:{number}: cannot read '{line}'")
            pin, slack = match.group(1).replace("\\", ""), float(match.group(5))
            key = (pin, group == "asynchronous")
            slacks[key] = min(slack, slacks.get(key, slack))
    if not slacks:
        fail(f"{path} has no endpoint")
    return slacks


def read_signoff(path, delay):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != delay:
                continue
            if len(fields) < 6:
                fail(f"{path}: short slack line '{line.strip()}'")
            kind, pin, slack = fields[2], fields[5].replace("\\", ""), float(fields[4])
            key = (pin, kind in ("recovery", "removal"))
            slacks[key] = min(slack, slacks.get(key, slack))
    if not slacks:
        fail(f"{path} has no {delay} slack")
    return slacks


def percentile(values, share):
    return values[min(len(values) - 1, int(share * (len(values) - 1) + 0.5))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=4, action="append", required=True,
                        metavar=("NAME", "FLOW_REPORT", "SIGNOFF_TSV", "max|min"))
    parser.add_argument("--tolerance", type=float, default=0.03, help="ns")
    parser.add_argument("--near", type=float, default=0.10,
                        help="sign-off slack below which an endpoint beyond the tolerance fails, ns")
    args = parser.parse_args()
    status = 0
    for name, flow_path, signoff_path, delay in args.pair:
        if delay not in ("max", "min"):
            fail(f"{name}: delay must be max or min, not {delay}")
        flow = read_flow(flow_path)
        signoff = read_signoff(signoff_path, delay)
        common = sorted(set(flow) & set(signoff))
        if not common:
            fail(f"{name}: no endpoint in common")
        differences = sorted(flow[key] - signoff[key] for key in common)
        beyond = [key for key in common if abs(flow[key] - signoff[key]) > args.tolerance]
        binding = [key for key in beyond if signoff[key] < args.near]
        flow_worst = min(common, key=lambda key: flow[key])
        signoff_worst = min(common, key=lambda key: signoff[key])
        print(f"{name}: {len(common)} endpoints in common ({len(flow)} in the flow, {len(signoff)} at sign-off)")
        print(f"  flow - sign-off: min {differences[0]:+.3f}, 5% {percentile(differences, 0.05):+.3f}, "
              f"median {percentile(differences, 0.5):+.3f}, 95% {percentile(differences, 0.95):+.3f}, "
              f"max {differences[-1]:+.3f} ns")
        print(f"  worst in the flow:  {flow_worst[0]} flow {flow[flow_worst]:+.3f}, sign-off {signoff[flow_worst]:+.3f}")
        print(f"  worst at sign-off:  {signoff_worst[0]} flow {flow[signoff_worst]:+.3f}, sign-off {signoff[signoff_worst]:+.3f}")
        print(f"  beyond {args.tolerance:.3f} ns: {len(beyond)} endpoints, "
              f"{len(binding)} of them with less than {args.near:.2f} ns of sign-off slack")
        for key in sorted(beyond, key=lambda key: signoff[key])[:5]:
            print(f"    {key[0]} flow {flow[key]:+.3f}, sign-off {signoff[key]:+.3f} ({flow[key] - signoff[key]:+.3f})")
        if binding:
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
