#!/usr/bin/env bash
# Release 1.3's design, whose PARAMS reads revision 1: rtl/ and design.json of commit 9823926 with that commit's
# RTL patch, taken from git into the folder given. check_revision.py --rtl must fail it.
set -euo pipefail
out=$1
commit=9823926

rm -rf "$out"
mkdir -p "$out"
git archive "$commit" rtl design.json | tar -x -C "$out"
git show "$commit:eco/revision_rtl.patch" | patch -p1 --batch --silent -d "$out"
grep -q "REVISION = 4'd1;" "$out/rtl/reg_file.sv"
