import sys


def endpoints(path):
    names = set()
    with open(path) as report:
        for line in report:
            if line.startswith("  ") and line.strip():
                names.add(line.strip())
    return names


def scan_path(name):
    return name.endswith("/SCD") or name.startswith("scan_out")


def main():
    if len(sys.argv) != 3:
        print("flow check: FAIL usage: flow_checks.py FUNC_ENDPOINTS SHIFT_ENDPOINTS")
        return 1

    # scan data pins and scan outputs belong to the shift mode, every other endpoint to the functional mode
    functional = {name for name in endpoints(sys.argv[1]) if not scan_path(name)}
    shift = {name for name in endpoints(sys.argv[2]) if scan_path(name)}
    for mode, names in (("func", functional), ("shift", shift)):
        for name in sorted(names)[:20]:
            print(f"flow check: FAIL {name} is unconstrained in mode {mode}")
    count = len(functional) + len(shift)
    if count:
        print(f"flow check: FAIL, {count} endpoints unconstrained in their mode")
        return 1
    print("flow check: PASS, every endpoint constrained in its mode")
    return 0


sys.exit(main())
