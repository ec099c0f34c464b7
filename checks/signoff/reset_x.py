import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from scan_shift import CheckError, write_cell_models


def fail(message):
    print(f"FAIL reset x: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="designs/LEVEL.json")
parser.add_argument("--bench", required=True)
parser.add_argument("--top", required=True, help="module of the bench")
parser.add_argument("--models", nargs="*", default=[], help="macro models")
parser.add_argument("--library", nargs="*", default=[], help="cell models, read only where instantiated")
parser.add_argument("--netlists", nargs="*", default=[], help="the level's netlist and its blocks', in place of the RTL")
parser.add_argument("--packages", nargs="*", default=[], help="packages that the bench imports, for a netlist")
parser.add_argument("--kit-models", nargs="*", default=[], help="the kit's cell models, for a netlist")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=1200)
args = parser.parse_args()

simulator = "SIMULATE_NETLIST" if args.netlists else "SIMULATE_RTL"
command = os.environ.get(simulator, "")
if not command:
    fail(f"{simulator} names no simulator")
if args.netlists and not (args.packages and args.kit_models):
    fail("a netlist needs the bench's packages and the kit's cell models")
for path in [args.design, args.bench, *args.models, *args.library, *args.netlists, *args.packages, *args.kit_models]:
    if not Path(path).is_file():
        fail(f"{path} is missing")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
if args.netlists:
    try:
        write_cell_models(args.kit_models, out / "cells.v")
    except CheckError as error:
        fail(str(error))
    lines = [*args.packages, *args.netlists, *args.models, str(out / "cells.v"), args.bench]
else:
    files = json.loads(Path(args.design).read_text())["files"]
    lines = [*files, *args.models, *[f"-v {path}" for path in args.library], args.bench]
file_list = out / "files.f"
file_list.write_text("\n".join(lines) + "\n")

# run
argv = [word.format(files=file_list, top=args.top) for word in shlex.split(command)]
log = out / "reset_x.log"
try:
    with log.open("w") as stream:
        status = subprocess.run(argv, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
except subprocess.TimeoutExpired:
    fail(f"no end after {args.timeout} s, see {log}")
except OSError as error:
    fail(f"simulator did not start: {error}")
text = log.read_text(errors="replace").splitlines()

# verdict
for line in text:
    if re.search(r"\bis [01xzXZ]+ at ", line):
        print(line.strip())
counts = [re.match(r"(\d+) samples, (\d+) unknown", line) for line in text]
counts = [match for match in counts if match]
verdict = [line.strip() for line in text if line.startswith("RESET X ")]
if status != 0:
    fail(f"simulator exit {status}, see {log}")
if not counts or not verdict:
    fail(f"no verdict in {log}")
samples, unknown = (int(value) for value in counts[-1].groups())
source = "netlist" if args.netlists else "RTL"
print(f"{Path(args.design).stem} {source}: {samples} samples of control outputs, {unknown} unknown")
if verdict[-1] != "RESET X PASS":
    fail(verdict[-1])
print(f"pass reset x: {Path(args.design).stem} {source}")
