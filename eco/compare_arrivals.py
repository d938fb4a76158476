# Clock arrivals of two layouts, pin by pin

import sys

USAGE = "usage: compare_arrivals.py START_REPORT ECO_REPORT"


def read_report(path):
    """Return the report's corner line and {clock: {pin: arrival}}."""
    arrivals = {}
    with open(path) as handle:
        title = handle.readline().strip()
        if not title.startswith("Late clock arrival"):
            raise ValueError(f"{path} is no clock arrival report")
        for number, line in enumerate(handle, 2):
            words = line.split()
            if len(words) != 4:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            clock, value, _kind, pin = words
            arrivals.setdefault(clock, {})[pin] = float(value)
    if not arrivals:
        raise ValueError(f"{path} lists no clock pin")
    return title, arrivals


def main(argv):
    if len(argv) != 3:
        sys.exit(USAGE)
    try:
        start_title, start = read_report(argv[1])
        eco_title, eco = read_report(argv[2])
    except (OSError, ValueError) as error:
        print(f"[arrivals] FAIL: {error}")
        return 1
    if start_title != eco_title:
        print(f"[arrivals] FAIL: the reports differ in corner or mode: '{start_title}', '{eco_title}'")
        return 1
    corner = start_title.split("corner ", 1)[1]

    # Every clock pin must be in both, then take the change at each
    failed = 0
    for clock in sorted(set(start) | set(eco)):
        before = start.get(clock, {})
        after = eco.get(clock, {})
        if set(before) != set(after):
            print(f"[arrivals] FAIL: {clock}: {len(set(before) ^ set(after))} pins are in one layout only")
            failed = 1
            continue
        changes = sorted((after[pin] - before[pin], pin) for pin in before)
        largest = max(changes, key=lambda change: abs(change[0]))
        moved = sum(1 for change, _pin in changes if abs(change) >= 0.0005)
        skew_before = max(before.values()) - min(before.values())
        skew_after = max(after.values()) - min(after.values())
        print(f"[arrivals] {corner}: {clock}: {len(before)} clock pins, {moved} moved by 0.5 ps or more, "
              f"largest {largest[0] * 1000:+.1f} ps at {largest[1]}; skew {skew_before:.4f} to {skew_after:.4f} ns, "
              f"latest {max(before.values()):.4f} to {max(after.values()):.4f} ns")
    return failed


if __name__ == "__main__":
    sys.exit(main(sys.argv))
