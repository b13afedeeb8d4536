#!/usr/bin/env python3
"""Compare a timing view of the block with OpenSTA timing of its final database at the same corner."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from liberty import LibertyError, cell_pins, parse, table_value

# SAMPLE
INPUTS = [
    ("s_axis_tdata[0]", "core_clk"), ("s_axis_tdata[77]", "core_clk"), ("s_axis_tdata[127]", "core_clk"),
    ("s_axis_tvalid", "core_clk"), ("s_axis_tlast", "core_clk"), ("s_axis_tuser", "core_clk"),
    ("m_axis_tready", "core_clk"),
    ("fft_in_data[0]", "core_clk"), ("fft_in_data[300]", "core_clk"), ("fft_in_data[511]", "core_clk"),
    ("fft_in_valid", "core_clk"),
    ("apb_paddr[0]", "apb_clk"), ("apb_paddr[11]", "apb_clk"), ("apb_psel", "apb_clk"),
    ("apb_pwrite", "apb_clk"), ("apb_pwdata[0]", "apb_clk"), ("apb_pwdata[31]", "apb_clk"),
]
OUTPUTS = [
    ("s_axis_tready", "core_clk"), ("m_axis_tdata[0]", "core_clk"), ("m_axis_tdata[127]", "core_clk"),
    ("m_axis_tdata[91]", "core_clk"), ("fft_out_data[219]", "core_clk"),
    ("m_axis_tvalid", "core_clk"), ("m_axis_tlast", "core_clk"), ("m_axis_tuser", "core_clk"),
    ("fft_out_data[0]", "core_clk"), ("fft_out_data[511]", "core_clk"), ("fft_out_valid", "core_clk"),
    ("apb_prdata[0]", "apb_clk"), ("apb_prdata[31]", "apb_clk"), ("apb_pready", "apb_clk"),
    ("apb_pslverr", "apb_clk"),
]
MISSES = Path(__file__).with_name("misses.txt")
# Within 1 % or 2 ps, whichever is wider
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01


class CheckError(Exception):
    pass


def read_figures(path):
    figures = {"input": {}, "output": {}, "clock": {}, "latency": {}, "drive": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] == "FIGURES":
            continue
        try:
            if fields[0] == "input" and len(fields) >= 6:
                port, clock, edge, check = fields[1:5]
                value = None if fields[5] == "none" else float(fields[5])
                figures["input"][(port, edge, check)] = (clock, value, fields[6] if len(fields) > 6 else "")
            elif fields[0] == "output" and len(fields) == 5:
                port, edge, delay = fields[1:4]
                figures["output"][(port, edge, delay)] = None if fields[4] == "none" else float(fields[4])
            elif fields[0] == "drive" and len(fields) == 4:
                figures["drive"][(fields[1], fields[2])] = float(fields[3])
            elif fields[0] == "clock" and len(fields) == 4:
                figures["clock"][fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "latency" and len(fields) == 5:
                figures["latency"][fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]))
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    return figures


def function_load(path):
    loads = re.findall(r"^set_load\s+(\S+)\s+\[all_outputs\]\s*$", Path(path).read_text(), re.M)
    if len(loads) != 1:
        raise CheckError(f"{path}: expected one set_load on all outputs, found {len(loads)}")
    return float(loads[0])


def timing_group(pin, related, kind, sense=None):
    found = [group for group in pin.find("timing")
             if group.attributes.get("timing_type") == kind
             and (related is None or group.attributes.get("related_pin") == related)
             and (sense is None or group.attributes.get("timing_sense") == sense)]
    if len(found) != 1:
        raise CheckError(f"pin {pin.args[0]}: {len(found)} {kind} arcs related to {related}")
    return found[0]


def table(group, name):
    tables = group.find(name)
    if len(tables) != 1:
        raise CheckError(f"{group.kind}: {len(tables)} {name} tables")
    return tables[0]


def read_misses(corner):
    """Listed misses of this corner: the figure's name, as the check prints it, after the corner."""
    listed = set()
    for line in MISSES.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            fields = line.split(None, 1)
            if len(fields) != 2 or fields[0] not in ("SS", "TT", "FF"):
                raise CheckError(f"{MISSES}: unparsed line: {line}")
            if fields[0] == corner:
                listed.add(fields[1])
    return listed


