import argparse
import json
import sys


def read_runs(path, period_ns):
    runs = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            run = " ".join(line.split("#", 1)[0].split())
            if not run:
                continue
            if not run.startswith("+test="):
                raise ValueError(f"{path}:{number}: '{run}' does not start with +test=")
            if period_ns and "+period_ns=" not in run:
                run += f" +period_ns={period_ns}"
            if run in runs:
                raise ValueError(f"{path}:{number}: '{run}' is listed twice")
            runs.append(run)
    return runs


def write_design(args):
    with open(args.design) as source:
        design = json.load(source)
    added = [name for name in args.add_file if name not in design["files"]]
    # a patched header must be found in the patched copy before the released one
    if args.patched_includes:
        design["inc"] = [args.sources + "/" + name for name in design.get("inc", [])]
    design["files"] = [args.sources + "/" + name for name in design["files"] + added]
    design["bench"]["files"] = [args.sources + "/" + name for name in design["bench"]["files"]]
    if args.runs:
        for run in read_runs(args.runs, args.period_ns):
            if run in design["bench"]["plusargs"]:
                raise ValueError(f"{args.runs}: '{run}' is already a run of {args.design}")
            design["bench"]["plusargs"].append(run)
    # no newline at the end, so that the descriptions of the earlier revisions keep their bytes
    with open(args.output, "w") as out:
        json.dump(design, out, indent=2)


def main():
    parser = argparse.ArgumentParser(description="design description of an ECO revision")
    commands = parser.add_subparsers(dest="command", required=True)
    design = commands.add_parser("design", help="the level's description with the patched sources and the new runs")
    design.add_argument("--design", required=True)
    design.add_argument("--sources", required=True, help="folder of the patched rtl/ and tb/")
    design.add_argument("--runs", help="file of bench runs to add, one a line")
    design.add_argument("--add-file", action="append", default=[], help="a source file that the RTL patch adds")
    design.add_argument("--patched-includes", action="store_true", help="the RTL patch changes an included header")
    design.add_argument("--period-ns", help="clk_core period of the bench, added to a run that names none")
    design.add_argument("-o", "--output", required=True)
    runs = commands.add_parser("runs", help="print the runs of a file, separated by semicolons")
    runs.add_argument("--runs", required=True)
    runs.add_argument("--period-ns")
    args = parser.parse_args()

    try:
        if args.command == "design":
            write_design(args)
        else:
            print(";".join(read_runs(args.runs, args.period_ns)))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
