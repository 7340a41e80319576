#!/usr/bin/env python3
"""Generate MAPOCHO-ATVD's technology setup from the installed IHP SG13G2 kit.

    python3 flow/tech/make_tech.py OUTDIR

Reads $PDK_ROOT/ihp-sg13g2 (nothing of it is copied into the repository) and
writes into OUTDIR (build/tech/):

    tech.tcl      Tcl facts for the synthesis and layout scripts (namespace ::tech)
    tracks.tcl    routing tracks on the cells' grid
    rc.tcl        layer and wire RC for the estimates (each level's own from --layers and --wires)
    lef/*.lef     run-time copies of the technology, cell and macro LEFs
    views.txt     which view each cell has at each corner (the audit)

The setup only removes or tightens what the kit offers: don't-use lists,
clock cell lists, layer limits per level and per-stage setup margins.
"""
import argparse
import hashlib
import os
import re
import shutil
import struct
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
REF = os.path.join(KIT, "libs.ref")
SC = os.path.join(REF, "sg13g2_stdcell")
SRAM = os.path.join(REF, "sg13g2_sram")
RCX_RULES = os.path.join(KIT, "libs.tech", "librelane", "openrcx", "IHP_rcx_patterns.rules")
GDS_MAP = os.path.join(KIT, "libs.tech", "klayout", "tech", "sg13g2.map")

