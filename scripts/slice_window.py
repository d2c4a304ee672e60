#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slice_window.py : write the slice register window for the top's tree
# ------------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import subprocess
import sys

CORNERS = ("SS", "FF", "TT")
PIN = re.compile(r"^PIN +(SS|FF|TT) driver (\S+) arrival \S+ / \S+ ps slew ([-\d.]+) ps$")
WINDOW = re.compile(r"^WINDOW (SS|FF|TT) (late|early) ([-\d.]+) ([-\d.]+) registers (\d+) srams (\d+) "
                    r"first (\S+) last (\S+)$")
RULE = "# " + "=" * 78


def fail(text):
    sys.exit(f"slice_window: {text}")


def sha256(path):
    """SHA-256 of a file; a SPEF's *DATE line is left out, since the flow's
    report writes the same parasitics again with a new date, and the top's
    stages hash this file."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        if path.endswith(".spef"):
            for line in stream:
                if not line.startswith(b"*DATE "):
                    digest.update(line)
        else:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def number(value):
    return f"{value:.1f}".rstrip("0").rstrip(".")


# ==============================================================================
# One corner's session
# ==============================================================================
def measure(corner, arguments):
    environment = dict(os.environ, WINDOW_CORNER=corner, WINDOW_ODB=arguments.database,
                       WINDOW_SPEF=arguments.parasitics, WINDOW_DRIVER=arguments.driver)
    log = os.path.join(arguments.log_dir, f"slice_window_{corner}.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "slice_window.tcl")
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(arguments.threads), script]
    with open(log, "w") as stream:
        try:
            status = subprocess.call(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"openroad did not start: {error}")
    lines = open(log).read().splitlines()
    failures = [line for line in lines if line.startswith("FAIL")]
    if status != 0 or failures:
        fail(f"{corner} session ended with status {status}: {(failures or lines[-2:])} (log {log})")

    result = {}
    for line in lines:
        pin = PIN.match(line)
        window = WINDOW.match(line)
        if pin and pin.group(1) == corner:
            if pin.group(2) != arguments.driver:
                fail(f"{corner} session drove the pin with {pin.group(2)}, not {arguments.driver}")
            result["slew"] = float(pin.group(3))
        elif window and window.group(1) == corner:
            result[window.group(2)] = (float(window.group(3)), float(window.group(4)), int(window.group(5)),
                                       window.group(7), window.group(8))
        elif line.startswith(("PIN", "WINDOW")):
            fail(f"{corner} session, line not understood: {line}")
    for key in ("slew", "late", "early"):
        if key not in result:
            fail(f"{corner} session gave no {key} figure (log {log})")
    if result["late"][2] != result["early"][2] or result["late"][2] == 0:
        fail(f"{corner} session counted {result['late'][2]} late and {result['early'][2]} early registers")
    return result


def main():
    parser = argparse.ArgumentParser(description="Measure the slice's register window and write it as Tcl.")
    parser.add_argument("--output", required=True)
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--driver", default="BUFx16f_ASAP7_75t_SL")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    files = [("database", arguments.database), ("parasitics", arguments.parasitics), ("lef", arguments.lef),
             ("slow", arguments.slow), ("fast", arguments.fast)]
    for role, path in files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{role} {path} is missing or empty")
    os.makedirs(arguments.log_dir, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)

    # Checksums before and after the sessions, so that a slice rewritten
    # meanwhile is not recorded
    before = {role: sha256(path) for role, path in files}
    figures = {corner: measure(corner, arguments) for corner in CORNERS}
    after = {role: sha256(path) for role, path in files}
    changed = [role for role in before if before[role] != after[role]]
    if changed:
        fail(f"{', '.join(changed)} changed while the window was measured")

    # The flow reads late arrivals at SS and early ones at FF
    window = {"SS": figures["SS"]["late"][:2], "FF": figures["FF"]["early"][:2]}

    lines = [
        "# " + "-" * 78,
        "# slice_window.tcl : slice register window for the top's tree",
        "# " + "-" * 78,
        "# Generated by make slice-window (scripts/slice_window.py), do not edit.",
        "",
        RULE,
        "# Measured window",
        RULE,
        "# Register clock arrivals in ps after the slice's clock pin, on the slice",
        "# alone with its routed parasitics and the sign-off constraints in func",
        f"# mode, the pin driven by {arguments.driver}. SRAMs are left out.",
        "#",
        "#   Corner  Pin slew  Late first  Late last  Early first  Early last  Registers",
    ]
    for corner in CORNERS:
        late, early, slew = figures[corner]["late"], figures[corner]["early"], figures[corner]["slew"]
        lines.append(f"#   {corner:<6}  {slew:<8.1f}  {late[0]:<10.1f}  {late[1]:<9.1f}  "
                     f"{early[0]:<11.1f}  {early[1]:<10.1f}  {late[2]}")
    lines += [
        "#",
        f"# Earliest at SS: {figures['SS']['late'][3]}",
        f"# Latest at SS:   {figures['SS']['late'][4]}",
        "",
        "# Late arrivals at SS and early ones at FF are used.",
        f"set ::clock_tree_slice_window {{SS {{{number(window['SS'][0])} {number(window['SS'][1])}}} "
        f"FF {{{number(window['FF'][0])} {number(window['FF'][1])}}}}}",
        "",
        RULE,
        "# Slice files",
        RULE,
        "# The files measured and the views that the top reads, with their SHA-256",
        "# when measured (the parasitics' without their *DATE line). The top's clock",
        "# step compares the paths and dates.",
        "set ::clock_tree_slice_files {",
    ]
    width = max(len(path) for _, path in files)
    for role, path in files:
        lines.append(f"  {role:<10} {path:<{width}}  {before[role]}")
    lines.append("}")

    # The file is replaced only once it is whole
    temporary = arguments.output + ".tmp"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(temporary, arguments.output)
    for corner in ("SS", "FF"):
        print(f"slice_window: {corner} {number(window[corner][0])} to {number(window[corner][1])} ps")
    print(f"slice_window: wrote {arguments.output}")


if __name__ == "__main__":
    main()
