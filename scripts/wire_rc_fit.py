#!/usr/bin/env python3
"""Wire parasitics correlation and fit"""

import argparse
import csv
import math
import os
import re
import sys
from pathlib import Path

import numpy as np

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
LONG_NET_UM = 50.0


def fail(message):
    print(f"WIRE RC FAIL: {message}")
    sys.exit(1)


def need_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty {what} {path}")
    return path


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """Wire capacitance (fF, ground and coupling) and summed resistance (ohm) of every net."""
    need_file(path, "SPEF")
    cap_scale = {"FF": 1.0, "PF": 1e3}
    res_scale = {"OHM": 1.0, "KOHM": 1e3}
    cap_unit = res_unit = None
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * cap_scale[words[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * res_scale[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and len(words) == 2 and key[1:].isdigit():
                names[key] = plain_name(words[1])
            elif key == "*D_NET":
                name = names.get(words[1], plain_name(words[1]))
                net = nets[name] = {"ground": 0.0, "coupling": 0.0, "res": 0.0}
                section = None
            elif key in ("*CAP", "*RES", "*CONN"):
                section = key
            elif key == "*END":
                net = section = None
            elif net is not None and section == "*CAP":
                if len(words) == 3:
                    net["ground"] += float(words[2]) * cap_unit
                elif len(words) == 4:
                    net["coupling"] += float(words[3]) * cap_unit
                else:
                    fail(f"unparsed capacitance line in {path}: {line.strip()}")
            elif net is not None and section == "*RES":
                if len(words) != 4:
                    fail(f"unparsed resistance line in {path}: {line.strip()}")
                net["res"] += float(words[3]) * res_unit
    if cap_unit is None or res_unit is None:
        fail(f"{path} has no *C_UNIT or *R_UNIT line")
    if not nets:
        fail(f"{path} holds no *D_NET section")
    return nets


def read_table(path):
    need_file(path, "net table")
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no nets")
    return {plain_name(row["net"]): row for row in rows}


def read_settings(path):
    """set_layer_rc and set_wire_rc figures of a settings file, in ohm and fF."""
    layers, vias, wires = {}, {}, {}
    for line in need_file(path, "wire RC settings").read_text().splitlines():
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = dict(zip(words[1::2], words[2::2])) if words[0] == "set_layer_rc" else {}
        if words[0] == "set_wire_rc":
            kind = words[1].lstrip("-")
            options = dict(zip(words[2::2], words[3::2]))
            wires[kind] = (float(options["-resistance"]) * 1e3, float(options["-capacitance"]))
        elif "-via" in options:
            vias[options["-via"]] = float(options["-resistance"]) * 1e3
        else:
            layers[options["-layer"]] = (float(options["-resistance"]) * 1e3, float(options["-capacitance"]))
    if not layers or "signal" not in wires or "clock" not in wires:
        fail(f"{path} sets no layer or no signal and clock wire figures")
    return layers, vias, wires


def through_origin(x, y):
    """Least squares y = x b with no constant term, and the share of y that it explains."""
    x = np.asarray(x, dtype=float)
    y = np.asarray(y, dtype=float)
    if x.ndim == 1:
        x = x[:, None]
    b, *_ = np.linalg.lstsq(x, y, rcond=None)
    residual = y - x @ b
    explained = 1.0 - float(residual @ residual) / float(y @ y) if float(y @ y) > 0 else float("nan")
    return b, explained


def ratio(a, b):
    return a / b if b else float("nan")


def number(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return float("nan")


def significant(value, digits=3):
    if value == 0 or not math.isfinite(value):
        return value
    return round(value, digits - 1 - int(math.floor(math.log10(abs(value)))))


def main():
    parser = argparse.ArgumentParser(description="Compare a level's wire estimates with its extraction, and fit them")
    parser.add_argument("--work", required=True, help="folder of the estimate and extraction sessions")
    parser.add_argument("--settings", required=True, help="wire RC settings the estimates used")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--label", default="", help="name of the level for the report")
    parser.add_argument("--write-settings", help="write the fitted settings here")
    parser.add_argument("--generator", default="make wire-rc", help="command named in the written settings")
    args = parser.parse_args()
    work = Path(args.work)

    # Read both sessions and the three sets of parasitics
    print(f"wire_rc_fit: reading {work}")
    estimate = read_table(work / "estimate.tsv")
    extraction = read_table(work / "extraction.tsv")
    spef_path = need_file(work / "extraction_source.txt", "SPEF name").read_text().strip()
    parasitics = {
        "placement": read_spef(work / f"placement_{args.corner}.spef"),
        "global_route": read_spef(work / f"global_routing_{args.corner}.spef"),
        "extraction": read_spef(spef_path),
    }
    layers, vias, wires = read_settings(args.settings)
    cut_ohms = {}
    with open(need_file(work / "cut_resistance.tsv", "cut resistance table")) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            cut_ohms[row["layer"]] = float(row["ohm"])
    metal = [name for name in next(iter(extraction.values())) if re.fullmatch(r"M\d+", name)]
    cuts = [name for name in next(iter(extraction.values())) if re.fullmatch(r"V\d+", name)]

    # Match nets by name and pins
    nets = []
    changed = missing = 0
    for name, routed in extraction.items():
        placed = estimate.get(name)
        if placed is None or any(name not in source for source in parasitics.values()):
            missing += 1
            continue
        if placed["signature"] != routed["signature"]:
            changed += 1
            continue
        net = {"name": name, "type": routed["type"]}
        for source, table in parasitics.items():
            net[f"{source}_cap"] = table[name]["ground"] + table[name]["coupling"]
            net[f"{source}_res"] = table[name]["res"]
        net["coupling"] = parasitics["extraction"][name]["coupling"]
        net["placement_delay"] = number(placed["placement_delay"])
        net["global_route_delay"] = number(placed["global_route_delay"])
        net["extraction_delay"] = number(routed["extraction_delay"])
        net["routed"] = {layer: float(routed[layer]) for layer in metal + cuts}
        net["guided"] = {layer: float(placed[layer]) for layer in metal + cuts}
        net["length"] = sum(net["routed"][layer] for layer in metal)
        nets.append(net)
    print(f"wire_rc_fit: {len(nets)} nets matched, {changed} left out with changed pins, "
          f"{missing} routed nets missing from the estimate")
    if not nets:
        fail("no nets matched between the estimate and the extraction")
    if not any(net["length"] > 0 for net in nets):
        fail("no matched net has a routed length")

    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    title = f"Wire parasitics of {args.label}" if args.label else "Wire parasitics"
    say(title)
    say(f"settings {args.settings}, extraction {spef_path}, corner {args.corner}")
    say(f"{len(nets)} nets matched, {changed} with changed pins and {missing} without an estimate left out")
    say()

    # Estimate against extraction by net type, all nets and long ones
    say(f"Totals by net type (long: routed length of at least {LONG_NET_UM:.0f} um)")
    say(f"{'nets':<14}{'count':>7}{'length um':>11}"
        f"{'C place':>9}{'C grt':>8}{'R place':>9}{'R grt':>8}"
        f"{'d place':>9}{'d grt':>8}{'coupling':>10}")
    summary = {}
    for kind in ("signal", "clock"):
        for reach in ("all", "long"):
            chosen = [net for net in nets if net["type"] == kind and (reach == "all" or net["length"] >= LONG_NET_UM)]
            if not chosen:
                say(f"{kind + ' ' + reach:<14}{0:>7}")
                continue
            total = {key: sum(net[key] for net in chosen) for key in (
                "placement_cap", "global_route_cap", "extraction_cap",
                "placement_res", "global_route_res", "extraction_res", "coupling", "length")}
            timed = [net for net in chosen if all(math.isfinite(net[key]) for key in (
                "placement_delay", "global_route_delay", "extraction_delay"))]
            delay = {key: sum(net[key] for net in timed) / len(timed) if timed else float("nan")
                     for key in ("placement_delay", "global_route_delay", "extraction_delay")}
            row = {
                "count": len(chosen),
                "cap_place": ratio(total["placement_cap"], total["extraction_cap"]),
                "cap_grt": ratio(total["global_route_cap"], total["extraction_cap"]),
                "res_place": ratio(total["placement_res"], total["extraction_res"]),
                "res_grt": ratio(total["global_route_res"], total["extraction_res"]),
                "delay_place": delay["placement_delay"] - delay["extraction_delay"],
                "delay_grt": delay["global_route_delay"] - delay["extraction_delay"],
                "coupling": ratio(total["coupling"], total["extraction_cap"]),
                "extraction_delay": delay["extraction_delay"],
            }
            summary[(kind, reach)] = row
            say(f"{kind + ' ' + reach:<14}{len(chosen):>7}{total['length']:>11.0f}"
                f"{row['cap_place']:>9.3f}{row['cap_grt']:>8.3f}{row['res_place']:>9.3f}{row['res_grt']:>8.3f}"
                f"{row['delay_place']:>+9.2f}{row['delay_grt']:>+8.2f}{row['coupling']:>10.1%}")
    say("C and R are estimate over extraction, summed over the nets; d is the mean stage delay of the")
    say("estimate less that of the extraction, in ps; coupling is its share of the extracted capacitance.")
    say()

    # Where the nets run: global route against detailed route
    say("Layers: global route against detailed route, all matched nets")
    say(f"{'layer':<7}{'grt um':>11}{'routed um':>11}{'ratio':>8}{'grt vias':>10}{'routed vias':>12}")
    for index, layer in enumerate(metal):
        guided = sum(net["guided"][layer] for net in nets)
        routed = sum(net["routed"][layer] for net in nets)
        cut = cuts[index] if index < len(cuts) else None
        guided_vias = sum(net["guided"][cut] for net in nets) if cut else 0
        routed_vias = sum(net["routed"][cut] for net in nets) if cut else 0
        if guided or routed or guided_vias or routed_vias:
            say(f"{layer:<7}{guided:>11.0f}{routed:>11.0f}{ratio(guided, routed):>8.3f}"
                f"{(cut or ''):>4}{guided_vias:>6.0f}{routed_vias:>12.0f}")
    say()

    # Fit each layer on the detailed route's lengths (per um as built) and on the global route's
    # (what the estimate multiplies). Via resistance stays at what the extraction took from the database.
    used = [layer for layer in metal
            if sum(net["routed"][layer] for net in nets) > 0.01 * sum(net["length"] for net in nets)]
    routed_nets = [net for net in nets if net["length"] > 0]
    fits = {}
    for basis in ("routed", "guided"):
        x = [[net[basis][layer] for layer in used] for net in routed_nets]
        via_ohms = [sum(net[basis][cut] * cut_ohms.get(cut, 0.0) for cut in cuts) for net in routed_nets]
        cap, cap_share = through_origin(x, [net["extraction_cap"] for net in routed_nets])
        res, res_share = through_origin(x, [net["extraction_res"] - via for net, via in zip(routed_nets, via_ohms)])
        fits[basis] = (dict(zip(used, cap)), dict(zip(used, res)), cap_share, res_share)
    say("Per layer: platform settings against the fit to the extraction (ohm/um, fF/um)")
    say(f"{'layer':<7}{'R set':>8}{'R routed':>10}{'R grt':>8}{'C set':>8}{'C routed':>10}{'C grt':>8}")
    for layer in used:
        set_res, set_cap = layers.get(layer, (float("nan"), float("nan")))
        say(f"{layer:<7}{set_res:>8.2f}{fits['routed'][1][layer]:>10.2f}{fits['guided'][1][layer]:>8.2f}"
            f"{set_cap:>8.3f}{fits['routed'][0][layer]:>10.3f}{fits['guided'][0][layer]:>8.3f}")
    for basis, label in (("routed", "routed lengths"), ("guided", "global route lengths")):
        say(f"fit on {label}: capacitance explains {fits[basis][2]:.4f}, resistance {fits[basis][3]:.4f} of the sum of squares")
    say("Vias (ohm): " + ", ".join(
        f"{cut} set {vias.get(cut, float('nan')):.1f} extraction {cut_ohms.get(cut, float('nan')):.1f}"
        for cut in cuts if cut in vias or cut_ohms.get(cut)))
    say()

    # Signal and clock averages against the placement's Steiner lengths, which the placement
    # estimate gives back as its capacitance over the settings' figure
    averages = {}
    for kind in ("signal", "clock"):
        chosen = [net for net in routed_nets if net["type"] == kind and net["placement_cap"] > 0]
        if not chosen:
            continue
        steiner = [net["placement_cap"] / wires[kind][1] for net in chosen]
        cap, _ = through_origin(steiner, [net["extraction_cap"] for net in chosen])
        res, _ = through_origin(steiner, [net["extraction_res"] for net in chosen])
        averages[kind] = (float(res[0]), float(cap[0]), sum(steiner), sum(net["length"] for net in chosen))
        say(f"{kind} average: set {wires[kind][0]:.2f} ohm/um {wires[kind][1]:.3f} fF/um, "
            f"fit {res[0]:.2f} ohm/um {cap[0]:.3f} fF/um, "
            f"Steiner length {averages[kind][2]:.0f} um against {averages[kind][3]:.0f} um routed")
    say()

    # Nets where the global route estimate falls furthest short
    say("Long signal nets with the largest shortfall of the global route estimate's stage delay (ps)")
    say(f"{'net':<48}{'um':>7}{'d grt':>8}{'d rcx':>8}{'C grt':>8}{'C rcx':>8}{'R grt':>8}{'R rcx':>8}")
    short = sorted((net for net in nets if net["type"] == "signal" and net["length"] >= LONG_NET_UM
                    and math.isfinite(net["global_route_delay"]) and math.isfinite(net["extraction_delay"])),
                   key=lambda net: net["global_route_delay"] - net["extraction_delay"])
    for net in short[:10]:
        say(f"{net['name'][:47]:<48}{net['length']:>7.0f}{net['global_route_delay']:>8.1f}"
            f"{net['extraction_delay']:>8.1f}{net['global_route_cap']:>8.2f}{net['extraction_cap']:>8.2f}"
            f"{net['global_route_res']:>8.0f}{net['extraction_res']:>8.0f}")

    with open(work / "net_correlation.tsv", "w") as table:
        table.write("net\ttype\tlength_um\tplacement_cap_ff\tglobal_route_cap_ff\textraction_cap_ff\t"
                    "coupling_ff\tplacement_res_ohm\tglobal_route_res_ohm\textraction_res_ohm\t"
                    "placement_delay_ps\tglobal_route_delay_ps\textraction_delay_ps\n")
        for net in nets:
            table.write("\t".join([net["name"], net["type"], f"{net['length']:.3f}"] + [
                f"{net[key]:.4g}" for key in (
                    "placement_cap", "global_route_cap", "extraction_cap", "coupling", "placement_res",
                    "global_route_res", "extraction_res", "placement_delay", "global_route_delay",
                    "extraction_delay")]) + "\n")
    (work / "report.txt").write_text("\n".join(lines) + "\n")
    print(f"wire_rc_fit: wrote {work / 'report.txt'} and {work / 'net_correlation.tsv'}")

    if args.write_settings:
        write_settings(Path(args.write_settings), args, spef_path, fits, averages, layers, vias, cut_ohms)


def write_settings(path, args, spef_path, fits, averages, layers, vias, cut_ohms):
    cap = fits["routed"][0]
    res = fits["guided"][1]
    if "M6" not in cap or "signal" not in averages or "clock" not in averages:
        fail("the fit has no M6 or no signal and clock averages to write")
    text = [
        "# Wire RC of the array's estimates",
        "",
        f"# Generated by scripts/wire_rc_fit.py ({args.generator}) from the extraction of",
        f"# {args.label or 'the level'} in {spef_path}",
        "# Units are kohm/um and fF/um.",
        "",
        "# Keep the kit's M1, which is not routed",
        f"set_layer_rc -layer M1 -resistance {layers['M1'][0] / 1e3:.5E} -capacitance {layers['M1'][1]:.5G}",
        "",
        "# Fit routing layers, capacitance on the detailed route's lengths and resistance on the global",
        "# route's lengths and vias. The global route counts about half the vias that the detailed route",
        "# makes, so the resistance of the missing ones is carried by the layers.",
    ]
    for layer in SIGNAL_LAYERS:
        if layer in cap:
            text.append(f"set_layer_rc -layer {layer} -resistance {significant(res[layer] / 1e3):.3E} "
                        f"-capacitance {significant(cap[layer]):.3E}")
    if "M7" not in cap:
        scale = rules_resistance("M7") / rules_resistance("M6")
        text += [
            "",
            "# Take M7 from M6, which has the same 64 nm pitch and 32 nm width. Its resistance is scaled",
            f"# by the rules' wire resistance of M7 over M6 ({scale:.3f}).",
            f"set_layer_rc -layer M7 -resistance {significant(res['M6'] * scale / 1e3):.3E} "
            f"-capacitance {significant(cap['M6']):.3E}",
        ]
    signal_res, signal_cap = averages["signal"][:2]
    clock_res, clock_cap = averages["clock"][:2]
    text += [
        "",
        "# Fit the averages on the placement's Steiner lengths",
        f"set_wire_rc -signal -resistance {significant(signal_res / 1e3):.3E} -capacitance {significant(signal_cap):.3E}",
        f"set_wire_rc -clock -resistance {significant(clock_res / 1e3):.3E} -capacitance {significant(clock_cap):.3E}",
        "",
        "# Keep the kit's vias. The extraction takes its via resistance from these same figures in the",
        "# database, since the rules hold none, so a change here would move the extraction too.",
    ]
    for cut in sorted(vias, key=lambda name: int(name[1:])):
        if abs(vias[cut] - cut_ohms.get(cut, vias[cut])) > 1e-6 * vias[cut]:
            fail(f"{cut} is set to {vias[cut]} ohm but the extraction used {cut_ohms[cut]} ohm")
        text.append(f"set_layer_rc -via {cut} -resistance {vias[cut] / 1e3:.2E}")
    path.write_text("\n".join(text) + "\n")
    print(f"wire_rc_fit: wrote {path}")


def rules_resistance(layer):
    """Wire resistance of a minimum-width wire in the platform's extraction rules, ohm/um."""
    rules = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/rcx_patterns.rules"
    lines = need_file(rules, "extraction rules").read_text().splitlines()
    number = layer[1:]
    for index, line in enumerate(lines):
        if line.strip() == f"Metal {number} RESOVER 0":
            return float(lines[index + 2].split()[3]) * 1e3
    fail(f"no RESOVER table for {layer} in {rules}")


if __name__ == "__main__":
    main()
