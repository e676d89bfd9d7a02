#!/usr/bin/env python3
"""Makes the worst-path tables of the func400 setup trace: the worst paths of the worst group of one
setup or hold report as an RST simple table (values in ps)."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import worst_paths  # noqa: E402

HEADINGS = ("Rank", "Path", "Slack", "Reference", "Capture", "Data", "Hold buffers")


def short(name):
    # The synthesized register names carry the cell kind after a dollar sign
    return re.sub(r"\$\S*$", "", name)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: top_table.py REPORT COUNT")
    report, count = Path(sys.argv[1]), int(sys.argv[2])
    try:
        paths = sorted(worst_paths.parse_report(report), key=lambda path: path["slack"])
    except worst_paths.ReportError as error:
        sys.exit(f"top_table: {error}")
    group = [path for path in paths if path["group"] == paths[0]["group"]][:count]

    rows = []
    for rank, path in enumerate(group, 1):
        buffers, buffer_delay = worst_paths.hold_buffers(path)
        rows.append((str(rank), f"{short(path['startpoint'])} to {short(path['endpoint'])}",
                     f"{1000 * path['slack']:.1f}", f"{1000 * path['launch_latency']:.1f}",
                     f"{1000 * path['capture_latency']:.1f}", f"{1000 * path['data_delay']:.1f}",
                     f"{buffers}, {1000 * buffer_delay:.1f}" if buffers else "none"))

    widths = [max(len(text) for text in column) for column in zip(HEADINGS, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(HEADINGS, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
