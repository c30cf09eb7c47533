#!/usr/bin/env python3
import re
import sys

# A copy of a routed DEF with the named nets alone and no supply wiring, for a
# picture of a change: the cells stay, so that the nets show over the rows.
source, target, *names = sys.argv[1:]
wanted = set(names)
with open(source) as handle:
    text = handle.read()

nets_start = text.index("\nNETS ")
nets_end = text.index("\nEND NETS", nets_start)
blocks = re.split(r"\n(?=\s*- )", text[text.index("\n", nets_start + 1):nets_end])
kept = [block for block in blocks if block.split() and block.split()[1] in wanted]
found = {block.split()[1] for block in kept}
if found != wanted:
    sys.exit(f"{source} has no net {' '.join(sorted(wanted - found))}")
nets = f"\nNETS {len(kept)} ;\n" + "\n".join(block.strip("\n") for block in kept)

special_start = text.index("\nSPECIALNETS ")
special_end = text.index("\nEND SPECIALNETS", special_start) + len("\nEND SPECIALNETS")
reduced = text[:special_start] + text[special_end:nets_start] + nets + text[nets_end:]
with open(target, "w") as handle:
    handle.write(reduced)
print(f"{target}: {len(kept)} nets of {source}")
