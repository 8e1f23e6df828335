#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
harness_dir = os.path.join(root, "scripts", "mutant_proof")
mutant_list = os.path.join(root, "tests", "cases", "mutants.txt")

# units and the RTL each miter reads
HARNESSES = {
    "scan": {
        "top": "scan_miter", "rtl": ["are_scan.v", "are_block_state.v"], "depth": 11, "induction": 1, "prove_timeout": 30,
        "data": [r"g_entry\[\d\]\.g_row\[\d\]\.data", r"issue_data"],
        "differ": [
            (r"head_slot_select", "!issue_history[0]"),
            (r"prior_\w+", "!issue_history[1] && !wipe_previous"),
            (r"row_issue_(slot|exponent|shift|fresh|complete|error)", "original.row_issue_valid"),
            (r"u_block_state\.pending_\w+", "original.u_block_state.write_pending"),
            (r"u_block_state\.g_entry\[(\d+)\]\.exponent",
             "!original.u_block_state.wipe && original.u_block_state.g_entry[\\1].count != 7'd0"),
            (r"u_block_state\.g_entry\[\d+\]\.\w+", "!original.u_block_state.wipe"),
        ],
    },
    "out_fifo": {
        "top": "out_fifo_miter", "rtl": ["are_out_fifo.v"], "depth": 16, "induction": 3, "data": [],
        "differ": [(r"g_entry\[(\d)\]\.entry", "queued[\\1]")],
    },
    "environment": {
        "top": "slice_environment", "depth": 30, "cuts": "slice_cuts.v",
        "rtl": ["are_slice.v", "are_reset_sync.v", "are_sync.v", "are_ring_node.v", "are_cfg_cdc.v", "are_in_port.v",
                "are_realign.v", "are_unpack.v", "are_scan.v", "are_block_state.v", "are_acc_ram.v",
                "are_out_fifo.v", "are_lfsr.v"],
    },
    "lane": {"top": "lane_miter", "rtl": ["are_lane.v"], "depth": 8, "induction": 4, "data": [], "differ": []},
}


def unescape(text):
    return re.sub(r"\\(.)", lambda m: {"n": "\n", "t": "\t", "\\": "\\"}[m.group(1)], text)


def read_mutants():
    mutants = []
    with open(mutant_list) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 7 or fields[1] not in ("equivalent", "caught") or fields[2] not in HARNESSES:
                sys.exit(f"mutant proof: FAIL, {mutant_list} line {number} not understood")
            ident, expect, harness, path, original, replacement, description = fields
            mutants.append({
                "id": ident, "expect": expect, "harness": harness, "path": path,
                "original": unescape(original), "replacement": unescape(replacement),
                "description": description,
            })
    return mutants


# gated registers
# Each always block on a gated clock is moved to the gate's clock with the gate output as its
# enable, because the proof flow has one clock and no latches.
def ungate(text, name):
    clocks = {}
    for body in re.findall(r"\bare_clock_gate\s+\w+\s*\((.*?)\);", text, re.S):
        clock = re.search(r"\.clk\s*\(\s*(\w+)\s*\)", body)
        gated = re.search(r"\.gated_clock\s*\(\s*(\w+)\s*\)", body)
        if not clock or not gated:
            raise RuntimeError(f"{name}: clock gate instance not understood")
        if clocks.get(gated.group(1), clock.group(1)) != clock.group(1):
            raise RuntimeError(f"{name}: {gated.group(1)} gated from two clocks")
        clocks[gated.group(1)] = clock.group(1)

    def replace(match):
        wire = match.group(1)
        if wire not in clocks:
            return match.group(0)
        return f"always @(posedge {clocks[wire]}) if ({wire})"

    return re.sub(r"always\s*@\(\s*posedge\s+(\w+)\s*\)", replace, text)


