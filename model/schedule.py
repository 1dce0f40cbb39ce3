"""Cycle-level schedule of the filter engine.

Every lane multiplier takes one operation per cycle. The filter control plans
the operation of each lane each cycle, taking the first class in priority
order whose head operation is ready, and this model replays those rules cycle
by cycle. The RTL follows the same rules, so its cycle count equals the one
computed here.
"""

import argparse
import sys

import arith

# Latencies in cycles, counted from the cycle in which an operation is planned
# (cycle t). The RAM address register holds the address in t + 2, the read
# data register in t + 4, and the operands sit in the lane's input registers
# in t + 4. Partial products are registered in t + 5 and the product in t + 6.
# The product is registered again at the filter control in t + 7.
READ_ADDRESS = 2
OPERAND_MUX = 2
PRODUCT_AT_LANE = 6
PRODUCT_AT_CONTROL = 7
WRITE = 7

# An operation that reads a result must be planned at least this long after
# the operation that produced it, because its operands are selected in t + 2.
AFTER_ACCUMULATE = 7   # split add: low half in t + 7, high half in t + 8
AFTER_VECTOR = 6       # dx, x, K: saturated result registered in t + 7
AFTER_NEWTON = 5       # 2 - t and y >> 30 go straight into the operand mux
AFTER_SEED = 10        # S, then length and mantissa, then the first Newton step
AFTER_RESULT_Y = 6
AFTER_TIME_STEP = 6
NU_CAPTURE = 8         # nu leaves its accumulator for its own register in t + 9
SKIP_DECISION = 11     # S <= 0 is seen in t + 10

# Cycles from the row request to the first cycle an update can start with
# that row: the predictor's latency (up to 15 cycles after it sees row_req)
# plus three, and at least five for the residual read. Fixed cycles around the
# filter: strobe to the filter's start, and done to the first state beat.
ROW_LATENCY = 18
RESIDUAL_LATENCY = 5
STROBE_TO_START = 5
DONE_TO_BEAT = 4

# done pulses when the last x += dx has written x
DONE_AFTER_X = 8

NEWTON_STEPS = 4

# Every lane forms the products of P h row by row in this order (level states,
# then derivatives), sums each row in a register of its own and queues the
# partial sum at the row's last product. The partials of one row are added in
# one cycle once every lane with products for it has delivered, one row per
# cycle, the rows of the pattern first. A partial queued by a product planned
# in t can be added from t + 8, and the row is readable from the cycle after
# its add. Each lane's queue holds LANES partials.
ROW_ORDER = (0, 1, 2, 6, 7, 8, 12, 3, 4, 5, 9, 10, 11, 13)
PARTIAL_READY = 8

# dx_i is kept in the covariance RAM of one lane, at DX_BASE + i, and that lane
# runs every operation that reads or writes it: the dx update, the nu product and
# the final x += dx. With two lanes the owners split both row patterns evenly.
DX_BASE = 112
DX_LANES_TWO = (0, 1, 0, 0, 1, 0, 0, 1, 1, 0, 1, 1, 0, 1)


def dx_lane(lanes, state):
    if lanes == 2:
        return DX_LANES_TWO[state]
    return state % lanes


def pattern_rows(antenna):
    """Row states with a non-zero entry (h index, state)."""
    if antenna == 0:
        return [(index, state) for index, state in enumerate(arith.ROW_STATES) if state in arith.STATE_POS + (arith.STATE_BIAS,)]
    return list(enumerate(arith.ROW_STATES))


