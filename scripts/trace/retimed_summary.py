#!/usr/bin/env python3
"""Makes the path-change tables of the func400 setup trace: one line per re-timed path, in ps as the
session reports them, from the r11_CORNER.rpt and r12_CORNER.rpt reports that run_all.sh writes."""

import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import worst_paths  # noqa: E402


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: retimed_summary.py REPORT_DIR")
    folder = Path(sys.argv[1])
    for run in ("11", "12"):
        for corner in ("TT", "FF", "SS"):
            report = folder / f"r{run}_{corner}.rpt"
            if not report.is_file():
                sys.exit(f"retimed_summary: missing {report}")

            # The first line holds the session's worst slacks, which the path parser does not take
            text = report.read_text().split("\n", 1)[1]
            with tempfile.TemporaryDirectory() as scratch:
                staged = Path(scratch) / report.name
                staged.write_text(text)
                try:
                    paths = worst_paths.parse_report(staged)
                except worst_paths.ReportError as error:
                    sys.exit(f"retimed_summary: {report}: {error}")

            for path in paths:
                buffers, buffer_delay = worst_paths.hold_buffers(path)
                cells = [row for row in path["stages"] if "Fanout" in row and row["cell"] not in ("in", "out")]
                check = path["check"][1] if path["check"] else 0.0
                print(f"{path['endpoint']:<40} {path['type']} {corner} r{run} slack {path['slack']:7.1f} "
                      f"launch {path['launch_latency']:6.1f} capture {path['capture_latency']:6.1f} "
                      f"skew {path['skew']:6.1f} data {path['data_delay']:6.1f} check {check:5.1f} "
                      f"crpr {path['crpr'] or 0:5.1f} cells {len(cells):2d} hold {buffers} {buffer_delay:5.1f} "
                      f"vt {worst_paths.vt_mix(path)}")


if __name__ == "__main__":
    main()
