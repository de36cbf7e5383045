#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

# each mutant is one text edit of one RTL file; the old text must occur exactly once
MUTANTS = {
    # sign-off mutant 8: the line register of miss entry 0 loses its reset
    "entry-line-unreset": (
        "rtl/lsu_miss_table.sv",
        "                entry_line <= '0;\n",
        "",
        "                entry_line <= alloc_line;\n",
        "",
        "        assign line[e] = entry_line;\n",
        "        if (e == 0) begin : g_unreset\n"
        "            always_ff @(posedge entry_clk) begin\n"
        "                entry_line <= alloc_line;\n"
        "            end\n"
        "        end else begin : g_reset\n"
        "            always_ff @(posedge entry_clk or negedge rst_n) begin\n"
        "                if (!rst_n) begin\n"
        "                    entry_line <= '0;\n"
        "                end else begin\n"
        "                    entry_line <= alloc_line;\n"
        "                end\n"
        "            end\n"
        "        end\n"
        "\n"
        "        assign line[e] = entry_line;\n",
    ),
    # sign-off mutant 18: joined stuck at 1 for switch_join alone, which only changes the last branch
    "join-on-wait-any": (
        "rtl/lsu_pipe.sv",
        "                switch_reason = WAIT_ANY;\n"
        "                switch_miss = 1'b1;\n",
        "                switch_reason = WAIT_ANY;\n"
        "                switch_join = 1'b1;\n"
        "                switch_miss = 1'b1;\n",
    ),
    # mutant 18 moved into the thread switch: the pipe's switch_join then differs from the RTL's only
    # in a switch for any way, which is the branch that joined stuck at 1 reaches
    "join-on-wait-any-unit": (
        "rtl/lsu_thread_switch.sv",
        "            fresh_join <= switch_join;\n",
        "            fresh_join <= switch_join || (switch_valid && (switch_reason == WAIT_ANY));\n",
    ),
    # sign-off mutant 3, which the testbench catches: fresh_join stuck at 1
    "fresh-join-stuck": (
        "rtl/lsu_thread_switch.sv",
        "            fresh_join <= 1'b0;\n",
        "            fresh_join <= 1'b1;\n",
        "            fresh_join <= switch_join;\n",
        "            fresh_join <= 1'b1;\n",
    ),
    # a change that the testbench catches at once: the thread id of every switch inverted
    "switch-tid-inverted": (
        "rtl/lsu_pipe.sv",
        "    assign switch_tid = s3_tid;\n",
        "    assign switch_tid = ~s3_tid;\n",
    ),
}

parser = argparse.ArgumentParser(description="Write a copy of the RTL with one mutant applied.")
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("out", help="folder for the copy")
parser.add_argument("files", nargs="+", help="the RTL files")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for name in args.files:
    shutil.copy(name, out / Path(name).name)

target, *edits = MUTANTS[args.mutant]
if target not in args.files:
    sys.exit(f"mutate_rtl: {target} is not among the RTL files")
path = out / Path(target).name
text = path.read_text()
for old, new in zip(edits[0::2], edits[1::2]):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate_rtl: {target}: {count} matches of {old.strip()!r}, expected 1")
    text = text.replace(old, new)
path.write_text(text)
print(f"mutate_rtl: {args.mutant}: {target} changed in {path}")
