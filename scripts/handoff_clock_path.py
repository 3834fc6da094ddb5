#!/usr/bin/env python3
import argparse
import pathlib
import sys

from handoff_figures import CORNERS, CannotRun, clock_tree_paths, read, time_unit

TOLERANCE_PS = 5.0


# HAND-OFF FOLDER
def view_paths(folder, corner, clocks):
    text = read(folder / f"ffn_unit_{corner}.lib")
    scale = time_unit(text)
    found = {}
    for clock in clocks:
        paths = clock_tree_paths(text, clock)
        found[clock] = (paths["min"][0] * scale, paths["max"][0] * scale)
    return found


def register_table(folder, corner):
    path = folder / f"ffn_unit_{corner}.clock_path.txt"
    rows = read(path).splitlines()
    header = rows[0].split("\t")
    if header[:5] != ["clock", "sinks", "at", "min_rise_ps", "max_rise_ps"]:
        raise CannotRun(f"{path} has no register arrival header")
    found = {}
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != len(header) or fields[2] not in ("pin", "driver"):
            raise CannotRun(f"unparsed line in {path}: {row}")
        try:
            found.setdefault(fields[0], {})[fields[2]] = (int(fields[1]), float(fields[3]), float(fields[4]))
        except ValueError:
            raise CannotRun(f"unparsed line in {path}: {row}")
    for clock, rows in found.items():
        if set(rows) != {"pin", "driver"}:
            raise CannotRun(f"{path} lacks the pin or the driver row of {clock}")
    if not found:
        raise CannotRun(f"{path} lists no clock")
    return found


# SIGN-OFF RUN
# The sink rows of the sign-off timing table hold each register's clock arrival, midway between
# early and late, in ns.
def signoff_arrivals(run, corner):
    path = run / "timing" / "func" / corner / "sta.tsv"
    arrivals = {}
    for line in read(path).splitlines():
        fields = line.split("\t")
        if fields[0] != "sink":
            continue
        if len(fields) != 4:
            raise CannotRun(f"unparsed sink row in {path}: {line}")
        try:
            arrivals.setdefault(fields[1], []).append(float(fields[3]) * 1000.0)
        except ValueError:
            raise CannotRun(f"unparsed sink row in {path}: {line}")
    if not arrivals:
        raise CannotRun(f"no sink rows in {path}")
    return {clock: (len(values), min(values), max(values)) for clock, values in arrivals.items()}


def main():
    parser = argparse.ArgumentParser(description="Compares the clock tree path of a revision's Liberty views "
                                     "with the register clock arrivals of its sign-off run.")
    parser.add_argument("folder", type=pathlib.Path, help="the revision's hand-off folder")
    parser.add_argument("run", type=pathlib.Path, help="the revision's sign-off output folder")
    args = parser.parse_args()

    failed = []
    try:
        for corner in CORNERS:
            table = register_table(args.folder, corner)
            views = view_paths(args.folder, corner, sorted(table))
            signoff = signoff_arrivals(args.run, corner)
            if set(signoff) != set(table):
                raise CannotRun(f"{corner}: the views list clocks {' '.join(sorted(table))}, "
                                f"the sign-off run {' '.join(sorted(signoff))}")
            for clock in sorted(table):
                sinks, pin_min, pin_max = table[clock]["pin"]
                _, driver_min, driver_max = table[clock]["driver"]
                signoff_sinks, signoff_min, signoff_max = signoff[clock]
                view_min, view_max = views[clock]

                # The view is timed from its pin and the sign-off run from the SDC's driving cell,
                # so the driver's share measured with the view is taken off the sign-off figures.
                off_min = view_min - (signoff_min - (driver_min - pin_min))
                off_max = view_max - (signoff_max - (driver_max - pin_max))
                problems = []
                if sinks != signoff_sinks:
                    problems.append(f"{sinks} registers against the sign-off run's {signoff_sinks}")
                if abs(off_min) > TOLERANCE_PS or abs(off_max) > TOLERANCE_PS:
                    problems.append(f"more than {TOLERANCE_PS:g} ps off")
                print(f"{corner} {clock}: view {view_min:.1f} / {view_max:.1f} ps, driver "
                      f"{driver_min - pin_min:+.1f} / {driver_max - pin_max:+.1f}, sign-off {signoff_min:.1f} / "
                      f"{signoff_max:.1f} over {signoff_sinks} registers, off {off_min:+.1f} / {off_max:+.1f}"
                      + (": " + ", ".join(problems) if problems else ""))
                if problems:
                    failed.append(f"{corner} {clock}")
    except CannotRun as error:
        print(f"handoff clock path: {error}")
        return 2
    if failed:
        print(f"{args.folder}: clock tree path refused at {', '.join(failed)}")
        return 1
    print(f"{args.folder}: clock tree path within {TOLERANCE_PS:g} ps of {args.run} at {' '.join(CORNERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
