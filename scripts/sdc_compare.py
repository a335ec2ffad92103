import argparse
import sys


def constraint_lines(path):
    try:
        with open(path) as file:
            lines = [line.rstrip("\n") for line in file]
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    lines = [line for line in lines if line.strip() and not line.startswith("#")]
    if not any(line.startswith("create_clock") for line in lines):
        return None, f"{path} holds no create_clock, so the constraints were not written"
    return lines, None


def main():
    parser = argparse.ArgumentParser(description="compare SDC files written back by the timer, line by line")
    parser.add_argument("--reference", required=True, help="SDC written from the reference constraints")
    parser.add_argument("written", nargs="+", help="SDC written from each file under test")
    parser.add_argument("--show", type=int, default=6, help="differing lines shown for each file")
    args = parser.parse_args()

    reference, problem = constraint_lines(args.reference)
    if problem:
        print(f"FAIL {problem}")
        return 1

    failed = False
    for path in args.written:
        lines, problem = constraint_lines(path)
        if problem:
            print(f"FAIL {problem}")
            failed = True
            continue

        # the timer writes its constraints in a fixed order, so equal constraints give equal lines
        if lines == reference:
            print(f"PASS {path}: {len(lines)} constraint lines, equal to {args.reference}")
            continue

        failed = True
        written_set = set(lines)
        reference_set = set(reference)
        missing = [line for line in reference if line not in written_set]
        added = [line for line in lines if line not in reference_set]
        if not missing and not added:
            print(f"FAIL {path}: the same {len(lines)} lines as {args.reference} in another order")
            continue
        print(f"FAIL {path}: {len(missing)} missing and {len(added)} added against {args.reference}")
        for line in missing[:args.show]:
            print(f"- {line}")
        for line in added[:args.show]:
            print(f"+ {line}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