class Lists:
    """Static operation lists of each lane, per row pattern."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.banks = arith.bank_assignment(lanes)
        self.groups = [[arith.covariance_groups()[g] for g in arith.BANK_GROUPS[lanes][lane]] for lane in range(lanes)]
        self.newton_lane = lanes - 1
        self.ph = {}
        self.pr = {}
        for antenna_zero in (True, False):
            rows = pattern_rows(0 if antenna_zero else 1)
            h_index = {state: index for index, state in rows}
            for lane in range(lanes):
                head, rest = [], []
                for address, (i, j) in enumerate(self.banks[lane]):
                    products = []
                    if j in h_index:
                        products.append((address, h_index[j], i))
                    if i != j and i in h_index:
                        products.append((address, h_index[i], j))
                    for product in products:
                        (head if product[2] in h_index else rest).append(product)
                order = lambda product: (ROW_ORDER.index(product[2]), product[0])
                self.ph[(antenna_zero, lane)] = sorted(head, key=order)
                self.pr[(antenna_zero, lane)] = sorted(rest, key=order)
            self.rows = rows

        # Gains of the level states first, because every lane starts its
        # covariance pass with the elements between two level states. Those
        # are the only elements that the next update reads early, so they are
        # written back first.
        gain_order = list(arith.LEVEL_STATES) + [arith.DERIVATIVE[level] for level in arith.LEVEL_STATES]
        rank = {state: position for position, state in enumerate(gain_order)}
        self.k_items = [gain_order[lane::lanes] for lane in range(lanes)]
        self.dx_items = [[state for state in range(arith.NUM_STATES) if dx_lane(lanes, state) == lane]
                         for lane in range(lanes)]
        self.p_items = []
        for lane in range(lanes):
            items = [(address, i, j) for address, (i, j) in enumerate(self.banks[lane])]
            items.sort(key=lambda item: (element_class(item[1], item[2]), rank[item[1]], item[0]))
            self.p_items.append(items)

        # Time update: per group, one run of terms for each element that changes
        self.tu_items = []
        for lane in range(lanes):
            items = []
            base = 0
            for group in self.groups[lane]:
                items += time_update_terms(group, base)
                base += len(group)
            self.tu_items.append(items)
        self.x_items = [list(arith.LEVEL_STATES) if lane == 0 else [] for lane in range(lanes)]

    def dealt(self, antenna_zero, lane):
        """S products of a lane: the pattern's row entries dealt over the lanes."""
        rows = pattern_rows(0 if antenna_zero else 1)
        return [index for index, _ in rows[lane::self.lanes]]

    def nu_items(self, antenna_zero, lane):
        """nu products of a lane: the row entries whose dx it holds, as (h index, state)."""
        rows = pattern_rows(0 if antenna_zero else 1)
        return [(index, state) for index, state in rows if dx_lane(self.lanes, state) == lane]


def element_class(i, j):
    """0 for two level states, 1 for a level and a derivative, 2 for two derivatives."""
    return (i not in arith.DERIVATIVE) + (j not in arith.DERIVATIVE)


def time_update_terms(group, base):
    """(kind, address, write) terms of one group: kind is one, dt, dt2 or noise."""
    address = {element: base + offset for offset, element in enumerate(group)}
    terms = []
    if len(group) == 3:
        (a, b, d) = group
        terms += [("one", address[a], None), ("dt", address[b], None), ("dt", address[b], None),
                  ("dt2", address[d], None), ("noise", None, address[a])]
        terms += [("one", address[b], None), ("dt", address[d], address[b])]
        terms += [("one", address[d], None), ("noise", None, address[d])]
    else:
        (a, b, c, d) = group
        terms += [("one", address[a], None), ("dt", address[c], None), ("dt", address[b], None),
                  ("dt2", address[d], address[a])]
        terms += [("one", address[b], None), ("dt", address[d], address[b])]
        terms += [("one", address[c], None), ("dt", address[d], address[c])]
    return terms


