#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dealing.py  Bank dealing model for the mixed-order stream
# ----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lu_model  # noqa: E402

# factor cycles of a bank of capacity S(n) by the budget estimates
ESTIMATES = {32: 11990, 16: 6400, 8: 1910, 4: 340}

ORDERS = (32, 16, 8, 4)
BANKS_PER_LANE = 2

# cycles from the last ingress beat to the bank close, and from the end of a
# drain until the ingress sees the freed bank
CLOSE_DELAY = 3
FREE_DELAY = 2


def mixed_stream(lanes, factor_cycles, groups):
    """Status cycle of the last result of each group.

    Every matrix closes its own bank, each lane factors one bank at a time,
    banks drain in arrival order, and a bank opens in the lane with a free
    bank whose queued factoring ends first, ties to the lowest lane.
    """
    free = [BANKS_PER_LANE] * lanes
    lane_end = [0] * lanes
    pending = []
    now = 0
    drain_end = 0
    ends = []
    for _ in range(groups):
        for n in ORDERS:
            while True:
                for event in sorted(pending):
                    if event[0] <= now:
                        free[event[1]] += 1
                        pending.remove(event)
                eligible = [lane for lane in range(lanes) if free[lane]]
                if eligible:
                    break
                now = min(event[0] for event in pending)
            lane = min(eligible, key=lambda candidate: (max(lane_end[candidate], now), candidate))
            free[lane] -= 1
            now += n * lu_model.words_per_row(n)
            start = max(now + CLOSE_DELAY, lane_end[lane])
            lane_end[lane] = start + factor_cycles[n]
            drain_end = max(lane_end[lane], drain_end) + lu_model.result_beats(n)
            pending.append((drain_end + FREE_DELAY, lane))
        ends.append(drain_end)
    return ends


def group_cycles(lanes, factor_cycles, settle=10, window=120):
    ends = mixed_stream(lanes, factor_cycles, settle + window)
    return (ends[-1] - ends[settle - 1]) / window


def main():
    parser = argparse.ArgumentParser(description="Steady cycles a group of the 32, 16, 8, 4 stream")
    parser.add_argument("--lanes", type=int, nargs="*", default=[3, 4, 5])
    for lanes in parser.parse_args().lanes:
        print("%d lanes  %6.0f cycles a group" % (lanes, group_cycles(lanes, ESTIMATES)))


if __name__ == "__main__":
    main()
