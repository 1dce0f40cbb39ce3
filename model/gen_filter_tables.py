#!/usr/bin/env python3
"""Write rtl/filter_tables.sv, the filter's operation lists as literal tables.

The lists come from the schedule model, which takes the bank assignment and
element order from arith.py. With --check, nothing is written and the run
fails when the committed file differs from what would be written.
"""

import argparse
import difflib
import pathlib
import sys

import arith
import schedule

ROOT = pathlib.Path(__file__).resolve().parents[1]
OUTPUT = ROOT / "rtl" / "filter_tables.sv"
LANE_COUNTS = (1, 2, 3)

KIND = {"one": 0, "dt": 1, "dt2": 2, "noise": 3}


def field(width, value):
    base = "b" if width == 1 else "d"
    return f"{width}'{base}{value}"


def fields(*pairs):
    return "{" + ", ".join(field(width, value) for width, value in pairs) + "}"


class Function:
    """A function that returns a literal for each key, and default for the others."""

    def __init__(self, name, result, arguments, default="'0"):
        self.name = name
        self.result = result
        self.arguments = arguments
        self.default = default
        self.entries = []

    def add(self, key, value):
        self.entries.append((key, value))

    def text(self, comment):
        declared = ", ".join(f"{kind} {name}" for name, kind, _ in self.arguments)
        selector = ", ".join(f"{width}'({name})" if kind == "int" else name
                             for name, kind, width in self.arguments)
        if len(self.arguments) > 1:
            selector = "{" + selector + "}"
        lines = [f"  // {comment}",
                 f"  function automatic {self.result} {self.name}({declared});",
                 f"    case ({selector})"]
        for key, value in self.entries:
            widths = [width for _, _, width in self.arguments]
            label = fields(*zip(widths, key))
            if len(key) == 1:
                label = field(widths[0], key[0])
            lines.append(f"      {label}: return {value};")
        lines += [f"      default: return {self.default};",
                  "    endcase",
                  "  endfunction",
                  ""]
        return "\n".join(lines)


def lane_arguments(*more):
    return [("lanes", "int", 2), ("lane", "int", 2)] + list(more)


