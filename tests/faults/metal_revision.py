#!/usr/bin/env python3
# ----------------------------------------------------------------------
# metal_revision.py    Damaged copies of the metal revision's layout
# ----------------------------------------------------------------------

# Each mode breaks the revision's final DEF in a copy of the project, for
# the [[fault]] entries of the revisions' sign-off configurations. Paths
# are relative, so that the copy's build is changed, not the real one. A
# second argument names the grade's build folder (default grade-1g6).
#   moved     a spare that the revision uses, one site to the east
#   vt        that spare in RVT
#   refusal   error_first_q's input back on its base net (no refused write)
#   ro_write  the RO_WRITE flop's input back on its tie (bit 2 never set)
#   id        hrdata[1:0] buffers back on the base's read multiplexer

import re
import sys

GRADE_DIR = sys.argv[2] if len(sys.argv) > 2 else "build/grade-1g6"
REVISION = f"{GRADE_DIR}/eco/ro_write"
DEF = f"{REVISION}/finish/lgt_tile.def"
SITE = 54


def taps():
    found = {}
    for line in open(f"{REVISION}/taps/taps.tcl"):
        match = re.match(r"dict set metal_taps \{(.+?)\} \{(.+?)\}", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def used_spares():
    rows = [line.split("\t") for line in open(f"{REVISION}/reports/metal/spares_used.txt")]
    return [row[2].strip() for row in rows[1:] if len(row) == 3 and re.fullmatch(r"spare_\S+", row[2].strip())]


def flop():
    for line in open(f"{REVISION}/reports/metal/spares_used.txt"):
        if line.startswith("SDFHx1\t"):
            return line.split("\t")[2].split()[0]
    sys.exit("metal_revision: no RO_WRITE flop in the record")


def escape(name):
    return re.escape(name)


def move_pin(text, inst, pin, to_net):
    """Takes ( INST PIN ) off its net and puts it on TO_NET."""
    term = f"( {inst} {pin} )"
    if text.count(term) != 1:
        sys.exit(f"metal_revision: {term} appears {text.count(term)} times")
    text = text.replace(" " + term, "", 1)
    start = text.index("\nNETS ")
    match = re.compile(rf"^\s*- {escape(to_net)}(?= )", re.M).search(text, start)
    if not match:
        sys.exit(f"metal_revision: no net {to_net}")
    return text[:match.end()] + " " + term + text[match.end():]


def main():
    mode = sys.argv[1]
    text = open(DEF).read()
    spare = used_spares()[0]
    if mode == "moved":
        pattern = rf"^(\s*- {escape(spare)} \S+ .*?\( )(-?\d+)( -?\d+ \))"
        text, count = re.subn(pattern, lambda m: f"{m.group(1)}{int(m.group(2)) + SITE}{m.group(3)}",
                              text, count=1, flags=re.M)
    elif mode == "vt":
        pattern = rf"^(\s*- {escape(spare)} \S+)_ASAP7_75t_(L|SL)\b"
        text, count = re.subn(pattern, r"\1_ASAP7_75t_R", text, count=1, flags=re.M)
    elif mode == "refusal":
        tap = taps()
        text = move_pin(text, tap["error_first_flop"], "D", tap["error_first_in"])
        count = 1
    elif mode == "ro_write":
        name = flop()
        low = re.sub(r"_flop_\d+$", "_low", name)
        text = move_pin(text, name, "D", low)
        count = 1
    elif mode == "id":
        tap = taps()
        for bit in (0, 1):
            text = move_pin(text, tap[f"hrdata_buffer[{bit}]"], "A", tap[f"hrdata_old[{bit}]"])
        count = 1
    else:
        sys.exit(f"metal_revision: no mode {mode}")
    if count != 1:
        sys.exit(f"metal_revision: {mode} found nothing to change")
    open(DEF, "w").write(text)
    print(f"metal_revision: {mode} planted in {DEF}")


if __name__ == "__main__":
    main()
