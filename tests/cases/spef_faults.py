# three copies of a SPEF file: / declared as the divider again, a clock buffer renamed to one that
# the database does not have, and the first clock tree net left out
import sys

source, prefix = sys.argv[1], sys.argv[2]
faults = ("divider", "renamed", "dropped")
outputs = {fault: open(f"{prefix}_{fault}.spef", "w") for fault in faults}
done = {fault: False for fault in faults}
dropping = False

with open(source) as spef:
    for line in spef:
        changed = dict.fromkeys(faults, line)
        if not done["divider"] and line.startswith("*DIVIDER"):
            changed["divider"] = "*DIVIDER /\n"
            done["divider"] = True
        if not done["renamed"] and line.startswith("*I clkbuf_"):
            words = line.split()
            instance, pin = words[1].rsplit(":", 1)
            words[1] = f"{instance}_missing:{pin}"
            changed["renamed"] = " ".join(words) + "\n"
            done["renamed"] = True
        if line.startswith("*D_NET"):
            dropping = not done["dropped"] and line.split()[1].startswith("clknet_")
        if dropping:
            changed["dropped"] = ""
            if line.startswith("*END"):
                dropping = False
                done["dropped"] = True
        for fault in faults:
            outputs[fault].write(changed[fault])

for fault in faults:
    outputs[fault].close()
    if not done[fault]:
        sys.exit(f"{source}: no place for the {fault} fault")
