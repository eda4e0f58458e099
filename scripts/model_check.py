#!/usr/bin/env python3
"""Time a revision's flat routed netlist for its Liberty models, and compare a model with it."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
TOLERANCE_NS = 0.010
TOLERANCE_SHARE = 0.01
OPTIMISM_NS = 0.001
FIGURES = ("insertion_min", "insertion_max", "setup", "hold", "output_max", "output_min", "port_slew")
EARLY_FIGURES = ("insertion_min", "output_min")
COLUMNS = ("setting", "figure", "port", "edge", "clock", "model_ns", "flat_ns", "difference_ps", "limit_ps", "verdict",
           "flat_pin")

# Input slews of the models' tables and of the stated range, in ns. They are the cell library's own
# slew index points, so the first cell behind a port interpolates between the same points.
SLEWS = ("0.0100000", "0.0281727", "0.0793701", "0.2236070")
ZERO = "0.0000000"

# The check's settings: both ends of the range on every input, and the specification's buf_4 driver
CHECK_SETTINGS = (f"{SLEWS[0]}:{SLEWS[0]}", f"{SLEWS[-1]}:{SLEWS[-1]}", "buf_4")

# The chip's own on-chip variation on its cells and nets, which reaches the model's cell delays too. The
# timer derates an input's driving cell as a net.
CHIP_DERATES = "".join(f"set_timing_derate -{side} {factor} -{kind}_delay\n"
                       for kind in ("cell", "net") for side, factor in (("early", 0.95), ("late", 1.05)))

# Commands that describe the ports and the mode, which both sessions read
KEPT = {"set", "create_clock", "set_clock_uncertainty", "set_case_analysis", "set_load", "set_input_delay",
        "set_output_delay"}

# A maximum delay that ignores clock latency has no arc to become, so the flat netlist is timed without
# it. The input slews come from each setting in place of the driving cells. The derates go to a file
# of their own, which the session reads for the figures that carry them. The models hold the resets'
# removal arcs, so the false paths that hide them are dropped too.
DROPPED = {"source", "set_max_transition", "set_driving_cell", "set_max_delay", "set_multicycle_path",
           "set_false_path"}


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
    """The SDC's clocks, mode, loads, port delays and port false paths, with the delays at the clock ports,
    and apart from them its derates."""
    text = existing(sdc).read_text()
    kept = [f"# Port constraints of {Path(sdc).name}, written by scripts/model_check.py"]
    derates = [f"# Derates of {Path(sdc).name}, written by scripts/model_check.py"]
    references = 0
    clocks, bounded = [], []
    for number, command in commands(text, sdc):
        name = command.split()[0]
        if name == "create_clock":
            clocks.append(re.search(r"-name (\w+)", command).group(1))
        if name == "set_max_delay":
            bounded += re.findall(r"-from \[get_ports \{?([^\]}]+)\}?\]", command)
        if name == "set_timing_derate" or (name == "set" and "[get_lib_cells" in command):
            derates.append(command)
            continue
        if name in DROPPED:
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
    if len(derates) == 1:
        fail(f"{sdc} sets no derate")
    return "\n".join(kept) + "\n", "\n".join(derates) + "\n"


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


def session(libs, netlist, top, spef, sdc, report, threads, log, settings, derated, derates):
    """One timer session at each setting, with the derates of the file read for the derated figures."""
    environment = dict(os.environ, LIB_FILES=" ".join(map(str, libs)), NETLIST=str(netlist), TOP=top,
                       SPEF_FILE=str(spef or ""), SDC_FILE=str(sdc), REPORT=str(report),
                       SETTINGS=" ".join("{%s}" % " ".join(setting_slews(setting)) for setting in settings),
                       DERATED=" ".join(derated), DERATE_FILE=str(derates))
    script = Path(__file__).with_name("model_arcs.tcl")
    with open(log, "w") as output:
        done = subprocess.run(["sta", "-threads", str(threads), "-no_init", "-no_splash", "-exit", str(script)],
                              env=environment, stdout=output, stderr=subprocess.STDOUT)
    if done.returncode:
        fail(f"the session of {report} ended with {done.returncode}; see {log}")


def setting_slews(setting):
    """A setting as the timing script takes it: its name, the clock ports' and data inputs' slews, and
    the figures that it reads (all of them where none are named)."""
    name, _, read = setting.partition("=")
    if name == "buf_4":
        return ("buf_4", "-", "-", "{%s}" % read)
    clock, data = name.split(":")
    return (name, clock, data, "{%s}" % read)


def figures(report):
    """Figures of a session: (setting, figure, port, edge, clock) -> (ns, pin)."""
    found = {}
    lines = existing(report).read_text().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{report} stops before its end line")
    for index, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 7 or fields[1] not in FIGURES or fields[3] not in ("rise", "fall"):
            fail(f"cannot read line {index} of {report}: {line[:80]}")
        try:
            value = float(fields[5])
        except ValueError:
            fail(f"cannot read '{fields[5]}' on line {index} of {report}")
        key = tuple(fields[:5])
        if key in found:
            fail(f"{report} gives {' '.join(key)} twice")
        found[key] = (value, fields[6])
    if not found:
        fail(f"{report} gives no figure")
    return found


def named_differences(path, name, mode, corner):
    """Differences accepted with their cause: (setting, figure, port, edge, clock) of this model."""
    named = {}
    for index, line in enumerate(existing(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 9 or not fields[8].strip():
            fail(f"cannot read line {index} of {path}: each row gives a revision, mode, corner, setting, figure, "
                 "port, edge, clock and cause")
        if fields[:3] == [name, mode, corner]:
            named[tuple(fields[3:8])] = fields[8]
    return named


def optimism(key, difference):
    """How far the model reads better for the chip than the flat netlist, in ns. A later figure is the
    pessimistic side of every check except the earliest output and the shortest insertion."""
    return -difference if key[1] in EARLY_FIGURES else difference


def compare(model, flat, named):
    rows, failures = [], []
    for key in sorted(set(model) | set(flat), key=lambda key: (key[0], FIGURES.index(key[1]), key[2:])):
        if key not in model or key not in flat:
            side = "model" if key not in model else "flat netlist"
            failures.append(f"FAIL {' '.join(key)}: the {side} has no such arc")
            rows.append((*key, *(f"{model[key][0]:.4f}" if key in model else "-",
                                  f"{flat[key][0]:.4f}" if key in flat else "-"), "-", "-", "missing",
                         flat.get(key, (0, "-"))[1]))
            continue
        difference = flat[key][0] - model[key][0]
        limit = max(TOLERANCE_NS, TOLERANCE_SHARE * abs(model[key][0]))
        optimistic = optimism(key, difference) > OPTIMISM_NS + 5e-5
        verdict = "pass" if abs(difference) <= limit and not optimistic else "named" if key in named else "fail"
        if verdict == "fail":
            reason = f"against {limit * 1000:.1f} ps" if abs(difference) > limit else "optimistic"
            failures.append(f"FAIL {' '.join(key)}: model {model[key][0]:.4f} ns, flat netlist {flat[key][0]:.4f} ns, "
                            f"{difference * 1000:+.1f} ps {reason}")
        rows.append((*key, f"{model[key][0]:.4f}", f"{flat[key][0]:.4f}", f"{difference * 1000:+.1f}",
                     f"{limit * 1000:.1f}", verdict, flat[key][1]))
    for key in named:
        if not any(row[:5] == key and row[9] == "named" for row in rows):
            failures.append(f"FAIL {' '.join(key)}: named as a difference, but within the limit or not timed")
    return rows, failures


REVISIONS = {"uplink_sync": "A", "uplink_sync_b": "B", "uplink_sync_c": "C"}


def model_path(views, top, mode, corner):
    return views / (f"{top}_{corner}.lib" if mode == "func" else f"{top}_{mode}_{corner}.lib")


def flat_session(args, work, settings, derated, report):
    """The routed netlist on its SPEF under the mode's port constraints and derates."""
    views = Path(args.views)
    netlist = existing(views / f"{args.top}.v")
    spef = existing(views / f"{args.top}_{args.corner}.spef")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    ports, derates = port_constraints(args.sdc)
    (work / "ports.sdc").write_text(ports)
    (work / "derates.sdc").write_text(derates)
    macros = wrapper(netlist, args.top)[1]
    libs = [existing(kit / "sky130_fd_sc_hd" / "lib" / f"sky130_fd_sc_hd__{CORNERS[args.corner]}.lib")]
    libs += [existing(kit / "sky130_sram_macros" / "lib" / f"{macro}_TT_1p8V_25C.lib") for macro in macros]
    report.unlink(missing_ok=True)
    session(libs, netlist, args.top, spef, work / "ports.sdc", report, args.threads, report.with_suffix(".log"),
            settings, derated, work / "derates.sdc")
    return figures(report)


