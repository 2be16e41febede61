#!/usr/bin/env python3
"""Write schedule search of the deep delay line"""

import argparse
import sys
import time
from collections import deque

BANKS = 16

# A buffered row is a pair (d, w): d rows have arrived after it, and it has waited w cycles. The
# row at the input reads the rows at distance k - 1 and k (k = ceil(D / 8)), and a buffered row's
# bank follows from d, so a larger k acts as k - 16 once k - 1 lies beyond every buffered row.
# The search takes k from k_min to k_min + 17 and checks that bound before it passes.


def say(text):
    print(f"deep schedule: {text}", flush=True)


def delays(k):
    return f"D {8 * k - 7} to {8 * k}"


def choose(rows, blocked, order):
    """Index of the row that a bus writes, or None."""
    for index, (d, _) in enumerate(rows):
        if d % BANKS not in blocked:
            return index
        if order == "fifo":
            return None
    return None


def step(state, event, arguments):
    """One cycle at the delay line's input. Returns the next state, the waits of the rows
    written, the buffered rows that are read, and whether a buffer holds too many rows."""
    k, parity, since, filled, buses = state
    valid, reads, new_k = event
    if new_k is not None:
        k = new_k
    blocked = ((k - 1) % BANKS, k % BANKS) if reads else ()

    written = []
    unwritten = []
    after = []
    for rows in buses:
        if valid:
            rows = tuple((d + 1, w) for d, w in rows)
        if reads:
            unwritten += [d for d, _ in rows if d in (k - 1, k)]
        pick = choose(rows, blocked, arguments.order)
        if pick is not None:
            written.append(rows[pick][1])
            rows = rows[:pick] + rows[pick + 1:]
        after.append([(d, w + 1) for d, w in rows])

    # Take the arriving row into its parity's buffer
    if valid:
        parity ^= 1
        after[parity % len(after)].append((0, 0))
        since = 0 if new_k is not None else min(since + 1, arguments.spacing - 1)
        filled = reads
    overflow = any(len(rows) > arguments.depth for rows in after)
    if len(after) == 1:
        parity = 0
    return (k, parity, since, filled, tuple(tuple(rows) for rows in after)), written, unwritten, overflow


def events(state, kset, arguments):
    """Inputs in a state as (valid, reads, new k): a gap, a row, and rows that move the delay."""
    k, _, since, filled, _ = state
    yield (False, False, None)
    yield (True, True, None)

    # A word stays filled while the delay holds, so a row without a read follows another or a move
    if arguments.unfilled and not filled:
        yield (True, False, None)
    if arguments.fixed or since < arguments.spacing - 1:
        return
    for new_k in kset:
        if new_k != k:
            yield (True, True, new_k)
            if arguments.unfilled:
                yield (True, False, new_k)


def search(k_min, arguments):
    kset = list(range(k_min, k_min + 18))
    starts = [(k, 1, arguments.spacing - 1, filled, ((),) * arguments.buses)
              for k in kset for filled in ((True, False) if arguments.unfilled else (True,))]
    parents = dict.fromkeys(starts)
    queue = deque(starts)
    found = {"wait": -1, "per_bus": 0, "both": 0, "distance": 0, "hazards": 0, "overflows": 0,
             "finished": False, "witness": {}}
    began = time.time()
    report_at = 200000

    while queue:
        state = queue.popleft()
        for event in events(state, kset, arguments):
            after, written, unwritten, overflow = step(state, event, arguments)
            buses = after[4]
            per_bus = max(len(rows) for rows in buses)
            both = sum(len(rows) for rows in buses)

            # Keep the first transition that reaches each figure
            if written and max(written) > found["wait"]:
                found["wait"] = max(written)
                found["witness"]["longest wait"] = (state, event)
            if per_bus > found["per_bus"]:
                found["per_bus"] = per_bus
                found["witness"]["fullest bus buffer"] = (state, event)
            if both > found["both"]:
                found["both"] = both
                found["witness"]["most rows in both buffers"] = (state, event)
            if unwritten:
                found["hazards"] += 1
                found["witness"].setdefault("read of an unwritten row", (state, event))
            if overflow:
                found["overflows"] += 1
                found["witness"].setdefault("buffer overflow", (state, event))
            found["distance"] = max([found["distance"]] + [d for rows in buses for d, _ in rows])

            # Stop on a runaway wait or too many states
            waiting = max([w for rows in buses for _, w in rows] + [0])
            if waiting > arguments.wait_limit:
                say(f"k_min {k_min}: a row has waited {waiting} cycles, beyond --wait-limit {arguments.wait_limit}")
                found["witness"]["wait beyond the limit"] = (state, event)
                return found, parents
            if after in parents:
                continue
            parents[after] = (state, event)
            queue.append(after)
            if len(parents) >= report_at:
                say(f"k_min {k_min}: {len(parents):,} states, {len(queue):,} queued, longest wait so far "
                    f"{found['wait']}, {time.time() - began:.0f} s")
                report_at += 200000
            if len(parents) > arguments.state_limit:
                say(f"k_min {k_min}: more than --state-limit {arguments.state_limit:,} states")
                return found, parents

    found["finished"] = True
    found["states"] = len(parents)
    found["seconds"] = time.time() - began
    return found, parents


