# deliberate test bug: one register's clock pin behind 500 kOhm in the slow SPEF, as a broken via would be, so its clock arrives late.
import os
import re
import sys

path = sys.argv[1]
register = re.compile(r"u_core\.u_tbus\.tbus_out\[0\]")
ohms = 500e3

with open(path) as source:
    lines = source.readlines()

# NAME MAP AND UNITS
names = {}
unit = None
for line in lines:
    if line.startswith("*D_NET"):
        break
    match = re.match(r"^\*R_UNIT\s+(\S+)\s+(OHM|KOHM)", line)
    if match:
        unit = float(match.group(1)) * (1e3 if match.group(2) == "KOHM" else 1.0)
    match = re.match(r"^(\*\d+) (\S+)$", line.strip())
    if match:
        names[match.group(1)] = match.group(2).replace("\\", "")

# CLOCK PIN
pins = set()
for line in lines:
    match = re.match(r"^\*I (\S+):CLK I ", line)
    if match and register.match(names.get(match.group(1), match.group(1).replace("\\", ""))):
        pins.add(f"{match.group(1)}:CLK")
if unit is None:
    sys.exit(f"{path}: no *R_UNIT line")
if len(pins) != 1:
    sys.exit(f"{path}: {len(pins)} clock pins of the timing-bus register for bit 0, expected 1")
pin = pins.pop()

# SEGMENT TO THE PIN
net = None
changed = 0
section = None
for number, line in enumerate(lines):
    if line.startswith("*D_NET"):
        net = line.split()[1]
        section = None
    elif line.startswith(("*CONN", "*CAP", "*RES", "*END")):
        section = line.split()[0]
    elif section == "*RES":
        fields = line.split()
        if len(fields) == 4 and pin in fields[1:3]:
            lines[number] = f"{fields[0]} {fields[1]} {fields[2]} {ohms / unit:g}\n"
            changed += 1
            found_net = net
if changed != 1:
    sys.exit(f"{path}: {changed} resistors end on {pin}, expected 1")

with open(path + ".fault", "w") as target:
    target.writelines(lines)
os.replace(path + ".fault", path)
print(f"{path}: {pin} ({names.get(pin.split(':')[0], pin)}) on net {names.get(found_net, found_net)} now behind {ohms:g} ohm")
