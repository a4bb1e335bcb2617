#!/usr/bin/env python3
# Bad hold slack tables
import argparse
import pathlib
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=["dropped", "renamed", "unparsed", "empty"])
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("target", type=pathlib.Path)
args = parser.parse_args()

# Copy the good tables
args.target.mkdir(parents=True, exist_ok=True)
for name in ["estimate.tsv", "extracted.tsv", "extracted_shift.tsv"]:
    if not (args.source / name).is_file():
        print(f"bad_hold_step: no {name} in {args.source}")
        sys.exit(1)
    shutil.copy(args.source / name, args.target / name)
estimate = args.target / "estimate.tsv"
header, *rows = estimate.read_text().splitlines()

# Drop the SRAM inputs from the estimate
if args.case == "dropped":
    kept = [row for row in rows if not row.split("\t")[1].startswith(("fakeram_", "fakeregfile_"))]
    if len(kept) == len(rows):
        print("bad_hold_step: no SRAM input to drop")
        sys.exit(1)
    estimate.write_text("\n".join([header, *kept]) + "\n")
    print(f"bad_hold_step: {len(rows) - len(kept)} SRAM inputs dropped from {estimate}")

# Rename one endpoint in forty in the extraction
# Two and a half percent of the endpoints then lack a partner, above the 1 percent that compare allows.
elif args.case == "renamed":
    extracted = args.target / "extracted.tsv"
    header, *rows = extracted.read_text().splitlines()
    renamed = range(0, len(rows), 40)
    for index in renamed:
        name, rest = rows[index].split("\t", 1)
        rows[index] = f"{name}_renamed\t{rest}"
    extracted.write_text("\n".join([header, *rows]) + "\n")
    print(f"bad_hold_step: {len(renamed)} of {len(rows)} endpoints renamed in {extracted}")

# Cut the start columns off one scan link
# The row keeps its slack, so only the parser can tell that it is short.
elif args.case == "unparsed":
    for index, row in enumerate(rows):
        fields = row.split("\t")
        if fields[1].startswith("SDFH") and fields[2] == "SI" and fields[3] != "unconstrained":
            rows[index] = "\t".join(fields[:4])
            break
    else:
        print("bad_hold_step: no timed scan link to cut")
        sys.exit(1)
    estimate.write_text("\n".join([header, *rows]) + "\n")
    print(f"bad_hold_step: start columns cut from {fields[0]} on line {index + 2} of {estimate}")

# Leave the estimate empty
else:
    estimate.write_text("")
    print(f"bad_hold_step: {estimate} emptied")
