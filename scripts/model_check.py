#!/usr/bin/env python3
"""Compare a revision's Liberty model at one corner with its flat routed netlist on the SPEF."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
TOLERANCE_NS = 0.010
TOLERANCE_SHARE = 0.01
FIGURES = ("insertion_min", "insertion_max", "setup", "hold", "output_max", "output_min")
COLUMNS = ("figure", "port", "edge", "clock", "model_ns", "flat_ns", "difference_ps", "limit_ps", "verdict", "flat_pin")

# Commands that describe the ports and the mode, which both sessions read
KEPT = {"set", "create_clock", "set_clock_uncertainty", "set_case_analysis", "set_load", "set_input_delay",
        "set_output_delay", "set_false_path"}

# The models carry no on-chip variation, and a maximum delay that ignores clock latency has no arc to
# become, so the flat netlist is timed without both. Driving cells give way to a zero input transition,
# which is what the models were written with. False paths stay where they name ports alone.
DROPPED = {"source", "set_timing_derate", "set_max_transition", "set_driving_cell", "set_max_delay",
           "set_multicycle_path"}


def fail(message):
    sys.exit(f"model check: {message}")


def existing(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path


def commands(text, path):
    """Each Tcl command of the file with its first line number, comments and blank lines left out."""
    pending, start = [], 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not pending:
            start = number
        pending.append(line)
        joined = "\n".join(pending)
        if joined.count("{") == joined.count("}") and joined.count("[") == joined.count("]"):
            yield start, joined.strip()
            pending = []
    if pending:
        fail(f"{path} ends inside the command of line {start}")


def port_constraints(sdc):
    """The SDC's clocks, mode, loads, port delays and port false paths, with the delays at the clock ports."""
    text = existing(sdc).read_text()
    kept = [f"# Port constraints of {Path(sdc).name}, written by scripts/model_check.py",
            "set_input_transition 0.0 [all_inputs]"]
    references = 0
    clocks, bounded = [], []
    for number, command in commands(text, sdc):
        name = command.split()[0]
        if name == "create_clock":
            clocks.append(re.search(r"-name (\w+)", command).group(1))
        if name == "set_max_delay":
            bounded += re.findall(r"-from \[get_ports \{?([^\]}]+)\}?\]", command)
        if name in DROPPED:
            continue
        if name == "set_false_path" and re.search(r"\[get_(clocks|pins|cells|nets)\b", command):
            continue
        if name not in KEPT:
            fail(f"line {number} of {sdc} runs '{name}', which the model check does not sort")
        if name == "set":
            command, count = re.subn(r"\[at_mean_arrival (\w+)\]", r"[list -clock \1]", command)
            references += count
            if "[" in command and not re.search(r"\[(get_ports|list -clock \w+)\b", command):
                continue
        kept.append(command)
    if not references:
        fail(f"{sdc} sets no port delay from a mean clock arrival")

    # Inputs that the SDC bounds by a maximum delay alone (the resets) get a port delay against every
    # clock, so that their recovery arcs are compared too.
    for ports in bounded:
        for index, clock in enumerate(clocks):
            kept.append(f"set_input_delay 0.0 -clock {clock}{' -add_delay' if index else ''} [get_ports {{{ports}}}]")
    return "\n".join(kept) + "\n"


