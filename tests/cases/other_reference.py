#!/usr/bin/env python3
"""Write a copy of a hand-off SDC whose port reference is another register, whose clock arrives SHIFT ns later."""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: other_reference.py SDC SIGNOFF_STA_TSV SHIFT_NS OUTPUT")
    source, report, shift, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    with open(source) as stream:
        text = stream.read()
    references = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text)))
    if len(references) != 1:
        sys.exit(f"other reference: expected one reference pin in {source}, found {len(references)}")
    reference = references[0]

    # Clock arrivals at the registers, as sign-off's report gives them
    arrivals = {}
    with open(report) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) == 4 and fields[2].endswith("/CLK"):
                arrivals[fields[2]] = float(fields[3])
    if reference not in arrivals:
        sys.exit(f"other reference: {reference} is not a register clock pin in {report}")

    # The register nearest the reference's arrival plus the shift
    wanted = arrivals[reference] + shift
    other = min(sorted(arrivals), key=lambda pin: abs(arrivals[pin] - wanted))
    with open(target, "w") as stream:
        stream.write(text.replace("{" + reference + "}", "{" + other + "}"))
    print(f"other reference: {reference} at {arrivals[reference]:.4f} ns replaced by {other} at "
          f"{arrivals[other]:.4f} ns in {target}")


if __name__ == "__main__":
    main()
