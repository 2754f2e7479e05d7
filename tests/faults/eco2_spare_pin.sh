#!/bin/sh
# ============================================================================
# eco2_spare_pin.sh : a used spare's input left on its tie net
# ============================================================================

# The first spare in ECO 2's list of the top gets its first input back on
# its group's tie net, as a metal change that missed one cut would leave it.
set -e
def=build/eco2/dec_top/6_final.def
used=build/eco2/dec_top/spares_used.txt

python3 - "$def" "$used" <<'PYTHON'
import re, sys
path, used = sys.argv[1], sys.argv[2]
line = next(l for l in open(used) if l.strip() and not l.startswith("#"))
words = line.split()
spare, group = words[0], words[2]
pin, net = next(w.split("=", 1) for w in words if "=" in w and not w.startswith("tied="))
text = open(path).read()
head, body, tail = re.split(r"(?=^NETS \d+ ;$)|(?<=^END NETS\n)", text, flags=re.M)
entry = f"( {spare} {pin} )"
tie = f"spare_{group}_tielo"
statements = body.split(";")
moved = 0
for index, statement in enumerate(statements):
    name = statement.split()[1] if statement.strip().startswith("-") else None
    if name == net and entry in statement:
        statements[index] = statement.replace(entry, "", 1)
        moved += 1
    elif name == tie:
        statements[index] = re.sub(r"^(\s*- \S+)", r"\1 " + entry, statement, count=1)
        moved += 1
if moved != 2:
    sys.exit(f"eco2_spare_pin: {spare} {pin} not found on {net} and {tie}")
open(path, "w").write(head + ";".join(statements) + tail)
print(f"eco2_spare_pin: {spare} {pin} moved from {net} to {tie}", file=sys.stderr)
PYTHON
