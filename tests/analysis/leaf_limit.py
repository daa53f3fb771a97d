"""Selection limit for the leaf clock buffer sizes at global route.

Reads the files of leaf_slew.tcl for the global-route estimate and for the extracted wires of
one routed run at the same corner, pairs their lines by leaf and size, and prints:
  - per size, the fit of extracted slew against the estimate and the spread of their ratio;
  - for each limit on the estimate, the sizes that the flow's selection (the smallest size whose
    worst clock pin slew at the estimate is within the limit) gives, and the extracted slew of
    that choice: worst, and leaves over the routed target;
  - the routed choice (smallest size within the target on the extracted wires) for comparison;
  - the largest limit at and below which every choice keeps every leaf within the target on the
    extracted wires.
Exits 1 when a file is missing or unreadable, when the two files do not hold the same leaves
and sizes, or when no limit keeps every leaf within the target.

usage: leaf_limit.py GRT_FILE FINAL_FILE TARGET_PS FROM SIZE [SIZE ...]
  FROM: the size of the leaves that the selection takes down (BUFx12), others keep theirs
  SIZE: the sizes the selection may take, largest first (for example BUFx10 BUFx8 BUFx6f)
"""
import sys


def read(path):
    rows = {}
    built = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["leaf", "built", "subtree", "pins", "size", "slew_ps", "arrival_ps"]
        if header != expected:
            raise ValueError(f"{path}: header {header}, expected {expected}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            leaf, size_built, subtree, pins, size, slew, arrival = fields
            rows[(leaf, size)] = (float(slew), float(arrival))
            built[leaf] = (size_built, subtree, int(pins))
    if not rows:
        raise ValueError(f"{path}: no lines")
    return rows, built


def fit(pairs):
    count = len(pairs)
    mean_x = sum(x for x, _ in pairs) / count
    mean_y = sum(y for _, y in pairs) / count
    sxx = sum((x - mean_x) ** 2 for x, _ in pairs)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in pairs)
    slope = sxy / sxx if sxx else 0.0
    return slope, mean_y - slope * mean_x


def choose(leaves, sizes, rows, built, stage, limit):
    """Per leaf, the smallest of sizes within limit at stage (0 grt, 1 final), else as built."""
    chosen = {}
    for leaf in leaves:
        kept = built[leaf][0]
        for size in sizes:
            if rows[stage][(leaf, size)][0] > limit:
                break
            kept = size
        chosen[leaf] = kept
    return chosen


def main(argv):
    if len(argv) < 6:
        print(__doc__)
        return 1
    grt_path, final_path, target = argv[1], argv[2], float(argv[3])
    start, sizes = argv[4], argv[5:]
    try:
        grt, grt_built = read(grt_path)
        final, final_built = read(final_path)
    except (OSError, ValueError) as error:
        print(f"leaf-limit: {error}")
        print("leaf-limit: FAIL")
        return 1
    if set(grt) != set(final) or grt_built != final_built:
        only = len(set(grt) ^ set(final))
        print(f"leaf-limit: the two files differ in leaves, sizes or built sizes ({only} lines in one only)")
        print("leaf-limit: FAIL")
        return 1
    all_sizes = sorted({size for _, size in grt}, key=lambda name: -float(name[4:].rstrip("f")))
    missing = [size for size in [start] + sizes if size not in all_sizes]
    if missing:
        print(f"leaf-limit: sizes {missing} not in the files")
        print("leaf-limit: FAIL")
        return 1
    # the selection takes down only the leaves built at FROM
    leaves = sorted(leaf for leaf, (size, _, _) in grt_built.items() if size == start)
    rows = (grt, final)

    print(f"leaf-limit: {len(grt_built)} leaf clock buffers, {len(leaves)} built at {start}, sizes {' '.join(sizes)}")
    built_count = {}
    for size, _, _ in grt_built.values():
        built_count[size] = built_count.get(size, 0) + 1
    print("leaf-limit: built " + ", ".join(f"{count} {size}" for size, count in sorted(built_count.items())))
    print()
    print("Worst clock pin slew of a leaf, extracted against the global-route estimate (ps)")
    print(f"{'size':8} {'leaves':>6} {'grt mean':>9} {'ext mean':>9} {'slope':>6} {'offset':>7} "
          f"{'ratio min':>9} {'ratio max':>9} {'ext-grt max':>11}")
    for size in all_sizes:
        pairs = [(grt[(leaf, size)][0], final[(leaf, size)][0]) for leaf in leaves]
        slope, offset = fit(pairs)
        ratios = [y / x for x, y in pairs if x > 0]
        print(f"{size:8} {len(pairs):6d} {sum(x for x, _ in pairs) / len(pairs):9.1f} "
              f"{sum(y for _, y in pairs) / len(pairs):9.1f} {slope:6.3f} {offset:7.1f} "
              f"{min(ratios):9.3f} {max(ratios):9.3f} {max(y - x for x, y in pairs):11.1f}")
    print()

    def summary(chosen):
        counts = {}
        worst = 0.0
        over = 0
        for leaf, size in chosen.items():
            counts[size] = counts.get(size, 0) + 1
            slew = final[(leaf, size)][0]
            worst = max(worst, slew)
            over += slew > target
        text = ", ".join(f"{counts[size]} {size}" for size in sorted(counts, key=lambda n: -float(n[4:].rstrip("f"))))
        return text, worst, over

    routed = choose(leaves, sizes, rows, grt_built, 1, target)
    text, worst, over = summary(routed)
    print(f"Choice on the extracted wires within {target:.0f} ps: {text}; worst {worst:.1f} ps")
    print()
    print(f"Choice on the global-route estimate, by limit, judged on the extracted wires (target {target:.0f} ps)")
    print(f"{'limit':>5} {'worst ext':>9} {'over':>5}  sizes")
    best = None
    failed = False
    for limit in [value / 2 for value in range(int(2 * (target - 10)), int(2 * (target + 25)) + 1)]:
        chosen = choose(leaves, sizes, rows, grt_built, 0, limit)
        text, worst, over = summary(chosen)
        if limit == int(limit):
            print(f"{limit:5.1f} {worst:9.1f} {over:5d}  {text}")
        if over:
            failed = True
        elif not failed:
            best = (limit, text, worst)
    if best is None:
        print("leaf-limit: no limit keeps every leaf within the target")
        print("leaf-limit: FAIL")
        return 1
    print()
    print(f"leaf-limit: largest limit with every leaf within {target:.0f} ps once extracted: "
          f"{best[0]:.1f} ps on the global-route estimate ({best[1]}; worst {best[2]:.1f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
