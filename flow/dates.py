"""Stage results by content: set file dates from the recorded input hashes, and record them.

Also holds a build folder for one top-level make at a time: 'lock WORK PID' fails while another make is running on
the same folder, since its restore step would date or remove the results that the other make is building.
"""

import fcntl
import glob
import hashlib
import json
import os
import sys
import time

# Each stage with its own inputs and its results under results/ihp-sg13g2/vauxite, in flow order.
# A stage also depends on every stage before it.
STAGES = [
    ("synth", ["rtl/*.sv", "constraints/*.sdc", "flow/config.mk", "flow/sdc_checks.tcl"],
     ["base/1_*", "base/clock_period.txt", "base/mem.json", "constraints.stamp"]),
    ("floorplan", ["flow/core_size.tcl", "flow/tracks.tcl", "flow/macros.tcl", "flow/macro_checks.tcl", "flow/rows.tcl",
                   "flow/pdn.tcl", "flow/supply_checks.tcl"],
     ["base/2_*"]),
    ("place", ["flow/pins.tcl", "flow/after_global_place.tcl", "flow/after_detail_place.tcl", "flow/scan_chains.tcl",
               "flow/spares.tcl", "flow/place_checks.tcl"],
     ["base/3_*"]),
    ("cts", ["flow/before_cts.tcl", "flow/post_cts.tcl", "flow/macro_clocks.tcl", "flow/clock_balance.tcl",
             "flow/clock_root.tcl", "flow/clock_split.tcl", "flow/clock_gate_balance.tcl", "flow/clock_balance_trim.tcl"],
     ["cts.stamp", "base/4_*"]),
    ("grt", ["flow/fastroute.tcl", "flow/global_route_pre.tcl", "flow/global_route_post.tcl"],
     ["route.stamp", "base/5_1_*", "base/route.guide"]),
    ("route", [], ["base/5_2_*", "base/5_3_*", "base/5_route*"]),
    ("finish", ["flow/cut_resistance.tcl"], ["base/6_*"]),
    ("eco", ["flow/eco_extract.tcl", "flow/eco_repair.tcl", "flow/flow.mk"], ["eco/6_0_*", "eco/eco_before.spef", "eco/eco_before_slow.spef"]),
    ("fill", ["flow/metal_fill.tcl", "flow/fill.json", "flow/fill_nets.tcl", "flow/fill_keepout.py", "scripts/fill_density.py"],
     ["eco/6_1_*", "eco/6_final*", "eco/fill_nets_*", "eco/fill_slow.spef"]),
    ("a1", ["design.json", "eco/a1.patch", "eco/a1_design.py", "eco/a1_eco.tcl", "eco/eco.mk"], ["a1/*", "a1.design"]),
]
NAMES = [name for name, _, _ in STAGES]


def files(patterns):
    found = []
    for pattern in patterns:
        found += sorted(glob.glob(pattern))
    return found


def stage_hashes():
    hashes = {}
    digest = hashlib.sha256()
    for name, inputs, _ in STAGES:
        for path in files(inputs):
            digest.update(path.encode())
            with open(path, "rb") as stream:
                digest.update(stream.read())
        hashes[name] = digest.hexdigest()
    return hashes


def results(work, patterns):
    found = []
    for pattern in patterns:
        if pattern == "a1.design":
            found += glob.glob("build/a1/design.json") + sorted(glob.glob("build/a1/rtl/*.sv"))
        elif pattern.endswith(".stamp"):
            found += glob.glob(os.path.join(work, pattern))
        else:
            found += sorted(glob.glob(os.path.join(work, "results/ihp-sg13g2/vauxite", pattern)))
    return found


def restore(work, record_file):
    with open(record_file + ".start", "w") as stream:
        json.dump(stage_hashes(), stream, indent=1)
    if not os.path.exists(record_file):
        print("dates: no recorded stages, dates decide")
        return
    with open(record_file) as stream:
        recorded = json.load(stream)
    # Inputs of unchanged stages go a day back and their results follow in order, so that nothing lies in the future
    now = time.time()
    past = now - 86400
    step = 0
    for (name, inputs, outputs), current in zip(STAGES, stage_hashes().values()):
        built = results(work, outputs)
        if not built:
            print(f"dates: {name} not built, dates decide from here")
            return
        if recorded.get(name) != current:
            # Remove the stale results, since the flow does not date every hook that a stage reads
            for path in built:
                os.remove(path)
            print(f"dates: {name} changed since it was built, {len(built)} results removed, redone from here")
            return
        for path in files(inputs):
            os.utime(path, (past, past))
        for path in sorted(built, key=os.path.getmtime):
            step += 1
            os.utime(path, (past + 3600 + step * 0.01, past + 3600 + step * 0.01))
        print(f"dates: {name} unchanged, {len(built)} results kept")


def record(work, record_file, last):
    # Record the inputs as the top-level make saw them when it started, so that an input edited while a stage was
    # being built does not pass for built
    snapshot = record_file + ".start"
    if os.path.exists(snapshot):
        with open(snapshot) as stream:
            hashes = json.load(stream)
    else:
        hashes = stage_hashes()
    # Read, update and replace the record under an exclusive lock, and write it whole to a new file first,
    # so that a reader never sees half a record
    with open(record_file + ".lock", "w") as guard:
        fcntl.flock(guard, fcntl.LOCK_EX)
        recorded = {}
        if os.path.exists(record_file):
            with open(record_file) as stream:
                recorded = json.load(stream)

        # Later stages keep their entries, which no longer match if an earlier stage changed
        for name in NAMES[:NAMES.index(last) + 1]:
            recorded[name] = hashes[name]
        with open(record_file + ".new", "w") as stream:
            json.dump(recorded, stream, indent=1)
        os.replace(record_file + ".new", record_file)
    print(f"dates: recorded stages up to {last}")


def running_make(pid):
    """True when process pid exists and runs make."""
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as stream:
            program = stream.read().split(b"\0")[0]
    except OSError:
        return False
    return os.path.basename(program).decode(errors="replace") in ("make", "gmake")


def lock(work, pid):
    """Hold the build folder for the make with process id pid, or fail while another make holds it."""
    os.makedirs(work, exist_ok=True)
    holder_file = os.path.join(work, "make.pid")
    with open(holder_file + ".lock", "w") as guard:
        fcntl.flock(guard, fcntl.LOCK_EX)
        holder = None
        if os.path.exists(holder_file):
            with open(holder_file) as stream:
                text = stream.read().strip()
            holder = int(text) if text.isdigit() else None
        if holder is not None and holder != pid and running_make(holder):
            print(f"dates: FAIL, another make (process {holder}) is running on {work}; "
                  "wait for it to end or stop it, or give this make a build folder of its own")
            sys.exit(1)
        with open(holder_file + ".new", "w") as stream:
            stream.write(f"{pid}\n")
        os.replace(holder_file + ".new", holder_file)
    print(f"dates: {work} held for make process {pid}")


def main():
    action, work = sys.argv[1], sys.argv[2]
    record_file = os.path.join(work, "stage_hashes.json")
    if action == "restore":
        if os.path.isdir(work):
            restore(work, record_file)
    elif action == "lock":
        lock(work, int(sys.argv[3]))
    elif action == "record":
        os.makedirs(work, exist_ok=True)
        record(work, record_file, sys.argv[3])
    else:
        sys.exit(f"dates: unknown action {action}")


if __name__ == "__main__":
    main()
