#!/usr/bin/env python3
# ============================================================================
# shell_netlist_check.py  Identical shell modules in the variant netlists
# ============================================================================

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from shell_lock import SHELL_MODULES  # noqa: E402


class CheckError(Exception):
    pass


def module_base(name):
    # $paramod\name\P=V with one parameter, $paramod$hash\name with more
    return name.split("\\")[1] if name.startswith("$paramod") else name


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError("%s: %s" % (path, error))


def shell_modules(netlist, path, bases):
    modules = {name: module for name, module in netlist.get("modules", {}).items()
               if module_base(name) in bases}
    for base in bases:
        if not any(module_base(name) == base for name in modules):
            raise CheckError("%s: shell module %s missing" % (path, base))
    for name, module in modules.items():
        if module.get("attributes", {}).get("blackbox"):
            raise CheckError("%s: shell module %s is a black box" % (path, name))
    return modules


def shell_instances(netlist, path, names):
    tops = [module for module in netlist.get("modules", {}).values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise CheckError("%s: expected one top module, found %d" % (path, len(tops)))
    return {name: cell["type"] for name, cell in tops[0].get("cells", {}).items() if cell["type"] in names}


def text(value):
    return json.dumps(value, sort_keys=True)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare_module(name, first, second, labels, failures):
    if text(first) == text(second):
        return
    for part in ("attributes", "parameter_default_values", "ports"):
        if text(first.get(part, {})) != text(second.get(part, {})):
            failures.append("module %s: %s differ between %s and %s" % (name, part, *labels))
    for part in ("cells", "netnames"):
        ones, others = first.get(part, {}), second.get(part, {})
        differing = sorted(key for key in set(ones) | set(others)
                           if text(ones.get(key)) != text(others.get(key)))
        if differing:
            failures.append("module %s: %d %s differ between %s and %s, first %s"
                            % (name, len(differing), part, *labels, differing[0]))


def compare(reference, label, modules, path, failures):
    for name in sorted(set(reference) | set(modules)):
        if name not in modules:
            failures.append("module %s of %s is not in %s" % (name, label, path))
        elif name not in reference:
            failures.append("module %s of %s is not in %s" % (name, path, label))
        else:
            compare_module(name, reference[name], modules[name], (label, path), failures)


def main():
    parser = argparse.ArgumentParser(description="Check that both variant netlists carry the same shell modules.")
    parser.add_argument("netlists", nargs=2, metavar=("TAP", "INLINE"), help="synthesized netlists")
    parser.add_argument("--shell", help="shell netlist the variants were built from")
    parser.add_argument("--module", action="append", help="shell module (default %s)" % " ".join(SHELL_MODULES))
    parser.add_argument("--count", type=int, default=4,
                        help="shell modules expected, parameterized copies included (default 4)")
    args = parser.parse_args()
    bases = tuple(args.module or SHELL_MODULES)

    failures = []
    try:
        netlists = [load(path) for path in args.netlists]
        modules = [shell_modules(netlist, path, bases) for netlist, path in zip(netlists, args.netlists)]
        if len(modules[0]) != args.count:
            raise CheckError("%s: %d shell modules, expected %d" % (args.netlists[0], len(modules[0]), args.count))

        compare(modules[0], args.netlists[0], modules[1], args.netlists[1], failures)
        if args.shell:
            shell = shell_modules(load(args.shell), args.shell, bases)
            for found, path in zip(modules, args.netlists):
                compare(shell, args.shell, found, path, failures)

        instances = [shell_instances(netlist, path, set(modules[0]))
                     for netlist, path in zip(netlists, args.netlists)]
        differing = sorted(name for name in set(instances[0]) | set(instances[1])
                           if instances[0].get(name) != instances[1].get(name))
        if differing:
            failures.append("%d shell instances differ between the netlists, first %s"
                            % (len(differing), differing[0]))
        elif not instances[0]:
            failures.append("no shell instance in the top module")

        print("shell modules compared: %d, cells: %d, instances: %d"
              % (len(modules[0]), sum(len(module.get("cells", {})) for module in modules[0].values()),
                 len(instances[0])))
        for name in sorted(modules[0]):
            print("  %-60s %6d cells" % (name, len(modules[0][name].get("cells", {}))))
    except CheckError as error:
        print("shell_netlist_check: error: %s" % error)
        print("RESULT: FAIL")
        return 1

    for failure in failures:
        print("FAIL " + failure)
    print("RESULT: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
