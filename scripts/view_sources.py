import argparse
import hashlib
import json
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(reason):
    print(f"FAIL view sources: {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Check that the view sources are those of one sign-off run and write their key.")
parser.add_argument("--final", type=Path, required=True)
parser.add_argument("--gds", type=Path, required=True)
parser.add_argument("--signoff-out", type=Path, required=True)
parser.add_argument("--sdc", type=Path, nargs="+", required=True)
parser.add_argument("--key", type=Path, required=True)
arguments = parser.parse_args()

out = arguments.signoff_out
extracted = [out / "layout/final.v", out / "parasitics/SS.spef", out / "parasitics/FF.spef"]
report_path = out / "report.json"
for path in [arguments.final, arguments.gds, report_path, *extracted, *arguments.sdc]:
    if not path.is_file():
        fail(f"missing {path}")

try:
    report = json.loads(report_path.read_text())
    inputs = report["inputs"]
    verdict = report["verdict"]
except (ValueError, KeyError) as error:
    fail(f"{report_path} has no verdict or inputs ({error})")

# The run must have read this database and GDS, and constraints equal to those handed over. Inputs are keyed
# by the path that the run saw, so they are matched by file name and content.
hashes = {path: sha256(path) for path in [arguments.final, arguments.gds, *arguments.sdc, *extracted]}
for path in [arguments.final, arguments.gds, *arguments.sdc]:
    read = [value for key, value in inputs.items() if Path(key).name == path.name]
    if not read:
        fail(f"the sign-off run in {out} read no {path.name}")
    if hashes[path] not in read:
        fail(f"{path} differs from the {path.name} that the sign-off run in {out} read")

print(f"view sources: {arguments.final} and the extraction in {out}, sign-off verdict {verdict}")

text = "".join(f"{value}  {path.name}\n" for path, value in hashes.items())
if not arguments.key.is_file() or arguments.key.read_text() != text:
    arguments.key.parent.mkdir(parents=True, exist_ok=True)
    arguments.key.write_text(text)
