#!/usr/bin/env python3
# ============================================================================
# fit_rc.py : wire resistance and capacitance a layer, fitted to extraction
# ============================================================================
# Reads a routed database and the SPEF that sign-off's extraction wrote for
# it (eco_extract.tcl), measures each signal net's routed wire length on
# every layer and its vias, and fits by least squares one capacitance and
# one resistance a unit length for each layer, so that the layer figures
# times the lengths give the extracted totals of the nets. Via resistance
# is the platform's (the extraction takes the same figures) and is taken
# off before the fit; a via's capacitance is fitted as one figure.
#
# Run under openroad's Python:
#   openroad -python -exit flow/scripts/fit_rc.py   (with the environment
#   variables ODB, SPEF, OUT and, optionally, MIN_LENGTH in um and
#   ESTIMATE, a SPEF of the global-routing estimate of the same nets,
#   written by fit_rc_estimate.tcl, to compare by net size)
#
# It writes OUT/fit_rc.txt: the fit, the platform's figures (setRC.tcl)
# and the ratio of extracted to modelled totals over the nets for each. A
# level's settings(layer_rc), which common.tcl's apply_layer_rc reads, is
# chosen from it by hand, with its reason. No layer with wire to fit, an
# unparsed SPEF line or a routed net missing from the SPEF stops it.

import os
import re
import sys

import numpy as np
import odb

# The platform's figures (setRC.tcl): kohm/um and fF/um
PLATFORM = {
    "M1": (7.04175e-02, 1e-10),
    "M2": (4.62311e-02, 1.84542e-01),
    "M3": (3.63251e-02, 1.53955e-01),
    "M4": (2.03083e-02, 1.89434e-01),
    "M5": (1.93005e-02, 1.71593e-01),
    "M6": (1.18619e-02, 1.76146e-01),
    "M7": (1.25311e-02, 1.47030e-01),
}
PLATFORM_SIGNAL = (3.23151e-02, 1.73323e-01)
VIA_OHMS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
            "V6": 8.2, "V7": 8.2, "V8": 6.3, "V9": 6.3}
# Layers with less wire than this over all fitted nets are not fitted;
# their platform figures are taken off the totals first.
MIN_LAYER_UM = 2000.0


def fail(message):
    sys.stderr.write("fit_rc: " + message + "\n")
    sys.exit(1)


def norm(name):
    return name.replace("\\", "")


def net_lengths(block, dbu):
    """Routed length a layer (um) and vias a cut layer, for each signal net."""
    result = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        # Wires of a non-default rule (the top's trunk) have figures of
        # their own.
        if net.getNonDefaultRule() is not None:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = {}
        vias = {}
        itr = odb.dbWirePathItr()
        itr.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while itr.getNextPath(path):
            while itr.getNextShape(shape):
                s = shape.shape
                if s.isVia():
                    via = s.getTechVia() or s.getVia()
                    # The cut under metal n+1 is Vn.
                    name = "V" + via.getBottomLayer().getName().lstrip("M")
                    vias[name] = vias.get(name, 0) + 1
                    continue
                layer = shape.layer.getName()
                dx = s.xMax() - s.xMin()
                dy = s.yMax() - s.yMin()
                # A segment's rectangle runs half a width past both ends.
                length = (max(dx, dy) - min(dx, dy)) / dbu
                lengths[layer] = lengths.get(layer, 0.0) + length
        result[norm(net.getName())] = (lengths, vias)
    return result


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    name_map = {}
    nets = {}
    c_scale = 1.0
    r_scale = 1.0
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                key = fields[1]
                current = norm(name_map.get(key, key))
                nets[current] = [float(fields[2]) * c_scale, 0.0]
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*CONN") or line.startswith("*CAP"):
                section = "skip"
                continue
            if line.startswith("*END"):
                section = None
                current = None
                continue
            if section == "map":
                if line.startswith("*") and " " in line:
                    key, name = line.split(None, 1)
                    name_map[key] = name
                    continue
                section = None
            if section == "res":
                fields = line.split()
                if len(fields) != 4:
                    fail("unparsed resistor line in %s: %s" % (path, line))
                nets[current][1] += float(fields[3]) * r_scale
                continue
            if section == "skip":
                continue
    if not nets:
        fail("no nets in " + path)
    return nets


def fit(matrix, target):
    solution, _, _, _ = np.linalg.lstsq(matrix, target, rcond=None)
    return solution


