# -----------------------------------------------------------------------------
# test_endpoint_groups.py    Endpoint causes on small endpoint tables
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "endpoints"


def group(case, *options):
    command = [sys.executable, str(ROOT / "scripts" / "endpoint_groups.py"), str(CASES / case), *options]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def rows(output):
    table = {}
    for line in output.splitlines()[1:]:
        words = line.split()
        if words[0] == "total" or line.startswith(("NOTE", "FAIL")):
            continue
        cause = " ".join(words[:2]) if words[1].isalpha() else words[0]
        count, slack = words[len(cause.split())], words[len(cause.split()) + 1]
        table[cause] = (int(count), slack)
    return table


def test_every_cause_recognised(tmp_path):
    assigned = tmp_path / "assigned.tsv"
    result = group("causes.tsv", "--strict", "--assigned", str(assigned))
    assert result.returncode == 0, result.stdout + result.stderr
    assert rows(result.stdout) == {
        "SRAM read":      (1, "-0.412"),
        "SRAM input":     (1, "-0.208"),
        "multiplier":     (4, "-0.515"),
        "timing loop":    (1, "-0.150"),
        "crossing":       (1, "-0.300"),
        "partition port": (2, "-0.101"),
        "control fanout": (1, "-0.064"),
    }
    causes = {line.split("\t")[2]: line.split("\t")[0] for line in assigned.read_text().splitlines()[1:]}
    assert causes["u_fbf.sum[31]$_DFFE_PN0P_/D"] == "multiplier"
    assert causes["u_ffe/u_update_multiplier/low_product[4]$_DFF_P_/D"] == "multiplier"
    assert causes["u_tx.u_filter.product_high[20]$_DFF_PN0_/D"] == "multiplier"
    assert causes["\\u_loop.error_sum[9]$_DFFE_PN0P_/D"] == "timing loop"
    assert causes["u_trx_c1/tx_bits[1]"] == "partition port"


def test_table_as_restructured_text(tmp_path):
    table = tmp_path / "groups.rst"
    result = group("causes.tsv", "--rst", str(table))
    assert result.returncode == 0, result.stdout + result.stderr
    lines = table.read_text().splitlines()
    assert lines[0] == lines[2] == lines[-1]
    columns = [index for index, char in enumerate(lines[0]) if char == "=" and (index == 0 or lines[0][index - 1] == " ")]
    assert [lines[1][index:].split("  ")[0] for index in columns] == \
        ["Cause", "Endpoints", "Worst slack (ns)", "Example endpoint"]
    assert "Multiplier      4          -0.515            ``u_echo.u_echo_product.high_product[7]$_DFF_P_/D``" \
        in lines


def test_no_failing_endpoint_passes():
    result = group("no_failures.tsv", "--strict")
    assert result.returncode == 0, result.stdout + result.stderr
    assert all(count == 0 for count, _ in rows(result.stdout).values())


def test_unclassified_endpoint_fails_when_strict():
    loose = group("unclassified.tsv")
    assert loose.returncode == 0, loose.stdout + loose.stderr
    assert rows(loose.stdout)["unclassified"] == (1, "-0.040")
    strict = group("unclassified.tsv", "--strict")
    assert strict.returncode == 1, strict.stdout
    assert "FAIL  endpoint_groups: 1 endpoints match no rule, first u_test.shift_count[2]$_DFF_PN0_/D" \
        in strict.stdout


def test_unparsed_line_fails():
    result = group("unparsed.tsv")
    assert result.returncode == 1, result.stdout
    assert "unparsed.tsv:4: unparsed line" in result.stdout


def test_empty_file_fails():
    result = group("empty.tsv")
    assert result.returncode == 1, result.stdout
    assert "FAIL  endpoint_groups:" in result.stdout and "empty file" in result.stdout


def test_file_without_closing_line_fails():
    result = group("cut_short.tsv")
    assert result.returncode == 1, result.stdout
    assert "no closing line" in result.stdout
