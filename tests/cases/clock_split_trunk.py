# A copy of an extraction in which the clock trunk, the net that the clk port
# buffer input1 drives, keeps its pins and capacitances but loses every
# resistor, so that its driver and loads are no longer joined.
# scripts/clock_report.tcl must fail on it.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
names = {}
with open(source) as stream:
    lines = stream.readlines()
for line in lines:
    match = re.match(r"^(\*\d+) (\S+)$", line)
    if match:
        names[match.group(2)] = match.group(1)
    if line.startswith("*PORTS") or line.startswith("*D_NET"):
        break
if "input1" not in names:
    sys.exit(f"no instance input1 in the name map of {source}")
driver = f"*I {names['input1']}:X O"

output = []
net_lines = []
in_net = False
split = 0
for line in lines:
    if line.startswith("*D_NET"):
        in_net = True
        net_lines = [line]
        continue
    if in_net:
        net_lines.append(line)
        if line.startswith("*END"):
            in_net = False
            if any(entry.startswith(driver) for entry in net_lines):
                kept = []
                in_res = False
                for entry in net_lines:
                    if entry.startswith("*RES"):
                        in_res = True
                        kept.append(entry)
                        continue
                    if in_res and entry.startswith("*END"):
                        in_res = False
                    if in_res and entry.strip():
                        continue
                    kept.append(entry)
                net_lines = kept
                split += 1
            output.extend(net_lines)
        continue
    output.append(line)
if split != 1:
    sys.exit(f"found {split} nets driven by input1/X in {source}, expected 1")
with open(target, "w") as stream:
    stream.writelines(output)
