#!/usr/bin/env python3
"""Decap cell capacitance"""
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

CELLS = ("sg13g2_decap_4", "sg13g2_decap_8")
VOLTAGES = (1.2, 1.08)
FREQUENCIES = (10e6, 100e6)
CORNER = "mos_tt"
OXIDE_MODELS = {"sg13_lv_nmos": "sg13g2_lv_nmos_psp", "sg13_lv_pmos": "sg13g2_lv_pmos_psp"}
EPSILON_0 = 8.8541878128e-12
SCALES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3}


class Failure(Exception):
    pass


def number(text):
    match = re.fullmatch(r"([-+]?[\d.]+(?:e[-+]?\d+)?)([fpnum]?)", text.lower())
    if not match:
        raise Failure(f"value {text} not understood")
    return float(match.group(1)) * SCALES.get(match.group(2), 1.0)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Failure(f"cannot read {path} ({error.strerror})")


def read_sizes(path):
    sizes = {}
    macro = None
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro in CELLS and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))
    missing = [cell for cell in CELLS if cell not in sizes]
    if missing:
        raise Failure(f"{path} has no size for {', '.join(missing)}")
    return sizes


def read_devices(path):
    """Gate width and length in um of each device of each cell, by device model."""
    devices = {}
    cell = None
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == [".SUBCKT"]:
            cell = words[1] if words[1] in CELLS else None
            if cell:
                devices[cell] = []
        elif words[:1] == [".ENDS"]:
            cell = None
        elif cell and words and words[0][0] in "Mm":
            fields = dict(word.split("=", 1) for word in words[6:] if "=" in word)
            count = int(fields.get("m", "1"))
            devices[cell].append((words[5], count * number(fields["w"]) * 1e6, number(fields["l"]) * 1e6))
    missing = [cell for cell in CELLS if not devices.get(cell)]
    if missing:
        raise Failure(f"{path} has no devices for {', '.join(missing)}")
    return devices


def read_oxide(parameters, corners, model):
    """Oxide thickness (m), relative permittivity and the line that gives them, for one device model."""
    text = read_text(parameters)
    start = re.search(rf"^\.model\s+{model}\s", text, re.M)
    if not start:
        raise Failure(f"{parameters} has no model {model}")
    body = text[start.start():text.find("\n.model", start.end())]
    thickness = re.search(r"\btoxo\s*=\s*'?([\d.eE+-]+)\*?(\w*)'?", body)
    permittivity = re.search(r"\bepsroxo\s*=\s*([\d.eE+-]+)", body)
    if not thickness or not permittivity:
        raise Failure(f"{parameters} has no toxo or epsroxo for {model}")
    line = text.count("\n", 0, start.start() + thickness.start()) + 1
    value = float(thickness.group(1))

    # apply the corner's thickness factor
    if thickness.group(2):
        section = re.search(rf"^\.LIB {CORNER}\b(.*?)^\.ENDL", read_text(corners), re.M | re.S)
        factor = re.search(rf"\.param\s+{thickness.group(2)}\s*=\s*([\d.eE+-]+)", section.group(1)) if section else None
        if not factor:
            raise Failure(f"{corners} has no {thickness.group(2)} in {CORNER}")
        value *= float(factor.group(1))
    return value, float(permittivity.group(1)), line


def measurement(cell, volts, frequency):
    return f"cap_{cell}_{round(volts * 1000)}_{round(frequency / 1e6)}"


def write_deck(folder, models, cells):
    lines = ["* small-signal capacitance of the decap cells",
             f".lib {models} {CORNER}",
             f".include {cells}",
             ".temp 27"]
    for cell in CELLS:
        lines += [f"X{cell} supply_{cell} 0 {cell}", f"V{cell} supply_{cell} 0 DC {VOLTAGES[0]} AC 1"]

    # run one AC point per supply voltage and frequency
    lines.append(".control")
    for volts in VOLTAGES:
        for cell in CELLS:
            lines.append(f"alter V{cell} dc={volts}")
        for frequency in FREQUENCIES:
            lines.append(f"ac lin 1 {frequency:g} {frequency:g}")
            for cell in CELLS:
                name = measurement(cell, volts, frequency)
                lines += [f"let {name} = -imag(i(V{cell})) / (2 * pi * frequency)", f"print {name}"]
    lines += ["quit", ".endc", ".end"]
    path = os.path.join(folder, "decap.cir")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return path


