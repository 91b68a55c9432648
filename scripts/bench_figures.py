"""Prints the workload run's throughput and latency from a signoff report; fails if any is missing."""
import json
import sys

FIGURES = [
    "bench_save_lines_per_kcycle",
    "bench_restore_lines_per_kcycle",
    "bench_save_latency_cycles",
    "bench_restore_latency_cycles",
    "bench_save_gang_gap_cycles",
    "bench_restore_gang_gap_cycles",
]

with open(sys.argv[1]) as stream:
    figures = json.load(stream).get("figures", {})
missing = [name for name in FIGURES if name not in figures]
for name in FIGURES:
    if name in figures:
        print(f"{name:34} {figures[name]:g}")
if missing:
    sys.exit(f"bench figures missing from {sys.argv[1]}: {', '.join(missing)}")