def path_to(parents, state, last):
    steps = [last]
    while parents[state] is not None:
        state, event = parents[state]
        steps.append(event)
    steps.reverse()
    return state, steps


def first_row(arguments):
    """Row of a witness's first step: the start's delay comes into force at row 128, the boundary
    after a core reset, and holds for the move spacing."""
    return 128 + (1 if arguments.fixed else arguments.spacing)


def trace(start, steps, arguments):
    """Replay the steps with row numbers, one line a cycle."""
    names = ["north", "south"] if arguments.buses == 2 else ["bus"]
    buses = [[] for _ in names]
    k = start[0]
    row = first_row(arguments) - 1
    lines = []
    for cycle, (valid, reads, new_k) in enumerate(steps):
        if new_k is not None:
            k = new_k
        read = (row + 1 - k, row + 2 - k) if reads else ()
        if valid:
            row += 1
            text = f"{cycle:5d}  row {row:<5d} " + (f"D -> {8 * k - 7:<5d}" if new_k is not None else " " * 10)
        else:
            text = f"{cycle:5d}  gap" + " " * 17
        if read:
            text += f" reads {read[0]:5d} {read[1]:<5d} banks {read[0] % BANKS:2d} {read[1] % BANKS:<2d}"
        else:
            text += " reads nothing" + " " * 17

        # Write a row on each bus
        notes = []
        blocked = tuple(r % BANKS for r in read)
        for index, rows in enumerate(buses):
            pick = choose(rows, blocked, arguments.order)
            if pick is not None:
                taken, entered = rows.pop(pick)
                notes.append(f"{names[index]} writes {taken} after {cycle - entered}")
            notes += [f"row {r} READ BEFORE ITS WRITE" for r, _ in rows if r in read]
        if valid:
            buses[row % len(buses)].append((row, cycle + 1))
        held = "  ".join(f"{names[index]} [{' '.join(str(r) for r, _ in rows)}]" for index, rows in enumerate(buses))
        if any(len(rows) > arguments.depth for rows in buses):
            notes.append(f"MORE THAN {arguments.depth} ROWS")
        lines.append(f"{text} | {held:<30s} | {', '.join(notes)}")
    return lines


def recipe(start, steps, arguments):
    """The steps as runs of rows, gaps and moves."""
    words = [f"both buffers empty, k = {start[0]} ({delays(start[0])}) in force"
             + ("" if start[3] else ", words not filled")]
    row = first_row(arguments)
    run = 0
    for valid, reads, new_k in steps:
        if valid and reads and new_k is None:
            run += 1
            row += 1
            continue
        if run:
            words.append(f"rows {row - run} to {row - 1}" if run > 1 else f"row {row - 1}")
            run = 0
        if not valid:
            words.append("gap")
            continue
        text = f"row {row}"
        if new_k is not None:
            text += f" moves k to {new_k} ({delays(new_k)})"
        if not reads:
            text += ", word not filled"
        words.append(text)
        row += 1
    if run:
        words.append(f"rows {row - run} to {row - 1}" if run > 1 else f"row {row - 1}")
    return "; ".join(words)