def run_characterize(args):
    """Constraints with the mode's derates, and clock-to-output and insertion without, at every pair
    of the table slews and with no slew at all."""
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    settings = [f"{ZERO}:{ZERO}=output"]
    settings += [f"{clock}:{data}=setup" + (" insertion output" if data == SLEWS[0] else "")
                 for clock in SLEWS for data in SLEWS]
    settings += ["buf_4=setup insertion slew"]
    flat_session(args, work, settings, ("setup", "hold"), Path(args.out))
    print(f"model arcs {args.name} {args.mode} {args.corner}: {len(settings)} settings in {args.out}")


def run_compare(args):
    views = Path(args.views)
    model = existing(args.model or model_path(views, args.top, args.mode, args.corner))
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # The model carries the block's derates in its constraint arcs, and the chip derates its cell delays.
    derated = ("setup", "hold", "output")
    flat = flat_session(args, work, CHECK_SETTINGS, derated, work / f"flat_{args.mode}_{args.corner}.tsv")
    (work / "wrapper.v").write_text(wrapper(existing(views / f"{args.top}.v"), args.top)[0])
    (work / "chip_derates.sdc").write_text(CHIP_DERATES)
    cells = existing(kit / "sky130_fd_sc_hd" / "lib" / f"sky130_fd_sc_hd__{CORNERS[args.corner]}.lib")
    model_report = work / f"model_{args.mode}_{args.corner}.tsv"
    model_report.unlink(missing_ok=True)
    session([model, cells], work / "wrapper.v", f"{args.top}_wrapper", None, work / "ports.sdc", model_report,
            args.threads, model_report.with_suffix(".log"), CHECK_SETTINGS, derated, work / "chip_derates.sdc")

    rows, failures = compare(figures(model_report), flat,
                             named_differences(args.differences, args.name, args.mode, args.corner))
    for line in failures:
        print(line)
    worst = max((row for row in rows if row[7] != "-"), key=lambda row: abs(float(row[7])))
    optimistic = max((optimism(row[:5], float(row[7]) / 1000) for row in rows if row[7] != "-"), default=0)
    print(f"model check {args.name} {args.mode} {args.corner}: {len(rows)} figures, worst {worst[7]} ps on "
          f"{' '.join(worst[:5])}, most optimistic {optimistic * 1000:+.1f} ps, "
          f"{sum(row[9] == 'named' for row in rows)} named, {len(failures)} failed")
    if failures:
        sys.exit(1)
    if args.table:
        lines = ["# " + "\t".join(COLUMNS)] + ["\t".join(row) for row in rows]
        Path(args.table).write_text(f"# Written by scripts/model_check.py for {args.name} in {args.mode} mode at "
                                    f"{args.corner}\n" + "\n".join(lines) + "\n")