class Epoch:
    """Replays the planning rules for one epoch of work."""

    def __init__(self, lanes, slots, skipped=(), row_latency=ROW_LATENCY):
        self.lists = Lists(lanes)
        self.row_latency = row_latency
        self.lanes = lanes
        self.slots = list(slots)
        self.skipped = set(skipped)
        self.write_cycle = {}
        self.log = []

    def check_read(self, lane, address, cycle):
        written = self.write_cycle.get((lane, address))
        if written is not None and cycle + READ_ADDRESS <= written:
            raise AssertionError(f"lane {lane} reads address {address} in cycle {cycle + READ_ADDRESS} before its write in {written}")

    def note_write(self, lane, address, cycle):
        self.write_cycle[(lane, address)] = cycle + WRITE

    def run(self):
        lanes = self.lanes
        lists = self.lists

        # Time step and its square on lane 0, then the time update terms and
        # the level states, one operation per lane per cycle. Cycle 0 is the
        # cycle in which the filter sees its start.
        dt_plan = 1
        dt2_plan = dt_plan + AFTER_TIME_STEP
        ready = dt2_plan + AFTER_TIME_STEP
        end = ready
        for lane in range(lanes):
            t = ready + len(lists.x_items[lane])
            for kind, address, write in lists.tu_items[lane]:
                if address is not None:
                    self.check_read(lane, address, t)
                if write is not None:
                    self.note_write(lane, write, t)
                t += 1
            end = max(end, t)
        self.time_update_cycles = end

        # Scalar updates. The slot scan looks at one slot per cycle from
        # cycle 1 and holds a flagged slot until its row is requested, which
        # waits until the row register is free. An update starts in the cycle
        # after the one that ends the previous phase.
        request = 1
        row_free = 0
        position = -1
        found = None
        previous = None
        self.update_cycles = []
        for slot in self.slots:
            found = request + slot - position
            request = max(found, row_free)
            position = slot
            start = max(end + 1, request + max(self.row_latency, RESIDUAL_LATENCY))
            end, row_free, applied = self.update(slot, start, previous)
            self.update_cycles.append(end + 1 - start)
            previous = (slot, applied)

        if position < 0:
            scan_done = 1 + arith.NUM_SLOTS
        elif position < arith.NUM_SLOTS - 1:
            scan_done = request + arith.NUM_SLOTS - 1 - position
        else:
            scan_done = found

        # Correction of the last update on every lane, then x += dx through the
        # multiplier of the lane that holds dx, one state per cycle; done follows
        # the last write of x
        final = max(end, scan_done) + 1
        correct = final
        if previous is not None and previous[1]:
            correct = final + max(len(items) for items in lists.dx_items) - 1 + AFTER_VECTOR
        self.filter_cycles = correct + arith.NUM_STATES - 1 + DONE_AFTER_X
        self.total = STROBE_TO_START + self.filter_cycles + DONE_TO_BEAT
        return self.total

    def update(self, slot, start, previous):
        """Plans one scalar update from cycle start; returns (last cycle, row free, applied)."""
        lanes = self.lanes
        lists = self.lists
        antenna_zero = (slot >> 6) == 0
        skip = slot in self.skipped

        queues = []
        for lane in range(lanes):
            queues.append({
                "ph": list(lists.ph[(antenna_zero, lane)]),
                "s": list(lists.dealt(antenna_zero, lane)),
                "dx": list(lists.dx_items[lane]) if previous is not None and previous[1] else [],
                "nu": list(lists.nu_items(antenna_zero, lane)),
                "pr": list(lists.pr[(antenna_zero, lane)]),
                "k": [] if skip else list(lists.k_items[lane]),
                "p": [] if skip else list(lists.p_items[lane]),
                "newton": [] if skip or lane != lists.newton_lane else list(range(NEWTON_STEPS)),
            })

        ph_left = sum(len(q["ph"]) for q in queues)
        pr_left = sum(len(q["pr"]) for q in queues)
        dx_left = sum(len(q["dx"]) for q in queues)
        s_left = sum(len(q["s"]) for q in queues)
        s_ready = start if ph_left == 0 else None
        nu_ready = start if dx_left == 0 else None
        k_ready = start if pr_left == 0 else None
        newton_ready = None
        y_ready = None
        gain_ready = {}
        last_ph = last_pr = last_dx = last_s = last_nu = last_h = start - AFTER_ACCUMULATE
        first_op = len(self.log)
        t = start

        while True:
            if all(not any(q.values()) for q in queues):
                break
            for lane in range(lanes):
                q = queues[lane]
                choice = None
                if q["newton"] and newton_ready is not None and t >= newton_ready:
                    choice = "newton"
                elif q["k"] and y_ready is not None and k_ready is not None and t >= max(y_ready, k_ready):
                    choice = "k"
                elif q["p"] and q["p"][0][1] in gain_ready and t >= gain_ready[q["p"][0][1]]:
                    choice = "p"
                elif q["s"] and s_ready is not None and t >= s_ready:
                    choice = "s"
                elif q["ph"]:
                    choice = "ph"
                elif q["dx"]:
                    choice = "dx"
                elif q["nu"] and nu_ready is not None and t >= nu_ready:
                    choice = "nu"
                elif q["pr"]:
                    choice = "pr"
                if choice is None:
                    continue
                item = q[choice].pop(0)
                self.log.append((t, lane, choice, item))

                if choice == "ph":
                    self.check_read(lane, item[0], t)
                    last_ph = t
                    last_h = max(last_h, t)
                    ph_left -= 1
                elif choice == "pr":
                    self.check_read(lane, item[0], t)
                    last_pr = t
                    last_h = max(last_h, t)
                    pr_left -= 1
                elif choice == "s":
                    last_s = t
                    last_h = max(last_h, t)
                    s_left -= 1
                elif choice == "nu":
                    self.check_read(lane, DX_BASE + item[1], t)
                    last_nu = t
                    last_h = max(last_h, t)
                elif choice == "dx":
                    self.check_read(lane, DX_BASE + item, t)
                    self.note_write(lane, DX_BASE + item, t)
                    last_dx = t
                    dx_left -= 1
                elif choice == "k":
                    gain_ready[item] = t + AFTER_VECTOR
                elif choice == "p":
                    self.check_read(lane, item[0], t)
                    self.note_write(lane, item[0], t)
                elif choice == "newton":
                    newton_ready = t + AFTER_NEWTON
                    if not q["newton"]:
                        y_ready = t + AFTER_RESULT_Y
                        newton_ready = None

            last_acc = max(last_ph, last_pr, last_s, last_nu)

            # Readiness that follows from the planning of this cycle
            if ph_left == 0 and s_ready is None:
                s_ready = last_ph + AFTER_ACCUMULATE
            if s_left == 0 and newton_ready is None and y_ready is None and not skip:
                newton_ready = last_s + AFTER_SEED
            if dx_left == 0 and nu_ready is None:
                nu_ready = last_dx + AFTER_VECTOR
            if pr_left == 0 and k_ready is None:
                k_ready = last_pr + AFTER_ACCUMULATE
            t += 1

        # The next update starts once every operation is planned, the
        # accumulators have taken their last product (they are cleared two
        # cycles into the next update), nu is captured and the skip decision
        # is known. The row register is free in the cycle after the last
        # operation that reads h.
        end = max(t, last_acc + AFTER_ACCUMULATE, last_nu + NU_CAPTURE)
        if skip:
            end = max(end, last_s + SKIP_DECISION)
        self.check_rows(antenna_zero, first_op, {"ph": last_ph, "pr": last_pr})
        return end, last_h + 1, not skip

    def check_rows(self, antenna_zero, first_op, last):
        """Replays the partial sums of P h: no queue may overflow, and every row
        must be readable when the first S or K product selects its operands."""
        lanes = self.lanes
        heads = {state for _, state in pattern_rows(0 if antenna_zero else 1)}
        order = [state for state in ROW_ORDER if state in heads] + [state for state in ROW_ORDER if state not in heads]
        pushes = {}
        for lane in range(lanes):
            ops = [(t, choice, item) for t, l, choice, item in self.log[first_op:] if l == lane and choice in ("ph", "pr")]
            pushes[lane] = [(t + PARTIAL_READY, item[2], choice) for k, (t, choice, item) in enumerate(ops)
                            if k + 1 == len(ops) or ops[k + 1][2][2] != item[2]]
        arrival = {(lane, row): t for lane in range(lanes) for t, row, _ in pushes[lane]}
        kind = {row: choice for lane in range(lanes) for _, row, choice in pushes[lane]}
        added = {}
        cycle = 0
        for row in order:
            contributors = [lane for lane in range(lanes) if (lane, row) in arrival]
            cycle = max([cycle + 1] + [arrival[(lane, row)] for lane in contributors])
            added[row] = cycle
            needed = last[kind[row]] + AFTER_ACCUMULATE + OPERAND_MUX
            if cycle + 1 > needed:
                raise AssertionError(f"row {row} of P h readable in cycle {cycle + 1}, needed in {needed}")
        for lane in range(lanes):
            for t, row, _ in pushes[lane]:
                held = sum(1 for t2, row2, _ in pushes[lane] if t2 <= t and added[row2] >= t)
                if held > lanes:
                    raise AssertionError(f"lane {lane} holds {held} partial sums of P h in cycle {t}")


def full_load_slots():
    return list(range(arith.NUM_SLOTS))


def epoch_cycles(lanes, slots, skipped=(), row_latency=ROW_LATENCY):
    epoch = Epoch(lanes, slots, skipped, row_latency)
    epoch.run()
    return epoch


def main():
    parser = argparse.ArgumentParser(description="Filter schedule at full load")
    parser.add_argument("--lanes", type=int, nargs="*", default=[1, 2, 3])
    args = parser.parse_args()

    budget = {1: 66000, 2: 36640, 3: 26000}
    failed = False
    for lanes in args.lanes:
        epoch = epoch_cycles(lanes, full_load_slots())
        antenna_zero = epoch.update_cycles[:64]
        others = epoch.update_cycles[64:]
        print(f"lanes {lanes}: time update {epoch.time_update_cycles}, "
              f"update antenna 0 {min(antenna_zero)}-{max(antenna_zero)}, "
              f"others {min(others)}-{max(others)}, "
              f"filter {epoch.filter_cycles}, strobe to first beat {epoch.total} "
              f"(budget {budget[lanes]})")
        if epoch.total > budget[lanes]:
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
