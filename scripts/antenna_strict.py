"""Antenna ratios on the GDS, macros included"""
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
LAST_STEP = "Executing rule Ant.i"
DONE = "Strict antenna deck finished"

# The kit's deck counts a diode on a net once any layer joins it, so a driver that only a higher metal
# reaches protects the lower layers' plates as well. In this copy a layer's metal counts unless a diode
# (a driver's diffusion or an antenna diode) is joined by that layer or one below, and the ratio is held to
# Ant.b (200) everywhere. Each edit must match exactly once, or the kit's deck has changed and the check stops.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", "{ \"d\" => diode, var =>"),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def usage():
    sys.exit("usage: antenna_strict.py GDS OUT_DIR\n"
             "       antenna_strict.py --judge OUT_DIR   (judge a run that exists)")


def fail(message):
    print(f"antenna: FAIL, {message}")
    sys.exit(1)


def write_deck(out):
    source = os.path.join(os.environ.get("PDK_ROOT", ""), DECK)
    if not os.path.exists(source):
        fail(f"the kit's antenna deck is missing: {source}")
    text = open(source).read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            fail(f"'{old}' occurs {count} times in {source}, expected once")
        text = text.replace(old, new)

    # Read the rule values beside the kit's deck, not beside this copy
    script_dir = re.compile(r"^ *script_dir = .*$", re.MULTILINE)
    if len(script_dir.findall(text)) != 1:
        fail(f"no single script_dir line in {source}")
    text = script_dir.sub(lambda _: f"  script_dir = '{os.path.dirname(source)}'", text)

    # Mark the end, since the deck itself prints nothing after its last rule
    text += f"\nlogger.info('{DONE}')\n"
    path = os.path.join(out, "strict.drc")
    with open(path, "w") as stream:
        stream.write(text)
    return path


def run(gds, out):
    if not os.path.exists(gds):
        fail(f"no GDS at {gds}")
    os.makedirs(out, exist_ok=True)
    for name in ("antenna.lyrdb", "run.log"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    deck = write_deck(out)
    threads = os.environ.get("ANTENNA_THREADS", "4")
    topcell = os.environ.get("ANTENNA_TOPCELL", "vauxite")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={topcell}",
               "-rd", f"report={os.path.abspath(os.path.join(out, 'antenna.lyrdb'))}", "-rd", f"threads={threads}"]
    print(f"antenna: running the strict deck on {gds} with {threads} threads")
    with open(os.path.join(out, "run.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3 * 3600)
        except subprocess.TimeoutExpired:
            fail(f"the deck ran over 3 hours; see {out}/run.log")
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode}; see {out}/run.log")


def ratio_key(category):
    """Property that holds a rule's cumulative ratio"""
    layer = category.split("_", 1)[-1]
    short = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5", "TopMetal1": "tm1",
             "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1",
             "TopVia2": "tv2"}.get(layer)
    if short is None:
        return None
    if category.startswith(("Ant.d_", "Ant.f_")):
        return "sum_v1" if short == "v1" else f"sum_v1_{short}"
    return "m1_ratio" if short == "m1" else f"sum_m1_{short}"


def describe(category, values):
    """Gate centre and the rule's ratio of one reported item"""
    where = "?"
    ratio = None
    key = ratio_key(category)
    for value in values:
        value = value.strip()
        if value.startswith("polygon:") or value.startswith("box:"):
            numbers = [float(number) for number in re.findall(r"-?[0-9.]+", value.split(":", 1)[1])]
            xs, ys = numbers[0::2], numbers[1::2]
            if xs and ys:
                where = f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"
        match = re.match(r"\[#(\w+)\] float: ([-0-9.e+]+)", value)
        if match and match.group(1) == key:
            ratio = float(match.group(2))
    return f"gate at {where} um" + (f", ratio {ratio:.1f}" if ratio is not None else "")


def judge(out):
    log_path = os.path.join(out, "run.log")
    lyrdb = os.path.join(out, "antenna.lyrdb")
    if not os.path.exists(log_path):
        fail(f"no deck log at {log_path}")
    text = open(log_path).read()
    if LAST_STEP not in text or DONE not in text:
        fail(f"the deck did not finish; see {log_path}")
    if not os.path.exists(lyrdb):
        fail(f"no report at {lyrdb}")
    try:
        root = ElementTree.parse(lyrdb).getroot()
    except ElementTree.ParseError as error:
        fail(f"unreadable report {lyrdb}: {error}")

    # List the rules the deck ran, then every item it reported
    rules = [(category.findtext("name") or "").strip().strip("'") for category in root.iter("category")]
    if not any(rule.startswith("Ant.b_") for rule in rules):
        fail(f"the report {lyrdb} holds no Ant.b rule")
    found = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        values = [value.text or "" for value in item.iter("value")]
        found.setdefault(category, []).append(values)
    print(f"antenna: {len(rules)} rules read from {lyrdb}")
    if not found:
        print("antenna: PASS, no gate over any ratio")
        return
    for category in sorted(found):
        items = found[category]
        print(f"antenna: FAIL {category}: {len(items)} gates")
        for values in items[:20]:
            print(f"  {describe(category, values)}")
    sys.exit(1)


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--judge":
        judge(sys.argv[2])
    elif len(sys.argv) == 3:
        run(sys.argv[1], sys.argv[2])
        judge(sys.argv[2])
    else:
        usage()


if __name__ == "__main__":
    main()
