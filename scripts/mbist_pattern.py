#!/usr/bin/env python3
# MBIST tester pattern

import argparse
import os
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.dont_write_bytecode = True
from scan_shift import write_models  # noqa: E402

INPUTS = ("cfg_clk", "rst_n", "cfg_rst_n", "scan_en", "test_mode", "mbist_en")
OUTPUTS = ("fill_ready", "mbist_done", "mbist_fail")
HELD = ("fill_valid", "fill_addr", "fill_way", "fill_data", "lkp_valid", "lkp_addr", "fetched_valid",
        "fetched_addr", "l2_req_ready", "reg_req", "reg_wr", "reg_addr", "reg_wdata", "scan_in")
TIMING = ("period", "clk_rise", "cfg_clk_drive", "strobe")
TEST_LIMIT = 20000
CODES = {"0": "L", "1": "H"}


def say(text):
    print(f"mbist pattern: {text}", flush=True)


class PatternError(Exception):
    pass


# Run the simulator through the project's wrapper, with a time limit
def simulate(mode, file_list, top, plusargs, log_path, timeout, echo):
    command = ["sh", str(ROOT / "tools" / "sim.sh"), mode, str(file_list), top] + plusargs
    verdict = None
    expired = threading.Event()
    with log_path.open("w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)

        def stop():
            expired.set()
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass

        timer = threading.Timer(timeout, stop)
        timer.start()
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip())
            if line.startswith(echo) or line.startswith("FIGURE"):
                print(line.rstrip(), flush=True)
            if re.fullmatch(r"MBIST (RECORD|REPLAY) (PASS|FAIL)", line.strip()):
                verdict = line.strip()
        status = process.wait()
        timer.cancel()
    if expired.is_set():
        say(f"simulator stopped after the limit of {timeout} s")
    say(f"simulator exit {status}, log {log_path}")
    return verdict, status, expired.is_set(), lines


# Read the record that the RTL run wrote
def read_record(path):
    lines = path.read_text().splitlines()
    if len(lines) < 3:
        raise PatternError(f"{path} has {len(lines)} lines")
    timing_fields = lines[0].split()
    if len(timing_fields) != 9 or timing_fields[0] != "timing" or tuple(timing_fields[1::2]) != TIMING:
        raise PatternError(f"{path}: unexpected timing line '{lines[0]}'")
    timing = {name: int(value) for name, value in zip(timing_fields[1::2], timing_fields[2::2])}
    if tuple(lines[1].split()) != ("cycle",) + INPUTS + OUTPUTS:
        raise PatternError(f"{path}: unexpected column line '{lines[1]}'")
    rows = []
    for number, line in enumerate(lines[2:], start=1):
        fields = line.split()
        if (len(fields) != 1 + len(INPUTS) + len(OUTPUTS) or fields[0] != str(number)
                or any(value not in "01" for value in fields[1:1 + len(INPUTS)])
                or any(value not in "01xz" for value in fields[1 + len(INPUTS):])):
            raise PatternError(f"{path}: line {number + 2} cannot be read: '{line}'")
        rows.append((fields[1:1 + len(INPUTS)], fields[1 + len(INPUTS):]))
    return timing, rows


def first(rows, test, start=0):
    for index in range(start, len(rows)):
        if test(rows[index]):
            return index
    return None


