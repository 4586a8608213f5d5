"""Copies rtl/ and tb/ into a build folder, applies the ECO's patches to the copies, and writes a design file
that names them, so that the frozen sources stay as they are."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(reason):
    print(f"FAIL patched copy: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copies, under the project's build folder")
    parser.add_argument("patches", nargs="+", help="patches for patch -p1, applied in this order")
    args = parser.parse_args()

    prefix = Path(args.out)
    if prefix.is_absolute() or prefix.parts[0] != "build" or ".." in prefix.parts:
        fail(f"{args.out} is not a folder under build/")
    out = ROOT / prefix
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(ROOT / folder, out / folder)

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(out), "-i", str((ROOT / patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            fail(f"{patch} does not apply exactly: {result.stdout.strip()} {result.stderr.strip()}")
        leftovers = list(out.rglob("*.orig")) + list(out.rglob("*.rej"))
        if leftovers:
            fail(f"{patch} left {' '.join(map(str, leftovers))}")

    # the design file names the copies by paths from the project's root, as design.json does
    design = json.loads((ROOT / "design.json").read_text())

    def moved(path):
        first = Path(path).parts[0]
        return str(prefix / path) if first in ("rtl", "tb") else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"patched copy: {len(args.patches)} patches applied in {prefix}, design file {prefix / 'design.json'}")


if __name__ == "__main__":
    main()