def compare(liberty_path, figures, load):
    library = parse(Path(liberty_path).read_text())
    _, pins = cell_pins(library)
    rows = []
    problems = []
    misses = set()

    def judge(what, model, timed):
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(timed))
        ok = abs(model - timed) <= allowed
        rows.append(f"{'ok  ' if ok else 'MISS'} {what:58s} view {model:9.2f}  timed {timed:9.2f}  "
                    f"diff {model - timed:+7.2f} ps")
        if not ok:
            misses.add(what)
            problems.append(f"{what}: view {model:.2f} ps, timed {timed:.2f} ps")

    def pin(name):
        if name not in pins:
            raise CheckError(f"no pin {name} in {liberty_path}")
        return pins[name]

    for port, clock in INPUTS:
        for edge in ("rise", "fall"):
            for check in ("setup", "hold"):
                timed_clock, slack, endpoint = figures["input"].get((port, edge, check), (None, None, ""))
                if slack is None:
                    problems.append(f"{port} {edge} {check}: no timed path to {clock}")
                    continue
                source, period = figures["clock"][clock]
                timed = period - slack if check == "setup" else -slack
                group = timing_group(pin(port), source, f"{check}_rising")
                model = table_value(table(group, f"{edge}_constraint"))
                judge(f"{port} {edge} {check} to {source}", model, timed)
            if (port, edge) in figures["drive"]:
                rows.append(f"note {port} {edge}: {figures['drive'][(port, edge)]:.2f} ps from the port edge to the "
                            f"first cell pin (the SDC's driving cell and the port wire), inside both arcs")
    for port, clock in OUTPUTS:
        source, _ = figures["clock"][clock]
        port_pin = pin(port)
        capacitance = float(port_pin.attributes.get("capacitance", "nan"))
        if capacitance != capacitance:
            raise CheckError(f"pin {port} has no capacitance")
        group = timing_group(port_pin, source, "rising_edge")
        for edge in ("rise", "fall"):
            latest = figures["output"].get((port, edge, "max"))
            earliest = figures["output"].get((port, edge, "min"))
            if latest is None:
                problems.append(f"{port} {edge}: no timed path")
                continue
            model = table_value(table(group, f"cell_{edge}"), capacitance + load)
            judge(f"{port} {edge} clock to output from {source}", model, latest)
            if earliest is not None:
                rows.append(f"note {port} {edge}: earliest arrival {earliest:.2f} ps, "
                            f"{model - earliest:.2f} ps before the view's one arc")
    for clock, (source, _) in figures["clock"].items():
        count, early, late = figures["latency"][clock]
        clock_pin = pin(source)
        for kind, timed in (("min_clock_tree_path", early), ("max_clock_tree_path", late)):
            group = timing_group(clock_pin, None, kind, "positive_unate")
            judge(f"{source} {kind}", table_value(table(group, "cell_rise")), timed)
            rows.append(f"note {source} {kind} timed over {count} clock pins")
    return rows, problems, misses


def check(liberty_path, figures, load, listed, quiet=False):
    """Passes when exactly the listed figures miss: an unlisted miss fails, and so does a listed one that passes."""
    rows, problems, misses = compare(liberty_path, figures, load)
    if not quiet:
        for row in rows:
            print(row)
    unlisted = [problem for problem in problems if problem.split(":")[0] not in listed]
    mended = sorted(listed - misses)
    for problem in unlisted:
        print(f"  {problem}")
    for what in mended:
        print(f"  listed miss now within tolerance, take it off {MISSES.name}: {what}")
    compared = sum(1 for row in rows if not row.startswith("note"))
    if unlisted or mended:
        print(f"LIBERTY FAIL: {len(unlisted)} unlisted misses and {len(mended)} listed ones passing, "
              f"of {compared} figures of {liberty_path}")
        return False
    print(f"LIBERTY PASS: {compared - len(misses)} of {compared} figures of {liberty_path} within 1 % or 2 ps "
          f"of the timed ones, {len(misses)} listed misses")
    return True