def run_summary(args):
    """One row for each revision, mode and corner, from the tables that the comparisons wrote."""
    rows = []
    for table in args.tables:
        match = re.search(r"(\w+?)_(func|shift)_(ss|tt|ff)\.tsv$", Path(table).name)
        if not match or match.group(1) not in REVISIONS:
            fail(f"cannot tell the revision, mode and corner of {table}")
        lines = [line.split("\t") for line in existing(table).read_text().splitlines() if not line.startswith("#")]
        if not lines or any(len(fields) != len(COLUMNS) for fields in lines):
            fail(f"cannot read {table}")
        worst = max(lines, key=lambda fields: abs(float(fields[7])))
        optimistic = max(optimism(fields[:5], float(fields[7]) / 1000) for fields in lines)
        verdicts = [fields[9] for fields in lines]
        if any(verdict not in ("pass", "named") for verdict in verdicts):
            fail(f"{table} holds a failed figure")
        rows.append((REVISIONS[match.group(1)], match.group(2), match.group(3), str(len(lines)),
                     str(verdicts.count("pass")),
                     f"{worst[7]} ps, {worst[1]} ``{worst[2]}`` {worst[3]} at {worst[0].replace(':', '/')}",
                     f"{optimistic * 1000:+.1f} ps", str(verdicts.count("named"))))
    header = ("revision", "mode", "corner", "figures", "within limit", "largest difference", "most optimistic",
              "named")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [".. Written by scripts/model_check.py from the tables of each revision, mode and corner.", "", rule,
             " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    Path(args.out).write_text("\n".join(lines + [rule]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="command", required=True)
    characterize = modes.add_parser("characterize", help="the flat netlist's figures for a model's tables")
    one = modes.add_parser("compare", help="one model against the flat netlist")
    for command in (characterize, one):
        command.add_argument("--views", required=True, help="folder with the netlist, SPEFs and Liberty models")
        command.add_argument("--corner", required=True, choices=sorted(CORNERS))
        command.add_argument("--mode", default="func", choices=("func", "shift"))
        command.add_argument("--name", required=True, help="the revision's build folder name")
        command.add_argument("--sdc", required=True, help="the mode's SDC")
        command.add_argument("--work", required=True)
        command.add_argument("--top", default="uplink_sync")
        command.add_argument("--threads", type=int, default=2)
    characterize.add_argument("--out", required=True, help="the figures to write")
    one.add_argument("--differences", required=True, help="the list of named differences")
    one.add_argument("--model", help="a Liberty model in place of the views' own")
    one.add_argument("--table", help="the TSV table to write")
    summary = modes.add_parser("summary", help="the RST table of every revision, mode and corner")
    summary.add_argument("--out", required=True)
    summary.add_argument("tables", nargs="+")
    args = parser.parse_args()
    {"characterize": run_characterize, "compare": run_compare, "summary": run_summary}[args.command](args)


if __name__ == "__main__":
    main()