# Sign-off's three corners for ihp-sg13g2 ('signoff help block'), by role.
# The kit's SRAM views are characterised at -55 C for the fast corner; they are
# the only fast views the kit has, so the fast corner takes them.
CORNERS = {
    "slow": {"name": "slow_1p08V_125C", "sc": "slow_1p08V_125C", "sram": "slow_1p08V_125C"},
    "typ": {"name": "typ_1p20V_25C", "sc": "typ_1p20V_25C", "sram": "typ_1p20V_25C"},
    "fast": {"name": "fast_1p32V_m40C", "sc": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C"},
}

# ---------------------------------------------------------------- rules
# Each entry: (pattern, reason). Patterns are exact names or globs of cells.
DONT_USE_ALWAYS = [
    ("sg13g2_sighold", "bus holder, no use in synchronous logic"),
    ("sg13g2_ebufn_*", "three-state drivers: no internal buses in this design"),
    ("sg13g2_einvn_*", "three-state drivers: no internal buses in this design"),
    ("sg13g2_sdfbbp_1", "scan flop with set and reset: the kit's Liberty bars it already"),
    ("sg13g2_dfrbp_2", "the stock ihp-sg13g2 platform bars it; followed (tightening only)"),
    ("sg13g2_lgcp_1", "clock gate without test enable: clock gates come only from "
                      "rtl/common/clock_gate.sv (sg13g2_slgcp_1, instantiated)"),
    ("sg13g2_slgcp_1", "clock gates are instantiated, never inferred or resized into"),
]
# Delay cells are for hold repair alone: the hold step frees them, no other step.
DELAY_CELLS = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]
# Synthesis maps to plain flops; the floorplan stage swaps them to scan flops.
SCAN_FLOPS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
LOCKUP_LATCH = ("sg13g2_dllrq_1", "GATE_N", "D", "Q", "RESET_B")
CLOCK_GATE = ("sg13g2_slgcp_1", "CLK", "GATE", "SCE", "GCLK")
# Clock trees: no lowest-drive cells (weak edges, slew spread, EM on long trunks).
CLOCK_BUFFERS = ["sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
CLOCK_INVERTERS = ["sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_inv_8", "sg13g2_inv_16"]
CLOCK_ROOT_BUFFER = "sg13g2_buf_16"
CTS_DONT_USE = ["sg13g2_buf_1", "sg13g2_inv_1"]
TIE_HI = ("sg13g2_tiehi", "L_HI")
TIE_LO = ("sg13g2_tielo", "L_LO")
FILL_CELLS = ["sg13g2_fill_8", "sg13g2_fill_4", "sg13g2_fill_2", "sg13g2_fill_1"]
DECAP_CELLS = ["sg13g2_decap_8", "sg13g2_decap_4"]
ANTENNA_CELL = ("sg13g2_antennanp", "A")
# Cells allowed on clock paths besides the clock buffers and inverters and the
# sinks. Neither level's netlist has a clock multiplexer, so none is listed.
CLOCK_CELLS_ALLOWED = [
    (CLOCK_GATE[0], "the kit's only clock gate with the test enable that scan needs, one drive only"),
    (LOCKUP_LATCH[0], "the lockup latch, a sink anyway"),
    (ANTENNA_CELL[0], "the flow places it beside partition inputs and gates, clock pins "
                      "included; it has no output"),
]
PORT_BUFFER = "sg13g2_buf_4"
SITE = "CoreSite"

# Layer limits by level (the plan): a partition routes signals on Metal2..Metal5,
# Metal1 carries the rails, its grid is Metal5 and TopMetal1 (supply pins on
# TopMetal1, so the top joins it from TopMetal2). The top routes up to TopMetal1
# and keeps TopMetal2 for power alone.
LEVELS = {
    "partition": {"signal_min": "Metal2", "signal_max": "Metal5", "rails": "Metal1",
                  "grid": ["Metal5", "TopMetal1"], "pin_layers_h": ["Metal3"],
                  "pin_layers_v": ["Metal4"], "supply_pins": "TopMetal1"},
    "top": {"signal_min": "Metal2", "signal_max": "TopMetal1", "rails": "Metal1",
            "grid": ["Metal5", "TopMetal1", "TopMetal2"], "pin_layers_h": ["Metal3", "Metal5"],
            "pin_layers_v": ["Metal2", "Metal4"], "supply_pins": "TopMetal2"},
}

# Per-stage setup margins (ns), on top of the SDC's sign-off uncertainty.
MARGINS = [
    # stage, setup, hold, reason
    ("synth", 0.40, 0.00,
     "synthesis times ideal clocks on fan-out wires before scan: the scan mux costs "
     "about 0.18 ns on each slow-corner path (closing notes, IHP), and placement "
     "reads some 0.2 ns worse than the estimate on long nets"),
    ("place", 0.25, 0.00,
     "placement repair sees no clock tree and estimated wires: the tree's skew "
     "(gated and free branches, SRAM clock pins) and global-route detours cost "
     "about 0.15 to 0.25 ns at this size"),
    ("cts", 0.10, 0.10,
     "after the tree, wires are still estimates: global routing and extraction "
     "moved slack by about 1% of the period; hold into the SRAMs needed 0.1 ns "
     "(closing notes, IHP)"),
    ("route", 0.25, 0.12,
     "the flow extracts nominal RC, while sign-off's slow corner takes 1.12 times "
     "the capacitance and its fast corner 0.88 times: the top's longest "
     "register-port net read 0.42 ns worse in setup there, and a partition "
     "output to its port register 0.11 ns worse in hold"),
]

# Edits of the run-time technology LEF: rule names as sign-off's reader knows
# them, enclosures at the larger of the kit's and the platform's values.
TECH_LEF_EDITS = [
    ("ViaRULE viaTop1Array GENERATE\n  LAYER Metal5 ;\n    ENCLOSURE 0.1 0.1 ;\n  LAYER TopMetal1 ;\n    ENCLOSURE 0.42 0.42 ;",
     "ViaRULE viagen56 GENERATE\n  LAYER Metal5 ;\n    ENCLOSURE 0.1 0.1 ;\n  LAYER TopMetal1 ;\n    ENCLOSURE 0.61 0.61 ;"),
    ("END viaTop1Array", "END viagen56"),
    ("ViaRULE viaTop2Array GENERATE\n  LAYER TopMetal1 ;\n    ENCLOSURE 0.5 0.5 ;\n  LAYER TopMetal2 ;\n    ENCLOSURE 0.5 0.5 ;",
     "ViaRULE viagen67 GENERATE\n  LAYER TopMetal1 ;\n    ENCLOSURE 0.5 0.5 ;\n  LAYER TopMetal2 ;\n    ENCLOSURE 0.55 0.55 ;"),
    ("END viaTop2Array", "END viagen67"),
]

# Tracks on the cells' grid: vertical layers at the site width (0.48), horizontal
# layers at 0.42 (nine to a 3.78 um row); top metals at their LEF pitch.
TRACKS = [
    ("Metal1", 0.0, 0.48, 0.0, 0.42),
    ("Metal2", 0.0, 0.48, 0.0, 0.42),
    ("Metal3", 0.0, 0.48, 0.0, 0.42),
    ("Metal4", 0.0, 0.48, 0.0, 0.42),
    ("Metal5", 0.0, 0.48, 0.0, 0.42),
    ("TopMetal1", 1.64, 3.28, 1.64, 3.28),
    ("TopMetal2", 2.0, 4.0, 2.0, 4.0),
]

# Layer RC for estimates (kohm/um, pF/um), the platform's correlated figures.
# Tables of flow/tech/fit_rc.py (ohm/um, fF/um) replace them level by level:
# --layers the per-layer figures that price the global route, --wires the
# set_wire_rc figures that placement and the clock tree's repair use. The
# two are chosen apart (the project's plan, "Estimate figures").
LAYER_RC = [
    ("Metal1", 8.54576e-03, 1e-10),
    ("Metal2", 2.53519e-03, 1.69121e-04),
    ("Metal3", 1.54329e-03, 1.82832e-04),
    ("Metal4", 6.31424e-04, 1.66454e-04),
    ("Metal5", 6.84051e-04, 8.57431e-05),
]
VIA_R = [("Via1", 2.0e-3), ("Via2", 2.0e-3), ("Via3", 2.0e-3), ("Via4", 2.0e-3),
         ("TopVia1", 0.4e-3), ("TopVia2", 0.22e-3)]
WIRE_RC_SIGNAL = (2.07259e-03, 1.73072e-04)
WIRE_RC_CLOCK = (2.48603e-03, 1.44812e-04)


# ---------------------------------------------------------------- readers
def rc_table(path):
    """{level: {item: (ohm/um, fF/um)}} of a table of flow/tech/fit_rc.py."""
    table = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if words:
            table.setdefault(words[0], {})[words[1]] = (float(words[2]), float(words[3]))
    if not table:
        sys.exit("make_tech: %s holds no figure" % path)
    return table


def liberty_cells(path):
    """{cell: {'dont_use': bool, 'area': float}} of a Liberty file."""
    text = open(path, encoding="utf-8", errors="replace").read()
    cells = {}
    for m in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        head = text[m.end():m.end() + 600]
        area = re.search(r"area\s*:\s*([0-9.eE+-]+)", head)
        cells[m.group(1)] = {"dont_use": bool(re.search(r"dont_use\s*:\s*true", head)),
                             "area": float(area.group(1)) if area else 0.0}
    return cells


def lef_macros(path):
    names = []
    for line in open(path, encoding="utf-8", errors="replace"):
        m = re.match(r"\s*MACRO\s+(\S+)", line)
        if m:
            names.append(m.group(1))
    return names


def gds_structures(path):
    """Names of the structures (cells) in a GDSII stream."""
    names = set()
    with open(path, "rb") as f:
        data = f.read()
    i = 0
    while i + 4 <= len(data):
        length, rtype = struct.unpack(">HH", data[i:i + 4])
        if length < 4:
            break
        if rtype == 0x0606:  # STRNAME, ASCII
            names.add(data[i + 4:i + length].rstrip(b"\0").decode("ascii", "replace"))
        i += length
    return names


def md5(path):
    h = hashlib.md5()
    with open(path, "rb") as f:
        for chunk in iter(lambda: f.read(1 << 20), b""):
            h.update(chunk)
    return h.hexdigest()


def glob_match(pattern, names):
    rx = re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
    return sorted(n for n in names if rx.match(n))


def tcl_list(items):
    return "{" + " ".join(items) + "}"


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="technology setup of the flow")
    parser.add_argument("out", help="the setup's folder")
    parser.add_argument("--layers", default="", help="per-layer estimate figures, a table of fit_rc.py")
    parser.add_argument("--wires", default="", help="set_wire_rc figures, a table of fit_rc.py")
    options = parser.parse_args()
    out = os.path.abspath(options.out)
    os.makedirs(os.path.join(out, "lef"), exist_ok=True)

    tech_lef = os.path.join(SC, "lef", "sg13g2_tech.lef")
    sc_lef = os.path.join(SC, "lef", "sg13g2_stdcell.lef")
    sc_gds = os.path.join(SC, "gds", "sg13g2_stdcell.gds")
    sc_libs = {role: os.path.join(SC, "lib", "sg13g2_stdcell_%s.lib" % c["sc"])
               for role, c in CORNERS.items()}
    sc_verilog = os.path.join(SC, "verilog", "sg13g2_stdcell.v")
    for p in [tech_lef, sc_lef, sc_gds, sc_verilog, RCX_RULES, GDS_MAP] + list(sc_libs.values()):
        if not os.path.exists(p):
            sys.exit("make_tech: the kit lacks %s" % p)

    # ---- standard cells: which views does each have?
    lef_cells = set(lef_macros(sc_lef))
    gds_cells = gds_structures(sc_gds)
    lib_cells = {role: liberty_cells(p) for role, p in sc_libs.items()}
    all_cells = sorted(lef_cells | set().union(*[set(c) for c in lib_cells.values()]))
    physical_only = set(FILL_CELLS)  # fill has no timing use; needs LEF and GDS only
    lacking = {}
    audit = ["# cell  lef gds " + " ".join("lib_" + r for r in CORNERS)]
    for cell in all_cells:
        have = {"lef": cell in lef_cells, "gds": cell in gds_cells}
        for role in CORNERS:
            have["lib_" + role] = cell in lib_cells[role]
        audit.append("%s %s" % (cell, " ".join("1" if v else "0" for v in have.values())))
        need = ["lef", "gds"] + ([] if cell in physical_only else ["lib_" + r for r in CORNERS])
        missing = [k for k in need if not have[k]]
        if missing:
            lacking[cell] = missing
    kit_barred = sorted(c for c, v in lib_cells["slow"].items() if v["dont_use"])

    # ---- SRAM macros: keep those with every view
    macros = {}
    for lef in sorted(os.listdir(os.path.join(SRAM, "lef"))):
        name = lef[:-4]
        views = {"lef": os.path.join(SRAM, "lef", lef),
                 "gds": os.path.join(SRAM, "gds", name + ".gds")}
        for role, c in CORNERS.items():
            views[role] = os.path.join(SRAM, "lib", "%s_%s.lib" % (name, c["sram"]))
        missing = [k for k, p in views.items() if not os.path.exists(p)]
        if missing:
            lacking[name] = missing
            continue
        shutil.copyfile(views["lef"], os.path.join(out, "lef", lef))
        views["lef"] = os.path.join(out, "lef", lef)
        macros[name] = views

    # ---- don't-use lists
    always = []
    reasons = []
    for pattern, why in DONT_USE_ALWAYS:
        hits = glob_match(pattern, all_cells)
        always += hits
        reasons.append("#   %-18s %s" % (pattern, why))
    lib_names = set(lib_cells["slow"])
    for cell, missing in sorted(lacking.items()):
        if cell in all_cells and cell in lib_names:
            always.append(cell)  # a cell without Liberty is never chosen anyway
        reasons.append("#   %-18s lacks %s" % (cell, ", ".join(missing)))
    always = sorted(set(always))
    dont_use_pnr = sorted(set(always + DELAY_CELLS))
    dont_use_synth = sorted(set(dont_use_pnr + list(SCAN_FLOPS.values())))
    dont_use_cts = sorted(set(dont_use_pnr + CTS_DONT_USE))

    for cell in CLOCK_BUFFERS + CLOCK_INVERTERS + list(SCAN_FLOPS) + list(SCAN_FLOPS.values()) \
            + [LOCKUP_LATCH[0], CLOCK_GATE[0], PORT_BUFFER] + DELAY_CELLS \
            + [cell for cell, _ in CLOCK_CELLS_ALLOWED]:
        if cell in lacking or cell not in all_cells:
            sys.exit("make_tech: %s is needed but lacks a view" % cell)

    # ---- run-time LEF copies. The technology LEF is tightened only: sign-off
    # reads the flow platform's technology LEF, whose generated top-via rules
    # bear other names (viagen56, viagen67) and a wider TopMetal1 and TopMetal2
    # enclosure. A DEF that names the kit's rules can't be read there, since
    # the reader knows no via of those names, so the copy takes the
    # platform's names and, per side, the larger enclosure of the two.
    text = open(tech_lef).read()
    for old, new in TECH_LEF_EDITS:
        if old not in text:
            sys.exit("make_tech: the kit's technology LEF has no %r" % old)
        text = text.replace(old, new)
    with open(os.path.join(out, "lef", "sg13g2_tech.lef"), "w") as f:
        f.write(text)
    shutil.copyfile(sc_lef, os.path.join(out, "lef", "sg13g2_stdcell.lef"))

    # ---- tracks.tcl, rc.tcl
    with open(os.path.join(out, "tracks.tcl"), "w") as f:
        f.write("# Generated by flow/tech/make_tech.py: routing tracks on the cells' grid\n")
        for layer, xo, xp, yo, yp in TRACKS:
            f.write("make_tracks %s -x_offset %g -x_pitch %g -y_offset %g -y_pitch %g\n"
                    % (layer, xo, xp, yo, yp))
    with open(os.path.join(out, "rc.tcl"), "w") as f:
        f.write("# Generated by flow/tech/make_tech.py: RC for estimates (kohm/um, pF/um)\n")
        f.write("# Metal1 capacitance is a minute positive value, as the correlated set has it.\n")
        for layer, r, c in LAYER_RC:
            f.write("set_layer_rc -layer %s -resistance %g -capacitance %g\n" % (layer, r, c))
        for via, r in VIA_R:
            f.write("set_layer_rc -via %s -resistance %g\n" % (via, r))
        f.write("set_wire_rc -signal -resistance %g -capacitance %g\n" % WIRE_RC_SIGNAL)
        f.write("set_wire_rc -clock -resistance %g -capacitance %g\n" % WIRE_RC_CLOCK)
        for kind, path in (("layers", options.layers), ("wires", options.wires)):
            if not path:
                continue
            f.write("\n# Each level's own %s figures, from flow/tech/%s\n" % (kind, os.path.basename(path)))
            for level, items in sorted(rc_table(path).items()):
                f.write('if {[info exists ::setup(level)] && $::setup(level) eq "%s"} {\n' % level)
                if kind == "layers":
                    for layer, (r, c) in items.items():
                        if layer.startswith("Metal") or layer.startswith("TopMetal"):
                            f.write("    set_layer_rc -layer %s -resistance %g -capacitance %g\n" % (layer, r * 1e-3, c * 1e-3))
                    if "via" in items:
                        for via in ("Via1", "Via2", "Via3", "Via4"):
                            f.write("    set_layer_rc -via %s -resistance %g\n" % (via, items["via"][0] * 1e-3))
                else:
                    for wire in ("signal", "clock"):
                        if "wire_" + wire not in items:
                            sys.exit("make_tech: %s gives no wire_%s figure for %s" % (path, wire, level))
                        r, c = items["wire_" + wire]
                        f.write("    set_wire_rc -%s -resistance %g -capacitance %g\n" % (wire, r * 1e-3, c * 1e-3))
                f.write("}\n")

    with open(os.path.join(out, "views.txt"), "w") as f:
        f.write("\n".join(audit) + "\n")

    # ---- tech.tcl
    L = []
    w = L.append
    w("# Generated by flow/tech/make_tech.py from %s -- do not edit." % KIT)
    w("namespace eval ::tech {}")
    w("set ::tech::dir {%s}" % out)
    w("set ::tech::kit {%s}" % KIT)
    w("set ::tech::site %s" % SITE)
    w("set ::tech::tech_lef {%s}" % os.path.join(out, "lef", "sg13g2_tech.lef"))
    w("set ::tech::sc_lef {%s}" % os.path.join(out, "lef", "sg13g2_stdcell.lef"))
    w("set ::tech::sc_gds {%s}" % sc_gds)
    w("set ::tech::sc_verilog {%s}" % sc_verilog)
    w("set ::tech::tracks {%s}" % os.path.join(out, "tracks.tcl"))
    w("set ::tech::rc {%s}" % os.path.join(out, "rc.tcl"))
    w("# extraction rules and the GDS layer map of the kit")
    w("set ::tech::rcx_rules {%s}" % RCX_RULES)
    w("set ::tech::gds_map {%s}" % GDS_MAP)
    w("# corners: role -> corner name (as sign-off names them) and standard-cell Liberty")
    w("set ::tech::roles {slow typ fast}")
    for role, c in CORNERS.items():
        w("set ::tech::corner(%s) %s" % (role, c["name"]))
        w("set ::tech::sc_lib(%s) {%s}" % (role, sc_libs[role]))
    w("# macros with every view: lef, gds, and Liberty by role")
    w("array set ::tech::macro {}")
    for name, v in macros.items():
        for k, p in v.items():
            w("set ::tech::macro(%s,%s) {%s}" % (name, k, p))
    w("set ::tech::macros {%s}" % " ".join(macros))
    w("")
    w("# ---- don't-use lists. Barred everywhere:")
    L.extend(reasons)
    w("#   and whatever the kit's Liberty bars: %s" % " ".join(kit_barred))
    w("set ::tech::dont_use_kit %s" % tcl_list(kit_barred))
    w("set ::tech::dont_use %s" % tcl_list(always))
    w("# delay cells: barred outside hold repair, which alone frees them")
    w("set ::tech::delay_cells %s" % tcl_list(DELAY_CELLS))
    w("# placement, repair and routing: dont_use + delay cells")
    w("set ::tech::dont_use_pnr %s" % tcl_list(dont_use_pnr))
    w("# synthesis: also the scan flops, which the floorplan stage swaps in")
    w("set ::tech::dont_use_synth %s" % tcl_list(dont_use_synth))
    w("# clock trees: also the lowest-drive buffer and inverter")
    w("set ::tech::dont_use_cts %s" % tcl_list(dont_use_cts))
    w("set ::tech::clock_buffers %s" % tcl_list(CLOCK_BUFFERS))
    w("set ::tech::clock_inverters %s" % tcl_list(CLOCK_INVERTERS))
    w("set ::tech::clock_root_buffer %s" % CLOCK_ROOT_BUFFER)
    w("# other cells allowed on clock paths:")
    for cell, why in CLOCK_CELLS_ALLOWED:
        w("#   %-18s %s" % (cell, why))
    w("set ::tech::clock_cells_allowed %s" % tcl_list([cell for cell, _ in CLOCK_CELLS_ALLOWED]))
    w("# scan: plain flop -> scan twin; lockup latch {cell clock d q reset}; clock gate {cell clk en te gclk}")
    w("array set ::tech::scan_flop {%s}" % " ".join("%s %s" % kv for kv in SCAN_FLOPS.items()))
    w("set ::tech::lockup_latch {%s}" % " ".join(LOCKUP_LATCH))
    w("set ::tech::clock_gate {%s}" % " ".join(CLOCK_GATE))
    w("set ::tech::tie_hi {%s}" % " ".join(TIE_HI))
    w("set ::tech::tie_lo {%s}" % " ".join(TIE_LO))
    w("set ::tech::port_buffer %s" % PORT_BUFFER)
    w("# fill: no decap cells (they break M1.b where placed late)")
    w("set ::tech::fill_cells %s" % tcl_list(FILL_CELLS))
    w("set ::tech::decap_cells %s" % tcl_list(DECAP_CELLS))
    w("set ::tech::antenna_cell {%s}" % " ".join(ANTENNA_CELL))
    w("")
    w("# ---- layer limits by level")
    for level, d in LEVELS.items():
        for k, v in d.items():
            w("set ::tech::layers(%s,%s) %s" % (level, k, tcl_list(v) if isinstance(v, list) else v))
    w("")
    w("# ---- per-stage margins (ns) over the SDC's sign-off uncertainty")
    for stage, setup, hold, why in MARGINS:
        w("# %s: %s" % (stage, why))
        w("set ::tech::setup_margin(%s) %.3f" % (stage, setup))
        w("set ::tech::hold_margin(%s) %.3f" % (stage, hold))
    w("")
    w("# ---- sums of the kit files read (the stamp follows them)")
    for p in [tech_lef, sc_lef, sc_gds] + list(sc_libs.values()):
        w("# %s  %s" % (md5(p), p))
    # The stages' stamps follow tech.tcl alone, so the estimates' figures
    # are summed here too: new figures rerun the layout.
    w("# %s  %s" % (md5(os.path.join(out, "rc.tcl")), os.path.join(out, "rc.tcl")))
    with open(os.path.join(out, "tech.tcl"), "w") as f:
        f.write("\n".join(L) + "\n")
    print("make_tech: %d cells, %d barred everywhere, %d macros with all views, %d lacking a view -> %s"
          % (len(all_cells), len(always), len(macros), len(lacking), out))


if __name__ == "__main__":
    main()
