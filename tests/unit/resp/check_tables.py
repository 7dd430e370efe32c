#!/usr/bin/env python3
"""Compare the constant tables written in the uqa_resp RTL with the model's.

The bench compares results after rounding to 1/256 dB, where a table entry that
is off by one unit shows only now and then, so every entry is checked here.
"""

import os
import re
import sys

ROOT = os.path.join(os.path.dirname(__file__), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import resp  # noqa: E402


def read(name):
    with open(os.path.join(ROOT, "rtl", name)) as handle:
        return handle.read()


def main():
    errors = []

    text = read("uqa_resp_log.sv")
    entries = re.findall(r"(5'd(\d+)|default):\s+segment = \{17'd(\d+), 13'd(\d+)\};", text)
    table = {}
    for _, index, base, slope in entries:
        table[int(index) if index else resp.LOG_SEGMENTS - 1] = (int(base), int(slope))
    if len(table) != resp.LOG_SEGMENTS:
        errors.append(f"log table has {len(table)} entries")
    for i in range(resp.LOG_SEGMENTS):
        if table.get(i) != (resp.LOG_BASE[i], resp.LOG_SLOPE[i]):
            errors.append(f"log segment {i}: RTL {table.get(i)}, model {(resp.LOG_BASE[i], resp.LOG_SLOPE[i])}")
    if f"OCTAVE = 22'd{resp.LOG_OCTAVE};" not in text:
        errors.append("log octave constant differs")

    text = read("uqa_resp_cordic.sv")
    entries = re.findall(r"(4'd(\d+)|default):\s+atan = 20'd(\d+);", text)
    atan = {int(index) if index else resp.CORDIC_STEPS - 1: int(value) for _, index, value in entries}
    if [atan.get(i) for i in range(resp.CORDIC_STEPS)] != resp.ATAN:
        errors.append(f"atan table: RTL {atan}, model {resp.ATAN}")

    text = read("uqa_resp_lane.sv")
    for name, column in (("coef_a", 0), ("coef_s", 1)):
        body = re.search(name + r"\(.*?endfunction", text, re.S).group(0)
        found = {}
        for sign, r, value_sign, value in re.findall(r"(-?)3'sd(\d):\s+return (-?)12'sd(\d+);", body):
            found[int(r) * (-1 if sign else 1)] = int(value) * (-1 if value_sign else 1)
        for r in range(-2, 4):
            want = resp.LIFT[r][column]
            if found.get(r, 0) != want:
                errors.append(f"{name}({r}): RTL {found.get(r, 0)}, model {want}")

    for line in errors:
        print(f"ERROR: {line}")
    print("FAIL tables" if errors else "PASS tables")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
