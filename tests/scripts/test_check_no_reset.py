# -----------------------------------------------------------------------------
# test_check_no_reset.py    Unreset registers in a small netlist
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_no_reset.py"

NETLIST = """module top (clk, d, rst_n, q);
  input clk, d, rst_n;
  output q;
  wire one;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbpq_1 \\u_host.cmd_we$_DFF_P_  (.Q(q), .CLK(clk), .D(d), .RESET_B({reset}));
  sg13g2_dfrbpq_1 \\u_host.req_in$_DFF_PN0_  (.Q(), .CLK(clk), .D(d), .RESET_B(rst_n));
endmodule
"""


def run(tmp_path, reset, *patterns):
    netlist = tmp_path / "top.v"
    netlist.write_text(NETLIST.format(reset=reset))
    return subprocess.run([sys.executable, str(SCRIPT), str(netlist), *patterns],
                          capture_output=True, text=True, check=False)


def test_tied_reset_passes(tmp_path):
    result = run(tmp_path, "one", "u_host.cmd_*")
    assert result.returncode == 0, result.stdout
    assert "PASS  no_reset: 1 registers" in result.stdout


def test_live_reset_fails(tmp_path):
    result = run(tmp_path, "rst_n", "u_host.cmd_*")
    assert result.returncode == 1, result.stdout
    assert "u_host.cmd_we$_DFF_P_ has a reset" in result.stdout


def test_no_match_fails(tmp_path):
    result = run(tmp_path, "one", "u_host.none_*")
    assert result.returncode == 1, result.stdout
    assert "no register matches" in result.stdout
