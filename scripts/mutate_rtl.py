#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

# MUTANTS
# Each is one edit of one file, written as the sign-off's mutant reads: the text before and after.
MUTANTS = {
    # u_bank.init_load with ~restore_q stuck at 1
    "init_load": ("beq_bank.v",
                  "init_load <= active & ~restore_q & (step == 4'd6);",
                  "init_load <= active & 1'b1 & (step == 4'd6);"),

    # u_smp.in_valid_q without its reset
    "in_valid_q": ("beq_smp.v",
                   "  always @(posedge clk or negedge rst_n) begin\n"
                   "    if (!rst_n) begin\n"
                   "      in_valid_q <= 1'b0;\n"
                   "    end else begin\n"
                   "      in_valid_q <= accept;\n"
                   "    end\n"
                   "  end\n",
                   "  always @(posedge clk) begin\n"
                   "    in_valid_q <= accept;\n"
                   "  end\n"),

    # Release 2.0: the round term of step exponent field 2 in u_lms.g_tap[0].round_r stuck at 0
    "round_r": ("beq_lms.v",
                "round_r = round_r | (step_select[index] & extended_r[index+9]);",
                "round_r = round_r | (step_select[index] & extended_r[index+9] & !(tap == 0 && index == 2));"),

    # u_hist.out_valid_q with 'skid_valid_q | take' stuck at 1, which the bench catches
    "out_valid_q": ("beq_hist.v",
                    "out_valid_q  <= skid_valid_q | take;",
                    "out_valid_q  <= 1'b1;"),
}


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL folder and apply one mutant to the copy.")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("source", type=Path)
    parser.add_argument("copy", type=Path)
    arguments = parser.parse_args()

    if arguments.copy.exists():
        shutil.rmtree(arguments.copy)
    shutil.copytree(arguments.source, arguments.copy)

    name, before, after = MUTANTS[arguments.mutant]
    path = arguments.copy / name
    text = path.read_text()
    found = text.count(before)
    if found != 1:
        print("%s: %d places for mutant %s, exactly one is needed" % (path, found, arguments.mutant))
        return 1
    path.write_text(text.replace(before, after))
    print("%s: mutant %s applied" % (path, arguments.mutant))
    return 0


if __name__ == "__main__":
    sys.exit(main())