def write_witnesses(path, heading, witnesses, arguments):
    row = first_row(arguments)
    with open(path, "w") as out:
        out.write(f"Witnesses of the deep delay line's write schedule, from scripts/deep_schedule.py\n{heading}\n\n")
        out.write(
            "Each witness is the shortest input from empty write buffers that reaches its figure. To reach\n"
            f"the start after a core reset, write the start's D to DELAY and drive rows 0 to {row - 1} back to\n"
            f"back. No word is filled at the reset delay of 1,024, the start's D comes into force at row 128\n"
            f"(own count 1,024), and {arguments.depth} invalid cycles after row {row - 1} empty the buffers. The\n"
            f"witness then begins with row {row}. Row n reads rows n - k and n - k + 1 with k = ceil(D / 8). The\n"
            "schedule depends on k modulo 16 once k is larger than every buffered distance, so a k of a\n"
            "witness can be replaced by k + 16 j. A row whose word is not filled needs k above its row\n"
            "number, so there take k + 16 j with 8 (k + 16 j) > 8 n. A move needs a boundary row that\n"
            "carries the new delay.\n"
            "In the trace a row waits from the cycle after its arrival, and a write named in cycle c reaches\n"
            "its bank at the end of cycle c + 1, as the reads of cycle c do. The buffers are those after the\n"
            "cycle, the arriving row included.\n")
        for title, steps, drive, lines in witnesses:
            out.write(f"\n{title}, {steps} cycles\nDrive: {drive}\n")
            out.write("cycle  input                reads rows and banks         | buffers                        | writes\n")
            out.write("\n".join(lines) + "\n")
    say(f"witnesses written to {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--buses", type=int, choices=(1, 2), default=2, help="one write bus for each bank row, or one for both")
    parser.add_argument("--depth", type=int, default=2, help="rows that each bus buffer holds")
    parser.add_argument("--kmin", type=int, nargs="+", default=[5], help="least k = ceil(D / 8), one search each")
    parser.add_argument("--order", choices=("eligible", "fifo"), default="eligible",
                        help="a bus writes its oldest row whose bank is free, or only its oldest row")
    parser.add_argument("--spacing", type=int, default=4, help="least number of rows from one delay move to the next")
    parser.add_argument("--fixed", action="store_true", help="keep each delay, with no moves")
    parser.add_argument("--all-filled", dest="unfilled", action="store_false",
                        help="leave out rows whose word is not yet filled, which read nothing")
    parser.add_argument("--wait-limit", type=int, default=16, help="give up once a row has waited more cycles")
    parser.add_argument("--state-limit", type=int, default=5000000, help="give up beyond this many states")
    parser.add_argument("--witness", help="also write the witnesses to this file")
    arguments = parser.parse_args()
    if min(arguments.kmin) < 2:
        parser.error("k must be at least 2, since k = 1 reads the row at the input")
    if arguments.depth < 1 or arguments.spacing < 1:
        parser.error("--depth and --spacing must be at least 1")

    order = "oldest eligible row" if arguments.order == "eligible" else "strict first in, first out"
    buses = "1 write bus" if arguments.buses == 1 else "2 write buses"
    depth = "1 row" if arguments.depth == 1 else f"{arguments.depth} rows"
    words = "rows with and without a filled word" if arguments.unfilled else "every word filled"
    moves = "no moves" if arguments.fixed else f"moves at least {arguments.spacing} rows apart"
    heading = (f"{buses}, {depth} a bus, {order}, {moves}, {words}, "
               f"k_min {' '.join(str(k) for k in arguments.kmin)}")
    say(heading)

    failed = False
    clean = []
    witnesses = []
    for k_min in arguments.kmin:
        say(f"k_min {k_min}: searching k from {k_min} to {k_min + 17}")
        found, parents = search(k_min, arguments)
        if found["finished"]:
            say(f"k_min {k_min}: {found['states']:,} states in {found['seconds']:.1f} s")
            say(f"k_min {k_min}: longest wait {found['wait']} cycles, at most {found['per_bus']} rows in one bus buffer "
                f"and {found['both']} in all, buffered rows at most {found['distance']} behind the input")
            say(f"k_min {k_min}: {found['hazards']} reads of an unwritten row, {found['overflows']} buffer overflows")

        # Judge the search
        problems = []
        if not found["finished"]:
            problems.append("the search did not finish")
        if found["hazards"]:
            problems.append("a row is read before its write")
        if found["overflows"]:
            problems.append(f"a bus buffer needs more than {depth}")
        if found["finished"] and found["distance"] + 1 >= k_min + 15:
            problems.append(f"buffered rows reach {found['distance']} behind the input, so k does not stand for k + 16")
        if problems:
            failed = True
            say(f"k_min {k_min}: FAIL, {', '.join(problems)}")
        elif found["finished"]:
            clean.append(k_min)

        # Give the shortest input to each figure
        for name, (state, event) in found["witness"].items():
            start, steps = path_to(parents, state, event)
            title = f"k_min {k_min}, {name}"
            figure = {"longest wait": f"{found['wait']} cycles", "fullest bus buffer": f"{found['per_bus']} rows",
                      "most rows in both buffers": f"{found['both']} rows"}.get(name)
            if figure:
                title += f" ({figure})"
            drive = recipe(start, steps, arguments)
            say(f"witness, {title}, {len(steps)} cycles: {drive}")
            witnesses.append((title, len(steps), drive, trace(start, steps, arguments)))
        if arguments.witness:
            write_witnesses(arguments.witness, heading, witnesses, arguments)

    if clean:
        say(f"least k_min without a hazard among those asked: {min(clean)} (D from {8 * min(clean) - 7})")
    else:
        say("no k_min asked is free of hazards")
    if failed:
        say("FAIL")
        sys.exit(1)
    say("PASS")


main()
