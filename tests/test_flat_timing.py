import os
import shutil
import subprocess
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
NLDM = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBS = {
    "slow": ["asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz", "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
             "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"],
    "fast": ["asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz", "asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
             "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib"],
}

# A small array: four cluster copies and a load-store unit behind tap clock
# gates, and two spine taps for the top's own registers. Each partition
# registers its input and output next to its pins, as the real ones do.
PARTITION = """module {name} (clk, scan_en, i, o);
  input clk, scan_en, i;
  output o;
  wire tclk, x;
  BUFx4_ASAP7_75t_L u_root (.A(clk), .Y(tclk));
  DFFHQNx1_ASAP7_75t_L r_in (.CLK(tclk), .D(i), .QN(x));
  SDFHx1_ASAP7_75t_L r_out (.CLK(tclk), .D(x), .SE(scan_en), .SI(i), .QN(o));
endmodule
"""

PARTITIONS = ["u_cluster_0", "u_cluster_1", "u_cluster_2", "u_cluster_3", "u_lsu"]


def top_netlist(lsu_clock_buffers=0, lsu_port="i"):
    lines = [
        "module spa_clock_tap (clk, tclk);",
        "  input clk;",
        "  output tclk;",
        "  wire mid;",
        "  BUFx4_ASAP7_75t_L u_buf (.A(clk), .Y(mid));",
        "  BUFx4_ASAP7_75t_L u_delay (.A(mid), .Y(tclk));",
        "endmodule",
        "module spa_array (clk, scan_en, din, dout);",
        "  input clk, scan_en, din;",
        "  output dout;",
        "  wire hclk, sclk, en, a;",
    ]
    lines.append("  wire " + ", ".join(f"gclk_{k}, o_{k}, q_{k}" for k in range(5)) + ";")
    lines.append("  wire " + ", ".join(f"lsu_clk_{k}" for k in range(lsu_clock_buffers + 1)) + ";")
    lines += [
        "  spa_clock_tap u_tap_host (.clk(clk), .tclk(hclk));",
        "  spa_clock_tap u_tap_spine (.clk(clk), .tclk(sclk));",
        "  DFFHQNx1_ASAP7_75t_L r_enable (.CLK(hclk), .D(din), .QN(en));",
        "  DFFHQNx1_ASAP7_75t_L r_launch (.CLK(sclk), .D(din), .QN(a));",
    ]
    for k, name in enumerate(PARTITIONS):
        lines.append(f"  ICGx4_ASAP7_75t_R u_tap_{k} (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk_{k}));")
        clock = f"gclk_{k}"
        if name == "u_lsu":
            lines.append(f"  assign lsu_clk_0 = gclk_{k};")
            for b in range(lsu_clock_buffers):
                lines.append(f"  BUFx2_ASAP7_75t_L u_skew_{b} (.A(lsu_clk_{b}), .Y(lsu_clk_{b + 1}));")
            clock = f"lsu_clk_{lsu_clock_buffers}"
        module = "spa_lsu" if name == "u_lsu" else "spa_cluster"
        port = lsu_port if name == "u_lsu" else "i"
        lines.append(f"  {module} {name} (.clk({clock}), .scan_en(scan_en), .{port}(a), .o(o_{k}));")
        lines.append(f"  DFFHQNx1_ASAP7_75t_L r_capture_{k} (.CLK(sclk), .D(o_{k}), .QN(q_{k}));")
    lines.append("  assign dout = q_0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "0"
*VENDOR "test"
*PROGRAM "test"
*VERSION "0"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

"""


def spef(design, ports, nets):
    """A star of 0.5 kohm and 1 fF a pin for each net: {name: (driver, [loads])}."""
    text = HEADER.format(design=design) + "*PORTS\n"
    text += "".join(f"{port} {direction}\n" for port, direction in ports) + "\n"
    for name, (driver, loads) in nets.items():
        pins = [driver] + loads
        text += f"*D_NET {name} {len(pins)}\n*CONN\n"
        for index, pin in enumerate(pins):
            kind = "*I" if ":" in pin else "*P"
            if kind == "*I":
                direction = "O" if index == 0 else "I"
            else:
                direction = "I" if index == 0 else "O"
            text += f"{kind} {pin} {direction}\n"
        text += "*CAP\n" + "".join(f"{n + 1} {pin} 1\n" for n, pin in enumerate(pins))
        text += "*RES\n" + "".join(f"{n + 1} {driver} {load} 0.5\n" for n, load in enumerate(loads))
        text += "*END\n\n"
    return text


def top_spef():
    nets = {
        "clk": ("clk", ["u_tap_host/u_buf:A", "u_tap_spine/u_buf:A"] + [f"u_tap_{k}:CLK" for k in range(5)]),
        "u_tap_host/mid": ("u_tap_host/u_buf:Y", ["u_tap_host/u_delay:A"]),
        "u_tap_spine/mid": ("u_tap_spine/u_buf:Y", ["u_tap_spine/u_delay:A"]),
        "hclk": ("u_tap_host/u_delay:Y", ["r_enable:CLK"]),
        "sclk": ("u_tap_spine/u_delay:Y", ["r_launch:CLK"] + [f"r_capture_{k}:CLK" for k in range(5)]),
        "din": ("din", ["r_enable:D", "r_launch:D"]),
        "scan_en": ("scan_en", [f"u_tap_{k}:SE" for k in range(5)] + [f"{name}:scan_en" for name in PARTITIONS]),
        "en": ("r_enable:QN", [f"u_tap_{k}:ENA" for k in range(5)]),
        "a": ("r_launch:QN", [f"{name}:i" for name in PARTITIONS]),
        "dout": ("r_capture_0:QN", ["dout"]),
    }
    for k, name in enumerate(PARTITIONS):
        nets[f"gclk_{k}"] = (f"u_tap_{k}:GCLK", [f"{name}:clk"])
        nets[f"o_{k}"] = (f"{name}:o", [f"r_capture_{k}:D"])
        if k:
            nets[f"q_{k}"] = (f"r_capture_{k}:QN", [])
    ports = [("clk", "I"), ("scan_en", "I"), ("din", "I"), ("dout", "O")]
    return spef("spa_array", ports, nets)


def partition_spef(design, drop=None):
    nets = {
        "clk": ("clk", ["u_root:A"]),
        "tclk": ("u_root:Y", ["r_in:CLK", "r_out:CLK"]),
        "scan_en": ("scan_en", ["r_out:SE"]),
        "i": ("i", ["r_in:D", "r_out:SI"]),
        "x": ("r_in:QN", ["r_out:D"]),
        "o": ("r_out:QN", ["o"]),
    }
    nets.pop(drop, None)
    ports = [("clk", "I"), ("scan_en", "I"), ("i", "I"), ("o", "O")]
    return spef(design, ports, nets)


SDC = """create_clock -name clk -period {period} [get_ports clk]
set_input_delay 300 -clock clk [get_ports {{din scan_en}}]
set_output_delay 0 -clock clk [get_ports dout]
set_case_analysis {scan} [get_ports scan_en]
"""


@pytest.fixture
def case(tmp_path):
    """Writes the clean case and returns a function that runs a script on it."""
    files = {
        "array.v": top_netlist(),
        "cluster.v": PARTITION.format(name="spa_cluster"),
        "lsu.v": PARTITION.format(name="spa_lsu"),
        "array.spef": top_spef(),
        "cluster.spef": partition_spef("spa_cluster"),
        "lsu.spef": partition_spef("spa_lsu"),
        "func.sdc": SDC.format(period=1250, scan=0),
        "shift.sdc": SDC.format(period=10000, scan=1),
    }
    for name, text in files.items():
        (tmp_path / name).write_text(text)

    def run(script, mode="func", corner="slow", **changes):
        env = dict(os.environ)
        env.update({
            "FLAT_MODE": mode,
            "FLAT_CORNER": corner,
            "FLAT_PARASITICS": "1",
            "FLAT_DEVELOPMENT": "0",
            "FLAT_REPORTS": str(tmp_path / f"{script}_{mode}_{corner}"),
            "FLAT_SDC": str(tmp_path / f"{mode}.sdc"),
            "FLAT_LIBS": " ".join(str(NLDM / name) for name in LIBS[corner]),
            "FLAT_MACRO_LIBS": "",
            "FLAT_MACRO_COUNT": "0",
            "FLAT_SPINE_TAPS": "*u_tap_host/u_buf *u_tap_spine/u_buf",
        })
        for level in ("array", "cluster", "lsu"):
            env[f"FLAT_{level.upper()}_NETLIST"] = str(tmp_path / f"{level}.v")
            env[f"FLAT_{level.upper()}_SPEF"] = str(tmp_path / f"{level}.spef")
        env.update({key: str(value) for key, value in changes.items()})
        sta = shutil.which("sta")
        assert sta, "sta is not installed"
        result = subprocess.run([sta, "-no_splash", "-exit", f"scripts/{script}.tcl"], cwd=REPO, env=env,
                                capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        verdicts = [line for line in output.splitlines() if line.startswith(f"{script} {mode} {corner}:")]
        assert len(verdicts) == 1, output
        return result.returncode, verdicts[0], output

    run.path = tmp_path
    return run


def test_sta_is_installed():
    assert shutil.which("sta"), "sta is not installed, so flat timing cannot run"


# FLAT TIMING

def test_clean_case_passes(case):
    status, verdict, output = case("flat_timing")
    assert status == 0 and "PASS" in verdict, output
    assert "annotation: 0 unannotated drivers with loads (0 without), 0 partially unannotated" in output
    assert "setup partition to spine: worst" in output
    assert "setup spine to partition: worst" in output


def test_shift_mode_reaches_gated_registers(case):
    status, verdict, output = case("flat_timing", mode="shift", corner="fast")
    assert status == 0 and "PASS" in verdict, output
    assert "clock pins: 17 reached by clk, 0 not reached" in output


def test_gate_enable_held_high_fails(case):
    # OpenSTA passes no rising edge through an ICG whose enable is constant,
    # so the registers behind it go untimed, which must fail.
    sdc = SDC.format(period=1250, scan=0) + "set_case_analysis 1 [get_pins u_tap_4/ENA]\n"
    (case.path / "func.sdc").write_text(sdc)
    status, verdict, output = case("flat_timing")
    assert status == 1 and "2 register clock pins not reached" in verdict, output


def test_missing_spef_fails(case):
    status, verdict, output = case("flat_timing", FLAT_CLUSTER_SPEF=case.path / "none.spef")
    assert status == 1 and "FAIL missing input" in verdict, output


def test_missing_net_in_spef_fails(case):
    (case.path / "lsu.spef").write_text(partition_spef("spa_lsu", drop="x"))
    status, verdict, output = case("flat_timing")
    assert status == 1 and "unannotated" in verdict, output


def test_link_error_fails(case):
    (case.path / "array.v").write_text(top_netlist(lsu_port="in"))
    status, verdict, output = case("flat_timing")
    assert status == 1 and "FAIL" in verdict, output


def test_setup_miss_fails(case):
    (case.path / "func.sdc").write_text(SDC.format(period=60, scan=0))
    status, verdict, output = case("flat_timing")
    assert status == 1 and "setup WNS -" in verdict, output


def test_unconstrained_output_fails(case):
    sdc = SDC.format(period=1250, scan=0).replace("set_output_delay 0 -clock clk [get_ports dout]\n", "")
    (case.path / "func.sdc").write_text(sdc)
    status, verdict, output = case("flat_timing")
    assert status == 1 and "1 unconstrained endpoints" in verdict, output


def test_development_run_gives_no_pass(case):
    status, verdict, output = case("flat_timing", FLAT_PARASITICS=0)
    assert status == 0 and "NO VERDICT" in verdict and "PASS" not in verdict, output
    assert "parasitics: none read" in output


# CLOCK FIGURES

def test_clock_figures_pass(case):
    status, verdict, output = case("clock_figures")
    assert status == 0 and "PASS" in verdict, output
    for name in ("insertion delay", "skew", "partition tap spread", "spine tap match"):
        assert f"PASS {name}" in output, output


def test_insertion_limit_below_figure_fails(case):
    status, verdict, output = case("clock_figures", FLAT_INSERTION_LIMIT=10)
    assert status == 1 and "FAIL" in verdict, output
    assert "FAIL insertion delay" in output


def test_skewed_tap_fails(case):
    (case.path / "array.v").write_text(top_netlist(lsu_clock_buffers=3))
    status, verdict, output = case("clock_figures", FLAT_PARASITICS=0)
    assert status == 1 and "FAIL partition tap spread" in output, output


def test_clock_figures_missing_spef_fails(case):
    status, verdict, output = case("clock_figures", FLAT_ARRAY_SPEF=case.path / "none.spef")
    assert status == 1 and "FAIL missing input" in verdict, output


def test_missing_spine_tap_fails(case):
    status, verdict, output = case("clock_figures", FLAT_SPINE_TAPS="*u_tap_none/u_buf")
    assert status == 1 and "spine tap" in verdict, output
