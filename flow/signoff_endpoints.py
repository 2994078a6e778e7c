"""Endpoints that the sign-off command timed, by mode, corner, check and pin, from its slack lists."""
import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("timing", type=pathlib.Path, help="timing folder of a sign-off run")
arguments = parser.parse_args()

groups = {"D": "D", "SI": "SI", "ENA": "clock gate ENA", "SE": "clock gate SE"}
table = {}
for tsv in sorted(arguments.timing.glob("*/*/sta.tsv")):
    mode, corner = tsv.parent.parent.name, tsv.parent.name
    counts = collections.Counter()
    for number, line in enumerate(tsv.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            sys.exit(f"{tsv}:{number}: unparsed slack line")
        check, endpoint = fields[2], fields[5]
        if check.startswith("output"):
            group = "output port"
        elif "/" not in endpoint:
            group = "other port"
        else:
            pin = re.sub(r"\[\d+\]$", "", endpoint.rsplit("/", 1)[1])
            group = groups.get(pin, "SRAM pin" if "/u_macro/" in endpoint else f"other pin {pin}")
        counts[(check, group)] += 1
    if not counts:
        sys.exit(f"{tsv}: no slack lines")
    table[(mode, corner)] = counts

if not table:
    sys.exit(f"no */*/sta.tsv under {arguments.timing}")
columns = sorted({key for counts in table.values() for key in counts})
print("mode\tcorner\t" + "\t".join(f"{check} {group}" for check, group in columns) + "\tsetup\thold")
for (mode, corner), counts in sorted(table.items()):
    setup = sum(value for (check, _), value in counts.items() if check in ("setup", "output setup"))
    hold = sum(value for (check, _), value in counts.items() if check in ("hold", "output hold"))
    row = [str(counts.get(column, 0)) for column in columns]
    print("\t".join([mode, corner, *row, str(setup), str(hold)]))