def tables():
    lists = {lanes: schedule.Lists(lanes) for lanes in LANE_COUNTS}
    patterns = (False, True)
    sections = []

    # Bank sizes
    bank_size = Function("bank_size", "int", lane_arguments())
    for lanes in LANE_COUNTS:
        for lane in range(lanes):
            bank_size.add((lanes, lane), len(lists[lanes].banks[lane]))
    sections.append(bank_size.text("Elements in each lane's covariance bank"))

    # Products of P h, head (rows with an h entry) and rest
    pht_count = Function("pht_count", "int",
                         lane_arguments(("antenna_zero", "bit", 1), ("head", "bit", 1)))
    pht_item = Function("pht_item", "logic [14:0]",
                        lane_arguments(("antenna_zero", "bit", 1), ("head", "bit", 1), ("index", "int", 8)))
    for lanes in LANE_COUNTS:
        for lane in range(lanes):
            for antenna_zero in patterns:
                for head in (False, True):
                    chosen = lists[lanes].ph if head else lists[lanes].pr
                    products = chosen[(antenna_zero, lane)]
                    pht_count.add((lanes, lane, int(antenna_zero), int(head)), len(products))
                    for index, (address, h_index, row) in enumerate(products):
                        last = index + 1 == len(products) or products[index + 1][2] != row
                        pht_item.add((lanes, lane, int(antenna_zero), int(head), index),
                                     fields((1, int(last)), (7, address), (3, h_index), (4, row)))
    sections.append(pht_count.text("Products of P h of each lane"))
    sections.append(pht_item.text("P h product {last of its row, address, h index, row}"))

    # Combine order of the partial sums and the lanes that deliver one
    row_order = schedule.ROW_ORDER
    combine_state = Function("combine_state", "int", [("antenna_zero", "bit", 1), ("k", "int", 4)])
    combine_lanes = Function("combine_lanes", "logic [2:0]",
                             [("lanes", "int", 2), ("antenna_zero", "bit", 1), ("row", "int", 4)])
    for antenna_zero in patterns:
        present = {state for _, state in schedule.pattern_rows(0 if antenna_zero else 1)}
        order = [state for state in row_order if state in present]
        order += [state for state in row_order if state not in present]
        for k, state in enumerate(order):
            combine_state.add((int(antenna_zero), k), state)
        for lanes in LANE_COUNTS:
            for row in range(arith.NUM_STATES):
                mask = 0
                for lane in range(lanes):
                    products = lists[lanes].ph[(antenna_zero, lane)] + lists[lanes].pr[(antenna_zero, lane)]
                    if any(product[2] == row for product in products):
                        mask |= 1 << lane
                combine_lanes.add((lanes, int(antenna_zero), row), f"3'b{mask:03b}")
    sections.append(combine_state.text("Rows in the order in which the lanes' partial sums are added"))
    sections.append(combine_lanes.text("Lanes with a product for a row"))

    # Covariance pass
    cov_item = Function("cov_item", "logic [14:0]", lane_arguments(("index", "int", 7)))
    for lanes in LANE_COUNTS:
        for lane in range(lanes):
            for index, (address, i, j) in enumerate(lists[lanes].p_items[lane]):
                cov_item.add((lanes, lane, index), fields((7, address), (4, i), (4, j)))
    sections.append(cov_item.text("Covariance pass item {address, i, j}"))

    # Time update terms
    term_count = Function("term_count", "int", lane_arguments())
    term_item = Function("term_item", "logic [13:0]", lane_arguments(("index", "int", 8)))
    for lanes in LANE_COUNTS:
        bank = lists[lanes].banks
        for lane in range(lanes):
            terms = lists[lanes].tu_items[lane]
            term_count.add((lanes, lane), len(terms))
            for index, (kind, address, write) in enumerate(terms):
                state = bank[lane][write][0] if kind == "noise" else 0
                address = write if address is None else address
                term_item.add((lanes, lane, index),
                              fields((2, KIND[kind]), (7, address), (4, state), (1, int(write is not None))))
    sections.append(term_count.text("Time update terms of each lane"))
    sections.append(term_item.text("Time update term {kind, address, noise state, last of its element}"))

    # Process noise
    diagonals = Function("diagonal_states", "logic [13:0]", lane_arguments())
    for lanes in LANE_COUNTS:
        for lane in range(lanes):
            mask = sum(1 << i for i, j in lists[lanes].banks[lane] if i == j)
            diagonals.add((lanes, lane), f"14'b{mask:014b}")
    sections.append(diagonals.text("Diagonal elements of each bank, one bit per state"))

    # Gain order
    gain_order = list(arith.LEVEL_STATES) + [arith.DERIVATIVE[level] for level in arith.LEVEL_STATES]
    gain_rank = Function("gain_rank", "int", [("state", "int", 4)])
    for rank, state in sorted(enumerate(gain_order), key=lambda pair: pair[1]):
        gain_rank.add((state,), rank)
    sections.append(gain_rank.text("Rank of each state in the gain order"))

    # dx, nu and the final correction
    dx_count = Function("dx_count", "int", lane_arguments())
    dx_state = Function("dx_state", "int", lane_arguments(("k", "int", 4)))
    nu_count = Function("nu_count", "int", lane_arguments(("antenna_zero", "bit", 1)))
    nu_index = Function("nu_index", "int", lane_arguments(("antenna_zero", "bit", 1), ("k", "int", 3)))
    correct_state = Function("correct_state", "int", [("lanes", "int", 2), ("k", "int", 4)])
    for lanes in LANE_COUNTS:
        for lane in range(lanes):
            items = lists[lanes].dx_items[lane]
            dx_count.add((lanes, lane), len(items))
            for k, state in enumerate(items):
                dx_state.add((lanes, lane, k), state)
            for antenna_zero in patterns:
                items = lists[lanes].nu_items(antenna_zero, lane)
                nu_count.add((lanes, lane, int(antenna_zero)), len(items))
                for k, (index, _) in enumerate(items):
                    nu_index.add((lanes, lane, int(antenna_zero), k), index)
        order = [state for items in lists[lanes].dx_items for state in items]
        for k, state in enumerate(order):
            correct_state.add((lanes, k), state)
    sections.append(dx_count.text("dx states held by each lane"))
    sections.append(dx_state.text("State of the k-th dx operation of a lane"))
    sections.append(nu_count.text("nu products of each lane"))
    sections.append(nu_index.text("h index of the k-th nu product of a lane"))
    sections.append(correct_state.text("Order of the final x += dx, grouped by lane"))
    return sections


def render():
    head = ["// Generated by model/gen_filter_tables.py from the model's bank assignment. Do not edit.",
            "package filter_tables;",
            ""]
    return "\n".join(head + tables()).rstrip("\n") + "\n\nendpackage\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=OUTPUT)
    parser.add_argument("--check", action="store_true",
                        help="compare with the file instead of writing it")
    args = parser.parse_args()

    text = render()
    if not args.check:
        args.out.write_text(text)
        return 0
    kept = args.out.read_text() if args.out.exists() else ""
    if kept == text:
        print(f"{args.out.name} matches the generator")
        return 0
    diff = difflib.unified_diff(kept.splitlines(), text.splitlines(),
                                f"{args.out.name} (kept)", f"{args.out.name} (generated)", lineterm="")
    print("\n".join(list(diff)[:40]))
    print(f"{args.out.name} differs from the generator: run model/gen_filter_tables.py")
    return 1


if __name__ == "__main__":
    sys.exit(main())
