# -----------------------------------------------------------------------------
# test_sync_mtbf.py    Resolution fit, chain tracing and MTBF
# -----------------------------------------------------------------------------

import importlib.util
import math
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SPEC = importlib.util.spec_from_file_location("sync_mtbf", ROOT / "scripts" / "sync_mtbf.py")
sync_mtbf = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(sync_mtbf)

CASES = ROOT / "tests" / "cases" / "sync_mtbf"

FLOP_PINS = {"CLK": "input", "D": "input", "RESET_B": "input", "SCD": "input", "SCE": "input", "Q": "output"}
CELL_PINS = {
    "sg13g2_sdfrbpq_1":     FLOP_PINS,
    "sg13g2_dlygate4sd2_1": {"A": "input", "X": "output"},
    "sg13g2_buf_1":         {"A": "input", "X": "output"},
    "sg13g2_inv_1":         {"A": "input", "Y": "output"},
    "sg13g2_tiehi":         {"L_HI": "output"},
}

TAU = 0.1
T0 = 0.05
NOMINAL = 0.32


def curve(tau=TAU, t0=T0, nominal=NOMINAL, exponents=(-13, -13.5, -14, -14.5, -15, -15.5, -16, -16.5, -17)):
    # Clock-to-Q of a flop whose window of both sides is t0 * exp(-t / tau)
    points = []
    for exponent in exponents:
        distance = 10 ** exponent
        delay = nominal + tau * math.log(t0 / 2 / (distance * 1e9))
        points.append((distance, delay))
    return points


def test_fit_returns_drawn_tau_and_window():
    fit = sync_mtbf.fit_resolution(curve(), NOMINAL)
    assert fit["tau"] == pytest.approx(TAU, rel=1e-9)
    assert fit["t0"] == pytest.approx(T0, rel=1e-9)
    assert fit["r2"] == pytest.approx(1.0)


def test_window_is_both_sides_of_the_balance_point():
    # A data edge 1e-15 s after the balance point settles at this clock-to-Q,
    # so 2e-15 s of data times fail to resolve within that time.
    fit = sync_mtbf.fit_resolution(curve(), NOMINAL)
    delay = dict(curve())[1e-15]
    resolution = delay - NOMINAL
    window_ns = fit["t0"] * math.exp(-resolution / fit["tau"])
    assert window_ns * 1e6 == pytest.approx(2.0, rel=1e-6)


def test_mtbf_of_a_worked_case():
    # 6.25 ns period, 0.32 ns clock-to-Q, 0.23 ns between the stages, 0.34 ns
    # setup and 0.2 ns uncertainty leave 5.16 ns.
    resolution = sync_mtbf.resolution_time(6.25, 0.32, 0.34, 0.23)
    assert resolution == pytest.approx(5.16)
    seconds = sync_mtbf.mtbf_seconds(resolution, 0.1, 0.05, 160e6, 8.0e6)
    assert seconds == pytest.approx(math.exp(51.6) / (0.05e-9 * 160e6 * 8.0e6), rel=1e-9)
    assert sync_mtbf.years(seconds) == pytest.approx(seconds / 31557600)


def test_shorter_period_costs_exp_of_the_lost_time():
    long = sync_mtbf.mtbf_seconds(sync_mtbf.resolution_time(7.142, 0.32, 0.34, 0.23), 0.1, 0.05, 1e9 / 7.142, 8e6)
    short = sync_mtbf.mtbf_seconds(sync_mtbf.resolution_time(6.25, 0.32, 0.34, 0.23), 0.1, 0.05, 1e9 / 6.25, 8e6)
    assert long / short == pytest.approx(math.exp(0.892 / 0.1) * 7.142 / 6.25, rel=1e-9)


def test_curved_points_are_refused():
    # Near the setup time the clock-to-Q bends towards its nominal value, and
    # a line through that part would give a wrong tau.
    points = []
    for exponent in (-10, -10.5, -11, -11.5, -12, -12.5, -13):
        distance = 10 ** exponent
        points.append((distance, NOMINAL + TAU * math.log(1 + 2e-11 / distance)))
    with pytest.raises(sync_mtbf.Failure, match="logarithmic part"):
        sync_mtbf.fit_resolution(points, NOMINAL)


def test_too_few_points_are_refused():
    with pytest.raises(sync_mtbf.Failure, match="points"):
        sync_mtbf.fit_resolution(curve()[:3], NOMINAL)


def test_corner_from_liberty_name(tmp_path):
    config = tmp_path / "config.mk"
    config.write_text("export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/macro_slow_1p08V_125C.lib\n"
                      "export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/macro_typ_1p20V_25C.lib\n")
    corners = sync_mtbf.flow_corners(config)
    assert (corners["slow"]["voltage"], corners["slow"]["temperature"], corners["slow"]["models"]) == (1.08, 125, "mos_ss")
    assert (corners["typ"]["voltage"], corners["typ"]["temperature"], corners["typ"]["models"]) == (1.2, 25, "mos_tt")


def test_table_interpolation():
    table = ([0.1, 0.3], [0.01, 0.03], [[1.0, 2.0], [3.0, 4.0]])
    assert sync_mtbf.lookup(table, 0.2, 0.02) == pytest.approx(2.5)
    assert sync_mtbf.lookup(table, 0.1, 0.03) == pytest.approx(2.0)


def test_chains_traced_from_the_routed_netlist():
    # The request chain has a side load on each net, and the host reset's
    # stages are joined directly.
    instances = sync_mtbf.read_netlist((CASES / "routed.v").read_text())
    traces = sync_mtbf.trace_chains(instances, CELL_PINS.get, ["u_host.u_sync_req", "u_test.u_sync_host"])
    request = traces["u_host.u_sync_req"]
    assert request["first"] == "u_host.u_sync_req.stage1$_DFF_PN0_"
    assert request["second"] == "u_host.u_sync_req.stage2$_DFF_PN0_"
    assert request["chain"] == [("hold5354", "sg13g2_dlygate4sd2_1"), ("hold8801", "sg13g2_buf_1")]
    assert traces["u_test.u_sync_host"]["chain"] == []


def test_missing_stage_fails():
    instances = sync_mtbf.read_netlist((CASES / "missing_stage.v").read_text())
    with pytest.raises(sync_mtbf.Failure, match="u_host.u_sync_req: 0 instances of stage2"):
        sync_mtbf.trace_chains(instances, CELL_PINS.get, ["u_host.u_sync_req", "u_test.u_sync_host"])
