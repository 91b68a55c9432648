# three copies of a SPEF file: / declared as the divider again, a clock buffer renamed to one that
# the database does not have, and the first clock tree net left out
import sys

source, prefix = sys.argv[1], sys.argv[2]
faults = ("divider", "renamed", "dropped")
outputs = {fault: open(f"{prefix}_{fault}.spef", "w") for fault in faults}
done = {fault: False for fault in faults}
names = {}
section = ""
dropping = False

with open(source) as spef:
    for line in spef:
        changed = dict.fromkeys(faults, line)
        words = line.split()
        if words and words[0] in ("*NAME_MAP", "*PORTS", "*D_NET"):
            section = words[0]
        if not done["divider"] and line.startswith("*DIVIDER"):
            changed["divider"] = "*DIVIDER /\n"
            done["divider"] = True

        # a name map, where the file has one, holds the names in place of the nets and pins
        if section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
            names[words[0]] = words[1]
            if not done["renamed"] and words[1].startswith("clkbuf_"):
                changed["renamed"] = f"{words[0]} {words[1]}_missing\n"
                done["renamed"] = True
        elif not done["renamed"] and line.startswith("*I clkbuf_"):
            instance, pin = words[1].rsplit(":", 1)
            words[1] = f"{instance}_missing:{pin}"
            changed["renamed"] = " ".join(words) + "\n"
            done["renamed"] = True

        if line.startswith("*D_NET"):
            net = names.get(words[1], words[1])
            dropping = not done["dropped"] and net.startswith("clknet_")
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
