#!/usr/bin/env python3
"""Peak of the packer's room test over runs of the throughput workload, with no record dropped."""
import argparse
import random

from ptu_model import LINE_BYTES, LOSS_LENGTH, WHOLE_LENGTH


def record_length(rng, engine, cycle, long_share):
    if (cycle - 64 * engine) % 256 == 0:
        return WHOLE_LENGTH
    return 18 if rng.random() < long_share else 3


def run_peak(rng, cycles, long_share):
    """Largest left side of the room test (level, arrivals and two markers, less a line written)."""
    level = 0
    previous_level = 0
    previous_arrived = 0
    line_written = False
    peak = 0
    total = 0
    for cycle in range(cycles):
        lengths = [record_length(rng, engine, cycle, long_share) for engine in range(4)]
        arrived = sum(lengths)
        total += arrived
        bound = previous_level + previous_arrived + arrived + 2 * LOSS_LENGTH - (LINE_BYTES if line_written else 0)
        peak = max(peak, bound)
        previous_level = level
        previous_arrived = arrived
        level += arrived
        line_written = level >= LINE_BYTES
        if line_written:
            level -= LINE_BYTES
    return peak, 8.0 * total / (4 * cycles)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", type=int, default=3000)
    parser.add_argument("--cycles", type=int, default=700)
    parser.add_argument("--long-share", type=float, default=0.27)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    results = [run_peak(rng, args.cycles, args.long_share) for _ in range(args.runs)]
    peaks = sorted(peak for peak, _ in results)
    bits = sum(average for _, average in results) / len(results)
    print("runs %d of %d cycles, %.1f bits a record on average" % (args.runs, args.cycles, bits))
    for share in (0.5, 0.9, 0.99, 0.999):
        print("peak at %5.1f%%: %d bytes" % (100 * share, peaks[min(len(peaks) - 1, int(share * len(peaks)))]))
    print("largest peak: %d bytes" % peaks[-1])
    for lines in range(5, 17):
        room = LINE_BYTES * lines - WHOLE_LENGTH
        over = sum(peak > room for peak in peaks)
        print("%2d lines, room %3d bytes: %d runs would drop" % (lines, room, over))


if __name__ == "__main__":
    main()
