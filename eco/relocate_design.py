"""Writes the design description of a patched copy, with its RTL and bench paths inside the copy."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--copy", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--rtl-list", help="also write the RTL files, package first, one a line")
args = parser.parse_args()

COPIED = ("rtl", "tb")


def moved(path):
    return f"{args.copy}/{path}" if path.split("/")[0] in COPIED else path


design = json.load(open(args.design))
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")

if args.rtl_list:
    with open(args.rtl_list, "w") as out:
        out.write("\n".join(design["files"]) + "\n")
