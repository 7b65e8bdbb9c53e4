import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRATCH = ROOT / "build" / "checks" / "tests"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def tools_present():
    for tool in ("openroad", "make", "tclsh", "verilator"):
        assert shutil.which(tool), f"{tool} is not installed, so the own checks cannot run"


def scratch(name):
    folder = SCRATCH / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    return folder


def run_check(target, input_file, **settings):
    tools_present()
    command = ["make", "--no-print-directory", "-f", "flow/checks.mk", target,
               f"CHECK_INPUT={input_file}"]
    command += [f"{key}={value}" for key, value in settings.items()]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    verdicts = [line for line in result.stdout.splitlines() if re.match(r"^(PASS|FAIL) ", line)]
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, verdicts[0]


def netlist(folder, top, cells, ports="clk"):
    lines = [f"module {top} ({ports});", "  input clk;"]
    for index, (master, name) in enumerate(cells):
        lines.append(f"  {master} \\{name} ();")
    lines.append("endmodule")
    path = folder / f"{top}.v"
    path.write_text("\n".join(lines) + "\n")
    return path.relative_to(ROOT)


# HOLD-BUFFER SHARE
# HB4xp67 is 0.378 x 0.27 um and INVx1 0.162 x 0.27 um.

def test_hold_share_fails_on_hold_heavy_netlist():
    folder = scratch("hold")
    cells = [("HB4xp67_ASAP7_75t_R", "u_srf/hold1"), ("HB4xp67_ASAP7_75t_R", "delay_cell"),
             ("INVx1_ASAP7_75t_R", "u_inv0"), ("INVx1_ASAP7_75t_R", "u_inv1")]
    status, verdict = run_check("cluster-holdshare", netlist(folder, "spa_cluster", cells))
    assert status != 0
    assert verdict.startswith("FAIL hold_share cluster: 70.00%"), verdict
    assert "1 holdN cells and 1 other HB cells among 4 standard cells" in verdict


def test_hold_share_passes_below_limit():
    folder = scratch("hold_good")
    cells = [("HB4xp67_ASAP7_75t_R", "hold7")] + [("INVx1_ASAP7_75t_R", f"u_inv{i}") for i in range(40)]
    status, verdict = run_check("cluster-holdshare", netlist(folder, "spa_cluster", cells))
    assert status == 0
    assert verdict.startswith("PASS hold_share cluster: 5.51%"), verdict


def test_hold_share_fails_without_database():
    status, verdict = run_check("lsu-holdshare", "build/checks/tests/none/6_final.odb")
    assert status != 0
    assert verdict.startswith("FAIL hold_share lsu: cannot read"), verdict


# SLVT SHARE

def test_slvt_share_fails_on_slvt_heavy_netlist():
    folder = scratch("slvt")
    cells = [("INVx1_ASAP7_75t_SL", f"u_fast{i}") for i in range(3)] + [("INVx1_ASAP7_75t_R", "u_slow")]
    cells += [("FILLERxp5_ASAP7_75t_SL", f"u_fill{i}") for i in range(4)]
    cells += [("TAPCELL_ASAP7_75t_R", "u_tap")]
    status, verdict = run_check("lsu-slvt", netlist(folder, "spa_lsu", cells))
    assert status != 0
    assert verdict.startswith("FAIL slvt_share lsu: 75.00%"), verdict
    assert "of 4 standard cells (5 fill, decap and tap cells left out)" in verdict


def test_slvt_share_leaves_fill_out():
    folder = scratch("slvt_good")
    cells = [("INVx1_ASAP7_75t_SL", "u_fast")] + [("INVx1_ASAP7_75t_R", f"u_slow{i}") for i in range(4)]
    cells += [("FILLERxp5_ASAP7_75t_SL", f"u_fill{i}") for i in range(8)]
    status, verdict = run_check("lsu-slvt", netlist(folder, "spa_lsu", cells))
    assert status == 0
    assert verdict.startswith("PASS slvt_share lsu: 20.00%"), verdict


