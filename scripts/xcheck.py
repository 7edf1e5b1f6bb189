#!/usr/bin/env python3
# Four-state reset run

import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODEL = "sim/fakeregfile_64x64.sv"
BENCH = "tb/xcheck_tb.sv"
CELL_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Icarus notes that change nothing in a four-state run
HARMLESS = [
    r"sorry: constant selects in always_\* processes are not fully supported",
    r"warning: A for statement must compare against a constant value",
    r"sorry: ifnone with an edge-sensitive path is not supported",
]


class CheckError(Exception):
    pass


def say(message):
    print(f"xcheck: {message}", flush=True)


def require(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"missing {what} {path}")
    return path


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"missing tool {name}")
    return path


# Refuse sources that give a register a value at time zero
def check_no_initial_values(paths):
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for number, line in enumerate(text.splitlines(), 1):
            if re.search(r"\binitial\b", line):
                raise CheckError(f"{path}:{number}: initial block, so registers would not start unknown")
            if re.match(r"\s*(logic|reg|bit|int)\b[^;()]*=", line):
                raise CheckError(f"{path}:{number}: declaration with a value, so a register would not start unknown")


def main():
    started = time.time()
    timeout = int(os.environ.get("XCHECK_TIMEOUT", "300"))

    # Find tools and files
    iverilog = tool("iverilog")
    vvp = tool("vvp")
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set")
    cells = require(os.path.join(os.environ["FLOW_HOME"], CELL_MODELS), "cell model")
    design = json.load(open(require(os.path.join(ROOT, "design.json"), "design description")))
    rtl_dir = os.environ.get("XCHECK_RTL")
    sources = []
    for name in design["files"]:
        path = os.path.join(rtl_dir, os.path.basename(name)) if rtl_dir else os.path.join(ROOT, name)
        sources.append(require(path, "RTL file"))
    macro = require(os.path.join(ROOT, MACRO_MODEL), "macro model")
    bench = require(os.path.join(ROOT, BENCH), "bench")
    work = os.path.join(ROOT, "build/scan_check", os.path.basename(os.path.normpath(rtl_dir)) if rtl_dir else "xcheck")
    os.makedirs(work, exist_ok=True)
    say(f"RTL from {rtl_dir or 'design.json'}, {len(sources)} files")

    # Check that every register starts unknown
    check_no_initial_values(sources + [macro])
    say("no RTL or macro register has an initial value")

    # Compile
    image = os.path.join(work, "xcheck.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = [iverilog, "-g2012", "-o", image, "-s", "xcheck_tb"]
    if "NUM_TAGS" in os.environ:
        command.append(f"-Pxcheck_tb.NUM_TAGS={int(os.environ['NUM_TAGS'])}")
    command += [bench] + sources + [macro, cells]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"iverilog did not finish in {timeout} s")
    with open(os.path.join(work, "compile.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    notes = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    unexplained = [line for line in notes if not any(re.search(pattern, line) for pattern in HARMLESS)]
    if result.returncode != 0 or unexplained:
        for line in unexplained[:20]:
            say(f"iverilog: {line}")
        raise CheckError(f"iverilog failed, see {os.path.join(work, 'compile.log')}")
    say(f"compiled with {len(notes)} known Icarus notes")

    # Simulate
    log_path = os.path.join(work, "simulate.log")
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen([vvp, "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=work)
        expired = threading.Event()
        timer = threading.Timer(timeout, lambda: (expired.set(), process.kill()))
        timer.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip())
            if line.startswith("xcheck_tb:"):
                print(line.rstrip(), flush=True)
        process.wait()
        timer.cancel()
    if expired.is_set():
        raise CheckError(f"simulation did not finish in {timeout} s")
    if process.returncode != 0:
        raise CheckError(f"vvp failed with code {process.returncode}, see {log_path}")
    if "xcheck_tb: PASS" not in lines or any("FAIL" in line for line in lines):
        raise CheckError(f"the bench found errors, see {log_path}")
    say(f"PASS in {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"FAIL {error}")
        sys.exit(1)
