#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path

source = Path(sys.argv[1])
target = Path(sys.argv[2])
target.mkdir(parents=True)


def damage(name, pattern, replacement, count=1):
    text = (target / name).read_text()
    text, made = re.subn(pattern, replacement, text, count=count)
    if made == 0:
        sys.exit(f"damage: {pattern} not found in {name}")
    (target / name).write_text(text)
    print(f"damage: {name}: {made} x {pattern} -> {replacement}")


# the large views are linked, the small ones copied
for path in source.iterdir():
    if path.suffix in (".gds", ".spef") or path.name.endswith("_pg.v"):
        (target / path.name).symlink_to(path.resolve())
    else:
        shutil.copy(path, target / path.name)

# outline 10 um wider than the die, and reg_ack turned into an input
damage("gumi_wpc.lef", r"SIZE (\S+) BY", "SIZE 2775.025 BY")
damage("gumi_wpc.lef", r"(PIN reg_ack\n\s+DIRECTION) OUTPUT", r"\1 INPUT")

# rd_valid lost from the fast view
damage("gumi_wpc_ff_n40C_1v95.lib", r'pin\("rd_valid"\)', 'pin("rd_valid_lost")')

# the slow view's clk_wr arcs moved to clk_rd
damage("gumi_wpc_ss_100C_1v60.lib", r'related_pin : "clk_wr";', 'related_pin : "clk_rd";', count=0)

# the netlist with supplies missing
(target / "gumi_wpc_pg.v").unlink()
print("damage: gumi_wpc_pg.v removed")
