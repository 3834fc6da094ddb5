#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb/ffn_unit_four_state.sv"
CELL_MODELS = ROOT / "tb/asap7_sequential_cells.v"
BUILD_SECONDS = 300
RUN_SECONDS = 300


class CannotRun(Exception):
    pass


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} timed out after {timeout} s")
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def drop_line(sources, out, name, text):
    target = next((path for path in sources if path.resolve() == (ROOT / name).resolve()), None)
    if target is None:
        raise CannotRun(f"{name} is not among the sources")
    lines = target.read_text().splitlines(keepends=True)
    matches = [number for number, line in enumerate(lines) if line.strip() == text]
    if not matches:
        raise CannotRun(f"{name} has no line '{text}'")
    del lines[matches[0]]
    copy = out / "fault" / target.name
    copy.parent.mkdir()
    copy.write_text("".join(lines))
    print(f"fault: line {matches[0] + 1} of {name} ('{text}') removed in {copy.relative_to(ROOT)}")
    return [copy if source == target else source for source in sources]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", nargs="+", help="RTL and macro models")
    parser.add_argument("--out", default="build/checks/four_state")
    parser.add_argument("--drop-line", nargs=2, metavar=("FILE", "TEXT"),
                        help="remove the first line of FILE that reads TEXT, in a copy")
    args = parser.parse_args()

    out = ROOT / args.out
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # SOURCES
    sources = [ROOT / name for name in args.sources]
    missing = [str(path) for path in sources + [TESTBENCH, CELL_MODELS] if not path.is_file()]
    if missing:
        raise CannotRun(f"missing {', '.join(missing)}")
    if not any(re.search(r"^\s*module\s+ffn_unit\b", path.read_text(), re.M) for path in sources):
        raise CannotRun("no source holds module ffn_unit")
    if args.drop_line:
        sources = drop_line(sources, out, *args.drop_line)
    print(f"sources: {len(sources)} files, testbench {TESTBENCH.relative_to(ROOT)}")

    # Icarus 13 has no concurrent assertions. -gsupported-assertions leaves them out instead of
    # stopping, so the RTL's assertions do not run here.
    skipped = sum(len(re.findall(r"\bassert\s+property\b", path.read_text())) for path in sources)
    print(f"icarus: {skipped} concurrent assertions not compiled")

    # BUILD
    image = out / "four_state.vvp"
    build = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(image), "-s", "ffn_unit_four_state",
             str(TESTBENCH), str(CELL_MODELS)] + [str(path) for path in sources]
    status, text = run(build, out / "build.log", BUILD_SECONDS)
    if status != 0 or not image.is_file():
        print(text.strip())
        raise CannotRun(f"iverilog exited with {status}, see {out / 'build.log'}")

    # RUN
    status, text = run(["vvp", "-n", str(image)], out / "run.log", RUN_SECONDS)
    lines = [line for line in text.splitlines() if not line.startswith("VCD")]
    report = [line for line in lines if line.startswith(("four-state", "output", "FOUR STATE"))
              or re.match(r"^\w+\s+\d+\s+\d+\s", line)]
    print("\n".join(report))
    if "FOUR STATE PASS" in lines and "FOUR STATE FAIL" not in lines and status == 0:
        return 0
    if "FOUR STATE FAIL" in lines:
        return 1
    print("\n".join(lines[-10:]))
    raise CannotRun(f"vvp exited with {status} and no verdict, see {out / 'run.log'}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"cannot run: {error}")
    except Exception as error:
        print(f"cannot run: {type(error).__name__}: {error}")
    print("FOUR STATE FAIL")
    sys.exit(2)