def run_ngspice(folder, kit):
    if not shutil.which("ngspice"):
        raise Failure("ngspice not found on PATH")

    # Copy the kit's .spiceinit beside the deck, because ngspice reads it from its working folder and it loads
    # the PSP model through OSDI. PDK and PDK_ROOT must name this kit for its paths.
    try:
        shutil.copy(os.path.join(kit, "libs.tech", "ngspice", ".spiceinit"), folder)
    except OSError as error:
        raise Failure(f"cannot copy the kit's .spiceinit ({error.strerror})")
    environment = dict(os.environ, PDK_ROOT=os.path.dirname(kit), PDK=os.path.basename(kit))
    try:
        result = subprocess.run(["ngspice", "-b", "decap.cir"], cwd=folder, env=environment, capture_output=True,
                                text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise Failure("ngspice did not finish in 600 s")
    log = result.stdout + result.stderr
    with open(os.path.join(folder, "decap.log"), "w") as stream:
        stream.write(log)

    if "Unknown model type" in log:
        raise Failure("ngspice did not load the PSP model (see the OSDI lines of .spiceinit)")
    trouble = re.search(r"^.*(no convergence|singular matrix|Timestep too small|iteration limit|aborted).*$", log,
                        re.M | re.I)
    if trouble:
        raise Failure(f"ngspice did not converge: {trouble.group(0).strip()}")
    values = {name: float(value) for name, value in re.findall(r"^(cap_\w+) = ([-+\d.eE]+)", log, re.M)}
    expected = [measurement(cell, volts, frequency)
                for cell in CELLS for volts in VOLTAGES for frequency in FREQUENCIES]
    missing = [name for name in expected if name not in values]
    if missing:
        tail = "\n".join(log.splitlines()[-15:])
        raise Failure(f"ngspice printed no measurement {missing[0]} (exit {result.returncode})\n{tail}")
    return values


def main():
    parser = argparse.ArgumentParser()
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("--out", default=os.path.join(here, "decap_capacitance.csv"))
    parser.add_argument("--keep", action="store_true", help="keep the deck folder")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
    model_folder = os.path.join(kit, "libs.tech", "ngspice", "models")
    corners = os.path.join(model_folder, "cornerMOSlv.lib")
    parameters = os.path.join(model_folder, "sg13g2_moslv_parm.lib")
    spice = os.path.join(kit, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice")
    cdl = os.path.join(kit, "libs.ref", "sg13g2_stdcell", "cdl", "sg13g2_stdcell.cdl")
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef",
                       "sg13g2_stdcell.lef")

    # read the kit's cell data
    print(f"decap_capacitance: cells {', '.join(CELLS)}")
    sizes = read_sizes(lef)
    devices = read_devices(cdl)
    for cell in CELLS:
        listing = ", ".join(f"{model} {width:g} x {length:g} um" for model, width, length in devices[cell])
        print(f"{cell}: {sizes[cell][0]:g} x {sizes[cell][1]:g} um, {listing}")

    # simulate both cells in one deck outside the repository
    folder = tempfile.mkdtemp(prefix="decap_capacitance.")
    try:
        deck = write_deck(folder, corners, spice)
        print(f"decap_capacitance: running ngspice on {deck}, corner {CORNER}, 27 C")
        values = run_ngspice(folder, kit)
    finally:
        if args.keep:
            print(f"decap_capacitance: deck and log kept in {folder}")
        else:
            shutil.rmtree(folder, ignore_errors=True)

    # keep the 100 MHz figure, the one nearer the clock
    rows = []
    for cell in CELLS:
        figures = []
        for volts in VOLTAGES:
            low, high = (values[measurement(cell, volts, frequency)] * 1e15 for frequency in FREQUENCIES)
            if high <= 0:
                raise Failure(f"{cell} at {volts:g} V measured {high:.3f} fF")
            print(f"{cell} at {volts:g} V: {low:.3f} fF at 10 MHz, {high:.3f} fF at 100 MHz")
            figures.append(high)
        gate = sum(width * length for _, width, length in devices[cell])
        rows.append((cell, sizes[cell][0], sizes[cell][1], gate, *figures))

    # compare with the oxide capacitance of the model cards
    oxide = {}
    for device, model in OXIDE_MODELS.items():
        thickness, permittivity, line = read_oxide(parameters, corners, model)
        oxide[device] = EPSILON_0 * permittivity / thickness * 1e3
        print(f"{model}: toxo {thickness * 1e9:.4f} nm, epsroxo {permittivity:g} at {parameters}:{line}, "
              f"oxide capacitance {oxide[device]:.2f} fF/um2")
    failures = 0
    for cell, width, height, gate, capacitance, *_ in rows:
        unknown = [model for model, _, _ in devices[cell] if model not in oxide]
        if unknown:
            raise Failure(f"{cell} has a device {unknown[0]} without an oxide figure")
        expected = sum(w * l * oxide[model] for model, w, l in devices[cell])
        ratio = capacitance / expected
        print(f"{cell}: {capacitance / gate:.2f} fF/um2 of gate area against {expected / gate:.2f} fF/um2 of oxide "
              f"({ratio:.3f} of it), {capacitance / (width * height):.3f} fF/um2 of cell area")

        # Fail far from one, where a unit slip or a missed device would put the ratio.
        if not 0.5 <= ratio <= 1.2:
            print(f"FAIL decap_capacitance: {cell} measures {ratio:.3f} times its oxide capacitance")
            failures += 1
    if failures:
        return 1

    # write the table
    with open(args.out, "w") as stream:
        stream.write("# generated by scripts/decap_capacitance.py from the kit's models and cell netlists; "
                     "do not edit\n")
        columns = [f"capacitance_ff_{volts:.2f}".replace(".", "v") for volts in VOLTAGES]
        stream.write(",".join(["cell", "width_um", "height_um", "gate_area_um2"] + columns) + "\n")
        for cell, width, height, gate, *figures in rows:
            values = [cell, f"{width:g}", f"{height:g}", f"{gate:.4f}"] + [f"{value:.3f}" for value in figures]
            stream.write(",".join(values) + "\n")
    print(f"decap_capacitance: wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL decap_capacitance: {failure}")
        sys.exit(1)
