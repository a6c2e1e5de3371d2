#!/usr/bin/env python3
import sys

RUNNING = """            if (estimate_handshake)
                estimate_running <= 1'b1;
            else if (est_done_valid)
                estimate_running <= 1'b0;
"""

# stuck1 is the surviving sign-off mutant; the other two are not equivalent
EDITS = {
    "stuck1": (RUNNING, "            estimate_running <= 1'b1;\n"),
    "stuck0": (RUNNING, "            estimate_running <= 1'b0;\n"),
    "plan_ready": ("plan_open & (~plan_valid | plan_take) & rst_n",
                   "plan_open & ~(~plan_valid | plan_take) & rst_n"),
    # register map revision 1: the LANE_ERRORS read's clear on another address
    "clear_address": ("assign lane_errors_clear = plan_reading & (plan_report_address == 6'h06);",
                      "assign lane_errors_clear = plan_reading & (plan_report_address == 6'h07);"),
}

if len(sys.argv) != 4 or sys.argv[1] not in EDITS:
    sys.exit("usage: mutate.py {%s} SOURCE OUTPUT" % "|".join(EDITS))

name, source, output = sys.argv[1:]
text = open(source).read()

# exactly one match of the edit and of the module line
old, new = EDITS[name]
header = "module burst_writer #("
for pattern in (old, header):
    if text.count(pattern) != 1:
        sys.exit("mutate.py: %r found %d times in %s" % (pattern.strip(), text.count(pattern), source))

text = text.replace(old, new).replace(header, "module burst_writer_mutant #(")
open(output, "w").write(text)