def main():
    for key in ("ODB", "SPEF", "OUT"):
        if key not in os.environ:
            fail("environment variable %s missing" % key)
    min_length = float(os.environ.get("MIN_LENGTH", "5"))
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["ODB"])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    routed = net_lengths(block, dbu)
    extracted = read_spef(os.environ["SPEF"])

    names = sorted(n for n, (lengths, _) in routed.items()
                   if sum(lengths.values()) >= min_length)
    missing = [n for n in names if n not in extracted]
    if missing:
        fail("%d routed nets not in the SPEF, first %s" % (len(missing), missing[0]))
    layers = [l for l in PLATFORM if any(l in routed[n][0] for n in names)]
    totals = {l: sum(routed[n][0].get(l, 0.0) for n in names) for l in layers}
    fitted_layers = [l for l in layers if totals[l] >= MIN_LAYER_UM]
    if not fitted_layers:
        fail("no layer has %.0f um of wire" % MIN_LAYER_UM)

    length = np.array([[routed[n][0].get(l, 0.0) for l in fitted_layers] for n in names])
    via_count = np.array([sum(routed[n][1].values()) for n in names], dtype=float)
    via_ohms = np.array([sum(VIA_OHMS.get(c, 0.0) * k for c, k in routed[n][1].items())
                         for n in names])
    unknown = sorted({c for n in names for c in routed[n][1] if c not in VIA_OHMS})
    cap = np.array([extracted[n][0] for n in names])
    res = np.array([extracted[n][1] for n in names])
    # Layers below the fit's threshold still carry wire; their platform
    # figures are taken off the totals first.
    short_layers = [l for l in layers if l not in fitted_layers]
    rest_c = np.array([sum(routed[n][0].get(l, 0.0) * PLATFORM[l][1] for l in short_layers)
                       for n in names])
    rest_r = np.array([sum(routed[n][0].get(l, 0.0) * PLATFORM[l][0] * 1e3 for l in short_layers)
                       for n in names])

    c_solution = fit(np.column_stack([length, via_count]), cap - rest_c)
    r_solution = fit(length, res - via_ohms - rest_r)
    fitted = {l: (r_solution[i] / 1e3, c_solution[i]) for i, l in enumerate(fitted_layers)}
    via_cap = c_solution[-1]

    def model(figures, vias_c):
        c = rest_c + length @ np.array([figures[l][1] for l in fitted_layers]) + via_count * vias_c
        r = rest_r + via_ohms + length @ np.array([figures[l][0] * 1e3 for l in fitted_layers])
        return c, r

    platform_c, platform_r = model(PLATFORM, 0.0)
    fit_c, fit_r = model(fitted, via_cap)

    def spread(estimate, actual):
        ratio = actual / np.maximum(estimate, 1e-9)
        return (np.median(ratio), np.percentile(ratio, 10), np.percentile(ratio, 90),
                actual.sum() / estimate.sum())

    c_ratios = [fitted[l][1] / PLATFORM[l][1] for l in fitted_layers]
    r_ratios = [fitted[l][0] / PLATFORM[l][0] for l in fitted_layers]
    # Each fitted layer's ratio, weighted by its wire
    weights = np.array([totals[l] for l in fitted_layers])
    mean_c = float(np.dot(c_ratios, weights) / weights.sum())
    mean_r = float(np.dot(r_ratios, weights) / weights.sum())

    out = os.environ["OUT"]
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "fit_rc.txt"), "w") as report:
        report.write("# fit_rc.py on %s and %s\n" % (os.environ["ODB"], os.environ["SPEF"]))
        report.write("nets fitted: %d (routed length %.1f um or more)\n" % (len(names), min_length))
        report.write("vias: %d, cut layers without a figure: %s\n"
                     % (int(via_count.sum()), ", ".join(unknown) or "none"))
        report.write("%-6s %12s %12s %12s %7s %12s %12s %7s\n" % (
            "layer", "wire um", "C fit fF/um", "C platform", "ratio",
            "R fit k/um", "R platform", "ratio"))
        for l in layers:
            if l in fitted:
                r, c = fitted[l]
                report.write("%-6s %12.1f %12.5f %12.5f %7.3f %12.5e %12.5e %7.3f\n" % (
                    l, totals[l], c, PLATFORM[l][1], c / PLATFORM[l][1],
                    r, PLATFORM[l][0], r / PLATFORM[l][0]))
            else:
                report.write("%-6s %12.1f %12s %12.5f %7s %12s %12.5e %7s\n" % (
                    l, totals[l], "(too little)", PLATFORM[l][1], "-", "-", PLATFORM[l][0], "-"))
        report.write("via capacitance fit: %.5f fF a via\n" % via_cap)
        report.write("wire-weighted ratio over fitted layers: C %.3f, R %.3f\n" % (mean_c, mean_r))
        for label, (c_est, r_est) in (("platform", (platform_c, platform_r)),
                                      ("fit", (fit_c, fit_r))):
            c_stats = spread(c_est, cap)
            r_stats = spread(r_est, res)
            report.write("extracted/%s C: median %.3f, 10%% %.3f, 90%% %.3f, total %.3f\n"
                         % ((label,) + c_stats))
            report.write("extracted/%s R: median %.3f, 10%% %.3f, 90%% %.3f, total %.3f\n"
                         % ((label,) + r_stats))

        # The global-routing estimate of the same nets, when given
        if "ESTIMATE" in os.environ:
            estimated = read_spef(os.environ["ESTIMATE"])
            common = [n for n in extracted if n in estimated and estimated[n][0] > 0]
            report.write("\n# extracted against the global-routing estimate of %s, %d nets\n"
                         % (os.environ["ESTIMATE"], len(common)))
            est_c = np.array([estimated[n][0] for n in common])
            ext_c = np.array([extracted[n][0] for n in common])
            est_r = np.array([estimated[n][1] for n in common])
            ext_r = np.array([extracted[n][1] for n in common])
            report.write("%-16s %7s %9s %9s %9s %9s %9s\n" % (
                "extracted C fF", "nets", "C median", "C 10%", "C 90%", "C total", "R total"))
            for low, high in ((0, 2), (2, 5), (5, 10), (10, 20), (20, 1e9)):
                sel = (ext_c >= low) & (ext_c < high)
                if not sel.any():
                    continue
                ratio = ext_c[sel] / est_c[sel]
                report.write("%-16s %7d %9.3f %9.3f %9.3f %9.3f %9.3f\n" % (
                    "%g to %g" % (low, high) if high < 1e9 else "%g or more" % low, sel.sum(),
                    np.median(ratio), np.percentile(ratio, 10), np.percentile(ratio, 90),
                    ext_c[sel].sum() / est_c[sel].sum(),
                    ext_r[sel].sum() / max(est_r[sel].sum(), 1e-9)))
    print(open(os.path.join(out, "fit_rc.txt")).read())


main()