# Turn the record into the pattern
# Outputs are strobed from the first cycle in which all of them are known,
# which is the fourth edge of the reset. Earlier values are left out, because
# the RTL can show a known value where the netlist still holds X.
def write_pattern(timing, rows, path):
    column = {name: index for index, name in enumerate(INPUTS)}
    output = {name: index for index, name in enumerate(OUTPUTS)}
    known = first(rows, lambda row: all(value in "01" for value in row[1]))
    if known is None:
        raise PatternError("the outputs are never all known")
    late = first(rows, lambda row: any(value not in "01" for value in row[1]), known)
    if late is not None:
        raise PatternError(f"output unknown in cycle {late + 1}, after the reset")
    release = first(rows, lambda row: row[0][column["rst_n"]] == "1")
    ready = first(rows, lambda row: row[1][output["fill_ready"]] == "1")
    rise = first(rows, lambda row: row[0][column["mbist_en"]] == "1")
    if release is None or ready is None or rise is None:
        raise PatternError("the record has no reset release, clear or rise of mbist_en")
    done = first(rows, lambda row: row[1][output["mbist_done"]] == "1", rise)
    fall = first(rows, lambda row: row[0][column["mbist_en"]] == "0", rise)
    if done is None or fall is None:
        raise PatternError("the record has no mbist_done or no fall of mbist_en")
    if not release < ready < rise:
        raise PatternError(f"mbist_en rises in cycle {rise + 1}, before the clear ended in cycle {ready + 1}")
    cycles = done - rise + 1
    if cycles > TEST_LIMIT:
        raise PatternError(f"the test takes {cycles} cycles, over {TEST_LIMIT}")
    if rows[done][1][output["mbist_fail"]] != "0":
        raise PatternError("mbist_fail is not 0 at mbist_done")

    notes = {
        0: "both resets low, cfg_clk running",
        known: "core reset in effect, outputs strobed from here on",
        release: "rst_n and cfg_rst_n rise",
        ready: "fill_ready rises, the clear after the reset has finished",
        rise: "mbist_en rises",
        done: f"done strobe, mbist_done 1 and mbist_fail 0, {cycles} cycles after the rise of mbist_en",
        fall: "mbist_en falls",
    }
    lines = [
        "# Comrie-BTBP MBIST pattern, written by make views from a run of the RTL",
        "# Each vector line is one clk cycle: its number, the inputs in the order of",
        "# the inputs line, then the outputs in the order of the outputs line.",
        f"# In each cycle of {timing['period']} ps the inputs change at 0 ps, cfg_clk at "
        f"{timing['cfg_clk_drive']} ps, clk rises",
        f"# at {timing['clk_rise']} ps and falls at the end, and the outputs are strobed at "
        f"{timing['strobe']} ps.",
        "# Outputs: L expects 0, H expects 1, X is not strobed. The held inputs stay 0.",
        "pattern btbp_mbist",
        f"period {timing['period']}ps",
        f"clk rise {timing['clk_rise']}ps fall {timing['period']}ps",
        f"cfg_clk drive {timing['cfg_clk_drive']}ps",
        "drive 0ps",
        f"strobe {timing['strobe']}ps",
        "inputs " + " ".join(INPUTS),
        "outputs " + " ".join(OUTPUTS),
        "hold 0 " + " ".join(HELD),
        f"cycles {len(rows)}",
        "vectors",
    ]
    for index, (inputs, outputs) in enumerate(rows):
        if index in notes:
            lines.append(f"# cycle {index + 1}: {notes[index]}")
        codes = "".join(CODES[value] if index >= known else "X" for value in outputs)
        lines.append(f"{index + 1} {''.join(inputs)} {codes}")
    lines.append("end")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return {"cycles": len(rows), "known": known + 1, "release": release + 1, "ready": ready + 1, "rise": rise + 1,
            "done": done + 1, "fall": fall + 1, "test": cycles}


