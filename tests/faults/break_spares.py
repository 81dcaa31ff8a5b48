#!/usr/bin/env python3
# ----------------------------------------------------------------------
# break_spares.py    Partition DEF copies with one spare fault each
# ----------------------------------------------------------------------

import re
import sys
from pathlib import Path


class Copy:
    def __init__(self, lines, name):
        self.lines = list(lines)
        self.name = name

    def index(self, pattern):
        found = [i for i, line in enumerate(self.lines) if re.search(pattern, line)]
        if not found:
            sys.exit(f"break_spares: {self.name}: nothing matches {pattern}")
        return found

    def replace(self, pattern, old, new, count=1):
        for i in self.index(pattern):
            changed = re.sub(old, new, self.lines[i], count=count)
            if changed != self.lines[i]:
                self.lines[i] = changed
                return
        sys.exit(f"break_spares: {self.name}: {old} not found on lines matching {pattern}")

    def component(self, name):
        return rf"^\s*- {name} "

    def count(self, section, step):
        i = self.index(rf"^{section} \d+ ;")[0]
        number = int(self.lines[i].split()[1]) + step
        self.lines[i] = f"{section} {number} ;\n"

    def drop_term(self, owner, pin):
        self.replace(rf"\( {owner} {pin} \)", rf"\( {owner} {pin} \) ?", "")

    def write(self, folder):
        path = Path(folder, f"{self.name}.def")
        path.write_text("".join(self.lines))
        return path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: break_spares.py DEF FOLDER")
    source, folder = sys.argv[1], sys.argv[2]
    lines = Path(source).read_text().splitlines(keepends=True)
    cases = []

    # Moved by a site and no longer fixed
    copy = Copy(lines, "moved")
    copy.replace(copy.component("spare_p02_nor2_1"), r"\+ FIXED \( (\d+) ",
                 lambda m: f"+ PLACED ( {int(m.group(1)) + 54} ")
    path = copy.write(folder)
    cases.append(("moved", path, "", 1, "spare_p02_nor2_1 PLACED"))

    # Moved by a site and still fixed, found against the base
    copy = Copy(lines, "moved_fixed")
    copy.replace(copy.component("spare_p02_nor2_1"), r"\+ FIXED \( (\d+) ",
                 lambda m: f"+ FIXED ( {int(m.group(1)) + 54} ")
    path = copy.write(folder)
    cases.append(("moved_fixed", path, f"--base {source}", 1, "FAIL  in place"))

    # Another flavour
    copy = Copy(lines, "flavour")
    copy.replace(copy.component("spare_p04_inv_2"), r"INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_R")
    path = copy.write(folder)
    cases.append(("flavour", path, "", 1, "spare_p04_inv_2 is RVT, not LVT"))

    # Resized
    copy = Copy(lines, "resized")
    copy.replace(copy.component("spare_p01_buf_0"), r"BUFx6f_", "BUFx4f_")
    path = copy.write(folder)
    cases.append(("resized", path, "", 1, "spare_p01_buf_0 is BUFx4f_ASAP7_75t_L, not BUFx6f"))

    # A set without one of its cells
    copy = Copy(lines, "missing")
    del copy.lines[copy.index(copy.component("spare_p05_oai21_0"))[0]]
    copy.count("COMPONENTS", -1)
    for pin in ("A1", "A2", "B"):
        copy.drop_term("spare_p05_oai21_0", pin)
    path = copy.write(folder)
    cases.append(("missing", path, "", 1, "spare_p05_oai21_0 missing"))

    # A gate output driving a second spare, whose input leaves the tie
    copy = Copy(lines, "output")
    copy.drop_term("spare_p06_nand2_3", "A")
    end = copy.index(r"^END NETS")[0]
    copy.lines.insert(end, "    - eco_spare_out ( spare_p06_nand2_2 Y ) ( spare_p06_nand2_3 A ) + USE SIGNAL ;\n")
    copy.count("NETS", 1)
    path = copy.write(folder)
    cases.append(("output", path, "", 1, "spare_p06_nand2_2 Y drives eco_spare_out"))

    # A spare flop off the clock tree
    copy = Copy(lines, "clock")
    copy.drop_term("spare_p03_flop_1", "CLK")
    path = copy.write(folder)
    cases.append(("clock", path, "", 1, "spare_p03_flop_1 CLK on no net"))

    # No spares at all
    copy = Copy([line.replace("spare_", "extra_") for line in lines], "none")
    path = copy.write(folder)
    cases.append(("none", path, "", 1, "no spare cells in the DEF"))

    # A component line that cannot be read, and no NETS section
    copy = Copy(lines, "unparsed")
    copy.replace(copy.component("spare_p00_tie"), r"\) (FS|N) ;", r"\1 ;")
    path = copy.write(folder)
    cases.append(("unparsed", path, "", 2, "placement of spare_p00_tie not read"))

    copy = Copy(lines, "no_nets")
    start = copy.index(r"^NETS \d+ ;")[0]
    end = copy.index(r"^END NETS")[0]
    del copy.lines[start:end + 1]
    path = copy.write(folder)
    cases.append(("no_nets", path, "", 2, "no NETS section"))

    # The base itself against tighter limits
    cases.append(("reach", source, "--reach 20", 1, "FAIL  reach"))
    cases.append(("share", source, "--share 1.2 1.5", 1, "FAIL  share"))
    cases.append(("slow_clock", source, "--fast-clocks", 1, "spare_p00_inv_0 is SLVT, not LVT"))

    with open(Path(folder, "expect.txt"), "w") as expect:
        for name, path, options, code, text in cases:
            expect.write(f"{name}|{path}|{options}|{code}|{text}\n")
    print(f"break_spares: {len(cases)} cases in {folder}")


if __name__ == "__main__":
    main()
