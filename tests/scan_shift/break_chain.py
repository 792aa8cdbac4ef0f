import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--order", required=True)
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# middle flop of the chain, as the flow ordered it
members = []
with open(args.order) as order:
    for line in order:
        fields = line.split()
        if len(fields) == 2 and fields[0] == str(args.chain):
            members.append(fields[1])
if not members:
    sys.exit(f"break_chain: chain {args.chain} not in {args.order}")
victim = members[len(members) // 2].replace("\\", "")

# its scan data input tied low
with open(args.netlist) as netlist:
    lines = netlist.read().split("\n")
broken = False
for index, line in enumerate(lines):
    fields = line.split()
    if len(fields) < 2 or not fields[0].startswith("sky130_fd_sc_hd__sdf") or fields[1].lstrip("\\") != victim:
        continue
    for pin_line in range(index, min(index + 12, len(lines))):
        match = re.search(r"\.SCD\([^()]*\)", lines[pin_line])
        if match:
            lines[pin_line] = lines[pin_line].replace(match.group(0), ".SCD(1'b0)")
            broken = True
            break
        if lines[pin_line].rstrip().endswith(");"):
            break
    break
if not broken:
    sys.exit(f"break_chain: no SCD pin of {victim} in {args.netlist}")

with open(args.output, "w") as output:
    output.write("\n".join(lines))
print(f"break_chain: chain {args.chain} cut at flop {len(members) // 2} of {len(members)}, {victim}")
