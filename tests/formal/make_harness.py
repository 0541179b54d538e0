#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_harness.py
# Match engine copy with the set-pixel count nets as ports
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

PROBE_PORTS = """\
    output logic             abandoned,

    // set-pixel count nets
    output logic [8:0]       probe_block_row,
    output logic             probe_count_valid,
    output logic             probe_count_first,
    output logic             probe_count_last,
    output logic [6:0]       probe_set_count,
    output logic             probe_scale_valid
);
"""

PROBE_ASSIGNS = """\
    assign probe_block_row   = block_row;
    assign probe_count_valid = score_active && !row_pass;
    assign probe_count_first = row_first;
    assign probe_count_last  = row_last;
    assign probe_set_count   = set_count;
    assign probe_scale_valid = best_valid;

endmodule
"""

# The probes copy these connections of the fetcher and the selector.
FETCHER_CONNECTIONS = [
    r"\.block_row\s*\(block_row\)",
    r"\.count_valid\s*\(score_active && !row_pass\)",
    r"\.count_first\s*\(row_first\)",
    r"\.count_last\s*\(row_last\)",
    r"\.set_count\s*\(set_count\)",
]
SELECTOR_CONNECTIONS = [
    r"\.scale_valid\s*\(best_valid\)",
    r"\.set_count\s*\(set_count\)",
]

# The miter's copy of the count path follows these lines of the fetcher.
FETCHER_COUNT_PATH = [
    r"assign block_row = block_score\[0\];",
    r"\.enable\s*\(count_valid\),",
    r"\.enable\s*\(sum_valid\),",
    r"\.block_row\s*\(block_score\[0\]\),\s*\n\s*\.window_row\s*\(9'd0\),",
    r"\.sum_first\s*\(sum_first\),\s*\n\s*\.distance\s*\(count\)",
    r"sum_valid\s*<= count_valid & ~flush;",
    r"sum_first\s*<= count_first;",
    r"sum_last\s*<= count_last;",
    r"count_done <= sum_valid & sum_last & ~flush;",
    r"set_count\s*<= count;",
]


def fail(message):
    sys.exit(f"make_harness: {message}")


def replace_once(text, pattern, replacement, file_name):
    matches = list(re.finditer(pattern, text, re.MULTILINE))
    if len(matches) != 1:
        fail(f"{file_name}: expected one match of {pattern!r}, found {len(matches)}")
    return text[:matches[0].start()] + replacement + text[matches[0].end():]


def require_once(text, pattern, file_name):
    count = len(re.findall(pattern, text, re.MULTILINE))
    if count != 1:
        fail(f"{file_name}: expected one match of {pattern!r}, found {count}")


def instance(text, header, file_name):
    match = re.search(rf"^\s*{header} \((.*?)^\s*\);", text, re.MULTILINE | re.DOTALL)
    if match is None:
        fail(f"{file_name}: instance {header!r} not found")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl_tile", type=Path, help="folder of the tile RTL")
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    engine_file = arguments.rtl_tile / "tile_match_engine.sv"
    fetcher_file = arguments.rtl_tile / "tile_block_fetcher.sv"
    engine = engine_file.read_text()
    fetcher = fetcher_file.read_text()

    fetcher_instance = instance(engine, "tile_block_fetcher u_fetcher", engine_file)
    for pattern in FETCHER_CONNECTIONS:
        require_once(fetcher_instance, rf"^\s*{pattern},?$", f"{engine_file}, u_fetcher")
    selector_instance = instance(engine, "tile_selector u_selector", engine_file)
    for pattern in SELECTOR_CONNECTIONS:
        require_once(selector_instance, rf"^\s*{pattern},?$", f"{engine_file}, u_selector")
    for pattern in FETCHER_COUNT_PATH:
        require_once(fetcher, pattern, fetcher_file)

    engine = replace_once(engine, r"^// tile_match_engine\.sv$", "// proof_match_engine.sv", engine_file)
    engine = replace_once(engine, r"^module tile_match_engine #\($", "module proof_match_engine #(", engine_file)
    engine = replace_once(engine, r"^    output logic\s+abandoned\n\);\n", PROBE_PORTS, engine_file)
    engine = replace_once(engine, r"^endmodule\n?\Z", PROBE_ASSIGNS, engine_file)

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(engine)


if __name__ == "__main__":
    main()
