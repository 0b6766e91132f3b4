#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys


def main():
    # The scan chains are stitched in the netlist and tied off in the RTL, so
    # the check holds scan_en at 0 and leaves scan_out out of both sides.
    parser = argparse.ArgumentParser(description="Prove a placed netlist equal to the RTL.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--reset", default="core_rst_n")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="2400")
    args = parser.parse_args()

    # eqcheck refuses a path through a symbolic link and inputs in its own
    # folder, so it runs in the real folder with its inputs one level down.
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(inputs)
    os.makedirs(os.path.join(folder, "out"))

    lib_flags = []
    for lib in args.libs:
        lib_flags += ["--lib", lib]
    subprocess.run(["gatesyn", "ref", "--top", args.top, *lib_flags, "--unit-per-file",
                    "--remove-port", "scan_out", "--findings", os.path.join(inputs, "ref.findings"),
                    "-o", os.path.join(inputs, "ref.v"), *args.rtl], check=True)
    subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "drop_ports.py"),
                    args.netlist, os.path.join(inputs, "net.v"), "scan_out"], check=True)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    libs = ", ".join(f"'{lib}'" for lib in args.libs)
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['{args.clock}']
reset: {{{args.reset}: 0}}
reset_cycles: 3
constants: {{scan_en: 0}}
hints: ['in/stages']
budget_wall_s: {args.wall}
threads: {args.threads}
report_json: out/report.json
log_file: out/eqcheck.log
"""
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write(job)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