def prepare_copy(source, target, files, prefix, mutant=None):
    os.makedirs(target, exist_ok=True)
    texts = {}
    for name in files:
        with open(os.path.join(source, name)) as handle:
            texts[name] = handle.read()
    with open(os.path.join(harness_dir, "clock_gate.v")) as handle:
        texts["are_clock_gate.v"] = handle.read()

    if mutant:
        name = os.path.basename(mutant["path"])
        count = texts[name].count(mutant["original"])
        if count != 1:
            raise RuntimeError(f"{mutant['id']}: original text found {count} times in {name}")
        texts[name] = texts[name].replace(mutant["original"], mutant["replacement"])

    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")

    paths = []
    for name, text in texts.items():
        if name != "are_clock_gate.v":
            text = ungate(text, name)
        if prefix:
            text = pattern.sub(lambda m: prefix + m.group(1), text)
        path = os.path.join(target, (prefix or "original_") + name)
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    return paths


def write_sby(work, harness, files):
    config = HARNESSES[harness]
    miter = os.path.join(harness_dir, f"{harness}_miter.sv")
    state = os.path.join(work, f"{harness}_state.svh")
    with open(os.path.join(harness_dir, "proof.sby")) as handle:
        text = handle.read()
    names = [os.path.relpath(path, work) for path in files] + [miter, os.path.relpath(state, work)]
    sources = [os.path.basename(n) for n in names if not n.endswith(".svh")]
    text = text.replace("@DEPTH@", str(config["depth"]))
    text = text.replace("@INDUCTION@", str(config["induction"]))
    text = text.replace("@FILES_SRC@", " ".join(sources))
    text = text.replace("@TOP@", config["top"])
    text = text.replace("@FILES@", "\n".join(names))
    with open(os.path.join(work, "proof.sby"), "w") as handle:
        handle.write(text)

    # registers of both copies
    with open(state, "w") as handle:
        handle.write("")
    listing = subprocess.run(
        ["yosys", "-q", "-p",
         f"read_slang -I {work} -DHELPERS --top {config['top']} {' '.join(os.path.join(work, n) if not os.path.isabs(n) else n for n in names if not n.endswith('.svh'))}; "
         f"prep -top {config['top']}; flatten; cd {config['top']}; tee -q -o registers.txt select -list t:$*dff* %co:+[Q]"],
        cwd=work, capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if listing.returncode != 0:
        raise RuntimeError(f"register listing failed: {listing.stderr.strip()[-300:]}")
    with open(os.path.join(work, "registers.txt")) as handle:
        wires = {line.strip().split("/", 1)[1] for line in handle if line.startswith(config["top"] + "/")}
    # a register that the mutant leaves unused is gone from its copy and is not compared
    registers = sorted(w[len("original."):] for w in wires if w.startswith("original.") and "$" not in w)
    registers = [r for r in registers if "mutant." + r in wires]
    if not registers:
        raise RuntimeError("no registers found in the two copies")

    # Both copies power up in one arbitrary state. Equality of every register is also asserted as an
    # induction strengthening, except where the harness allows a difference under a condition.
    lines = ["always @(*) begin", "  if (!started) begin"]
    for number, name in enumerate(registers):
        check = f"same_power_up_{number}: assume (original.{name} == mutant.{name});"
        if any(re.fullmatch(pattern, name) for pattern in config["data"]):
            lines += ["`ifdef HELPERS", f"    {check}", "`endif"]
        else:
            lines.append(f"    {check}")
    lines += ["  end", "end", "", "`ifdef HELPERS", "always @(*) begin", "  if (started) begin"]
    for number, name in enumerate(registers):
        condition = next((re.fullmatch(pattern, name).expand(c) for pattern, c in config["differ"]
                          if re.fullmatch(pattern, name)), None)
        check = f"equal_state_{number}: assert (original.{name} == mutant.{name});"
        lines.append(f"    if ({condition}) {check}" if condition else f"    {check}")
    lines += ["  end", "end", "`endif", ""]
    with open(state, "w") as handle:
        handle.write("\n".join(lines))


def run_sby(work, task, timeout):
    log = os.path.join(work, f"{task or 'proof'}.log")
    environment = dict(os.environ, TMPDIR="/tmp")
    # sby runs in its own process group, so that a time-out also ends its solvers
    with open(log, "w") as handle:
        process = subprocess.Popen(["sby", "-f", "proof.sby"] + ([task] if task else []), cwd=work, stdout=handle,
                                   stderr=subprocess.STDOUT, env=environment, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "TIMEOUT", log
    with open(log) as handle:
        text = handle.read()
    status = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    return (status[-1] if status else "ERROR"), log


def failing_step(work, task):
    with open(os.path.join(work, f"{task or 'proof'}.log")) as handle:
        found = re.findall(r"failed assertion \w+\.(\w+) at \S+(?: step (\d+))?", handle.read())
    if found:
        return (int(found[0][1]) if found[0][1] else None), sorted({name for name, _ in found})
    engine_log = os.path.join(work, f"proof_{task}" if task else "proof", "engine_0", "logfile.txt")
    step = None
    names = []
    if os.path.exists(engine_log):
        with open(engine_log) as handle:
            text = handle.read()
        steps = re.findall(r"Checking assertions in step (\d+)", text)
        if steps:
            step = int(steps[-1])
        frame = re.findall(r"was asserted in frame (\d+)", text)
        if frame:
            step = int(frame[-1])
        names = sorted(set(re.findall(r"Assert failed in \w+: (?:\S+ \()?(\w+)\)?$", text, re.M)))
    return step, names


# the miters' assumptions as assertions on the slice, with the lanes, requantizer and macros cut free
def check_environment(mutant, rtl, scratch, timeout):
    config = HARNESSES["environment"]
    work = os.path.join(scratch, mutant["id"] if mutant else "environment")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    shutil.copytree(rtl, os.path.join(work, "rtl"))
    paths = prepare_copy(os.path.join(work, "rtl"), os.path.join(work, "units"), config["rtl"], "", mutant)
    names = [os.path.relpath(path, work) for path in paths]
    names += [os.path.join(harness_dir, config["cuts"]), os.path.join(harness_dir, "slice_environment.sv")]
    with open(os.path.join(harness_dir, "slice_environment.sby")) as handle:
        text = handle.read()
    text = text.replace("@DEPTH@", str(config["depth"]))
    text = text.replace("@FILES_SRC@", " ".join(os.path.basename(n) for n in names))
    text = text.replace("@FILES@", "\n".join(names))
    with open(os.path.join(work, "proof.sby"), "w") as handle:
        handle.write(text)

    started = time.time()
    status, _ = run_sby(work, "", timeout)
    step, failed = failing_step(work, "")
    if status == "PASS":
        result = f"ASSUMPTIONS HOLD on are_slice, BOUNDED {config['depth']}"
    elif status == "FAIL":
        result = f"FAIL counterexample at step {step} ({', '.join(failed) or 'see log'})"
    else:
        result = f"UNKNOWN ({status.lower()})"
    return result, status, time.time() - started


def check(mutant, rtl, scratch, timeout):
    if mutant["harness"] == "environment":
        result, status, seconds = check_environment(mutant, rtl, scratch, timeout)
        return mutant, result.replace("FAIL", "REFUTED"), status == "FAIL", seconds
    harness = mutant["harness"]
    work = os.path.join(scratch, mutant["id"])
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    shutil.copytree(rtl, os.path.join(work, "rtl"))
    files = HARNESSES[harness]["rtl"]
    paths = prepare_copy(os.path.join(work, "rtl"), os.path.join(work, "units"), files, "")
    paths += prepare_copy(os.path.join(work, "rtl"), os.path.join(work, "units"), files, "mutant_", mutant)
    write_sby(work, harness, paths)

    started = time.time()
    if mutant["expect"] == "equivalent":
        prove_timeout = min(timeout, HARNESSES[harness].get("prove_timeout", timeout))
        status, _ = run_sby(work, "prove", prove_timeout)
        if status == "PASS":
            result = f"PROVEN (k-induction, depth {HARNESSES[harness]['induction']})"
        elif status == "FAIL":
            step, names = failing_step(work, "prove")
            result = f"FAIL counterexample at step {step} ({', '.join(names) or 'see log'})"
        else:
            # induction failed or ran out of time: the same helpers, as a deeper bounded check
            if status == "UNKNOWN":
                _, names = failing_step(work, "prove")
                reason = f"induction fails on {', '.join(names) or 'see log'}"
            else:
                reason = f"induction {status.lower()} after {prove_timeout} s"
            deep, _ = run_sby(work, "deep", timeout)
            depth = HARNESSES[harness]["depth"]
            if deep == "PASS":
                result = f"BOUNDED {depth} ({reason})"
            elif deep == "FAIL":
                step, names = failing_step(work, "deep")
                result = f"FAIL counterexample at step {step} ({', '.join(names) or 'see log'})"
            else:
                result = f"UNKNOWN ({reason}, bounded check {deep.lower()})"
        ok = result.startswith("PROVEN")
    else:
        status, _ = run_sby(work, "bmc", timeout)
        if status == "FAIL":
            step, names = failing_step(work, "bmc")
            result = f"REFUTED counterexample at step {step} ({', '.join(names) or 'see log'})"
            ok = step is not None
        elif status == "PASS":
            result = f"NOT REFUTED, BOUNDED {HARNESSES[harness]['depth']} passes"
            ok = False
        else:
            result = f"UNKNOWN ({status.lower()})"
            ok = False
    seconds = time.time() - started
    return mutant, result, ok, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scratch")
    parser.add_argument("ids", nargs="*")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    for tool in ("sby", "yosys", "yosys-smtbmc", "z3", "yices-smt2"):
        if not shutil.which(tool):
            print(f"mutant proof: FAIL, {tool} not found")
            return 1

    mutants = read_mutants()
    if arguments.ids:
        unknown = set(arguments.ids) - {m["id"] for m in mutants}
        if unknown:
            print(f"mutant proof: FAIL, unknown mutants {' '.join(sorted(unknown))}")
            return 1
        mutants = [m for m in mutants if m["id"] in arguments.ids]

    scratch = os.path.abspath(arguments.scratch)
    os.makedirs(scratch, exist_ok=True)
    rtl = os.path.join(root, "rtl")
    started = time.time()
    failures = 0
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        environment = None if arguments.ids else pool.submit(check_environment, None, rtl, scratch, arguments.timeout)
        jobs = [pool.submit(check, m, rtl, scratch, arguments.timeout) for m in mutants]
        for job in jobs:
            try:
                mutant, result, ok, seconds = job.result()
            except Exception as error:
                print(f"mutant proof: FAIL, {error}")
                failures += 1
                continue
            label = "equivalent" if mutant["expect"] == "equivalent" else "bad input"
            print(f"mutant proof: {mutant['id']} {result} [{label}, {mutant['harness']}, {seconds:.0f} s]",
                  flush=True)
            failures += 0 if ok else 1

        try:
            if environment is None:
                raise RuntimeError("not run, mutants chosen by name")
            result, status, seconds = environment.result()
        except Exception as error:
            result, status, seconds = f"FAIL, {error}", "ERROR", 0
        print(f"mutant proof: environment {result} [{seconds:.0f} s]", flush=True)
        failures += 0 if status == "PASS" else 1

    proven = sum(1 for m in mutants if m["expect"] == "equivalent")
    refuted = len(mutants) - proven
    minutes = (time.time() - started) / 60
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"mutant proof: {verdict}, {proven} to prove and {refuted} to refute, "
          f"{failures} not as expected, {minutes:.1f} min")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