# SELF-TEST CASES
# Copies of the view with the first sampled input's setup arc 10 ps later, and with the first sampled
# output's clock-to-output table 10 ps later.
def mutate(liberty_path, out_dir):
    text = Path(liberty_path).read_text()
    cases = {}
    port = INPUTS[0][0]
    start = text.index(f'pin("{port}")')
    setup = re.compile(r'(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)("\))', re.S)
    match = setup.search(text, start)
    if not match:
        raise CheckError(f"self-test: no setup arc of {port} in {liberty_path}")
    changed = f"{float(match.group(2)) + 10.0:.5f}"
    cases["setup"] = text[:match.start(2)] + changed + text[match.end(2):]
    port = OUTPUTS[0][0]
    start = text.index(f'pin("{port}")')
    arc = re.compile(r'(cell_rise\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\))', re.S)
    match = arc.search(text, start)
    if not match:
        raise CheckError(f"self-test: no clock-to-output arc of {port} in {liberty_path}")
    later = ",".join(f"{float(value) + 10.0:.5f}" for value in match.group(2).split(","))
    cases["clock_to_output"] = text[:match.start(2)] + later + text[match.end(2):]
    paths = {}
    for case, content in cases.items():
        path = Path(out_dir) / f"{Path(liberty_path).stem}_{case}.lib"
        path.write_text(content)
        paths[case] = path
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the SDC that the view was written from")
    parser.add_argument("--load-sdc", required=True, help="the function-mode SDC, for its output load")
    parser.add_argument("--work", required=True)
    parser.add_argument("--figures", help="figures already timed, instead of a new session")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        figures_path = Path(args.figures) if args.figures else work / f"figures_{args.corner}.txt"
        load = function_load(args.load_sdc)
        if not args.figures:
            env = {**os.environ,
                   "PLATFORM_DIR": os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                   "FIGURES_CORNER": args.corner, "FIGURES_DB": args.db, "FIGURES_SPEF": args.spef,
                   "FIGURES_SDC": args.sdc, "FIGURES_OUT": str(figures_path), "FIGURES_LOAD": str(load),
                   "FIGURES_INPUTS": " ".join(f"{{{port}}} {clock}" for port, clock in INPUTS),
                   "FIGURES_OUTPUTS": " ".join(f"{{{port}}}" for port, _ in OUTPUTS)}
            figures_path.unlink(missing_ok=True)
            log = work / f"figures_{args.corner}.log"
            with open(log, "w") as stream:
                result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4",
                                         str(Path(__file__).with_name("liberty_figures.tcl"))],
                                        env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=7200)
            if result.returncode or "FIGURES WRITTEN" not in log.read_text():
                raise CheckError(f"the timing session failed (exit {result.returncode}), see {log}")
        figures = read_figures(figures_path)
        listed = read_misses(args.corner)
        passed = check(args.liberty, figures, load, listed)
        if not args.self_test:
            return 0 if passed else 1
        caught = 0
        cases = mutate(args.liberty, work)
        for case, path in cases.items():
            print(f"self-test {case}:")
            if check(path, figures, load, listed, quiet=True):
                print(f"LIBERTY SELF-TEST FAIL: the {case} copy passed")
            else:
                caught += 1
        if caught != len(cases):
            return 1
        print(f"LIBERTY SELF-TEST PASS: {caught} of {len(cases)} damaged copies caught")
        return 0 if passed else 1
    except (CheckError, LibertyError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"LIBERTY FAIL: {error!r}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
