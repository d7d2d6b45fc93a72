#!/usr/bin/env python3
"""Bad input for the spare-cell check: a copy of a routed DEF in which the first spare NAND2's input A is moved
from its tie cell onto a working register's output net, a working buffer's input is moved onto that NAND2's open
output, the NAND2 is mirrored, and the first spare register with reset takes its RESET_B from the same working net.
Prints the check's lines that must follow, as 'expect: REGEX'.

    python3 tests/cases/spare_misuse.py ROUTED.def OUT.def
"""
import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as stream:
        text = stream.read()
    start = re.search(r"^NETS (\d+) ;", text, re.M)
    end = text.index("\nEND NETS", start.end())
    nets = text[start.end():end]
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]

    spares = sorted(re.findall(r"^\s+- (spare_\d+_nand2\S*) ", components, re.M))
    if not spares:
        sys.exit("spare misuse: no spare NAND2 in the DEF")
    gate = spares[0]
    tie_pin = f"( {gate} A )"
    if tie_pin not in nets:
        sys.exit(f"spare misuse: {gate} A is on no net")
    nets = nets.replace(tie_pin, "", 1)

    # A working register's output net takes the spare input
    flops = re.findall(r"^\s+- (\S+) sg13g2_sdfrbpq_1 ", components, re.M)
    working = [name for name in flops if not name.startswith("spare_")]
    for flop in working:
        found = re.search(r"^(\s+- (\S+) )(\( " + re.escape(flop) + r" Q \))", nets, re.M)
        if found:
            nets = nets[:found.end()] + f" {tie_pin}" + nets[found.end():]
            driven = found.group(2)
            break
    else:
        sys.exit("spare misuse: no working register output net found")

    # A working buffer's input moves onto the spare's open output
    buffers = [name for name in re.findall(r"^\s+- (\S+) sg13g2_buf_\d+ ", components, re.M)
               if not name.startswith(("spare_", "clk"))]
    for buffer in buffers:
        load = f"( {buffer} A )"
        if load in nets:
            nets = nets.replace(load, "", 1)
            nets += f"\n    - spare_misuse_load ( {gate} Y ) {load} ;"
            break
    else:
        sys.exit("spare misuse: no working buffer input found")

    # The first spare register with reset takes its reset from the working net
    registers = sorted(re.findall(r"^\s+- (spare_\d+_reg_reset_\d+) ", components, re.M))
    if not registers:
        sys.exit("spare misuse: no spare register with reset in the DEF")
    register = registers[0]
    reset_pin = f"( {register} RESET_B )"
    if reset_pin not in nets:
        sys.exit(f"spare misuse: {register} RESET_B is on no net")
    nets = nets.replace(reset_pin, "", 1)
    found = re.search(r"^(\s+- " + re.escape(driven) + r" )", nets, re.M)
    nets = nets[:found.end()] + f"{reset_pin} " + nets[found.end():]

    # Mirror the NAND2
    mirror = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
    placed = re.search(r"(- " + re.escape(gate) + r" \S+ \+ FIXED \( -?\d+ -?\d+ \) )(\S+)", text)
    text = text[:placed.start(2)] + mirror[placed.group(2)] + text[placed.end(2):]
    start = re.search(r"^NETS (\d+) ;", text, re.M)
    end = text.index("\nEND NETS", start.end())

    count = int(start.group(1)) + 1
    text = text[:start.start()] + f"NETS {count} ;" + nets + text[end:]
    with open(target, "w") as stream:
        stream.write(text)
    print(f"spare misuse: {gate}/A moved onto {driven}, {buffer}/A moved onto {gate}/Y, {gate} mirrored, "
          f"{register}/RESET_B moved onto {driven}")
    print(f"expect: ^check spares msf_group: {gate}/A on {re.escape(driven)}, not tied to a tie cell")
    print(f"expect: ^check spares msf_group: {gate}/Y drives ")
    print(f"expect: ^check spares msf_group: {register}/RESET_B on {re.escape(driven)}, not on the reset tree")
    print(f"expect: ^check spares msf_group: {gate} is oriented ")
    print("expect: ^check spares msf_group: FAIL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
