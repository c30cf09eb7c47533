import re
import sys

netlist_file, def_file, out_file, module = sys.argv[1:5]
blocks = sys.argv[5:]

# supply pins of the layout
supplies = []
with open(def_file) as layout:
    in_pins = False
    for line in layout:
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            found = re.match(r"\s*-\s+(\S+)\s.*\+\s+USE\s+(POWER|GROUND)\b", line)
            if found:
                supplies.append(found.group(1))
if not supplies:
    sys.exit(f"supply ports: no supply pin in the PINS of {def_file}")

# the module's port list and declarations get the supplies, and so do the instances of the hardened blocks
# named after the module; its cells keep their supply pins implicit, as the kit's cell models have none
text = open(netlist_file).read()
header = re.search(rf"^module\s+{module}\s*\(", text, re.M)
if header is None:
    sys.exit(f"supply ports: no module {module} in {netlist_file}")
end = text.index(");", header.end())
ports = re.findall(r"[\w\\\[\]]+", text[header.end():end])
taken = sorted(set(supplies) & set(ports))
if taken:
    sys.exit(f"supply ports: {', '.join(taken)} already ports of {module}")
text = (text[:header.end()] + "".join(f"{name},\n    " for name in supplies) + text[header.end():end + 2]
        + "".join(f"\n inout {name};" for name in supplies) + text[end + 2:])
for block in blocks:
    instances = re.findall(rf"^\s*{block}\s+\S+\s*\(", text, re.M)
    if not instances:
        sys.exit(f"supply ports: no instance of {block} in {netlist_file}")
    connections = "".join(f".{name}({name}), " for name in supplies)
    text = re.sub(rf"^(\s*{block}\s+\S+\s*\()", lambda found: found.group(1) + connections, text, flags=re.M)
    print(f"supply ports: {len(instances)} instances of {block} on {', '.join(supplies)}")
with open(out_file, "w") as netlist:
    netlist.write(text)
print(f"supply ports: {module} in {out_file} with {', '.join(supplies)}")
