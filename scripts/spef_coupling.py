"""Coupling share of the capacitance in SPEF files.

For each file: the sum of the *D_NET totals, of the grounded and of the coupling entries of the *CAP sections
(a coupling capacitor counts once for each net section that lists it, as in the *D_NET totals), and the
coupling share of the listed capacitance. A report only; it exits 1 when a file has no net or no unit.
"""
import sys

SCALE = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}


def survey(path):
    unit = None
    total = ground = coupling = 0.0
    nets = 0
    in_cap = False
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                unit = SCALE[fields[2].upper()] * float(fields[1])
            elif key == "*D_NET":
                nets += 1
                total += float(fields[2])
            elif key == "*CAP":
                in_cap = True
            elif key.startswith("*"):
                in_cap = False
            elif in_cap:
                if len(fields) == 3:
                    ground += float(fields[2])
                elif len(fields) == 4:
                    coupling += float(fields[3])
                else:
                    raise SystemExit(f"{path}: unread *CAP line: {line.strip()}")
    if unit is None or nets == 0:
        raise SystemExit(f"{path}: no *C_UNIT or no *D_NET")
    return nets, total * unit, ground * unit, coupling * unit


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: spef_coupling.py FILE.spef ...")
    for path in sys.argv[1:]:
        nets, total, ground, coupling = survey(path)
        share = coupling / (ground + coupling)
        print(f"{path}: {nets} nets, D_NET total {total:.1f} pF, ground {ground:.1f} pF, "
              f"coupling {coupling:.1f} pF, coupling share {100 * share:.1f}%")


if __name__ == "__main__":
    main()
