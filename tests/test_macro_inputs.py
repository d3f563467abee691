import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_macro_inputs.py"
CASES = ROOT / "tests" / "cases"
MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"]


@pytest.fixture(scope="module")
def stdcell_liberty():
    pdk_root = os.environ.get("PDK_ROOT")
    assert pdk_root, "PDK_ROOT must name the PDK installation that holds ihp-sg13g2"
    path = Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    assert path.is_file(), f"missing {path}"
    return path


@pytest.fixture(scope="module")
def liberty(stdcell_liberty):
    paths = [stdcell_liberty]
    for macro in MACROS:
        path = stdcell_liberty.parents[2] / "sg13g2_sram/lib" / f"{macro}_typ_1p20V_25C.lib"
        assert path.is_file(), f"missing {path}"
        paths.append(path)
    return paths


def run(netlist, liberty, *options):
    command = [sys.executable, str(SCRIPT), str(netlist)]
    for path in liberty:
        command += ["--liberty", str(path)]
    result = subprocess.run(command + list(options), capture_output=True, text=True, timeout=120)
    result.lines = result.stdout.splitlines()
    result.failures = [line for line in result.lines if line.startswith("FAIL ")]
    return result


def passed(result):
    return result.returncode == 0 and result.lines[-1] == "MACRO INPUTS PASS"


def failed(result, code=1):
    return result.returncode == code and result.lines[-1] == "MACRO INPUTS FAIL"


# JUDGED NETLISTS

def test_registers_and_ties_pass(liberty):
    result = run(CASES / "macro_inputs_good.v", liberty)
    assert passed(result), result.stdout + result.stderr
    summary = [line for line in result.lines if line.startswith("u_estimate0.u_macro ")]
    assert len(summary) == 1
    assert "14 pins judged, 11 bits from registers, 265 bits tied, 0 bits failing" in summary[0]
    assert summary[0].endswith("A_BIST_CLK A_CLK")


@pytest.mark.parametrize("mode", [[], ["--through-buffers"]])
def test_gated_enable_fails(liberty, mode):
    result = run(CASES / "macro_inputs_gated_enable.v", liberty, *mode)
    assert failed(result), result.stdout + result.stderr
    assert result.failures == ["FAIL u_estimate0.u_macro A_MEN net men: sg13g2_and2_1 _101_/X"]


def test_buffered_fails_when_strict(liberty):
    result = run(CASES / "macro_inputs_buffered.v", liberty)
    assert failed(result), result.stdout + result.stderr
    assert sorted(result.failures) == [
        "FAIL u_estimate1.u_macro A_ADDR[1] net hold_addr[1]: sg13g2_dlygate4sd1_1 hold3/X",
        "FAIL u_estimate1.u_macro A_MEN net _001_: sg13g2_dlygate4sd3_1 hold2/X",
        "FAIL u_estimate1.u_macro A_WEN net _000_: sg13g2_buf_1 hold1/X",
    ]


def test_buffered_passes_through_buffers(liberty):
    result = run(CASES / "macro_inputs_buffered.v", liberty, "--through-buffers")
    assert passed(result), result.stdout + result.stderr
    assert "4 bits from registers, 272 bits tied, 0 bits failing" in result.stdout


@pytest.mark.parametrize("mode", [[], ["--through-buffers"]])
def test_inverter_fails(liberty, mode):
    result = run(CASES / "macro_inputs_inverted.v", liberty, *mode)
    assert failed(result), result.stdout + result.stderr
    assert result.failures == ["FAIL u_estimate0.u_macro A_MEN net _001_: sg13g2_inv_1 _100_/Y"]


def test_loose_pins_fail(liberty):
    result = run(CASES / "macro_inputs_loose.v", liberty)
    assert failed(result), result.stdout + result.stderr
    assert sorted(result.failures) == [
        "FAIL u_estimate0.u_macro A_ADDR[3] net addr_q[3]: undriven",
        "FAIL u_estimate0.u_macro A_BIST_EN net -: unconnected",
        "FAIL u_estimate0.u_macro A_BM[0] net 1'bx: constant 1'bx",
        "FAIL u_estimate0.u_macro A_CLK net -: clock pin unconnected",
        "FAIL u_estimate0.u_macro A_DLY net floating: undriven",
        "FAIL u_estimate0.u_macro A_MEN net -: unconnected",
        "FAIL u_estimate0.u_macro A_WEN net write: module input write",
    ]


# CHECKS THAT CAN'T RUN

CANT_RUN = [
    ("missing netlist", "macro_inputs_absent.v", "all", "No such file"),
    ("netlist is a directory", ".", "all", "Is a directory"),
    ("missing liberty", "macro_inputs_good.v", "absent", "No such file"),
    ("no macro", "macro_inputs_no_macro.v", "all", "no instance of a macro"),
    ("macro missing from liberty", "macro_inputs_good.v", "stdcell", "RM_IHPSG13_1P_64x64_c2_bm_bist is in no Liberty file"),
    ("unknown direction", "macro_inputs_no_direction.v", "no direction", "pin A_MEN of sram_without_direction has no direction"),
    ("unknown cell", "macro_inputs_unknown_cell.v", "all", "sg13g2_dfrbpq_9 is in no Liberty file and no module"),
    ("unknown token", "macro_inputs_bad_token.v", "all", "token not understood"),
    ("two drivers", "macro_inputs_two_drivers.v", "all", "net q has 2 drivers"),
    ("wrong width", "macro_inputs_wrong_width.v", "all", "has width 6, its connection has width 5"),
    ("unknown pin", "macro_inputs_unknown_pin.v", "all", "has no pin A_CE"),
]


@pytest.mark.parametrize("netlist, libraries, message", [case[1:] for case in CANT_RUN], ids=[case[0] for case in CANT_RUN])
def test_cant_run_fails(liberty, stdcell_liberty, netlist, libraries, message):
    chosen = {
        "all": liberty,
        "stdcell": [stdcell_liberty],
        "absent": liberty + [CASES / "macro_inputs_absent.lib"],
        "no direction": [stdcell_liberty, CASES / "macro_inputs_no_direction.lib"],
    }[libraries]
    result = run(CASES / netlist, chosen)
    assert failed(result, 2), result.stdout + result.stderr
    assert message in result.stderr


def test_enable_that_rises_on_reset_fails(liberty):
    result = run(CASES / "macro_inputs_reset_rises.v", liberty)
    assert failed(result), result.stdout + result.stderr
    assert len(result.failures) == 2, result.stdout
    assert all("Q_N" in line and "rises when its reset asserts" in line for line in result.failures), result.stdout
    assert {line.split()[2] for line in result.failures} == {"A_MEN", "A_WEN"}