def test_slvt_share_fails_on_empty_netlist():
    folder = scratch("slvt_empty")
    cells = [("TAPCELL_ASAP7_75t_R", "u_tap")]
    status, verdict = run_check("lsu-slvt", netlist(folder, "spa_lsu", cells))
    assert status != 0
    assert verdict == "FAIL slvt_share lsu: no standard cells in build/checks/tests/slvt_empty/spa_lsu.v", verdict


# UTILIZATION
# 1,000 inverters (43.74 um2) in a core of 170 sites by 34 rows (84.27 um2)
# give 51.9%, and in a core twice as wide 26.0%.

def floorplan(folder, sites, rows):
    cells = [("INVx1_ASAP7_75t_R", f"u_inv{i}") for i in range(1000)]
    verilog = netlist(folder, "spa_cluster", cells)
    width = sites * 0.054
    height = rows * 0.27
    script = folder / "floorplan.tcl"
    script.write_text(
        f"read_lef {KIT}/lef/asap7_tech_1x_201209.lef\n"
        f"read_lef {KIT}/lef/asap7sc7p5t_28_R_1x_220121a.lef\n"
        f"read_verilog {ROOT / verilog}\n"
        "link_design spa_cluster\n"
        f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {width + 2.16:.3f} {height + 2.16:.3f}}} "
        f"-core_area {{1.08 1.08 {width + 1.08:.3f} {height + 1.08:.3f}}}\n"
        f"write_db {folder / 'floorplan.odb'}\n")
    result = subprocess.run(["openroad", "-no_splash", "-exit", str(script)], cwd=ROOT,
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    return (folder / "floorplan.odb").relative_to(ROOT)


def test_utilization_fails_on_oversized_core():
    tools_present()
    database = floorplan(scratch("util"), 340, 34)
    status, verdict = run_check("cluster-util", database)
    assert status != 0
    assert verdict.startswith("FAIL utilization cluster: 25.95%"), verdict


def test_utilization_passes_at_target():
    tools_present()
    database = floorplan(scratch("util_good"), 170, 34)
    status, verdict = run_check("cluster-util", database)
    assert status == 0
    assert verdict.startswith("PASS utilization cluster: 51.90%"), verdict


# IDLE POWER
# The bench and its traces are real. The levels are small netlists whose
# registers carry RTL names from the trace: the top keeps the 14 registers of
# the tap block on the always-on host tap, and each partition two registers
# on its gated clock. With the top's registers running through the idle
# window, idle power is far above 15% of full load.

def flop(name, clock):
    return f"  DFFHQNx1_ASAP7_75t_R \\{name} (.CLK({clock}), .D(d), .QN());"


def power_netlist(folder, top, body):
    path = folder / f"{top}.v"
    path.write_text("\n".join([f"module {top} (clk, d);", "  input clk;", "  input d;"] + body + ["endmodule"]) + "\n")
    return path.relative_to(ROOT)


def test_idle_power_fails_with_always_on_registers():
    tools_present()
    folder = scratch("idle")
    top = ["  wire host_clk;", "  BUFx4_ASAP7_75t_L \\u_taps/u_tap_host/u_buf (.A(clk), .Y(host_clk));"]
    names = [f"cluster_busy_q[{i}]" for i in range(4)] + [f"cluster_open_1[{i}]" for i in range(4)]
    names += [f"cluster_open_2[{i}]" for i in range(4)] + ["lsu_busy_q", "lsu_open_1"]
    top += [flop(f"u_taps/{name}$_DFF_P_", "host_clk") for name in names]
    inputs = {
        "array": power_netlist(folder, "spa_array", top),
        "cluster": power_netlist(folder, "spa_cluster", [flop("cfg_valid_q$_SDFF_PN0_", "clk"),
                                                         flop("cfg_bank_q[1]$_DFF_P_", "clk")]),
        "lsu": power_netlist(folder, "spa_lsu", [flop("command$_SDFF_PP0_", "clk"),
                                                 flop("command_addr[0]$_DFF_P_", "clk")]),
    }
    environment = dict(os.environ, **{f"POWER_INPUT_{level}": str(path) for level, path in inputs.items()})
    result = subprocess.run(["make", "--no-print-directory", "-f", "flow/checks.mk", "idle-power",
                             f"POWER=build/checks/tests/idle/run"], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=1800)
    verdicts = [line for line in result.stdout.splitlines() if re.match(r"^(PASS|FAIL) ", line)]
    assert len(verdicts) == 1, result.stdout + result.stderr
    assert result.returncode != 0
    match = re.match(r"^FAIL idle_power: standard-cell power idle \S+ mW is ([0-9.]+)% of full load", verdicts[0])
    assert match, verdicts[0]
    assert float(match.group(1)) > 15.0
    assert "idle_power array idle spa_tb/dut: cells" in result.stdout
    assert "14 of 14 registers" in result.stdout


# H-TREE LAYERS
# A small top on a 40 um die: the clk port on M5 at the north edge, the root
# and trunk buffers, one tap buffer and one spine delay cell. The stubs from
# the tap buffer and the delay cell run 2 um on M2 and must be left out. A
# BUFx4 has its A pin at x 0.027 um and its Y pin at x 0.348 um, both
# 0.135 um above the cell's origin. DEF units are nm.

HTREE_CELLS = {"htree_root": (20000, 30240), "htree_trunk": (20000, 10260),
               "htree_tap_cluster_0": (10000, 10260), "htree_host_delay_1": (30000, 10260)}


# In the case portdrop the root buffer stands right under the clk port,
# whose pin lies on M5, with its A pin 0.223 um below the port's centre.
HTREE_MOVED = {"portdrop": {"htree_root": (19973, 39600)}}


def htree_cells(case):
    return {**HTREE_CELLS, **HTREE_MOVED.get(case, {})}


def pin(cell, name, case=""):
    x, y = htree_cells(case)[cell]
    return x + (27 if name == "A" else 348), y + 135


def stack(point, top="M6"):
    x, y = point
    layers = ["M1", "M2", "M3", "M4", "M5", "M6"]
    steps = []
    for lower, upper in zip(layers, layers[1:]):
        if layers.index(lower) >= layers.index(top):
            break
        steps.append(f"NEW {lower} ( {x} {y} ) VIA{lower[1]}{upper[1]}")
    return steps


def htree_routes(case):
    root_a, root_y = pin("htree_root", "A", case), pin("htree_root", "Y", case)
    trunk_a, trunk_y = pin("htree_trunk", "A"), pin("htree_trunk", "Y")
    tap_a, tap_y = pin("htree_tap_cluster_0", "A"), pin("htree_tap_cluster_0", "Y")
    delay_y = pin("htree_host_delay_1", "Y")
    jog = (trunk_a[0] + 72, trunk_a[1])
    clk_root = [f"NEW M6 ( {root_y[0]} {root_y[1]} ) ( 20600 * ) VIA67"]
    if case == "dip":
        clk_root += ["NEW M7 ( 20600 30375 ) ( * 20400 ) VIA67", "NEW M6 ( 20600 20400 ) VIA56",
                     "NEW M5 ( 20600 20400 ) ( * 19800 ) VIA56", "NEW M6 ( 20600 19800 ) VIA67",
                     f"NEW M7 ( 20600 19800 ) ( * {trunk_a[1]} ) VIA67"]
    else:
        clk_root += [f"NEW M7 ( 20600 {root_y[1]} ) ( * {trunk_a[1]} ) VIA67"]
    clk_root += [f"NEW M6 ( 20600 {trunk_a[1]} ) ( {jog[0]} * )", *stack(root_y),
                 f"NEW M1 ( {trunk_a[0]} {trunk_a[1]} ) VIA12", f"NEW M2 ( {trunk_a[0]} {trunk_a[1]} ) ( {jog[0]} * ) VIA23",
                 *stack(jog)[2:]]
    if case == "m4":
        clk_trunk = [f"NEW M4 ( {trunk_y[0]} {trunk_y[1]} ) ( {tap_a[0]} * )", *stack(trunk_y, "M4"),
                     *stack(tap_a, "M4")]
    else:
        clk_trunk = [f"NEW M6 ( {trunk_y[0]} {trunk_y[1]} ) ( {tap_a[0]} * )", *stack(trunk_y), *stack(tap_a)]
    clk = ["NEW M5 ( 20000 39958 ) ( * 39900 ) VIA56", "NEW M6 ( 20000 39900 ) VIA67"]
    if case == "portdrop":
        clk = [f"NEW M5 ( 20000 39958 ) ( * {root_a[1]} )", *stack(root_a, "M5")]
    elif case == "portrun":
        clk = [f"NEW M5 ( 20000 39958 ) ( * {root_a[1]} ) VIA45", f"NEW M4 ( 20000 {root_a[1]} ) ( {root_a[0]} * )",
               *stack(root_a, "M4")]
    elif case == "walk":
        landing = (root_a[0], root_a[1] + 1200)
        clk += [f"NEW M7 ( 20000 39900 ) ( * {landing[1]} ) VIA67",
                f"NEW M6 ( 20000 {landing[1]} ) ( {landing[0]} * )", *stack(root_a, "M3"),
                f"NEW M3 ( {root_a[0]} {root_a[1]} ) ( * {landing[1]} )", *stack(landing)[2:]]
    else:
        clk += [f"NEW M7 ( 20000 39900 ) ( * {root_a[1]} ) VIA67",
                f"NEW M6 ( 20000 {root_a[1]} ) ( {root_a[0]} * )", *stack(root_a)]
    return {
        "clk": clk,
        "clk_root": clk_root,
        "clk_trunk": clk_trunk,
        "clk_tap_cluster_0": [f"NEW M1 ( {tap_y[0]} {tap_y[1]} ) VIA12",
                              f"NEW M2 ( {tap_y[0]} {tap_y[1]} ) ( {tap_y[0] + 2000} * )"],
        "clk_host_delay_1": [f"NEW M1 ( {delay_y[0]} {delay_y[1]} ) VIA12",
                             f"NEW M2 ( {delay_y[0]} {delay_y[1]} ) ( {delay_y[0] + 2000} * )"],
    }


def htree_database(case):
    folder = scratch(f"htree_{case}")
    connections = {"clk": "( PIN clk ) ( htree_root A )",
                   "clk_root": "( htree_root Y ) ( htree_trunk A )",
                   "clk_trunk": "( htree_trunk Y ) ( htree_tap_cluster_0 A )",
                   "clk_tap_cluster_0": "( htree_tap_cluster_0 Y )",
                   "clk_host_delay_1": "( htree_host_delay_1 Y )"}
    routes = htree_routes(case)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spa_array ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 40000 ) ;",
             f"COMPONENTS {len(HTREE_CELLS)} ;"]
    lines += [f"  - {name} BUFx4_ASAP7_75t_R + PLACED ( {x} {y} ) N ;" for name, (x, y) in htree_cells(case).items()]
    lines += ["END COMPONENTS", "PINS 1 ;",
              "  - clk + NET clk + DIRECTION INPUT + USE CLOCK + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) "
              "+ PLACED ( 20000 39958 ) N ;", "END PINS", f"NETS {len(connections)} ;"]
    for net, pins in connections.items():
        lines.append(f"  - {net} {pins} + USE CLOCK")
        if case != "unrouted":
            first, *rest = routes[net]
            lines.append("    + ROUTED " + first[len("NEW "):])
            lines += [f"    {step}" for step in rest]
        lines.append("  ;")
    lines += ["END NETS", "END DESIGN"]
    (folder / "htree.def").write_text("\n".join(lines) + "\n")
    script = folder / "htree.tcl"
    script.write_text(
        f"read_lef {KIT}/lef/asap7_tech_1x_201209.lef\n"
        f"read_lef {KIT}/lef/asap7sc7p5t_28_R_1x_220121a.lef\n"
        f"read_def {folder / 'htree.def'}\n"
        f"write_db {folder / 'htree.odb'}\n")
    result = subprocess.run(["openroad", "-no_splash", "-exit", str(script)], cwd=ROOT,
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "ERROR" not in result.stdout, result.stdout
    return (folder / "htree.odb").relative_to(ROOT)


def htree_check(case):
    tools_present()
    database = htree_database(case)
    command = ["make", "--no-print-directory", "-f", "flow/checks.mk", "array-htree-layers",
               f"CHECK_INPUT={database}", f"CHECKS={database.parent}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    verdicts = [line for line in result.stdout.splitlines() if re.match(r"^(PASS|FAIL) ", line)]
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, verdicts[0], result.stdout


def layer_wire(output):
    return {match.group(1): float(match.group(2))
            for match in re.finditer(r"^htree_layers array: (M\d) +([0-9.]+) +\d+$", output, re.M)}


def test_htree_layers_pass_on_m6_and_m7():
    status, verdict, output = htree_check("good")
    assert status == 0, output
    assert verdict.startswith("PASS htree_layers array: 3 nets on M6 and M7"), verdict
    assert "H-tree routed wire on 3 nets: clk, clk_root, clk_trunk" in output
    wire = layer_wire(output)
    # M7 runs down from the port and from the root, M6 joins them to the pins
    assert wire["M7"] == pytest.approx(9.525 + 19.98, abs=0.002), output
    assert wire["M6"] == pytest.approx(0.027 + 0.252 + 0.501 + 10.321, abs=0.002), output
    assert wire["M5"] == pytest.approx(0.058, abs=0.002), output
    assert wire["M2"] == pytest.approx(0.072, abs=0.002), output
    assert wire["M4"] == 0.0
    assert "6 via stacks at pins, 0.130 um, longest 0.072 um (limit 1.0 um)" in output


def test_htree_layers_fail_on_m4_run():
    status, verdict, output = htree_check("m4")
    assert status != 0
    assert verdict.startswith("FAIL htree_layers array: 1 H-tree faults off M6 and M7"), verdict
    assert "clk_trunk 10.321 um below M6 joins pins htree_tap_cluster_0/A, htree_trunk/Y" in output
    assert "clk_trunk M4 10.321 um from (20.348, 10.395) to (10.027, 10.395)" in output
    assert layer_wire(output)["M4"] == pytest.approx(10.321, abs=0.002)


def test_htree_layers_fail_on_dip_away_from_pins():
    status, verdict, output = htree_check("dip")
    assert status != 0
    assert verdict.startswith("FAIL htree_layers array: 1 H-tree faults off M6 and M7"), verdict
    assert "clk_root 0.600 um below M6 near (20.600, " in output
    assert "clk_root M5 0.600 um from (20.600, 20.400) to (20.600, 19.800)" in output


def test_htree_layers_fail_on_long_stack():
    status, verdict, output = htree_check("walk")
    assert status != 0
    assert verdict.startswith("FAIL htree_layers array: 1 H-tree faults off M6 and M7"), verdict
    assert "clk 1.200 um below M6 at pin htree_root/A, more than a via stack (1.0 um)" in output
    assert "clk M3 1.200 um from (20.027, 30.375) to (20.027, 31.575)" in output


def test_htree_layers_pass_on_port_drop_to_root():
    status, verdict, output = htree_check("portdrop")
    assert status == 0, output
    assert verdict.startswith("PASS htree_layers array: 3 nets on M6 and M7"), verdict
    assert "H-tree port drop among the stacks: clk from port clk to htree_root/A, 0.223 um" in output
    assert "H-tree off M6 and M7" not in output


def test_htree_layers_fail_on_port_run_below_m6():
    status, verdict, output = htree_check("portrun")
    assert status != 0
    assert verdict.startswith("FAIL htree_layers array: 1 H-tree faults off M6 and M7"), verdict
    assert "clk 9.610 um below M6 joins pins clk, htree_root/A" in output
    assert "clk M5 9.583 um from (20.000, 39.958) to (20.000, 30.375)" in output
    assert "port drop" not in output


def test_htree_layers_fail_without_routing():
    status, verdict, output = htree_check("unrouted")
    assert status != 0
    assert verdict.startswith("FAIL htree_layers array: 3 H-tree nets without routed wire"), verdict
    for net in ("clk", "clk_root", "clk_trunk"):
        assert f"H-tree net without routed wire: {net}" in output


def test_htree_layers_fail_without_database():
    tools_present()
    command = ["make", "--no-print-directory", "-f", "flow/checks.mk", "array-htree-layers",
               "CHECK_INPUT=build/checks/tests/none/6_final.odb", "CHECKS=build/checks/tests/none"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert result.returncode != 0
    assert result.stdout.strip().splitlines()[-1] == \
        "FAIL htree_layers array: cannot read build/checks/tests/none/6_final.odb as a database", result.stdout


# LISTED MISS OF RELEASE 1.3'S TAP REPORT
# The report's lines as scripts/tap_report.tcl prints them, with the two
# hops that signoff/pending lists on release 1.3's top.

def tap_block(corner, offenders, failures=None, spread="17.2", unrouted=()):
    lines = [f"Tap arrivals, corner {corner}, database 6_final.odb",
             f"partition taps: spread {spread} ps (limit 25.0)",
             "H-tree below M6: 19 via stacks at pins, 7.033 um, longest 0.998 um (limit 1.0 um)"]
    lines += [f"H-tree net without routed wire: {net}" for net in unrouted]
    for net in offenders:
        lines.append(f"H-tree off M6 and M7: {net} 1.620 um below M6 joins pins a/Y, b/A")
        lines.append(f"  {net} M4 1.476 um from (113.913, 277.116) to (115.389, 277.116)")
    if failures is None:
        failures = [f"{len(offenders)} H-tree faults off M6 and M7"] if offenders else []
    if failures:
        lines.append(f"FAIL tap arrivals at {corner}: {', '.join(failures)}")
    else:
        lines.append(f"PASS tap arrivals at {corner}")
    return lines


def listed_miss(folder, blocks, status):
    log = folder / "taps_release.log"
    log.write_text("\n".join(["make output"] + [line for block in blocks for line in block]) + "\n")
    result = subprocess.run(["python3", "scripts/listed_miss.py", str(log), str(status), "slow fast",
                             "clk_host clk_spine"], cwd=ROOT, capture_output=True, text=True,
                            timeout=60)
    return result.returncode, result.stdout


LISTED = ["clk_host", "clk_spine"]


def test_listed_miss_passes_on_listed_hops_only():
    folder = scratch("listed_pass")
    status, output = listed_miss(folder, [tap_block("slow", LISTED), tap_block("fast", LISTED)], 2)
    assert status == 0, output
    assert output.splitlines()[-1].startswith("LISTED MISS array-taps:"), output
    assert "slow: fails on the listed nets only (clk_host, clk_spine)" in output


def test_listed_miss_fails_on_another_net():
    folder = scratch("listed_extra")
    status, output = listed_miss(folder, [tap_block("slow", LISTED + ["clk_trunk"]),
                                          tap_block("fast", LISTED)], 2)
    assert status != 0
    assert "slow: faults off M6 and M7 on clk_host, clk_spine, clk_trunk, listed clk_host, clk_spine" \
        in output
    assert output.splitlines()[-1].startswith("FAIL listed_miss array-taps"), output


def test_listed_miss_fails_on_arrival_failure():
    folder = scratch("listed_spread")
    failures = ["partition taps spread 31.0 ps", "2 H-tree faults off M6 and M7"]
    status, output = listed_miss(folder, [tap_block("slow", LISTED),
                                          tap_block("fast", LISTED, failures, spread="31.0")], 2)
    assert status != 0
    assert "fast: failures beyond the listed miss: partition taps spread 31.0 ps" in output


def test_listed_miss_fails_when_report_passes():
    folder = scratch("listed_stale")
    status, output = listed_miss(folder, [tap_block("slow", []), tap_block("fast", [])], 0)
    assert status != 0
    assert "slow: the tap report passes, so the listed miss is gone" in output


def test_listed_miss_fails_without_second_corner():
    folder = scratch("listed_short")
    status, output = listed_miss(folder, [tap_block("slow", LISTED)], 2)
    assert status != 0
    assert "fast: the tap report gave no verdict" in output


def test_listed_miss_fails_on_unrouted_net():
    folder = scratch("listed_unrouted")
    failures = ["1 H-tree nets without routed wire", "2 H-tree faults off M6 and M7"]
    status, output = listed_miss(folder, [tap_block("slow", LISTED, failures, unrouted=["clk_root"]),
                                          tap_block("fast", LISTED)], 2)
    assert status != 0
    assert "slow: failures beyond the listed miss: 1 H-tree nets without routed wire" in output
    assert "slow: unrouted H-tree nets: clk_root" in output