# Read a pattern file, refusing anything that it does not expect
def read_pattern(path):
    if not path.is_file():
        raise PatternError(f"no pattern file {path}")
    header = {}
    vectors = []
    ended = False
    in_vectors = False
    for number, raw in enumerate(path.read_text().splitlines(), start=1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if ended:
            raise PatternError(f"line {number}: text after end")
        if in_vectors:
            if line == "end":
                ended = True
                continue
            match = re.fullmatch(r"(\d+) ([01]{%d}) ([LHX]{%d})" % (len(INPUTS), len(OUTPUTS)), line)
            if not match:
                raise PatternError(f"line {number} cannot be read: '{line}'")
            if int(match.group(1)) != len(vectors) + 1:
                raise PatternError(f"line {number}: cycle {match.group(1)} where {len(vectors) + 1} was due")
            vectors.append((match.group(2), match.group(3)))
            continue
        key, _, rest = line.partition(" ")
        if key == "vectors" and not rest:
            in_vectors = True
        elif key in ("pattern", "period", "clk", "cfg_clk", "drive", "strobe", "inputs", "outputs", "hold",
                     "cycles") and rest and key not in header:
            header[key] = rest
        else:
            raise PatternError(f"line {number} cannot be read: '{line}'")
    if not ended:
        raise PatternError("no end line, the pattern is cut short")

    # check the header against what the replay applies
    expected = {
        "pattern": r"btbp_mbist",
        "period": r"(\d+)ps",
        "clk": r"rise (\d+)ps fall (\d+)ps",
        "cfg_clk": r"drive (\d+)ps",
        "drive": r"0ps",
        "strobe": r"(\d+)ps",
        "inputs": re.escape(" ".join(INPUTS)),
        "outputs": re.escape(" ".join(OUTPUTS)),
        "hold": re.escape("0 " + " ".join(HELD)),
        "cycles": r"(\d+)",
    }
    values = {}
    for key, form in expected.items():
        match = re.fullmatch(form, header.get(key, ""))
        if not match:
            raise PatternError(f"header line '{key}' is '{header.get(key, '')}', not of the form '{form}'")
        values[key] = match.groups()
    timing = {
        "period": int(values["period"][0]),
        "clk_rise": int(values["clk"][0]),
        "cfg_clk_drive": int(values["cfg_clk"][0]),
        "strobe": int(values["strobe"][0]),
    }
    if int(values["clk"][1]) != timing["period"]:
        raise PatternError("clk must fall at the end of the cycle")
    if int(values["cycles"][0]) != len(vectors):
        raise PatternError(f"the header gives {values['cycles'][0]} cycles, the vectors {len(vectors)}")
    return timing, vectors


# Find the done strobe that the pattern must hold
def done_strobe(vectors):
    enable = INPUTS.index("mbist_en")
    done = OUTPUTS.index("mbist_done")
    fail = OUTPUTS.index("mbist_fail")
    rise = next((index for index, (inputs, _) in enumerate(vectors) if inputs[enable] == "1"), None)
    if rise is None:
        raise PatternError("mbist_en never rises")
    strobe = next((index for index in range(rise, len(vectors)) if vectors[index][1][done] == "H"), None)
    if strobe is None:
        raise PatternError("no strobe of mbist_done at 1 after the rise of mbist_en")
    if vectors[strobe][1][fail] == "X":
        raise PatternError(f"mbist_fail is not strobed with the done strobe in cycle {strobe + 1}")
    if any(vectors[index][0][enable] != "1" for index in range(rise, strobe + 1)):
        raise PatternError("mbist_en falls before the done strobe")
    return rise + 1, strobe + 1, vectors[strobe][1][fail]


# See that every input of the netlist is driven or held, and the outputs exist
def check_ports(netlist):
    text = netlist.read_text()
    header = re.search(r"^module btbp\b.*?^\s*wire\b", text, re.S | re.M)
    if not header:
        raise PatternError(f"no module btbp in {netlist}")
    ports = re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", header.group(0), re.M)
    inputs = {name for direction, name in ports if direction == "input"}
    outputs = {name for direction, name in ports if direction == "output"}
    applied = set(INPUTS) | set(HELD) | {"clk"}
    if inputs != applied:
        raise PatternError(f"netlist inputs differ from the pattern's: {sorted(inputs ^ applied)}")
    if not set(OUTPUTS) <= outputs:
        raise PatternError(f"netlist lacks the outputs {sorted(set(OUTPUTS) - outputs)}")
    say(f"{len(inputs)} inputs and {len(outputs)} outputs of the netlist match the pattern")


def command_write(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    Path(arguments.pattern).unlink(missing_ok=True)

    # List the RTL and macro models of the bench without its testbench and model
    bench = (ROOT / "tb" / "bench.f").read_text().split()
    sources = [source for source in bench if not source.startswith(("model/", "tb/btbp_"))]
    if "rtl/btbp.sv" not in sources or not any(source.startswith("tb/macros/") for source in sources):
        raise PatternError("tb/bench.f does not list the RTL and the macro models")
    file_list = work / "record_files.f"
    file_list.write_text("\n".join(sources + ["tests/mbist_record_tb.sv"]) + "\n")

    # Run the RTL
    say("recording the MBIST run on the RTL")
    record = work / "record.txt"
    record.unlink(missing_ok=True)
    verdict, status, expired, _ = simulate("rtl", file_list, "mbist_record_tb", [f"+record={record.resolve()}"],
                                           work / "record.log", arguments.timeout, "mbist record:")
    if verdict != "MBIST RECORD PASS" or status != 0 or expired:
        raise PatternError(f"the RTL run ended with {verdict or 'no verdict'}, exit {status}")

    # Write the pattern
    timing, rows = read_record(record)
    figures = write_pattern(timing, rows, Path(arguments.pattern))
    say(f"resets released in cycle {figures['release']}, clear finished in cycle {figures['ready']}, "
        f"mbist_en rises in cycle {figures['rise']}")
    say(f"done strobe in cycle {figures['done']}, {figures['test']} cycles after the rise of mbist_en "
        f"(limit {TEST_LIMIT})")
    say(f"outputs strobed from cycle {figures['known']}, mbist_en falls in cycle {figures['fall']}")
    print(f"PASS: pattern {arguments.pattern}, {figures['cycles']} cycles")


def command_check(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    pattern = Path(arguments.pattern)
    netlist = Path(arguments.netlist)

    # Read and check the pattern
    say(f"reading {pattern}")
    timing, vectors = read_pattern(pattern)
    rise, strobe, fail_code = done_strobe(vectors)
    strobes = sum(code != "X" for _, codes in vectors for code in codes)
    say(f"{len(vectors)} cycles, {strobes} strobes, mbist_en rises in cycle {rise}, done strobe in cycle "
        f"{strobe} ({strobe - rise + 1} cycles) with mbist_fail {fail_code}")
    if strobe - rise + 1 > TEST_LIMIT:
        raise PatternError(f"the done strobe comes {strobe - rise + 1} cycles after mbist_en, over {TEST_LIMIT}")
    if not netlist.is_file():
        raise PatternError(f"no netlist {netlist}")
    if not arguments.platform:
        raise PatternError("no platform folder given (--platform or PLATFORM_DIR)")
    check_ports(netlist)

    # Write the vectors, the models and the file list
    code_value = {"L": "0", "H": "1", "X": "2"}
    vector_file = work / "vectors.txt"
    vector_file.write_text("".join(f"{index} {' '.join(inputs)} {' '.join(code_value[code] for code in codes)}\n"
                                   for index, (inputs, codes) in enumerate(vectors, start=1)))
    models = write_models(Path(arguments.platform), work)
    file_list = work / "replay_files.f"
    sources = [models] + sorted((ROOT / "tb" / "macros").glob("*.v")) + [netlist.resolve(),
                                                                         ROOT / "tests" / "mbist_replay_tb.sv"]
    file_list.write_text("\n".join(str(Path(source).resolve()) for source in sources) + "\n")

    # Replay on the netlist
    plusargs = [f"+vectors={vector_file.resolve()}"] + [f"+{name}={timing[name]}" for name in TIMING]
    if arguments.ram_fault:
        plusargs.append(f"+ram_fault={arguments.ram_fault}")
        say(f"macros whose path holds {arguments.ram_fault} read bit 3 as 1")
    say(f"replaying on {netlist}")
    start = time.time()
    verdict, status, expired, lines = simulate("gates", file_list, "mbist_replay_tb", plusargs, work / "replay.log",
                                               arguments.timeout, "mbist replay:")
    say(f"replay took {time.time() - start:.0f} s")

    # Judge the run
    problems = []
    summary = next((line for line in reversed(lines) if re.match(r"mbist replay: \d+ cycles, \d+ strobes", line)),
                   None)
    if expired:
        problems.append(f"timeout after {arguments.timeout} s")
    if verdict != "MBIST REPLAY PASS" or status != 0:
        problems.append(f"simulation ended with {verdict or 'no verdict'}, exit {status}")
    if summary is None:
        problems.append("no summary from the testbench")
    else:
        replayed, compared = (int(value) for value in re.findall(r"(\d+) (?:cycles|strobes)", summary))
        if replayed != len(vectors) or compared != strobes:
            problems.append(f"{replayed} cycles and {compared} strobes replayed, the pattern has {len(vectors)} "
                            f"and {strobes}")
    done = next((line for line in lines if line.startswith("mbist replay: mbist_done first 1 in cycle")), None)
    if done:
        cycle = int(done.split()[-1])
        say(f"the netlist raised mbist_done in cycle {cycle}, {cycle - rise + 1} cycles after the rise of mbist_en")
    if problems:
        for problem in problems:
            say(problem)
        print(f"FAIL: MBIST pattern on {netlist}")
        return 1
    print(f"PASS: MBIST pattern on {netlist}, {len(vectors)} cycles, {strobes} strobes")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the MBIST pattern from the RTL, or replay it on a netlist.")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="record an MBIST run of the RTL and write the pattern")
    write.add_argument("--pattern", required=True)
    write.add_argument("--work", required=True)
    write.add_argument("--timeout", type=int, default=600)
    check = commands.add_parser("check", help="replay the pattern on a netlist and compare the strobes")
    check.add_argument("--pattern", required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("--work", required=True)
    check.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    check.add_argument("--timeout", type=int, default=1800)
    check.add_argument("--ram-fault", help="replay with a stuck bit in the macros whose path holds this text")
    arguments = parser.parse_args()
    try:
        if arguments.command == "write":
            command_write(arguments)
            return 0
        return command_check(arguments)
    except (PatternError, OSError) as error:
        say(str(error))
        print(f"FAIL: MBIST pattern {arguments.command}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
