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
