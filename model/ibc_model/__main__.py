import argparse
import sys

from .replay import replay_file


def main(argv=None):
    parser = argparse.ArgumentParser(prog="ibc_model")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("replay", help="replay a port event log and compare the results")
    run.add_argument("log")
    run.add_argument("--lanes", type=int, required=True, choices=(4, 5, 6))
    run.add_argument("--schedule", action="store_true",
                     help="print every block's schedule and the STAT_LOAD figures of each CTU start")
    args = parser.parse_args(argv)

    try:
        passed, message, result = replay_file(args.log, args.lanes)
    except OSError as error:
        print(f"MODEL FAIL cannot read {args.log}: {error}")
        return 1
    if args.schedule and result is not None:
        for block in result.blocks:
            reads = " ".join(str(c) for c in block.first_reads or [])
            print(f"{block.describe()} {block.status} first reads {reads}")
        for start in result.starts:
            print(f"CTU {start.ctu} of segment {start.segment} starts in cycle {start.cycle}: "
                  f"STAT_LOAD busy {start.busy} held {start.held} ({start.value:08x})")
    print(message)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
