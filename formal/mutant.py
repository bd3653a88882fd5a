#!/usr/bin/env python3
"""Copy the bank RTL with one mutant of the sign-off draw applied.

The copy's modules take the prefix mutant_, so that it elaborates beside the
unchanged RTL in one proof.
"""

import argparse
import pathlib
import re
import sys

FILES = [
    "fqs_clock_gate.sv",
    "fqs_sram.sv",
    "fqs_head_buffer.sv",
    "fqs_bank_input.sv",
    "fqs_state_pipe.sv",
    "fqs_ring_ctrl.sv",
    "fqs_bank_output.sv",
    "fqs_bank.sv",
]

# the read enable of state macro 1 with the operation select stuck at 1
# the reset term of the S2 clock gate's enable inverted
# the reset term of the S1 clock gate's enable stuck at 0
CHANGES = {
    "state_read": (
        "fqs_state_pipe.sv",
        ".read_enable   (select & (select_entry[58:57] == 2'(m))),",
        ".read_enable   ((select | (m == 1)) & (select_entry[58:57] == 2'(m))),",
    ),
    "s2_gate": (
        "fqs_state_pipe.sv",
        ".enable      (s1_valid | ~rst_n),",
        ".enable      (s1_valid | rst_n),",
    ),
    "s1_gate": (
        "fqs_state_pipe.sv",
        ".enable      (select | ~rst_n),",
        ".enable      (select | 1'b0),",
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(CHANGES))
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl"))
    args = parser.parse_args()

    changed_file, old, new = CHANGES[args.mutant]
    args.out.mkdir(parents=True, exist_ok=True)

    for name in FILES:
        text = (args.rtl / name).read_text()
        if name == changed_file:
            count = text.count(old)
            if count != 1:
                sys.exit(f"mutant.py: '{old}' found {count} times in {name}, expected once")
            text = text.replace(old, new)
        text = re.sub(r"\bfqs_", "mutant_fqs_", text)
        (args.out / name).write_text(text)


if __name__ == "__main__":
    main()
