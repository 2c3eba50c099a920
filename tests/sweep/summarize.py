"""Table of the short packet sweep: runs, failures and client blocks per cycle."""
import glob
import os
import re
import sys

RESULT = re.compile(r"case sweep: (PASS|FAIL with \d+ errors), (\d+) client blocks carried, ALARMS 0x([0-9a-f]{8})")
POINT = re.compile(r"p(\d+)_c(\d+)\.log$")
LENGTH_NS = 20000.0


def read_run(path):
    text = open(path).read()
    found = RESULT.search(text)
    if not found or ("BENCH PASS" not in text and "BENCH FAIL" not in text):
        return None
    alarms = int(found.group(3), 16)
    return {
        "pass": found.group(1) == "PASS" and "BENCH PASS" in text,
        "lane": (alarms >> 17) & 0xF != 0,
        "packet": (alarms >> 7) & 1 != 0,
        "queue": (alarms >> 5) & 1 != 0,
        "rate": int(found.group(2)) / LENGTH_NS,
    }


def main(out):
    bad = 0
    print(f"{'shape':12} {'paths':>5} {'runs':>5} {'fail':>5} {'lane':>5} {'pkt':>5} {'queue':>5}  blocks/cycle")
    shapes = sorted(d for d in os.listdir(out) if os.path.isdir(os.path.join(out, d)) and d != "obj")
    if not shapes:
        print("no runs found", file=sys.stderr)
        return 1
    for shape in shapes:
        rows = {}
        for log in glob.glob(os.path.join(out, shape, "p*_c*.log")):
            paths = int(POINT.search(log).group(1))
            run = read_run(log)
            if run is None:
                print(f"{log}: no result line", file=sys.stderr)
                bad += 1
                continue
            rows.setdefault(paths, []).append(run)
        for paths in sorted(rows):
            runs = rows[paths]
            fails = sum(not r["pass"] for r in runs)
            bad += fails
            rates = [r["rate"] for r in runs if r["pass"]]
            span = f"{min(rates):.2f} to {max(rates):.2f}" if rates else "-"
            print(f"{shape:12} {paths:5} {len(runs):5} {fails:5} {sum(r['lane'] for r in runs):5} "
                  f"{sum(r['packet'] for r in runs):5} {sum(r['queue'] for r in runs):5}  {span}")
    print("SWEEP " + ("PASS" if bad == 0 else f"FAIL ({bad} runs failed or gave no result)"))
    return 0 if bad == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
