#!/usr/bin/env python3
# Packer copies for the mutant 23 proof

import argparse
import pathlib
import re
import sys

STAGE_BLOCK = "always_ff @(posedge stage_clk) begin"
STAGE_ENABLED = "always_ff @(posedge clk) if (advance || scan_en) begin"
STAGE_BLOCKS = 6

MUTANT_OLD = "(index_next_row[row] && index_complete)"
MUTANT_NEW = "(index_next_row[row] && 1'b1)"

WEAK_OLD = "stall_bank_case[moving] = next_valid && !next_item.finish && bank_draining;"
WEAK_NEW = "stall_bank_case[moving] = 1'b0;"


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"FAIL {what}: found {count} matches of '{old}', expected 1")
    return text.replace(old, new)


def make_copy(source, name, edits):
    text = source
    text, count = re.subn(r"\bmodule cluster_packer\b", f"module {name}", text)
    if count != 1:
        sys.exit(f"FAIL {name}: found {count} module headers, expected 1")

    # Clock the stage registers on clk with the gate's enable. The gate is an
    # integrated clock gate whose enable comes from a clk register, so this is
    # the same next state, and the solver needs a single clock.
    count = text.count(STAGE_BLOCK)
    if count != STAGE_BLOCKS:
        sys.exit(f"FAIL {name}: found {count} stage clock blocks, expected {STAGE_BLOCKS}")
    text = text.replace(STAGE_BLOCK, STAGE_ENABLED)
    if "posedge stage_clk" in text:
        sys.exit(f"FAIL {name}: a stage clock block is left in another form")

    for old, new, what in edits:
        text = replace_once(text, old, new, f"{name} {what}")
    return text


ROWS_LOOP_START = "    for (int row = 0; row < 4; row++) begin\n      logic [7:0][18:0] row_data;\n"
ROWS_LOOP_END = "      index_rows[row] <= row_data;\n    end\n"

MUTANT_ROWS = """
  // Mutant 23 rows, beside the packer's own
  logic [3:0][7:0][18:0] mutant_rows;
  logic [7:0][18:0]      mutant_write_triangles;

  always_ff @(posedge clk) if (advance || scan_en) begin
{loop}  end

  always_comb begin
    mutant_write_triangles = '0;
    for (int row = 0; row < 4; row++) begin
      if (index_head_row[row]) begin
        mutant_write_triangles = mutant_write_triangles | mutant_rows[row];
      end
    end
  end

endmodule
"""


def add_mutant_rows(text):
    # Check that the index rows are written in one loop and read only there
    # and by the write port, so the rest of the mutant is the packer itself
    uses = re.findall(r"(?<![.\w])index_rows\[", text)
    if len(uses) != 3:
        sys.exit(f"FAIL merged copy: found {len(uses)} uses of the index rows, expected 3")
    if text.count("index_write_triangles = index_write_triangles | index_rows[row];") != 1:
        sys.exit("FAIL merged copy: the write port reads the index rows in another form")
    start = text.find(ROWS_LOOP_START)
    end = text.find(ROWS_LOOP_END, start)
    if start < 0 or end < 0 or text.count(ROWS_LOOP_START) != 1:
        sys.exit("FAIL merged copy: index row loop not found")
    loop = text[start:end + len(ROWS_LOOP_END)]
    loop = replace_once(loop, MUTANT_OLD, MUTANT_NEW, "merged copy mutant 23")
    loop = loop.replace("index_rows[row]", "mutant_rows[row]")
    tail = text.rstrip()
    if not tail.endswith("endmodule"):
        sys.exit("FAIL merged copy: no endmodule at the end")
    return tail[:-len("endmodule")].rstrip() + "\n" + MUTANT_ROWS.format(loop=loop)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    source = args.rtl.read_text()
    args.out.mkdir(parents=True, exist_ok=True)
    copies = {
        "cluster_packer_gold": [],
        "cluster_packer_weak": [(WEAK_OLD, WEAK_NEW, "weakened stall")],
    }
    for name, edits in copies.items():
        path = args.out / f"{name}.sv"
        path.write_text(make_copy(source, name, edits))
        print(f"wrote {path}")

    merged = {
        "cluster_packer_merged": [],
        "cluster_packer_weak_merged": [(WEAK_OLD, WEAK_NEW, "weakened stall")],
    }
    for name, edits in merged.items():
        path = args.out / f"{name}.sv"
        path.write_text(add_mutant_rows(make_copy(source, name, edits)))
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
