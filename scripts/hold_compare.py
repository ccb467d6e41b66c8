#!/usr/bin/env python3
"""Hold slack of the global-route estimate against the extracted one, endpoint by endpoint."""
import argparse
import statistics


def load(path):
    paths, clocks = {}, {}
    with open(path) as lines:
        for line in lines:
            kind, name, *rest = line.split()
            if kind == "P":
                paths[name] = (rest[0], float(rest[1]))
            elif kind == "C" and rest[0] not in ("", "INF", "-INF"):
                clocks[name] = float(rest[0])
    return paths, clocks


def clock_pin(pin):
    return pin if pin.endswith("/CLK") else pin.rsplit("/", 1)[0] + "/CLK"


def quantiles(values):
    values = sorted(values)
    count = len(values)
    pick = lambda share: values[min(count - 1, int(share * count))]
    return "n %5d  median %5.1f  p90 %5.1f  p95 %5.1f  p99 %5.1f  max %5.1f" % (
        count, pick(0.5), pick(0.9), pick(0.95), pick(0.99), values[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    args = parser.parse_args()
    estimate, estimate_clocks = load(args.estimate)
    extracted, extracted_clocks = load(args.extracted)
    common = [end for end in extracted if end in estimate]
    if not common:
        raise SystemExit("hold_compare: no endpoint in both files")

    print("estimate minus extraction, ps (positive: the estimate is optimistic for hold)")
    for limit in (10, 20, 30, 60):
        near = [estimate[end][1] - extracted[end][1] for end in common if extracted[end][1] < limit]
        if near:
            print("slack, endpoints within %2d ps of a miss:  %s" % (limit, quantiles(near)))

    launch, capture, data = [], [], []
    for end in common:
        start = extracted[end][0]
        end_clock, start_clock = clock_pin(end), clock_pin(start)
        if not all(pin in table for pin in (end_clock, start_clock) for table in (estimate_clocks, extracted_clocks)):
            continue
        launch_shift = estimate_clocks[start_clock] - extracted_clocks[start_clock]
        capture_shift = estimate_clocks[end_clock] - extracted_clocks[end_clock]
        launch.append(launch_shift)
        capture.append(capture_shift)
        data.append(estimate[end][1] - extracted[end][1] - launch_shift + capture_shift)
    print("launch clock arrival:                     %s" % quantiles(launch))
    print("capture clock arrival:                    %s" % quantiles(capture))
    print("data path delay:                          %s" % quantiles(data))
    shifts = [estimate_clocks[pin] - extracted_clocks[pin] for pin in extracted_clocks if pin in estimate_clocks]
    print("every clock pin's arrival:                %s  mean %.1f" % (quantiles(shifts), statistics.mean(shifts)))


if __name__ == "__main__":
    main()