def wrapper(netlist, top):
    """A netlist of one model instance with the block's own ports."""
    text = existing(netlist).read_text()
    header = re.search(rf"^module\s+{top}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"{netlist} has no module {top}")
    ports = [port.strip() for port in header.group(1).split(",")]
    body = text[header.end():text.index("endmodule", header.end())]
    declared = {name: (direction, width or "")
                for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+)\s*;", body, re.M)}
    missing = [port for port in ports if port not in declared]
    if missing:
        fail(f"{netlist} does not declare the ports {missing[:5]}")
    lines = [f"module {top}_wrapper ({', '.join(ports)});"]
    lines += [f"  {declared[port][0]} {declared[port][1]} {port};".replace("  ", " ").replace(" ;", ";") for port in ports]
    lines.append(f"  {top} block ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    macros = sorted(set(re.findall(r"^\s*(sky130_sram_\w+)\s+\S+\s*\(", body, re.M)))
    return "\n".join(lines) + "\n", macros


def session(libs, netlist, top, spef, sdc, report, threads, log):
    environment = dict(os.environ, LIB_FILES=" ".join(map(str, libs)), NETLIST=str(netlist), TOP=top,
                       SPEF_FILE=str(spef or ""), SDC_FILE=str(sdc), REPORT=str(report))
    script = Path(__file__).with_name("model_arcs.tcl")
    with open(log, "w") as output:
        done = subprocess.run(["sta", "-threads", str(threads), "-no_init", "-no_splash", "-exit", str(script)],
                              env=environment, stdout=output, stderr=subprocess.STDOUT)
    if done.returncode:
        fail(f"the session of {report} ended with {done.returncode}; see {log}")


def figures(report):
    found = {}
    lines = existing(report).read_text().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{report} stops before its end line")
    for index, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in FIGURES or fields[2] not in ("rise", "fall"):
            fail(f"cannot read line {index} of {report}: {line[:80]}")
        try:
            value = float(fields[4])
        except ValueError:
            fail(f"cannot read '{fields[4]}' on line {index} of {report}")
        key = tuple(fields[:4])
        if key in found:
            fail(f"{report} gives {' '.join(key)} twice")
        found[key] = (value, fields[5])
    if not found:
        fail(f"{report} gives no figure")
    return found


def named_differences(path, name, corner):
    """Differences accepted with their cause: (figure, port, edge, clock) of this revision and corner."""
    named = {}
    for index, line in enumerate(existing(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or not fields[6].strip():
            fail(f"cannot read line {index} of {path}: each row gives a revision, corner, figure, port, edge, clock and cause")
        if fields[0] == name and fields[1] == corner:
            named[tuple(fields[2:6])] = fields[6]
    return named


def compare(model, flat, named):
    rows, failures = [], []
    for key in sorted(set(model) | set(flat), key=lambda key: (FIGURES.index(key[0]), key[1:])):
        figure, port, edge, clock = key
        if key not in model or key not in flat:
            side = "model" if key not in model else "flat netlist"
            failures.append(f"FAIL {' '.join(key)}: the {side} has no such arc")
            rows.append((*key, *(f"{model[key][0]:.4f}" if key in model else "-",
                                  f"{flat[key][0]:.4f}" if key in flat else "-"), "-", "-", "missing",
                         flat.get(key, (0, "-"))[1]))
            continue
        difference = flat[key][0] - model[key][0]
        limit = max(TOLERANCE_NS, TOLERANCE_SHARE * abs(model[key][0]))
        verdict = "pass" if abs(difference) <= limit else "named" if key in named else "fail"
        if verdict == "fail":
            failures.append(f"FAIL {' '.join(key)}: model {model[key][0]:.4f} ns, flat netlist {flat[key][0]:.4f} ns, "
                            f"{difference * 1000:+.1f} ps against {limit * 1000:.1f} ps")
        rows.append((*key, f"{model[key][0]:.4f}", f"{flat[key][0]:.4f}", f"{difference * 1000:+.1f}",
                     f"{limit * 1000:.1f}", verdict, flat[key][1]))
    for key in named:
        if not any(row[:4] == key and row[8] == "named" for row in rows):
            failures.append(f"FAIL {' '.join(key)}: named as a difference, but within the limit or not timed")
    return rows, failures


REVISIONS = {"uplink_sync": "A", "uplink_sync_b": "B", "uplink_sync_c": "C"}


def run_compare(args):
    views = Path(args.views)
    netlist = existing(views / f"{args.top}.v")
    spef = existing(views / f"{args.top}_{args.corner}.spef")
    model = existing(args.model or views / f"{args.top}_{args.corner}.lib")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    sdc = work / "ports.sdc"
    sdc.write_text(port_constraints(args.sdc))
    text, macros = wrapper(netlist, args.top)
    (work / "wrapper.v").write_text(text)
    libs = [existing(kit / "sky130_fd_sc_hd" / "lib" / f"sky130_fd_sc_hd__{CORNERS[args.corner]}.lib")]
    libs += [existing(kit / "sky130_sram_macros" / "lib" / f"{macro}_TT_1p8V_25C.lib") for macro in macros]

    model_report, flat_report = work / f"model_{args.corner}.tsv", work / f"flat_{args.corner}.tsv"
    for report in (model_report, flat_report):
        report.unlink(missing_ok=True)
    session([model], work / "wrapper.v", f"{args.top}_wrapper", None, sdc, model_report, args.threads,
            work / f"model_{args.corner}.log")
    session(libs, netlist, args.top, spef, sdc, flat_report, args.threads, work / f"flat_{args.corner}.log")

    rows, failures = compare(figures(model_report), figures(flat_report),
                             named_differences(args.differences, args.name, args.corner))
    for line in failures:
        print(line)
    worst = max((row for row in rows if row[6] != "-"), key=lambda row: abs(float(row[6])))
    print(f"model check {args.name} {args.corner}: {len(rows)} figures, worst {worst[6]} ps on "
          f"{' '.join(worst[:4])}, {sum(row[8] == 'named' for row in rows)} named, {len(failures)} failed")
    if failures:
        sys.exit(1)
    if args.table:
        lines = ["# " + "\t".join(COLUMNS)] + ["\t".join(row) for row in rows]
        Path(args.table).write_text(f"# Written by scripts/model_check.py for {args.name} at {args.corner}\n"
                                    + "\n".join(lines) + "\n")


def run_summary(args):
    """One row for each revision and corner, from the tables that the comparisons wrote."""
    rows = []
    for table in args.tables:
        match = re.search(r"model_check_(\w+?)_(ss|tt|ff)\.tsv$", table)
        if not match or match.group(1) not in REVISIONS:
            fail(f"cannot tell the revision and corner of {table}")
        lines = [line.split("\t") for line in existing(table).read_text().splitlines() if not line.startswith("#")]
        if not lines or any(len(fields) != len(COLUMNS) for fields in lines):
            fail(f"cannot read {table}")
        worst = max(lines, key=lambda fields: abs(float(fields[6])))
        verdicts = [fields[8] for fields in lines]
        if any(verdict not in ("pass", "named") for verdict in verdicts):
            fail(f"{table} holds a failed figure")
        rows.append((REVISIONS[match.group(1)], match.group(2), str(len(lines)), str(verdicts.count("pass")),
                     f"{worst[6]} ps, {worst[0]} ``{worst[1]}`` {worst[2]}", str(verdicts.count("named"))))
    header = ("revision", "corner", "figures", "within limit", "largest difference", "named")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [".. Written by scripts/model_check.py from the tables of each revision and corner.", "", rule,
             " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    Path(args.out).write_text("\n".join(lines + [rule]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="command", required=True)
    one = modes.add_parser("compare", help="one revision at one corner")
    one.add_argument("--views", required=True, help="folder with the netlist, SPEFs and Liberty models")
    one.add_argument("--corner", required=True, choices=sorted(CORNERS))
    one.add_argument("--name", required=True, help="the revision's build folder name")
    one.add_argument("--sdc", required=True, help="the functional SDC")
    one.add_argument("--differences", required=True, help="the list of named differences")
    one.add_argument("--work", required=True)
    one.add_argument("--model", help="a Liberty model in place of the views' own")
    one.add_argument("--table", help="the TSV table to write")
    one.add_argument("--top", default="uplink_sync")
    one.add_argument("--threads", type=int, default=2)
    summary = modes.add_parser("summary", help="the RST table of every revision and corner")
    summary.add_argument("--out", required=True)
    summary.add_argument("tables", nargs="+")
    args = parser.parse_args()
    run_compare(args) if args.command == "compare" else run_summary(args)


if __name__ == "__main__":
    main()
