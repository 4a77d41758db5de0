"""Metal density after fill"""
import glob
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# The block's own layers and the kit's density rules on them: global minimum and maximum, and the minimum and
# maximum of every 800 x 800 um window. A broken rule here fails the fill stage.
BLOCK_RULES = {}
for n in range(1, 6):
    for rule in (f"M{n}.j", f"M{n}.k", f"M{n}Fil.h", f"M{n}Fil.k"):
        BLOCK_RULES[rule] = f"Metal{n}"
BLOCK_RULES["TM1.c"] = "TopMetal1"
BLOCK_RULES["TM1.d"] = "TopMetal1"
# Rules on TopMetal2, Activ and GatPoly belong to the chip, which fills those layers: reported, not judged.


def usage():
    sys.exit("usage: fill_density.py GDS OUT_DIR\n"
             "       fill_density.py --judge DECK_LOG [LYRDB]   (judge a density deck log that exists)")


def run_deck(gds, out):
    deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    if not os.path.exists(deck):
        sys.exit(f"fill-density: FAIL, the kit's deck runner is missing: {deck}")
    if not os.path.exists(gds):
        sys.exit(f"fill-density: FAIL, no GDS at {gds}")
    os.makedirs(out, exist_ok=True)
    for old in glob.glob(os.path.join(out, "*.lyrdb")):
        os.remove(old)
    threads = os.environ.get("FILL_DENSITY_THREADS", "4")
    command = [sys.executable, deck, f"--path={gds}", "--topcell=vauxite", f"--run_dir={out}",
               "--density_only", f"--density_thr={threads}"]
    log_path = os.path.join(out, "run.log")
    with open(log_path, "w") as log:
        # The deck exits non-zero when any density rule is broken, the chip's rules included,
        # so the log decides whether it ran and which rules broke.
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=out, timeout=3600)
    reports = sorted(glob.glob(os.path.join(out, "*.lyrdb")))
    return log_path, reports[0] if reports else None


def windows(lyrdb):
    """Worst window of each local rule in the deck's report: rule -> (count, worst ratio %)."""
    found = {}
    if lyrdb is None:
        return found
    root = ElementTree.parse(lyrdb).getroot()
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        ratio = None
        for value in item.iter("value"):
            match = re.search(r"ratio_percent\s*:\s*([0-9.]+)", value.text or "")
            if match:
                ratio = float(match.group(1))
        if ratio is None:
            continue
        count, worst = found.get(category, (0, None))
        if worst is None:
            worst = ratio
        elif category.endswith(".h"):
            worst = min(worst, ratio)
        else:
            worst = max(worst, ratio)
        found[category] = (count + 1, worst)
    return found


def judge(log_path, lyrdb, name):
    if not os.path.exists(log_path):
        sys.exit(f"fill-density: FAIL, no deck log at {log_path}")
    text = open(log_path).read()
    if "KLayout DRC run for density table completed" not in text:
        sys.exit(f"fill-density: FAIL, the density deck did not finish; see {log_path}")
    rows = []
    for layer in LAYERS:
        found = re.search(rf"{layer}\s+Density % =\s*([0-9.]+)%\s*\[([^\]]*)\]", text)
        if not found:
            sys.exit(f"fill-density: FAIL, no density figure for {layer} in {log_path}")
        rows.append(f"{layer:<10} {float(found.group(1)):6.2f}%   kit's bounds: {found.group(2).strip()}")
    # Every rule on the block's layers must have run
    for rule in BLOCK_RULES:
        if f"Executing rule {rule}" not in text:
            sys.exit(f"fill-density: FAIL, the deck did not run rule {rule}; see {log_path}")
    broken_match = re.search(r"Violated rules are : \{([^}]*)\}", text)
    broken = sorted(rule.strip().strip("'\"") for rule in broken_match.group(1).split(",")) if broken_match else []
    if re.search(r"Violated rules are", text) and not broken_match:
        sys.exit(f"fill-density: FAIL, unparsed list of violated rules in {log_path}")
    local = windows(lyrdb)
    block = [rule for rule in broken if rule in BLOCK_RULES]
    chip = [rule for rule in broken if rule and rule not in BLOCK_RULES]
    rows.append("block's layers (Metal1 to Metal5, TopMetal1), rules broken: " + (", ".join(block) or "none"))
    rows.append("chip's layers (TopMetal2, Activ, GatPoly), rules the deck reports broken, not judged here: "
                + (", ".join(chip) or "none"))
    report = f"Density of each layer (kit's density deck on {name})\n" + "\n".join(rows) + "\n"
    failures = []
    for rule in block:
        detail = ""
        if rule in local:
            count, worst = local[rule]
            if "Fil." in rule:
                detail = f": {count} windows of 800 x 800 um, worst {worst:.1f}%"
            else:
                detail = f": global density {worst:.1f}%"
        failures.append(f"fill-density: FAIL {rule} on {BLOCK_RULES[rule]}{detail}")
    return report, failures


def main():
    if len(sys.argv) >= 2 and sys.argv[1] == "--judge":
        if len(sys.argv) not in (3, 4):
            usage()
        log_path = sys.argv[2]
        lyrdb = sys.argv[3] if len(sys.argv) == 4 else None
        report, failures = judge(log_path, lyrdb, os.path.basename(log_path))
    else:
        if len(sys.argv) != 3:
            usage()
        gds, out = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2])
        log_path, lyrdb = run_deck(gds, out)
        report, failures = judge(log_path, lyrdb, os.path.basename(gds))
        open(os.path.join(out, "density.txt"), "w").write(report + "".join(f + "\n" for f in failures))
    print(report, end="")
    for failure in failures:
        print(failure)
    if failures:
        sys.exit(1)
    print("fill-density: PASS, every density rule on Metal1 to Metal5 and TopMetal1 holds")


if __name__ == "__main__":
    main()
