# Hand-off views with a renamed pin and a renamed net

import os
import sys

good, bad, top = sys.argv[1:4]
pin = "dec_valid"
for name in (f"{top}.lef", f"{top}.spef"):
    if not os.path.isfile(os.path.join(good, name)):
        sys.exit(f"views_broken: no {name} in {good}, which make views writes")
os.makedirs(bad, exist_ok=True)

# Link the views that stay good
for name in sorted(os.listdir(good)):
    target = os.path.join(bad, name)
    if os.path.lexists(target):
        os.remove(target)
    if name not in (f"{top}.lef", f"{top}.spef"):
        os.symlink(os.path.abspath(os.path.join(good, name)), target)

# Rename one pin of the abstract
renamed = 0
with open(os.path.join(good, f"{top}.lef")) as source, open(os.path.join(bad, f"{top}.lef"), "w") as copy:
    for line in source:
        if line.rstrip() in (f"  PIN {pin}", f"  END {pin}"):
            line = line.replace(pin, f"{pin}_renamed")
            renamed += 1
        copy.write(line)
if renamed != 2:
    sys.exit(f"views_broken: no pin {pin} in the abstract")
print(f"views_broken: renamed pin {pin} of the abstract to {pin}_renamed")

# Rename the first net of the SPEF name map
net = None
with open(os.path.join(good, f"{top}.spef")) as source, open(os.path.join(bad, f"{top}.spef"), "w") as copy:
    in_map = False
    for line in source:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and net is None and line.startswith("*"):
            index, net = line.split()
            line = f"{index} {net}_renamed\n"
        copy.write(line)
if net is None:
    sys.exit("views_broken: the SPEF has no name map")
print(f"views_broken: renamed net {net} of the SPEF to {net}_renamed")
print(f"views_broken: wrote {bad}")
