#!/bin/bash
# Bad input for scripts/handoff_compare.py at the bank level: a hand-off folder whose slow bank model
# lacks the pin scan_in[0] and its arcs. The compare must fail, since flat timing has arcs that the
# model lost. Run from the repository after `make handoff` (or the bank's hand-off views):
#     bash tests/cases/handoff_model_without_scan_in.sh build/handoff build/handoff_bad
set -euo pipefail
handoff=$(realpath "$1")
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/handoff/esu_bank"
for view in "$handoff"/esu_bank/*; do ln -s "$view" "$work/handoff/esu_bank/"; done
rm "$work/handoff/esu_bank/esu_bank_slow.lib"
python3 - "$handoff/esu_bank/esu_bank_slow.lib" "$work/handoff/esu_bank/esu_bank_slow.lib" <<'PY'
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("scan_in[0]")')
depth, end = 0, text.index("{", start)
while True:
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    end += 1
    if depth == 0:
        break
open(sys.argv[2], "w").write(text[:start] + text[end:])
print(f"removed {end - start} characters of pin scan_in[0]")
PY
if python3 scripts/handoff_compare.py "$work/handoff" slow --level esu_bank --sdc constraints/esu_bank/esu_bank.sdc \
        --work "$work/work" --out "$work/model_vs_flat_slow.txt"; then
    echo "handoff_model_without_scan_in: the compare passed a model without scan_in[0]"
    exit 1
fi
echo "handoff_model_without_scan_in: the compare failed on the model without scan_in[0], as it should"
