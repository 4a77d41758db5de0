"""Write revision A1's design description from A0's, with the patched RTL and the bench in A1 mode."""

import json
import sys


def main():
    source, build = sys.argv[1], sys.argv[2]
    with open(source) as stream:
        design = json.load(stream)

    # Point at the patched copy of the RTL
    design["files"] = [f"{build}/{path}" if path.startswith("rtl/") else path for path in design["files"]]

    # Run every bench test against revision A1's results
    design["bench"]["plusargs"] = [f"{args} +revision=A1" for args in design["bench"]["plusargs"]]

    json.dump(design, sys.stdout, indent=1)
    print()


if __name__ == "__main__":
    main()
