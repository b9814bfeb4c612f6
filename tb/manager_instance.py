#!/usr/bin/env python3
# ============================================================================
# manager_instance.py  Flow manager module and instance in probe_top
# ============================================================================
# With a module name as the second argument it prints the hierarchical path
# of that module's instance below probe_top instead, generate blocks
# included, or nothing when there is none.
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"//[^\n]*", "", text)


def instance_path(module):
    found = re.search(r"^\s*" + module + r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", text, re.M)
    if not found:
        return None
    blocks = []
    for token in re.finditer(r"\b(begin|end)\b(\s*:\s*(\w+))?", text[:found.start()]):
        if token.group(1) == "begin":
            blocks.append(token.group(3))
        elif blocks:
            blocks.pop()
    return ".".join([name for name in blocks if name] + [found.group(1)])


if len(sys.argv) > 2:
    path = instance_path(sys.argv[2])
    if path:
        print(path)
    sys.exit(0)

for module in ("flow_control", "flow_manager"):
    path = instance_path(module)
    if path:
        print(module, path)
        sys.exit(0)
sys.exit("no flow_control or flow_manager instance in " + sys.argv[1])
